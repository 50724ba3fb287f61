// Reference model of the read cache as seen at its ports.
`timescale 1ns/1ps
package rmac_ref;

  typedef bit [511:0] line_t;
  typedef bit [63:0]  enable_t;
  typedef bit [49:0]  key_t;           // {ctx, line address}

  localparam longint NEVER     = 64'sh7FFF_FFFF_FFFF_FFFF;
  localparam int     NOT_DYING = -2;
  localparam int     DYING     = -1;
  localparam int     HIT_CYCLES = 5;

  function automatic key_t line_key(bit [7:0] ctx, bit [41:0] line);
    return {ctx, line};
  endfunction

  function automatic bit [7:0] key_ctx(key_t key);
    return key[49:42];
  endfunction

  function automatic bit [41:0] key_line(key_t key);
    return key[41:0];
  endfunction

  function automatic line_t merge_line(line_t old_line, line_t data, enable_t be);
    line_t result;
    result = old_line;
    for (int b = 0; b < 64; b++)
      if (be[b])
        result[8*b +: 8] = data[8*b +: 8];
    return result;
  endfunction

  // Every fill of context 0xEE returns with fd_err, so such a line is never installed.
  function automatic bit error_line(key_t key);
    return key_ctx(key) == 8'hEE;
  endfunction

  function automatic bit flush_covers(key_t key, bit [7:0] ctx, bit range, bit [41:0] base, bit [41:0] limit);
    if (key_ctx(key) != ctx)
      return 0;
    if (!range)
      return 1;
    return key_line(key) >= base && key_line(key) <= limit;
  endfunction

  // CANDIDATE VALUE
  // A write's value is judged against the lookup's acceptance edge, a host change's value against
  // its response edge, since a fill requested after the change may carry it.
  class line_value;
    line_t  data;
    longint born;
    bit     host_change;
    longint dead;        // first acceptance edge that must not see it
    bit     wait_write;  // retires at the pending write-through's ready-return edge
    int     wait_flush;  // NOT_DYING, DYING, or the number of the flush that retires it

    function new(line_t data, longint born, bit host_change, int wait_flush);
      this.data = data;
      this.born = born;
      this.host_change = host_change;
      this.dead = NEVER;
      this.wait_write = 0;
      this.wait_flush = wait_flush;
    endfunction
  endclass

  // HOST MEMORY AND CACHE CONTENT
  class line_model;
    int unsigned salt;
    line_t       memory[key_t];
    line_value   values[key_t][$];
    key_t        dying_keys[$];
    key_t        write_key;
    bit          write_pending;

    function new(int unsigned salt);
      this.salt = salt;
      this.write_pending = 0;
    endfunction

    function line_t initial_line(key_t key);
      line_t     result;
      bit [31:0] word;
      word = salt ^ key[31:0] ^ ({14'h0, key[49:32]} * 32'h85EB_CA6B);
      for (int w = 0; w < 16; w++) begin
        word = word * 32'h9E37_79B1 + 32'h7F4A_7C15 + w;
        word = word ^ (word >> 15);
        result[32*w +: 32] = word;
      end
      return result;
    endfunction

    function line_t host_line(key_t key);
      if (memory.exists(key))
        return memory[key];
      return initial_line(key);
    endfunction

    function void ensure(key_t key);
      line_value value;
      if (values.exists(key))
        return;
      value = new(host_line(key), 0, 0, NOT_DYING);
      values[key].push_back(value);
    endfunction

    function void host_write(key_t key, line_t data, enable_t be);
      memory[key] = merge_line(host_line(key), data, be);
    endfunction

    // write-through accepted at edge
    function void write_accept(key_t key, line_t data, enable_t be, longint accepted);
      line_value list[$];
      line_value value;
      line_t     merged;
      ensure(key);
      list = values[key];
      foreach (list[i]) begin
        if (list[i].dead != NEVER || list[i].wait_write)
          continue;
        merged = merge_line(list[i].data, data, be);
        value = new(merged, accepted + 1, 0, list[i].wait_flush);
        list[i].wait_write = 1;
        values[key].push_back(value);
      end
      write_key = key;
      write_pending = 1;
    endfunction

    function void write_ordered(longint ordered);
      line_value list[$];
      if (!write_pending)
        return;
      list = values[write_key];
      foreach (list[i])
        if (list[i].wait_write) begin
          if (list[i].dead > ordered)
            list[i].dead = ordered;
          list[i].wait_write = 0;
        end
      write_pending = 0;
    endfunction

    // host memory changed outside the cache, to be followed by a flush
    function void host_change(key_t key, line_t data, longint at_edge);
      line_value value;
      line_value list[$];
      ensure(key);
      list = values[key];
      foreach (list[i])
        if (list[i].dead == NEVER && list[i].wait_flush == NOT_DYING)
          list[i].wait_flush = DYING;
      value = new(data, at_edge, 1, NOT_DYING);
      values[key].push_back(value);
      memory[key] = data;
      dying_keys.push_back(key);
    endfunction

    function void flush_accept(int number, bit [7:0] ctx, bit range, bit [41:0] base, bit [41:0] limit);
      line_value list[$];
      foreach (dying_keys[k])
        if (flush_covers(dying_keys[k], ctx, range, base, limit)) begin
          list = values[dying_keys[k]];
          foreach (list[i])
            if (list[i].wait_flush == DYING)
              list[i].wait_flush = number;
        end
    endfunction

    function void flush_ordered(int number, longint ordered);
      key_t      remaining[$];
      line_value list[$];
      bit        dying;
      foreach (dying_keys[k]) begin
        dying = 0;
        list = values[dying_keys[k]];
        foreach (list[i]) begin
          if (list[i].wait_flush == number) begin
            if (list[i].dead > ordered)
              list[i].dead = ordered;
            list[i].wait_flush = NOT_DYING;
          end
          if (list[i].wait_flush != NOT_DYING)
            dying = 1;
        end
        if (dying)
          remaining.push_back(dying_keys[k]);
      end
      dying_keys = remaining;
    endfunction

    function bit allowed(key_t key, longint accepted, longint answered, line_t data);
      line_value list[$];
      ensure(key);
      list = values[key];
      foreach (list[i]) begin
        if (list[i].dead <= accepted)
          continue;
        if (list[i].host_change ? list[i].born > answered : list[i].born > accepted)
          continue;
        if (list[i].data == data)
          return 1;
      end
      return 0;
    endfunction

    function string describe(key_t key);
      string     text;
      line_value list[$];
      ensure(key);
      list = values[key];
      text = "";
      foreach (list[i])
        text = {text, $sformatf(" [%0h... born %0d%s dead %0d%s%s]", list[i].data[511:480], list[i].born,
                                list[i].host_change ? " (host)" : "", list[i].dead,
                                list[i].wait_write ? " write pending" : "",
                                list[i].wait_flush == NOT_DYING ? "" : " flush pending")};
      return text;
    endfunction

    function bit write_in_flight(key_t key);
      return write_pending && write_key == key;
    endfunction

    // drop values that no lookup in flight may still return
    function void prune(longint oldest);
      line_value list[$];
      line_value kept[$];
      foreach (values[key]) begin
        list = values[key];
        kept.delete();
        foreach (list[i])
          if (list[i].dead > oldest)
            kept.push_back(list[i]);
        values[key] = kept;
      end
    endfunction

    // after a link reset the cache is empty and host memory is the only copy
    function void link_reset();
      values.delete();
      dying_keys.delete();
      write_pending = 0;
    endfunction
  endclass

  // SCOREBOARD
  class lookup_record;
    key_t     key;
    bit [1:0] tc;
    longint   accepted;
    bit       hot;
    bit       nonalloc;
  endclass

  class write_record;
    key_t    key;
    line_t   data;
    enable_t be;
    longint  accepted;
  endclass

  class scoreboard;
    line_model    lines;
    lookup_record inflight[64];
    bit           busy[64];
    bit           entry_busy[64];
    write_record  writes[$];
    longint       last_write_out;    // acceptance edge of the write-through whose host write left last
    int           depth;

    // event counts since the last link reset
    int unsigned  lookups;
    int unsigned  responses;
    int unsigned  hits_seen;
    int unsigned  hot_checked;
    int unsigned  writes_accepted;
    int unsigned  host_writes;
    int unsigned  flushes_accepted;
    int unsigned  allocations;
    int unsigned  nonalloc_reads;
    int unsigned  fills_returned;
    int unsigned  alloc_fills_returned;
    int unsigned  alloc_fill_errors;
    int unsigned  fill_errors;
    int unsigned  strays;
    int unsigned  error_responses;
    int           max_hit_latency;
    int unsigned  total_responses;   // whole run

    function new(line_model lines);
      this.lines = lines;
      this.depth = 48;
      this.total_responses = 0;
      this.max_hit_latency = 0;
      link_reset();
    endfunction

    function void link_reset();
      for (int i = 0; i < 64; i++) begin
        busy[i] = 0;
        entry_busy[i] = 0;
      end
      writes.delete();
      last_write_out = -1;
      lookups = 0;
      responses = 0;
      hits_seen = 0;
      hot_checked = 0;
      writes_accepted = 0;
      host_writes = 0;
      flushes_accepted = 0;
      allocations = 0;
      nonalloc_reads = 0;
      fills_returned = 0;
      alloc_fills_returned = 0;
      alloc_fill_errors = 0;
      fill_errors = 0;
      strays = 0;
      error_responses = 0;
      lines.link_reset();
    endfunction

    function void clear_counts();
      lookups = 0;
      hits_seen = 0;
      writes_accepted = 0;
      flushes_accepted = 0;
      allocations = 0;
      nonalloc_reads = 0;
      alloc_fills_returned = 0;
      alloc_fill_errors = 0;
      fill_errors = 0;
      strays = 0;
    endfunction

    function int in_flight();
      int count;
      count = 0;
      foreach (busy[i])
        count += busy[i];
      return count;
    endfunction

    function longint oldest_accepted(longint now);
      longint oldest;
      oldest = now;
      foreach (busy[i])
        if (busy[i] && inflight[i].accepted < oldest)
          oldest = inflight[i].accepted;
      return oldest;
    endfunction

    function string lookup_accept(int id, key_t key, bit [1:0] tc, bit hot, longint at_edge);
      lookup_record record;
      if (busy[id])
        return $sformatf("bench sent id %0d twice", id);
      record = new();
      record.key = key;
      record.tc = tc;
      record.accepted = at_edge;
      record.hot = hot;
      record.nonalloc = 0;
      inflight[id] = record;
      busy[id] = 1;
      lookups++;
      return "";
    endfunction

    // backpressured: rsp_ready has been low since the link came up, so the response queue may hold older responses
    function string response(int id, bit err, line_t data, longint at_edge, bit backpressured);
      lookup_record record;
      int           latency;
      if (!busy[id])
        return $sformatf("response for id %0d, which is not in flight", id);
      record = inflight[id];
      busy[id] = 0;
      responses++;
      total_responses++;
      latency = int'(at_edge - record.accepted);
      if (latency < HIT_CYCLES)
        return $sformatf("id %0d answered %0d cycles after acceptance", id, latency);
      if (!backpressured && latency == HIT_CYCLES)
        hits_seen++;
      if (record.hot && !backpressured) begin
        hot_checked++;
        if (latency > max_hit_latency)
          max_hit_latency = latency;
        if (latency != HIT_CYCLES)
          return $sformatf("hit id %0d ctx %02h line %011h accepted at edge %0d answered after %0d cycles, expected %0d",
                           id, key_ctx(record.key), key_line(record.key), record.accepted, latency, HIT_CYCLES);
      end
      if (err != error_line(record.key))
        return $sformatf("id %0d ctx %02h line %011h rsp_err %0d, expected %0d",
                         id, key_ctx(record.key), key_line(record.key), err, error_line(record.key));
      if (err) begin
        error_responses++;
        return "";
      end
      if (!lines.allowed(record.key, record.accepted, at_edge, data))
        return $sformatf("id %0d ctx %02h line %011h accepted at edge %0d answered at %0d with data %0h..., allowed:%s",
                         id, key_ctx(record.key), key_line(record.key), record.accepted, at_edge, data[511:480],
                         lines.describe(record.key));
      return "";
    endfunction

    function void write_accept(key_t key, line_t data, enable_t be, longint at_edge);
      write_record record;
      record = new();
      record.key = key;
      record.data = data;
      record.be = be;
      record.accepted = at_edge;
      writes.push_back(record);
      writes_accepted++;
      lines.write_accept(key, data, be, at_edge);
    endfunction

    function bit write_out_pending(key_t key);
      foreach (writes[i])
        if (writes[i].key == key)
          return 1;
      return 0;
    endfunction

    function string host_write(key_t key, line_t data, enable_t be);
      write_record record;
      if (writes.size() == 0)
        return $sformatf("host write ctx %02h line %011h with no write-through outstanding", key_ctx(key), key_line(key));
      record = writes.pop_front();
      host_writes++;
      if (record.key != key || record.data != data || record.be != be)
        return $sformatf("host write ctx %02h line %011h be %016h, expected ctx %02h line %011h be %016h%s",
                         key_ctx(key), key_line(key), be, key_ctx(record.key), key_line(record.key), record.be,
                         record.data != data ? " and other data" : "");
      last_write_out = record.accepted;
      lines.host_write(key, data, be);
      return "";
    endfunction

    function string fill_request(bit [6:0] tag, key_t key, bit [1:0] tc);
      lookup_record record;
      bit           found;
      if (tag[6]) begin
        if (!busy[tag[5:0]])
          return $sformatf("non-allocating read for id %0d, which is not in flight", tag[5:0]);
        record = inflight[tag[5:0]];
        if (record.key != key || record.tc != tc)
          return $sformatf("non-allocating read for id %0d names ctx %02h line %011h tc %0d, expected ctx %02h line %011h tc %0d",
                           tag[5:0], key_ctx(key), key_line(key), tc, key_ctx(record.key), key_line(record.key), record.tc);
        if (record.nonalloc)
          return $sformatf("second non-allocating read for id %0d", tag[5:0]);
        if (last_write_out >= record.accepted)
          return $sformatf("non-allocating read for id %0d (accepted at edge %0d) left after the host write of a write-through accepted at edge %0d",
                           tag[5:0], record.accepted, last_write_out);
        record.nonalloc = 1;
        nonalloc_reads++;
        return "";
      end
      if (tag[5:0] >= depth)
        return $sformatf("fill request names entry %0d of a %0d-entry tracker", tag[5:0], depth);
      if (entry_busy[tag[5:0]])
        return $sformatf("fill request for entry %0d, whose fill has not returned", tag[5:0]);
      found = 0;
      foreach (busy[i])
        if (busy[i] && inflight[i].key == key && inflight[i].tc == tc && !inflight[i].nonalloc)
          found = 1;
      if (!found)
        return $sformatf("fill request for ctx %02h line %011h tc %0d with no such lookup in flight", key_ctx(key), key_line(key), tc);
      entry_busy[tag[5:0]] = 1;
      allocations++;
      return "";
    endfunction

    function void fill_return(bit [6:0] tag, bit err);
      fills_returned++;
      if (err)
        fill_errors++;
      if (!tag[6]) begin
        entry_busy[tag[5:0]] = 0;
        alloc_fills_returned++;
        if (err)
          alloc_fill_errors++;
      end
    endfunction
  endclass

endpackage
