--- a/model/rmac_ref.sv
+++ b/model/rmac_ref.sv
@@ -10,6 +10,7 @@
   localparam int     NOT_DYING = -2;
   localparam int     DYING     = -1;
   localparam int     HIT_CYCLES = 5;
+  localparam int     RESERVE_FREE = 4;   // below this many free entries only class 3 allocates
 
   function automatic key_t line_key(bit [7:0] ctx, bit [41:0] line);
     return {ctx, line};
@@ -32,6 +33,13 @@
     return result;
   endfunction
 
+  // A miss that joins no entry allocates one only under this rule, else it becomes a non-allocating read.
+  function automatic bit allocates(int free_entries, bit [1:0] tc);
+    if (free_entries <= 0)
+      return 0;
+    return free_entries >= RESERVE_FREE || tc == 2'd3;
+  endfunction
+
   // Every fill of context 0xEE returns with fd_err, so such a line is never installed.
   function automatic bit error_line(key_t key);
     return key_ctx(key) == 8'hEE;
@@ -266,7 +274,14 @@
     line_model    lines;
     lookup_record inflight[64];
     bit           busy[64];
-    bit           entry_busy[64];
+    bit           entry_busy[64];    // fill requested, data not yet returned
+    key_t         entry_key[64];
+    longint       entry_returned[64];  // edge that took the entry's last fill data, -1 for none
+    bit           poison_write[64];   // a write-through of the entry's line waits for its order point
+    bit           poison_flush[64];   // a flush that covers the entry waits for its order point
+    bit           poisoned[64];        // covered by a write-through or flush ordered before its fill data
+    bit           flag_due;          // a poisoned fill was discarded since the link reset
+    bit           counting_exact;    // counting on and never cleared since the link reset
     write_record  writes[$];
     longint       last_write_out;    // acceptance edge of the write-through whose host write left last
     int           depth;
@@ -302,7 +317,13 @@
       for (int i = 0; i < 64; i++) begin
         busy[i] = 0;
         entry_busy[i] = 0;
+        entry_returned[i] = -1;
+        poison_write[i] = 0;
+        poison_flush[i] = 0;
+        poisoned[i] = 0;
       end
+      flag_due = 0;
+      counting_exact = 1;
       writes.delete();
       last_write_out = -1;
       lookups = 0;
@@ -324,6 +345,7 @@
     endfunction
 
     function void clear_counts();
+      counting_exact = 0;
       lookups = 0;
       hits_seen = 0;
       writes_accepted = 0;
@@ -353,6 +375,34 @@
       return oldest;
     endfunction
 
+    function int entries_held();
+      int count;
+      count = 0;
+      foreach (entry_busy[e])
+        count += entry_busy[e];
+      return count;
+    endfunction
+
+    // ENTRIES AT A DECISION
+    // The entries held at the decision of a lookup accepted at edge accepted are known from the ports
+    // up to one. The fill data register takes one fill at a time, so only the entry of the last fill
+    // data taken before that edge may still wait for its install.
+    function int held_at_least(longint accepted);
+      int count;
+      count = 0;
+      foreach (entry_busy[e])
+        if (entry_busy[e] || entry_returned[e] >= accepted)
+          count++;
+      return count;
+    endfunction
+
+    function int held_at_most(longint accepted);
+      foreach (entry_busy[e])
+        if (!entry_busy[e] && entry_returned[e] >= 0 && entry_returned[e] < accepted)
+          return held_at_least(accepted) + 1;
+      return held_at_least(accepted);
+    endfunction
+
     function string lookup_accept(int id, key_t key, bit [1:0] tc, bit hot, longint at_edge);
       lookup_record record;
       if (busy[id])
@@ -416,6 +466,28 @@
       writes.push_back(record);
       writes_accepted++;
       lines.write_accept(key, data, be, at_edge);
+      foreach (entry_busy[e])
+        if (entry_busy[e] && entry_key[e] == key)
+          poison_write[e] = 1;
+    endfunction
+
+    function void flush_accept(bit [7:0] ctx, bit range, bit [41:0] base, bit [41:0] limit);
+      foreach (entry_busy[e])
+        if (entry_busy[e] && flush_covers(entry_key[e], ctx, range, base, limit))
+          poison_flush[e] = 1;
+    endfunction
+
+    // Order point of the pending write-through or flush. Fill data taken from here on is
+    // installed after the poison.
+    function void poison_ordered(bit flush);
+      foreach (entry_busy[e]) begin
+        if (flush ? poison_flush[e] : poison_write[e])
+          poisoned[e] = poisoned[e] || entry_busy[e];
+        if (flush)
+          poison_flush[e] = 0;
+        else
+          poison_write[e] = 0;
+      end
     endfunction
 
     function bit write_out_pending(key_t key);
@@ -443,6 +515,7 @@
     function string fill_request(bit [6:0] tag, key_t key, bit [1:0] tc);
       lookup_record record;
       bit           found;
+      string        message;
       if (tag[6]) begin
         if (!busy[tag[5:0]])
           return $sformatf("non-allocating read for id %0d, which is not in flight", tag[5:0]);
@@ -455,36 +528,69 @@
         if (last_write_out >= record.accepted)
           return $sformatf("non-allocating read for id %0d (accepted at edge %0d) left after the host write of a write-through accepted at edge %0d",
                            tag[5:0], record.accepted, last_write_out);
+        message = "";
+        if (allocates(depth - held_at_most(record.accepted), tc))
+          message = $sformatf("non-allocating read for id %0d of class %0d with at least %0d of %0d entries free",
+                              tag[5:0], tc, depth - held_at_most(record.accepted), depth);
         record.nonalloc = 1;
         nonalloc_reads++;
-        return "";
+        return message;
       end
       if (tag[5:0] >= depth)
         return $sformatf("fill request names entry %0d of a %0d-entry tracker", tag[5:0], depth);
       if (entry_busy[tag[5:0]])
         return $sformatf("fill request for entry %0d, whose fill has not returned", tag[5:0]);
+      // Of several such lookups the latest is judged, since the most entries may be free at its decision.
       found = 0;
       foreach (busy[i])
         if (busy[i] && inflight[i].key == key && inflight[i].tc == tc && !inflight[i].nonalloc)
-          found = 1;
+          if (!found || inflight[i].accepted > record.accepted) begin
+            record = inflight[i];
+            found = 1;
+          end
       if (!found)
         return $sformatf("fill request for ctx %02h line %011h tc %0d with no such lookup in flight", key_ctx(key), key_line(key), tc);
+      // The entry is recorded even when the rule is broken, so later judgements still hold.
+      message = "";
+      if (!allocates(depth - held_at_least(record.accepted), tc))
+        message = $sformatf("entry %0d allocated for class %0d with at most %0d of %0d entries free",
+                            tag[5:0], tc, depth - held_at_least(record.accepted), depth);
       entry_busy[tag[5:0]] = 1;
+      entry_key[tag[5:0]] = key;
       allocations++;
-      return "";
+      return message;
     endfunction
 
-    function void fill_return(bit [6:0] tag, bit err);
+    function void fill_return(bit [6:0] tag, bit err, longint at_edge);
       fills_returned++;
       if (err)
         fill_errors++;
       if (!tag[6]) begin
+        if (poisoned[tag[5:0]] && !err)
+          flag_due = 1;
         entry_busy[tag[5:0]] = 0;
+        entry_returned[tag[5:0]] = at_edge;
+        poison_write[tag[5:0]] = 0;
+        poison_flush[tag[5:0]] = 0;
+        poisoned[tag[5:0]] = 0;
         alloc_fills_returned++;
         if (err)
           alloc_fill_errors++;
       end
     endfunction
+
+    // STATUS[16] read before and after POISONED_DISCARDED
+    function string check_flag(bit flag_before, bit [31:0] discarded, bit flag_after);
+      if (flag_before && !flag_after)
+        return "poisoned-fill flag fell without a core reset";
+      if (flag_due && !flag_before)
+        return "poisoned-fill flag clear after a poisoned fill was discarded";
+      if (discarded != 0 && !flag_after)
+        return $sformatf("poisoned-fill flag clear with POISONED_DISCARDED at %0d", discarded);
+      if (counting_exact && flag_before && discarded == 0)
+        return "poisoned-fill flag set with no poisoned fill counted";
+      return "";
+    endfunction
   endclass
 
 endpackage
--- a/tb/rmac_tb.sv
+++ b/tb/rmac_tb.sv
@@ -642,10 +642,12 @@
     // order points
     if (write_wait && wt_ready) begin
       lines.write_ordered(edge_index);
+      board.poison_ordered(0);
       write_wait = 0;
     end
     if (flush_wait && fl_ready) begin
       lines.flush_ordered(flush_number, edge_index);
+      board.poison_ordered(1);
       flush_wait = 0;
       flush_waited = int'(edge_index - flush_accepted);
       flush_judge_edge = edge_index + HIT_CYCLES;
@@ -676,6 +678,7 @@
       flush_slot_base = fill_slot_events;
       board.flushes_accepted++;
       lines.flush_accept(flush_number, fl_ctx, fl_op, fl_base, fl_limit);
+      board.flush_accept(fl_ctx, fl_op, fl_base, fl_limit);
     end
     if (wt_valid && wt_ready) begin
       wt_hold = 0;
@@ -746,7 +749,7 @@
       if (fd_stray)
         board.strays++;
       else begin
-        board.fill_return(fd_tag, fd_err);
+        board.fill_return(fd_tag, fd_err, edge_index);
         fill_slot_events++;
         fills.delete(fd_index);
       end
@@ -826,6 +829,8 @@
   task automatic reg_write(input bit [7:0] address, input bit [31:0] value);
     bit [31:0] unused;
     bit        done;
+    if (address == REG_CONTROL && (!value[0] || value[1]))
+      board.counting_exact = 0;
     reg_access(1, address, value, unused, done);
     if (!done)
       fail($sformatf("write of register 0x%02h abandoned", address));
@@ -892,6 +897,13 @@
     lookup_queue.push_back(request);
   endtask
 
+  task automatic lookup_class(key_t key, bit [1:0] tc);
+    lookup_request_t request;
+    request.key = key;
+    request.tc = tc;
+    lookup_queue.push_back(request);
+  endtask
+
   task automatic write_line(key_t key, line_t data, enable_t be);
     write_request_t request;
     request.key = key;
@@ -1002,6 +1014,9 @@
   endtask
 
   task automatic check_counters(input string where);
+    bit [31:0] status_before;
+    bit [31:0] status_after;
+    string     flag_message;
     bit [31:0] lookups;
     bit [31:0] hits;
     bit [31:0] merges;
@@ -1014,6 +1029,7 @@
     bit [31:0] writes;
     bit [31:0] write_hits;
     bit [31:0] flushes;
+    reg_read(REG_STATUS, status_before);
     reg_read(REG_LOOKUPS, lookups);
     reg_read(REG_HITS, hits);
     reg_read(REG_MERGES, merges);
@@ -1026,6 +1042,10 @@
     reg_read(REG_WRITES, writes);
     reg_read(REG_WRITE_HITS, write_hits);
     reg_read(REG_FLUSHES, flushes);
+    reg_read(REG_STATUS, status_after);
+    flag_message = board.check_flag(status_before[16], poisoned, status_after[16]);
+    if (flag_message != "")
+      fail($sformatf("%s: %s", where, flag_message));
     if (lookups != board.lookups)
       fail($sformatf("%s: LOOKUPS %0d, bench counted %0d", where, lookups, board.lookups));
     if (!backpressure_seen && hits != board.hits_seen)
@@ -1050,8 +1070,9 @@
       fail($sformatf("%s: WRITE_HITS %0d above WRITE_THROUGHS %0d", where, write_hits, writes));
     if (flushes != board.flushes_accepted)
       fail($sformatf("%s: FLUSHES %0d, bench counted %0d", where, flushes, board.flushes_accepted));
-    $display("counters %s: lookups %0d hits %0d merges %0d allocations %0d nonalloc %0d installed %0d poisoned %0d errors %0d strays %0d writes %0d write hits %0d flushes %0d",
-             where, lookups, hits, merges, allocations, nonalloc, installed, poisoned, errors, strays, writes, write_hits, flushes);
+    $display("counters %s: lookups %0d hits %0d merges %0d allocations %0d nonalloc %0d installed %0d poisoned %0d errors %0d strays %0d writes %0d write hits %0d flushes %0d, poisoned-fill flag %0d",
+             where, lookups, hits, merges, allocations, nonalloc, installed, poisoned, errors, strays, writes, write_hits, flushes,
+             status_after[16]);
   endtask
 
   task automatic read_config();
@@ -1668,23 +1689,30 @@
   task automatic test_tracker();
     key_t      keys[$];
     bit [31:0] status;
+    bit [1:0]  tc;
+    int        free;
     start_reset();
 
-    // every id in flight, tracker full, fills held
+    // every id in flight, tracker full but for the class 3 reserve, fills held
     fills_held = 1;
     for (int i = 0; i < 64; i++)
       keys.push_back(i % 8 == 5 ? error_key() : fresh_key());
-    foreach (keys[i])
-      lookup(keys[i]);
+    free = depth;
+    foreach (keys[i]) begin
+      tc = 2'(random(4));
+      lookup_class(keys[i], tc);
+      if (allocates(free, tc))
+        free--;
+    end
     cycles(300);
     if (board.in_flight() != 64)
       fail($sformatf("%0d ids in flight, expected 64", board.in_flight()));
     reg_read(REG_STATUS, status);
-    if (status[5:0] != 0)
-      fail($sformatf("STATUS shows %0d free entries with every entry waiting", status[5:0]));
-    if (board.allocations != depth || board.nonalloc_reads != 64 - depth)
+    if (status[5:0] != free)
+      fail($sformatf("STATUS shows %0d free entries with every allocated entry waiting, expected %0d", status[5:0], free));
+    if (board.allocations != depth - free || board.nonalloc_reads != 64 - depth + free)
       fail($sformatf("%0d allocations and %0d non-allocating reads, expected %0d and %0d",
-                     board.allocations, board.nonalloc_reads, depth, 64 - depth));
+                     board.allocations, board.nonalloc_reads, depth - free, 64 - depth + free));
     wait_quiet("tracker full");
     reg_read(REG_STATUS, status);
     if (status[5:0] != depth)
@@ -1957,8 +1985,384 @@
     check_counters("random");
   endtask
 
+  // CLASS 3 RESERVE
+  task automatic quiet_profile();
+    traffic_off();
+    fills_held = 0;
+    rsp_ready_rate = 100;
+    rsp_hold_chance = 0;
+    rsp_hold_left = 0;
+    fr_ready_rate = 100;
+    hw_ready_rate = 100;
+    fill_delay_min = 2;
+    fill_delay_max = 30;
+  endtask
+
+  function automatic bit [1:0] low_class();
+    return 2'(random(3));
+  endfunction
+
+  // 1 for an allocating fill request, 0 for a non-allocating read, -1 for none yet
+  function automatic int request_kind(key_t key);
+    foreach (fills[i])
+      if (fills[i].key == key)
+        return fills[i].tag[6] ? 0 : 1;
+    return -1;
+  endfunction
+
+  task automatic expect_free(int expected, string where);
+    bit [31:0] status;
+    reg_read(REG_STATUS, status);
+    if (status[5:0] != expected)
+      fail($sformatf("%s: STATUS shows %0d free entries, expected %0d", where, status[5:0], expected));
+  endtask
+
+  // misses to new lines in back-to-back slots, judged by the model's rule, fills held
+  task automatic expect_misses(bit [1:0] classes[$], string where, output key_t keys[$]);
+    bit expected[$];
+    int free;
+    keys.delete();
+    free = depth - board.entries_held();
+    foreach (classes[i]) begin
+      keys.push_back(fresh_key());
+      expected.push_back(allocates(free, classes[i]));
+      if (expected[i])
+        free--;
+      lookup_class(keys[i], classes[i]);
+    end
+    foreach (keys[i]) begin
+      wait_fill_request(keys[i]);
+      if (request_kind(keys[i]) != int'(expected[i]))
+        fail($sformatf("%s: miss %0d of %0d, class %0d, %s", where, i + 1, keys.size(), classes[i],
+                       expected[i] ? "sent a non-allocating read, expected a fill request"
+                                   : "sent a fill request, expected a non-allocating read"));
+    end
+    expect_free(free, where);
+  endtask
+
+  task automatic expect_miss(bit [1:0] tc, string where);
+    bit [1:0] classes[$];
+    key_t     keys[$];
+    classes.push_back(tc);
+    expect_misses(classes, where, keys);
+  endtask
+
+  // lower classes down to the reserve, class 3 below it
+  task automatic fill_tracker(int free, output key_t keys[$]);
+    bit [1:0] classes[$];
+    for (int i = 0; i < depth - free; i++)
+      classes.push_back(i < depth - RESERVE_FREE + 1 ? low_class() : 2'd3);
+    fills_held = 1;
+    expect_misses(classes, $sformatf("tracker taken down to %0d free entries", free), keys);
+  endtask
+
+  task automatic wait_requests(int count, string where);
+    int waited;
+    waited = 0;
+    while (board.allocations + board.nonalloc_reads < count && waited < 2000) begin
+      cycles(1);
+      waited++;
+    end
+    if (board.allocations + board.nonalloc_reads < count)
+      fail($sformatf("%s: %0d fill requests missing", where, count - board.allocations - board.nonalloc_reads));
+  endtask
+
+  function automatic int fills_of(key_t key);
+    int count;
+    count = 0;
+    foreach (fills[i])
+      count += fills[i].key == key;
+    return count;
+  endfunction
+
+  // one fill of the line taken by the block, and time for its install
+  task automatic wait_fill_returned(key_t key);
+    int count;
+    int waited;
+    count = fills_of(key);
+    waited = 0;
+    while (fills_of(key) == count && waited < 2000) begin
+      cycles(1);
+      waited++;
+    end
+    if (fills_of(key) == count)
+      fail($sformatf("fill of ctx %02h line %011h not taken", key_ctx(key), key_line(key)));
+    cycles(20);
+  endtask
+
+  task automatic test_reserve();
+    key_t      keys[$];
+    key_t      stream[$];
+    key_t      key;
+    bit [1:0]  classes[$];
+    bit [31:0] status;
+    int        allocations;
+    int        nonalloc;
+    int        returned;
+    int        offset;
+    int        after;
+    int        start;
+    int        start_free[4];
+    start_reset();
+    quiet_profile();
+
+    // EXACTLY FOUR FREE, THEN THREE
+    fill_tracker(RESERVE_FREE, keys);
+    expect_miss(low_class(), "class below 3 at four free");
+    for (int tc = 0; tc < 3; tc++)
+      expect_miss(2'(tc), "class below 3 at three free");
+    expect_miss(2'd3, "class 3 at three free");
+    expect_miss(low_class(), "class below 3 at two free");
+    expect_miss(2'd3, "class 3 at two free");
+    expect_miss(2'd3, "class 3 at one free");
+    expect_miss(2'd3, "class 3 with no entry free");
+    expect_miss(low_class(), "class below 3 with no entry free");
+    wait_quiet("reserve at four and three");
+
+    // CLASSES SIDE BY SIDE
+    start_free = '{6, RESERVE_FREE, RESERVE_FREE - 1, 1};
+    foreach (start_free[round]) begin
+      fill_tracker(start_free[round], keys);
+      classes.delete();
+      for (int i = 0; i < 8; i++)
+        classes.push_back(i < 4 ? 2'(i) : 2'(random(4)));
+      for (int i = classes.size() - 1; i > 0; i--) begin
+        int       j;
+        bit [1:0] swap;
+        j = random(i + 1);
+        swap = classes[i];
+        classes[i] = classes[j];
+        classes[j] = swap;
+      end
+      expect_misses(classes, $sformatf("classes side by side from %0d free", start_free[round]), keys);
+      wait_quiet("classes side by side");
+    end
+
+    // FILL RETURNING ACROSS THE THRESHOLD
+    // A stream of misses below class 3 runs while one held fill is installed and frees its entry.
+    // From three free exactly one of them allocates, from four exactly two, wherever the install falls.
+    for (int round = 0; round < 6; round++) begin
+      start = RESERVE_FREE - 1 + round % 2;
+      offset = random(8);
+      fill_tracker(start, keys);
+      allocations = board.allocations;
+      nonalloc = board.nonalloc_reads;
+      returned = board.alloc_fills_returned;
+      stream.delete();
+      after = 0;
+      while (after < 12 && stream.size() < 36) begin
+        if (stream.size() == offset)
+          return_queue.push_back(keys[random(keys.size())]);
+        key = fresh_key();
+        stream.push_back(key);
+        lookup_class(key, low_class());
+        cycles(1);
+        if (board.alloc_fills_returned != returned)
+          after++;
+      end
+      wait_requests(allocations + nonalloc + stream.size(), "threshold crossing");
+      if (board.allocations - allocations != start - 2)
+        fail($sformatf("fill returned %0d misses into a stream from %0d free: %0d of %0d misses allocated, expected %0d",
+                       offset, start, board.allocations - allocations, stream.size(), start - 2));
+      wait_quiet("threshold crossing");
+    end
+
+    // FULL TRACKER AND A POISONED FILL
+    // A write poisons one held entry. A class 3 miss to its line then finds the tracker full. The poisoned
+    // fill is discarded and frees its entry, which only class 3 may take.
+    fill_tracker(0, keys);
+    key = keys[random(depth - RESERVE_FREE)];
+    write_line(key, random_line(), random_enable());
+    wait_writes_ordered();
+    allocations = board.allocations;
+    nonalloc = board.nonalloc_reads;
+    lookup_class(key, 2'd3);
+    wait_requests(allocations + nonalloc + 1, "class 3 miss to the poisoned line");
+    if (board.nonalloc_reads != nonalloc + 1)
+      fail("class 3 miss to the poisoned line with the tracker full sent no non-allocating read");
+    return_queue.push_back(key);
+    wait_fill_returned(key);
+    reg_read(REG_STATUS, status);
+    if (status[5:0] != 1 || status[16] != 1)
+      fail($sformatf("STATUS 0x%08h after the poisoned fill was discarded, expected 1 free entry and the flag", status));
+    nonalloc = board.nonalloc_reads;
+    lookup_class(key, low_class());
+    wait_requests(board.allocations + nonalloc + 1, "lower class miss to the poisoned line");
+    if (board.nonalloc_reads != nonalloc + 1)
+      fail("lower class miss to the poisoned line took the reserved entry");
+    expect_miss(low_class(), "class below 3 with the freed entry");
+    expect_miss(2'd3, "class 3 with the freed entry");
+    expect_miss(2'd3, "class 3 with no entry free after the discard");
+    wait_quiet("reserve with a poisoned fill");
+    check_counters("reserve");
+  endtask
+
+  // POISONED FILL FLAG
+  // Lookups only, so no fill of the traffic is ever poisoned.
+  task automatic lookup_traffic();
+    lookup_rate = 60;
+    hot_share = 60;
+    miss_share = 35;
+    error_share = 5;
+    small_share = 0;
+    burst_chance = 10;
+    burst_max = 8;
+    write_rate = 0;
+    flush_rate = 0;
+    fill_delay_min = 4;
+    fill_delay_max = 60;
+  endtask
+
+  // One fill of context 0x51 is held by the host until a write-through or a context flush has
+  // poisoned its entry, and then returned and discarded.
+  task automatic discard_one(bit by_flush);
+    key_t      key;
+    bit [31:0] status;
+    for (int attempt = 0; attempt < 8; attempt++) begin
+      key = line_key(8'h51, {34'(34'h2000 + fresh_count), 8'(fresh_count)});
+      fresh_count++;
+      lookup_class(key, 2'd3);
+      wait_fill_request(key);
+      if (request_kind(key) == 1) begin
+        foreach (fills[i])
+          if (fills[i].key == key)
+            fills[i].due = cycle + 1_000_000;
+        break;
+      end
+    end
+    if (request_kind(key) != 1)
+      fail("no entry allocated for the fill to poison");
+    if (by_flush) begin
+      flush(0, 8'h51, '0, '0);
+      wait_flushes_ordered();
+    end
+    else begin
+      write_line(key, random_line(), random_enable());
+      wait_writes_ordered();
+    end
+    reg_read(REG_STATUS, status);
+    if (status[16] != board.flag_due)
+      fail($sformatf("STATUS 0x%08h with the poisoned fill still held by the host", status));
+    foreach (fills[i])
+      if (fills[i].key == key)
+        fills[i].due = cycle;
+    wait_fill_returned(key);
+    if (!board.flag_due)
+      fail("the model saw no poisoned fill discarded");
+  endtask
+
+  task automatic expect_flag(bit expected, string where);
+    bit [31:0] status;
+    reg_read(REG_STATUS, status);
+    if (status[16] != expected)
+      fail($sformatf("%s: STATUS 0x%08h, poisoned-fill flag expected %0d", where, status, expected));
+  endtask
+
+  task automatic test_flag();
+    bit [31:0] value;
+    bit        done;
+    start_reset();
+    quiet_profile();
+    expect_flag(0, "after reset");
+    warm_hot(32);
+
+    // SET IN MID-TRAFFIC, THEN HELD
+    lookup_traffic();
+    cycles(200);
+    expect_flag(0, "lookup traffic");
+    discard_one(1);
+    for (int i = 0; i < 6; i++) begin
+      cycles(random(200));
+      expect_flag(1, "traffic after a discard");
+    end
+    discard_one(0);
+    expect_flag(1, "second discard");
+    wait_quiet("flag held");
+    check_counters("flag held");
+
+    // KEPT THROUGH CLEAR_COUNTERS
+    reg_write(REG_CONTROL, 32'h3);
+    board.clear_counts();
+    expect_flag(1, "after clear_counters");
+    expect_register(REG_POISONED, 32'h0, "POISONED_DISCARDED after clear_counters");
+
+    // CORE RESET ALONE IN MID-TRAFFIC
+    lookup_traffic();
+    cycles(100 + random(200));
+    core_reset_pulse(4);
+    wait_link_up();
+    expect_flag(0, "first access after a core reset");
+    lookup_traffic();
+
+    // SET WITH COUNTING OFF
+    reg_write(REG_CONTROL, 32'h0);
+    cycles(100);
+    discard_one(0);
+    expect_flag(1, "discard with counting off");
+    expect_register(REG_POISONED, 32'h0, "POISONED_DISCARDED with counting off");
+    reg_write(REG_CONTROL, 32'h1);
+
+    // REGISTER RESET ALONE IN MID-TRAFFIC
+    // The register reset clears the register side only, so the core keeps the flag.
+    for (int offset = 0; offset < 8; offset++) begin
+      fork
+        reg_access(0, REG_STATUS, '0, value, done);
+        begin
+          @(negedge reg_clk);
+          repeat (offset)
+            @(posedge reg_clk);
+          reg_reset_pulse(4);
+        end
+      join
+      if (done && value[16] != 1)
+        fail($sformatf("STATUS read across a register reset returned 0x%08h", value));
+      wait_reg_up();
+      expect_flag(1, "first access after a register reset");
+    end
+
+    // BOTH RESETS
+    fork
+      core_reset_pulse(4);
+      begin
+        #(random(8000) * 0.001);
+        reg_reset_pulse(4);
+      end
+    join
+    wait_link_up();
+    wait_reg_up();
+    expect_flag(0, "first access after both resets");
+    lookup_traffic();
+    cycles(300);
+    expect_flag(0, "lookup traffic after both resets");
+    discard_one(random(2));
+    wait_quiet("flag end");
+    check_counters("flag");
+  endtask
+
+  task automatic run_test(string name);
+    case (name)
+      "workload":     test_workload();
+      "hits":         test_hits();
+      "backpressure": test_backpressure();
+      "slots":        test_slots();
+      "order":        test_order();
+      "flush":        test_flush();
+      "sweep":        test_sweep();
+      "tracker":      test_tracker();
+      "register":     test_register();
+      "core_reset":   test_core_reset();
+      "reg_reset":    test_reg_reset();
+      "random":       test_random();
+      "reserve":      test_reserve();
+      "flag":         test_flag();
+      default:        fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   // MAIN
+  // A run may name several tests with commas between them, which run in turn.
   initial begin
+    int first;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
@@ -1975,21 +2379,12 @@
       run_reg_clock();
     join_none
 
-    case (test_name)
-      "workload":     test_workload();
-      "hits":         test_hits();
-      "backpressure": test_backpressure();
-      "slots":        test_slots();
-      "order":        test_order();
-      "flush":        test_flush();
-      "sweep":        test_sweep();
-      "tracker":      test_tracker();
-      "register":     test_register();
-      "core_reset":   test_core_reset();
-      "reg_reset":    test_reg_reset();
-      "random":       test_random();
-      default:        fail($sformatf("unknown test %s", test_name));
-    endcase
+    first = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        run_test(test_name.substr(first, i - 1));
+        first = i + 1;
+      end
 
     $display("%s: %0d responses, %0d link starts, largest flush wait %0d cycles, %0d edges",
              test_name, board.total_responses, link_starts, max_flush_wait, cycle);
