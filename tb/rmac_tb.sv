// Self-checking top-level testbench of the read cache.
`timescale 1ns/1ps
module rmac_tb;
  import rmac_ref::*;

  // LIMITS
  localparam int FLUSH_WAIT_CONTEXT = 2056;             // cycles, plus one for each fill slot in the wait
  localparam int FLUSH_WAIT_RANGE   = 1032;
  localparam int REG_TIMEOUT      = 200;                // reg_clk cycles for one register handshake
  localparam int HOT_SETS         = 128;                // sets 0 to 127 hold hit lines, misses use the rest
  localparam int MIN_RESPONSES    = 50;

  // REGISTERS
  localparam bit [7:0] REG_ID             = 8'h00;
  localparam bit [7:0] REG_CONFIG         = 8'h04;
  localparam bit [7:0] REG_CONTROL        = 8'h08;
  localparam bit [7:0] REG_STATUS         = 8'h0C;
  localparam bit [7:0] REG_LOOKUPS        = 8'h10;
  localparam bit [7:0] REG_HITS           = 8'h14;
  localparam bit [7:0] REG_MERGES         = 8'h18;
  localparam bit [7:0] REG_ALLOCATIONS    = 8'h1C;
  localparam bit [7:0] REG_NONALLOC_READS = 8'h20;
  localparam bit [7:0] REG_FILLS          = 8'h24;
  localparam bit [7:0] REG_POISONED       = 8'h28;
  localparam bit [7:0] REG_FILL_ERRORS    = 8'h2C;
  localparam bit [7:0] REG_STRAY_FILLS    = 8'h30;
  localparam bit [7:0] REG_WRITES         = 8'h34;
  localparam bit [7:0] REG_WRITE_HITS     = 8'h38;
  localparam bit [7:0] REG_FLUSHES        = 8'h3C;
  localparam bit [31:0] ID_VALUE          = 32'h524D_4143;

  // PORTS
  logic         core_clk = 0;
  logic         core_rst_n = 0;
  logic         reg_clk = 0;
  logic         reg_rst_n = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         lk_valid = 0;
  logic [47:0]  lk_addr = '0;
  logic [7:0]   lk_ctx = '0;
  logic [1:0]   lk_tc = '0;
  logic [5:0]   lk_id = '0;
  logic         lk_ready;
  logic         wt_valid = 0;
  logic [47:6]  wt_addr = '0;
  logic [7:0]   wt_ctx = '0;
  logic [511:0] wt_data = '0;
  logic [63:0]  wt_be = '0;
  logic         wt_ready;
  logic         rsp_ready = 0;
  logic         rsp_valid;
  logic [5:0]   rsp_id;
  logic         rsp_err;
  logic [511:0] rsp_data;
  logic         fr_ready = 0;
  logic         fr_valid;
  logic [47:6]  fr_addr;
  logic [7:0]   fr_ctx;
  logic [1:0]   fr_tc;
  logic [6:0]   fr_tag;
  logic         fd_valid = 0;
  logic [6:0]   fd_tag = '0;
  logic         fd_err = 0;
  logic [511:0] fd_data = '0;
  logic         fd_ready;
  logic         fl_valid = 0;
  logic         fl_op = 0;
  logic [7:0]   fl_ctx = '0;
  logic [47:6]  fl_base = '0;
  logic [47:6]  fl_limit = '0;
  logic         fl_ready;
  logic         hw_ready = 0;
  logic         hw_valid;
  logic [47:6]  hw_addr;
  logic [7:0]   hw_ctx;
  logic [511:0] hw_data;
  logic [63:0]  hw_be;
  logic         reg_req = 0;
  logic         reg_we = 0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  rmac dut (.*);

  // RUN STATE
  string       test_name = "workload";
  int unsigned seed = 1;
  real         period_ns = 1.11;
  int          half_ps = 555;
  longint      cycle = 0;             // index of the next core_clk edge
  int          failures = 0;
  int          depth = 32;
  bit          trace = 0;
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  line_model   lines;
  scoreboard   board;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random(int range);
    if (range <= 1)
      return 0;
    return int'(random32() % range);
  endfunction

  function automatic line_t random_line();
    line_t result;
    for (int w = 0; w < 16; w++)
      result[32*w +: 32] = random32();
    return result;
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %0.3f ns, edge %0d: %s", $realtime, cycle, message);
    if (failures >= 20) begin
      $display("BENCH FAIL too many failures, stopping");
      $finish;
    end
  endfunction

  // CLOCKS
  task automatic run_core_clock();
    forever begin
      #(half_ps * 0.001);
      core_clk = ~core_clk;
    end
  endtask

  task automatic run_reg_clock();
    #(0.1 + random(9000) * 0.001);
    forever begin
      #5;
      reg_clk = ~reg_clk;
    end
  endtask

  // RESET SYNCHRONIZER MODELS
  // These mirror the three-flop chains, so the bench knows at which edge each domain's reset acts.
  bit [2:0] core_sync = '0;
  bit       core_acted = 0;          // domain reset acted at the last edge
  int       core_low_edges = 0;
  bit       core_judged = 0;
  bit [2:0] reg_sync = '0;
  bit       reg_acted = 0;
  int       reg_low_edges = 0;
  bit       reg_judged = 0;

  always @(posedge core_clk) begin
    core_acted <= core_judged && !core_sync[2];
    core_sync <= {core_sync[1:0], core_rst_n};
    core_low_edges <= core_rst_n ? 0 : core_low_edges + 1;
    if (core_low_edges >= 2 && !core_rst_n)
      core_judged <= 1;
  end

  always @(posedge reg_clk) begin
    reg_acted <= reg_judged && !reg_sync[2];
    reg_sync <= {reg_sync[1:0], reg_rst_n};
    reg_low_edges <= reg_rst_n ? 0 : reg_low_edges + 1;
    if (reg_low_edges >= 2 && !reg_rst_n)
      reg_judged <= 1;
  end

  // TRAFFIC PROFILE
  int  lookup_rate = 0;        // percent of cycles with a new lookup
  int  hot_share = 0;
  int  miss_share = 0;
  int  error_share = 0;
  int  small_share = 0;
  int  burst_chance = 0;       // percent of miss lookups that start a burst to one line
  int  burst_max = 1;
  int  write_rate = 0;         // per thousand cycles
  int  write_hot_share = 50;
  int  flush_rate = 0;         // per ten thousand cycles
  int  rsp_ready_rate = 100;
  int  rsp_hold_chance = 0;    // per thousand cycles
  int  rsp_hold_max = 1;
  int  fr_ready_rate = 100;
  int  hw_ready_rate = 100;
  bit  fr_stall = 0;
  bit  hw_stall = 0;
  int  fill_delay_min = 2;
  int  fill_delay_max = 30;
  bit  fills_held = 0;
  bit  probe_in_reset = 1;
  bit  check_flush_wait = 1;
  int  hot_count = 0;
  bit  hot_judged = 0;
  int  fresh_count = 0;

  // ADDRESS POOLS
  function automatic key_t hot_key(int index);
    return line_key(8'h11, {34'h100, 8'(index % HOT_SETS)});
  endfunction

  function automatic key_t miss_key();
    return line_key(8'h22, {34'(34'h200 + random(8)), 8'(HOT_SETS + random(256 - HOT_SETS))});
  endfunction

  function automatic key_t error_key();
    return line_key(8'hEE, {34'(random(16)), 8'(HOT_SETS + random(256 - HOT_SETS))});
  endfunction

  function automatic key_t small_key();
    return line_key(8'(1 + random(3)), {34'(34'h300 + random(6)), 8'(248 + random(8))});
  endfunction

  // a line never used before in this run, outside the hit sets
  function automatic key_t fresh_key();
    fresh_count++;
    return line_key(8'h30, {34'(34'h1000 + fresh_count), 8'(HOT_SETS + fresh_count % (256 - HOT_SETS))});
  endfunction

  key_t burst_key;
  int   burst_left = 0;

  function automatic key_t pick_lookup_key();
    int total;
    int draw;
    if (burst_left > 0) begin
      burst_left--;
      return burst_key;
    end
    total = (hot_count > 0 ? hot_share : 0) + miss_share + error_share + small_share;
    draw = random(total);
    if (hot_count > 0 && draw < hot_share)
      return hot_key(random(hot_count));
    if (hot_count > 0)
      draw -= hot_share;
    if (draw < miss_share) begin
      burst_key = miss_key();
      if (random(100) < burst_chance)
        burst_left = random(burst_max);
      return burst_key;
    end
    draw -= miss_share;
    if (draw < error_share)
      return error_key();
    return small_key();
  endfunction

  function automatic key_t pick_write_key();
    if (hot_count > 0 && random(100) < write_hot_share)
      return hot_key(random(hot_count));
    if (small_share > 0 && random(2) == 0)
      return small_key();
    return miss_key();
  endfunction

  function automatic enable_t random_enable();
    case (random(4))
      0: return '1;
      1: return 64'(1) << random(64);
      default: return {random32(), random32()} | 64'h1;
    endcase
  endfunction

  // DIRECTED REQUESTS
  typedef struct {
    key_t     key;
    bit [1:0] tc;
  } lookup_request_t;

  typedef struct {
    key_t    key;
    line_t   data;
    enable_t be;
  } write_request_t;

  typedef struct {
    bit          range;
    bit [7:0]    ctx;
    bit [41:0]   base;
    bit [41:0]   limit;
  } flush_request_t;

  typedef struct {
    bit [6:0] tag;
    key_t     key;
    line_t    data;
    bit       err;
    longint   due;
  } fill_t;

  lookup_request_t lookup_queue[$];
  write_request_t  write_queue[$];
  flush_request_t  flush_queue[$];
  key_t            return_queue[$];
  bit [6:0]        stray_queue[$];
  fill_t           fills[$];
  fill_t           stale_fills[$];
  bit              hot_line[key_t];

  // ENGINE AND HOST STATE
  bit      link_up = 0;
  int      link_starts = 0;
  bit      core_acting_next = 0;
  key_t    lk_key;
  bit      lk_hold = 0;
  longint  id_free_edge[64];
  bit      wt_hold = 0;
  key_t    wt_key;
  bit      write_wait = 0;
  bit      fl_hold = 0;
  bit      flush_wait = 0;
  longint  flush_accepted = 0;
  int      flush_number = 0;
  int      flush_slot_base = 0;
  bit      flush_range = 0;
  int      flush_waited = 0;
  longint  flush_judge_edge = -1;
  int      judged_flush = 0;               // the flush whose wait is judged at flush_judge_edge
  longint  judged_accepted = 0;
  bit      judged_range = 0;
  int      judged_slot_base = 0;
  int      max_flush_wait = 0;
  int      fill_slot_events = 0;
  int      rsp_hold_left = 0;
  bit      backpressure_seen = 0;
  bit      fd_hold = 0;
  bit      fd_stray = 0;
  int      fd_index = 0;
  int      host_events = 0;          // fill requests and host writes in arrival order
  int      last_fill_request_event[key_t];
  int      last_host_write_event[key_t];
  longint  first_lookup_after_reset = -1;

  // window of back-to-back hits
  bit      window_open = 0;
  bit      in_window[64];
  int      window_count = 0;
  longint  window_first = 0;
  longint  window_last = 0;

  // output stability
  bit           rsp_stalled = 0;
  bit [5:0]     stalled_rsp_id;
  bit [511:0]   stalled_rsp_data;
  bit           fr_stalled = 0;
  bit [62:0]    stalled_fr;
  bit           hw_stalled = 0;
  bit [41:0]    stalled_hw_addr;
  bit [511:0]   stalled_hw_data;

  initial begin
    for (int i = 0; i < 64; i++) begin
      id_free_edge[i] = -1;
      in_window[i] = 0;
      probe_id_used[i] = 0;
    end
  end

  // During a reset an id taken before the reset acts stays unused, since the block may still hold it.
  bit probe_id_used[64];

  function automatic int pick_id();
    int start;
    int id;
    start = random(64);
    for (int i = 0; i < 64; i++) begin
      id = (start + i) % 64;
      if (!board.busy[id] && id_free_edge[id] < cycle && !(!link_up && probe_id_used[id]))
        return id;
    end
    return -1;
  endfunction

  // ENGINE
  function automatic void present_lookup(key_t key, bit [1:0] tc, int id);
    lk_key = key;
    lk_hold = 1;
    lk_valid = 1;
    lk_addr = {key_line(key), 6'(random(64))};
    lk_ctx = key_ctx(key);
    lk_tc = tc;
    lk_id = 6'(id);
  endfunction

  function automatic void drive_engine();
    int id;
    bit probe;
    probe = probe_in_reset && core_judged;

    // lookups
    if (!lk_hold && (link_up || probe)) begin
      id = pick_id();
      if (id >= 0) begin
        if (lookup_queue.size() > 0) begin
          present_lookup(lookup_queue[0].key, lookup_queue[0].tc, id);
          void'(lookup_queue.pop_front());
        end
        else if ((link_up && random(100) < lookup_rate) || (!link_up && probe))
          present_lookup(pick_lookup_key(), 2'(random(4)), id);
      end
    end
    lk_valid = lk_hold;

    // write-throughs
    if (!wt_hold && (link_up || probe)) begin
      write_request_t request;
      bit             start;
      start = 0;
      if (write_queue.size() > 0) begin
        request = write_queue.pop_front();
        start = 1;
      end
      else if ((link_up && random(1000) < write_rate) || (!link_up && probe)) begin
        request.key = pick_write_key();
        request.data = random_line();
        request.be = random_enable();
        start = 1;
      end
      if (start) begin
        wt_hold = 1;
        wt_key = request.key;
        wt_addr = key_line(request.key);
        wt_ctx = key_ctx(request.key);
        wt_data = request.data;
        wt_be = request.be;
      end
    end
    wt_valid = wt_hold;

    // flushes
    if (!fl_hold && (link_up || probe)) begin
      flush_request_t request;
      bit             start;
      start = 0;
      if (flush_queue.size() > 0) begin
        request = flush_queue.pop_front();
        start = 1;
      end
      else if ((link_up && random(10000) < flush_rate) || (!link_up && probe)) begin
        request.range = random(2) == 1;
        request.ctx = random(2) == 1 ? 8'h22 : 8'h33;
        request.base = {34'h200, 8'(HOT_SETS + random(256 - HOT_SETS))};
        request.limit = request.base + 42'(random(2) == 1 ? random(64) : 300);
        start = 1;
      end
      if (start) begin
        fl_hold = 1;
        fl_op = request.range;
        fl_ctx = request.ctx;
        fl_base = request.base;
        fl_limit = request.limit;
      end
    end
    fl_valid = fl_hold;

    // response backpressure
    if (!link_up)
      rsp_ready = 1;
    else if (rsp_hold_left > 0) begin
      rsp_hold_left--;
      rsp_ready = 0;
    end
    else if (random(1000) < rsp_hold_chance) begin
      rsp_hold_left = random(rsp_hold_max);
      rsp_ready = 0;
    end
    else
      rsp_ready = random(100) < rsp_ready_rate;
  endfunction

  // HOST
  function automatic void drive_host();
    fr_ready = !link_up ? 1'b1 : !fr_stall && random(100) < fr_ready_rate;
    hw_ready = !link_up ? 1'b1 : !hw_stall && random(100) < hw_ready_rate;

    if (!fd_hold) begin
      if (stray_queue.size() > 0 && (link_up || (probe_in_reset && core_judged))) begin
        fd_tag = stray_queue.pop_front();
        fd_data = random_line();
        fd_err = 0;
        fd_stray = 1;
        fd_hold = 1;
      end
      else if (link_up) begin
        int chosen;
        int due[$];
        chosen = -1;
        if (return_queue.size() > 0) begin
          foreach (fills[i])
            if (chosen < 0 && fills[i].key == return_queue[0])
              chosen = i;
          if (chosen >= 0)
            void'(return_queue.pop_front());
        end
        if (chosen < 0 && !fills_held) begin
          foreach (fills[i])
            if (fills[i].due <= cycle)
              due.push_back(i);
          if (due.size() > 0)
            chosen = due[random(due.size())];
        end
        if (chosen >= 0) begin
          fd_index = chosen;
          fd_tag = fills[chosen].tag;
          fd_data = fills[chosen].err ? random_line() : fills[chosen].data;
          fd_err = fills[chosen].err;
          fd_stray = 0;
          fd_hold = 1;
        end
      end
      else if (probe_in_reset && core_judged) begin
        fd_tag = {1'b0, 6'(depth - 1)};
        fd_data = random_line();
        fd_err = 0;
        fd_stray = 1;
        fd_hold = 1;
      end
    end
    fd_valid = fd_hold;
  endfunction

  // LINK RESET
  function automatic void link_update();
    bit up_now;
    up_now = core_judged && core_rst_n && core_sync[2];
    core_acting_next = core_judged && !core_sync[2];
    if (link_up && !up_now) begin
      link_up = 0;
      foreach (fills[i])
        stale_fills.push_back(fills[i]);
      fills.delete();
      board.link_reset();
      write_wait = 0;
      flush_wait = 0;
      return_queue.delete();
      if (fd_hold && !fd_stray)
        fd_hold = 0;
    end
    if (!link_up && up_now) begin
      link_up = 1;
      link_starts++;
      board.link_reset();
      hot_count = 0;
      hot_judged = 0;
      backpressure_seen = 0;
      first_lookup_after_reset = -1;
      for (int i = 0; i < 64; i++) begin
        id_free_edge[i] = -1;
        probe_id_used[i] = 0;
      end
    end
  endfunction

  function automatic void trace_edge();
    if (lk_valid && lk_ready)
      $display("edge %0d lookup id %0d ctx %02h line %011h tc %0d", cycle, lk_id, lk_ctx, lk_addr[47:6], lk_tc);
    if (wt_valid && wt_ready)
      $display("edge %0d write-through ctx %02h line %011h data %08h...", cycle, wt_ctx, wt_addr, wt_data[511:480]);
    if (fl_valid && fl_ready)
      $display("edge %0d flush op %0d ctx %02h base %011h limit %011h", cycle, fl_op, fl_ctx, fl_base, fl_limit);
    if (fd_valid && fd_ready)
      $display("edge %0d fill data tag %02h err %0d data %08h...", cycle, fd_tag, fd_err, fd_data[511:480]);
    if (fr_valid && fr_ready)
      $display("edge %0d fill request tag %02h ctx %02h line %011h", cycle, fr_tag, fr_ctx, fr_addr);
    if (hw_valid && hw_ready)
      $display("edge %0d host write ctx %02h line %011h data %08h...", cycle, hw_ctx, hw_addr, hw_data[511:480]);
    if (rsp_valid && rsp_ready)
      $display("edge %0d response id %0d err %0d data %08h...", cycle, rsp_id, rsp_err, rsp_data[511:480]);
  endfunction

  // OBSERVE THE EDGE AHEAD
  function automatic void observe();
    longint edge_index;
    string  message;
    key_t   key;
    edge_index = cycle;
    if (trace)
      trace_edge();

    // reset at the ports
    if (core_acting_next) begin
      if (lk_ready)
        fail($sformatf("lk_ready high at an edge where the core reset acts%s", lk_valid ? ", lookup taken" : ""));
      if (wt_ready)
        fail($sformatf("wt_ready high at an edge where the core reset acts%s", wt_valid ? ", write-through taken" : ""));
      if (fd_ready)
        fail($sformatf("fd_ready high at an edge where the core reset acts%s", fd_valid ? ", fill data taken" : ""));
      if (fl_ready)
        fail($sformatf("fl_ready high at an edge where the core reset acts%s", fl_valid ? ", flush taken" : ""));
    end
    if (core_acted) begin
      if (rsp_valid)
        fail("rsp_valid high while the core reset acts");
      if (fr_valid)
        fail("fr_valid high while the core reset acts");
      if (hw_valid)
        fail("hw_valid high while the core reset acts");
    end

    if (!link_up) begin
      if (hw_valid && hw_ready)
        lines.host_write(line_key(hw_ctx, hw_addr), hw_data, hw_be);
      if (lk_valid && lk_ready) begin
        lk_hold = 0;
        probe_id_used[lk_id] = 1;
      end
      if (wt_valid && wt_ready)
        wt_hold = 0;
      if (fl_valid && fl_ready)
        fl_hold = 0;
      if (fd_valid && fd_ready)
        fd_hold = 0;
      rsp_stalled = 0;
      fr_stalled = 0;
      hw_stalled = 0;
      return;
    end

    // output stability under backpressure
    if (rsp_stalled && !(rsp_valid && rsp_id == stalled_rsp_id && (rsp_err || rsp_data == stalled_rsp_data)))
      fail($sformatf("response id %0d changed or dropped while rsp_ready was low", stalled_rsp_id));
    if (fr_stalled && !(fr_valid && {fr_addr, fr_ctx, fr_tc, fr_tag} == stalled_fr))
      fail("fill request changed or dropped while fr_ready was low");
    if (hw_stalled && !(hw_valid && hw_addr == stalled_hw_addr && hw_data == stalled_hw_data))
      fail("host write changed or dropped while hw_ready was low");
    rsp_stalled = rsp_valid && !rsp_ready;
    stalled_rsp_id = rsp_id;
    stalled_rsp_data = rsp_data;
    fr_stalled = fr_valid && !fr_ready;
    stalled_fr = {fr_addr, fr_ctx, fr_tc, fr_tag};
    hw_stalled = hw_valid && !hw_ready;
    stalled_hw_addr = hw_addr;
    stalled_hw_data = hw_data;
    if (fr_valid && hw_valid)
      fail("fill request and host write shown together");

    // order points
    if (write_wait && wt_ready) begin
      lines.write_ordered(edge_index);
      write_wait = 0;
    end
    if (flush_wait && fl_ready) begin
      lines.flush_ordered(flush_number, edge_index);
      flush_wait = 0;
      flush_waited = int'(edge_index - flush_accepted);
      flush_judge_edge = edge_index + HIT_CYCLES;
      judged_flush = flush_number;
      judged_accepted = flush_accepted;
      judged_range = flush_range;
      judged_slot_base = flush_slot_base;
      if (flush_waited > max_flush_wait)
        max_flush_wait = flush_waited;
    end

    // fill responses lag their slots by the hit latency, so the bound is judged that much later
    if (flush_judge_edge == edge_index) begin
      int allowed_wait;
      allowed_wait = (judged_range ? FLUSH_WAIT_RANGE : FLUSH_WAIT_CONTEXT) + fill_slot_events - judged_slot_base;
      if (check_flush_wait && flush_waited > allowed_wait)
        fail($sformatf("%s flush %0d accepted at edge %0d waited %0d cycles for fl_ready, bound %0d",
                       judged_range ? "range" : "context", judged_flush, judged_accepted, flush_waited, allowed_wait));
    end

    // requests
    if (fl_valid && fl_ready) begin
      fl_hold = 0;
      flush_number++;
      flush_wait = 1;
      flush_accepted = edge_index;
      flush_range = fl_op;
      flush_slot_base = fill_slot_events;
      board.flushes_accepted++;
      lines.flush_accept(flush_number, fl_ctx, fl_op, fl_base, fl_limit);
    end
    if (wt_valid && wt_ready) begin
      wt_hold = 0;
      write_wait = 1;
      board.write_accept(line_key(wt_ctx, wt_addr), wt_data, wt_be, edge_index);
    end
    if (lk_valid && lk_ready) begin
      lk_hold = 0;
      key = line_key(lk_ctx, lk_addr[47:6]);
      message = board.lookup_accept(lk_id, key, lk_tc, hot_judged && hot_line.exists(key), edge_index);
      if (message != "")
        fail(message);
      in_window[lk_id] = window_open;
      if (first_lookup_after_reset < 0)
        first_lookup_after_reset = edge_index;
    end

    // responses
    if (!rsp_ready) begin
      backpressure_seen = 1;
    end
    if (rsp_valid && rsp_ready) begin
      bit backpressured;
      backpressured = 0;
      if (board.busy[rsp_id]) begin
        if (edge_index - board.inflight[rsp_id].accepted > HIT_CYCLES)
          fill_slot_events++;
        if (in_window[rsp_id]) begin
          if (window_count == 0)
            window_first = edge_index;
          window_last = edge_index;
          window_count++;
        end
        backpressured = backpressure_seen;
      end
      message = board.response(rsp_id, rsp_err, rsp_data, edge_index, backpressured);
      if (message != "")
        fail(message);
      id_free_edge[rsp_id] = edge_index;
    end

    // host side
    if (fr_valid && fr_ready) begin
      fill_t fill;
      key = line_key(fr_ctx, fr_addr);
      message = board.fill_request(fr_tag, key, fr_tc);
      if (message != "")
        fail(message);
      fill.tag = fr_tag;
      fill.key = key;
      fill.data = lines.host_line(key);
      fill.err = error_line(key);
      fill.due = edge_index + fill_delay_min + random(fill_delay_max - fill_delay_min + 1);
      fills.push_back(fill);
      host_events++;
      last_fill_request_event[key] = host_events;
    end
    if (hw_valid && hw_ready) begin
      key = line_key(hw_ctx, hw_addr);
      message = board.host_write(key, hw_data, hw_be);
      if (message != "")
        fail(message);
      host_events++;
      last_host_write_event[key] = host_events;
    end
    if (fd_valid && fd_ready) begin
      fd_hold = 0;
      if (fd_stray)
        board.strays++;
      else begin
        board.fill_return(fd_tag, fd_err);
        fill_slot_events++;
        fills.delete(fd_index);
      end
    end
  endfunction

  always @(negedge core_clk) begin
    cycle++;
    link_update();
    drive_engine();
    drive_host();
    observe();
    if (cycle % 4096 == 0)
      lines.prune(board.oldest_accepted(cycle));
  end

  // REGISTER PORT
  bit reg_up = 0;
  always @(negedge reg_clk) begin
    reg_up = reg_judged && reg_rst_n && reg_sync[2];
    if (reg_acted && (reg_ack || reg_rdata != 0))
      fail($sformatf("reg_ack %0d, reg_rdata 0x%08h after an edge where the register reset acts", reg_ack, reg_rdata));
  end

  // Returns 0 when a register reset abandons the access.
  task automatic reg_access(input bit write, input bit [7:0] address, input bit [31:0] write_data,
                            output bit [31:0] read_data, output bit done);
    int waited;
    done = 0;
    read_data = '0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while ((!reg_up || reg_ack) && waited < REG_TIMEOUT);
    if (waited >= REG_TIMEOUT) begin
      fail($sformatf("register port not idle for %0d reg_clk cycles", REG_TIMEOUT));
      return;
    end
    reg_we = write;
    reg_addr = address;
    reg_wdata = write_data;
    reg_req = 1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (!reg_up) begin
        reg_req = 0;
        return;
      end
    end while (!reg_ack && waited < REG_TIMEOUT);
    if (waited >= REG_TIMEOUT) begin
      fail($sformatf("no reg_ack for register 0x%02h", address));
      reg_req = 0;
      return;
    end
    read_data = reg_rdata;
    reg_req = 0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack && reg_up && waited < REG_TIMEOUT);
    if (waited >= REG_TIMEOUT)
      fail($sformatf("reg_ack stuck high after register 0x%02h", address));
    done = 1;
  endtask

  task automatic reg_read(input bit [7:0] address, output bit [31:0] value);
    bit done;
    reg_access(0, address, '0, value, done);
    if (!done)
      fail($sformatf("read of register 0x%02h abandoned", address));
  endtask

  task automatic reg_write(input bit [7:0] address, input bit [31:0] value);
    bit [31:0] unused;
    bit        done;
    reg_access(1, address, value, unused, done);
    if (!done)
      fail($sformatf("write of register 0x%02h abandoned", address));
  endtask

  task automatic expect_register(input bit [7:0] address, input bit [31:0] expected, input string name);
    bit [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, value, expected));
  endtask

  // TEST HELPERS
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic traffic_off();
    lookup_rate = 0;
    write_rate = 0;
    flush_rate = 0;
    burst_left = 0;
  endtask

  function automatic bit idle();
    return board.in_flight() == 0 && !lk_hold && !wt_hold && !fl_hold && !fd_hold
        && lookup_queue.size() == 0 && write_queue.size() == 0 && flush_queue.size() == 0
        && fills.size() == 0 && board.writes.size() == 0 && !write_wait && !flush_wait
        && stray_queue.size() == 0;
  endfunction

  task automatic wait_quiet(input string where, input int limit = 20000);
    int waited;
    traffic_off();
    fills_held = 0;
    fr_stall = 0;
    hw_stall = 0;
    waited = 0;
    while (!idle() && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (!idle())
      fail($sformatf("%s: not idle after %0d cycles (%0d lookups in flight, %0d fills held by the host, %0d host writes due)",
                     where, limit, board.in_flight(), fills.size(), board.writes.size()));
    cycles(24);
  endtask

  task automatic wait_link_up();
    int waited;
    waited = 0;
    while (!link_up && waited < 1000) begin
      cycles(1);
      waited++;
    end
    if (!link_up)
      fail("link not up after reset");
  endtask

  task automatic lookup(key_t key);
    lookup_request_t request;
    request.key = key;
    request.tc = 2'(random(4));
    lookup_queue.push_back(request);
  endtask

  task automatic write_line(key_t key, line_t data, enable_t be);
    write_request_t request;
    request.key = key;
    request.data = data;
    request.be = be;
    write_queue.push_back(request);
  endtask

  task automatic flush(bit range, bit [7:0] ctx, bit [41:0] base, bit [41:0] limit);
    flush_request_t request;
    request.range = range;
    request.ctx = ctx;
    request.base = base;
    request.limit = limit;
    flush_queue.push_back(request);
  endtask

  function automatic bit fill_waiting(key_t key);
    foreach (fills[i])
      if (fills[i].key == key)
        return 1;
    return 0;
  endfunction

  task automatic wait_fill_request(key_t key);
    int waited;
    waited = 0;
    while (!fill_waiting(key) && waited < 2000) begin
      cycles(1);
      waited++;
    end
    if (!fill_waiting(key))
      fail($sformatf("no fill request for ctx %02h line %011h", key_ctx(key), key_line(key)));
  endtask

  // host memory changes behind the cache, ahead of a flush
  task automatic change_line(key_t key);
    if (board.write_out_pending(key) || lines.write_in_flight(key) || (wt_hold && wt_key == key))
      return;
    lines.host_change(key, random_line(), cycle);
  endtask

  task automatic core_reset_pulse(int edges);
    int phase_ps;
    @(posedge core_clk);
    phase_ps = 20 + random(half_ps - 40) + (random(2) == 1 ? half_ps : 0);
    #(phase_ps * 0.001);
    core_rst_n = 0;
    #(edges * 2 * half_ps * 0.001);
    core_rst_n = 1;
  endtask

  task automatic reg_reset_pulse(int edges);
    @(posedge reg_clk);
    #(0.2 + random(4600) * 0.001 + (random(2) == 1 ? 5.0 : 0.0));
    reg_rst_n = 0;
    #(edges * 10.0);
    reg_rst_n = 1;
  endtask

  task automatic wait_reg_up();
    int waited;
    waited = 0;
    while (!reg_up && waited < 100) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  task automatic wait_sweeps_idle();
    bit [31:0] status;
    for (int i = 0; i < 100; i++) begin
      reg_read(REG_STATUS, status);
      if (status[10:8] == 0)
        return;
      cycles(200);
    end
    fail($sformatf("sweep still active, STATUS 0x%08h", status));
  endtask

  task automatic wait_flushes_ordered();
    while (flush_queue.size() > 0 || fl_hold || flush_wait)
      cycles(1);
  endtask

  task automatic wait_writes_ordered();
    while (write_queue.size() > 0 || wt_hold || write_wait)
      cycles(1);
  endtask

  // look up lines of the hit sets until each is installed, then confirm each hits
  // Warm in batches below the tracker depth, because a non-allocating read is never installed.
  task automatic warm_hot(int count);
    hot_judged = 0;
    for (int i = 0; i < count; i++) begin
      lookup(hot_key(i));
      if (i % 16 == 15)
        wait_quiet("warm-up");
    end
    wait_quiet("warm-up");
    hot_count = count;
    for (int i = 0; i < count; i++)
      hot_line[hot_key(i)] = 1;
    hot_judged = 1;
    for (int i = 0; i < count; i++)
      lookup(hot_key(i));
    wait_quiet("warm-up check");
  endtask

  task automatic check_counters(input string where);
    bit [31:0] lookups;
    bit [31:0] hits;
    bit [31:0] merges;
    bit [31:0] allocations;
    bit [31:0] nonalloc;
    bit [31:0] installed;
    bit [31:0] poisoned;
    bit [31:0] errors;
    bit [31:0] strays;
    bit [31:0] writes;
    bit [31:0] write_hits;
    bit [31:0] flushes;
    reg_read(REG_LOOKUPS, lookups);
    reg_read(REG_HITS, hits);
    reg_read(REG_MERGES, merges);
    reg_read(REG_ALLOCATIONS, allocations);
    reg_read(REG_NONALLOC_READS, nonalloc);
    reg_read(REG_FILLS, installed);
    reg_read(REG_POISONED, poisoned);
    reg_read(REG_FILL_ERRORS, errors);
    reg_read(REG_STRAY_FILLS, strays);
    reg_read(REG_WRITES, writes);
    reg_read(REG_WRITE_HITS, write_hits);
    reg_read(REG_FLUSHES, flushes);
    if (lookups != board.lookups)
      fail($sformatf("%s: LOOKUPS %0d, bench counted %0d", where, lookups, board.lookups));
    if (!backpressure_seen && hits != board.hits_seen)
      fail($sformatf("%s: HITS %0d, bench saw %0d lookups answered in %0d cycles", where, hits, board.hits_seen, HIT_CYCLES));
    if (hits + merges + allocations + nonalloc != lookups)
      fail($sformatf("%s: HITS %0d + MERGES %0d + ALLOCATIONS %0d + NONALLOC_READS %0d differ from LOOKUPS %0d",
                     where, hits, merges, allocations, nonalloc, lookups));
    if (allocations != board.allocations)
      fail($sformatf("%s: ALLOCATIONS %0d, bench saw %0d fill requests for entries", where, allocations, board.allocations));
    if (nonalloc != board.nonalloc_reads)
      fail($sformatf("%s: NONALLOC_READS %0d, bench saw %0d non-allocating reads", where, nonalloc, board.nonalloc_reads));
    if (installed + poisoned + board.alloc_fill_errors != board.alloc_fills_returned)
      fail($sformatf("%s: FILLS_INSTALLED %0d + POISONED_DISCARDED %0d + %0d failed fills differ from %0d fills returned",
                     where, installed, poisoned, board.alloc_fill_errors, board.alloc_fills_returned));
    if (errors != board.fill_errors)
      fail($sformatf("%s: FILL_ERRORS %0d, bench returned %0d", where, errors, board.fill_errors));
    if (strays != board.strays)
      fail($sformatf("%s: STRAY_FILLS %0d, bench sent %0d", where, strays, board.strays));
    if (writes != board.writes_accepted)
      fail($sformatf("%s: WRITE_THROUGHS %0d, bench counted %0d", where, writes, board.writes_accepted));
    if (write_hits > writes)
      fail($sformatf("%s: WRITE_HITS %0d above WRITE_THROUGHS %0d", where, write_hits, writes));
    if (flushes != board.flushes_accepted)
      fail($sformatf("%s: FLUSHES %0d, bench counted %0d", where, flushes, board.flushes_accepted));
    $display("counters %s: lookups %0d hits %0d merges %0d allocations %0d nonalloc %0d installed %0d poisoned %0d errors %0d strays %0d writes %0d write hits %0d flushes %0d",
             where, lookups, hits, merges, allocations, nonalloc, installed, poisoned, errors, strays, writes, write_hits, flushes);
  endtask

  task automatic read_config();
    bit [31:0] config_value;
    reg_read(REG_CONFIG, config_value);
    depth = config_value[5:0];
    if (depth < 24 || depth > 48) begin
      fail($sformatf("CONFIG reports a tracker depth of %0d", depth));
      depth = 32;
    end
    board.depth = depth;
  endtask

  task automatic check_outcome_sum(input string where);
    bit [31:0] lookups;
    bit [31:0] hits;
    bit [31:0] merges;
    bit [31:0] allocations;
    bit [31:0] nonalloc;
    reg_read(REG_LOOKUPS, lookups);
    reg_read(REG_HITS, hits);
    reg_read(REG_MERGES, merges);
    reg_read(REG_ALLOCATIONS, allocations);
    reg_read(REG_NONALLOC_READS, nonalloc);
    if (hits + merges + allocations + nonalloc != lookups)
      fail($sformatf("%s: HITS %0d + MERGES %0d + ALLOCATIONS %0d + NONALLOC_READS %0d differ from LOOKUPS %0d",
                     where, hits, merges, allocations, nonalloc, lookups));
  endtask

  task automatic start_reset();
    probe_in_reset = 0;
    core_rst_n = 0;
    reg_rst_n = 0;
    cycles(6);
    core_rst_n = 1;
    #(40.0);
    reg_rst_n = 1;
    wait_link_up();
    wait_reg_up();
    read_config();
  endtask

  // TESTS
  task automatic mixed_profile();
    lookup_rate = 80;
    hot_share = 50;
    miss_share = 40;
    error_share = 5;
    small_share = 0;
    burst_chance = 10;
    burst_max = 16;
    write_rate = 60;
    write_hot_share = 50;
    fill_delay_min = 4;
    fill_delay_max = 60;
    fr_ready_rate = 85;
    hw_ready_rate = 85;
    rsp_ready_rate = 100;
  endtask

  // range flushes stay off the hit context, and context flushes use unused contexts
  task automatic flush_mix();
    flush(1, 8'h22, {34'h200, 8'h00}, {34'h200, 8'hFF});
    flush(0, 8'h33, '0, '0);
    flush(1, 8'h22, {34'h203, 8'(HOT_SETS + random(64))}, {34'h203, 8'hF0});
    flush(0, 8'h22, '0, '0);
  endtask

  task automatic test_workload();
    start_reset();
    warm_hot(HOT_SETS);
    mixed_profile();
    for (int i = 0; i < 8; i++) begin
      flush_mix();
      cycles(1500);
    end
    wait_quiet("workload mix");
    wait_sweeps_idle();

    // back-to-back hits
    window_open = 1;
    for (int i = 0; i < 256; i++)
      lookup(hot_key(i));
    wait_quiet("hit window");
    window_open = 0;
    if (window_count < 256)
      fail($sformatf("hit window saw %0d of 256 responses", window_count));
    $display("FIGURE hit_gbps %.2f", 64.0 * window_count / ((window_last - window_first + 1) * period_ns));
    $display("FIGURE hit_latency_cycles %0d", board.max_hit_latency);
    check_counters("workload");
  endtask

  task automatic test_hits();
    start_reset();
    warm_hot(HOT_SETS);
    mixed_profile();
    lookup_rate = 95;
    hot_share = 75;
    burst_chance = 30;
    burst_max = 24;
    write_rate = 120;
    fill_delay_min = 2;
    fill_delay_max = 20;
    for (int i = 0; i < 8; i++) begin
      flush_mix();
      for (int j = 0; j < 4; j++)
        flush(0, 8'h33, '0, '0);
      cycles(2000);
    end
    wait_quiet("hits");
    check_counters("hits");
    if (board.hot_checked < 1000)
      fail($sformatf("only %0d hits were timed", board.hot_checked));
    $display("hit latency: %0d hits timed, largest %0d cycles", board.hot_checked, board.max_hit_latency);
  endtask

  task automatic test_backpressure();
    start_reset();
    warm_hot(64);
    mixed_profile();
    small_share = 10;
    lookup_rate = 90;
    rsp_ready_rate = 50;
    rsp_hold_chance = 4;
    rsp_hold_max = 300;
    fr_ready_rate = 70;
    hw_ready_rate = 70;
    flush_rate = 10;
    cycles(7000);

    // every id in flight behind a long stall; fills are held so no response takes a queue entry early
    wait_quiet("backpressure mix");
    rsp_ready_rate = 50;
    rsp_hold_left = 800;
    fills_held = 1;
    for (int i = 0; i < 64; i++)
      lookup(fresh_key());
    cycles(300);
    if (board.in_flight() != 64)
      fail($sformatf("%0d ids in flight behind the stall, expected 64", board.in_flight()));
    fills_held = 0;
    cycles(600);
    rsp_ready_rate = 100;
    rsp_hold_chance = 0;
    wait_quiet("backpressure");
    check_counters("backpressure");
  endtask

  // flush or write-through next to a fill install, offset by skew edges
  task automatic slot_pair(int kind, int skew);
    key_t key;
    key = fresh_key();
    $display("slot pair %s, fill data %0d edges from it, ctx %02h line %011h, from edge %0d",
             kind == 0 ? "context flush" : kind == 1 ? "range flush" : kind == 2 ? "write-through" : "lookup",
             skew, key_ctx(key), key_line(key), cycle);
    fills_held = 1;
    lookup(key);
    cycles(1);
    lookup(key);
    wait_fill_request(key);
    cycles(4);
    if (kind < 2)
      change_line(key);
    for (int step = -4; step <= 8; step++) begin
      if (step == 0) begin
        case (kind)
          0: flush(0, key_ctx(key), '0, '0);
          1: flush(1, key_ctx(key), key_line(key) - 42'(random(3)), key_line(key) + 42'(random(3)));
          2: write_line(key, random_line(), random_enable());
          default: lookup(key);
        endcase
      end
      if (step == skew)
        return_queue.push_back(key);
      cycles(1);
    end
    cycles(40);
    wait_quiet("slot pair");

    // a write after the pair must reach every later lookup, so no stale copy is left
    lookup(key);
    write_line(key, random_line(), '1);
    for (int i = 0; i < 12; i++) begin
      lookup(key);
      cycles(2);
    end
    wait_quiet("slot pair check");
  endtask

  task automatic test_slots();
    key_t range_keys[$];
    start_reset();
    fill_delay_min = 1;
    fill_delay_max = 4;
    for (int kind = 0; kind < 4; kind++)
      for (int skew = -3; skew <= 6; skew++)
        slot_pair(kind, skew);

    // range flush with fills returning during the sweep
    for (int i = 0; i < 16; i++)
      range_keys.push_back(line_key(8'h70, {34'h500, 8'(i * 13)}));
    foreach (range_keys[i])
      lookup(range_keys[i]);
    wait_quiet("range warm-up");
    foreach (range_keys[i])
      change_line(range_keys[i]);
    flush(1, 8'h70, {34'h500, 8'h00}, {34'h500, 8'hFF});
    fill_delay_min = 2;
    fill_delay_max = 12;
    for (int round = 0; round < 40; round++) begin
      foreach (range_keys[i])
        if (random(3) == 0)
          lookup(range_keys[i]);
      cycles(30);
    end
    wait_quiet("range sweep");
    wait_sweeps_idle();
    foreach (range_keys[i]) begin
      write_line(range_keys[i], random_line(), random_enable());
      lookup(range_keys[i]);
    end
    cycles(100);
    foreach (range_keys[i])
      lookup(range_keys[i]);
    wait_quiet("range check");
    check_counters("slots");
  endtask

  task automatic test_order();
    key_t key;
    int   fill_event;
    start_reset();

    // an older fill request is never passed by a younger host write to its line
    for (int round = 0; round < 6; round++) begin
      key = fresh_key();
      fr_stall = 1;
      lookup(key);
      cycles(3 + round);
      write_line(key, random_line(), random_enable());
      cycles(30);
      if (last_host_write_event.exists(key))
        fail("host write left while the older fill request was held");
      fr_stall = 0;
      wait_quiet("order");
      if (!last_fill_request_event.exists(key) || !last_host_write_event.exists(key)
          || last_host_write_event[key] < last_fill_request_event[key])
        fail($sformatf("host write to ctx %02h line %011h left before its fill request", key_ctx(key), key_line(key)));
      for (int i = 0; i < 4; i++)
        lookup(key);
      wait_quiet("order check");
    end

    // a lookup accepted after wt_ready returns sees the write
    warm_hot(16);
    for (int round = 0; round < 16; round++) begin
      key = hot_key(round);
      for (int step = 0; step < 24; step++) begin
        if (step == 4)
          write_line(key, random_line(), random_enable());
        if (step % 3 != 2 || step < 8)
          lookup(key);
        cycles(1);
      end
      wait_quiet("write order");
    end

    // a lookup ordered after a write never joins the entry that the write poisoned
    for (int round = 0; round < 4; round++) begin
      int requested;
      key = fresh_key();
      fills_held = 1;
      lookup(key);
      wait_fill_request(key);
      cycles(round);
      write_line(key, random_line(), random_enable());
      wait_writes_ordered();
      requested = board.allocations + board.nonalloc_reads;
      lookup(key);
      cycles(60);
      if (board.allocations + board.nonalloc_reads == requested)
        fail($sformatf("lookup of ctx %02h line %011h after its write sent no fill request of its own", key_ctx(key), key_line(key)));
      wait_quiet("poisoned entry");
    end

    // a fill request never passes an older host write to its line
    for (int round = 0; round < 4; round++) begin
      key = fresh_key();
      hw_stall = 1;
      write_line(key, random_line(), random_enable());
      wait_writes_ordered();
      cycles(round);
      lookup(key);
      cycles(60);
      if (last_fill_request_event.exists(key))
        fail($sformatf("fill request for ctx %02h line %011h left while the older host write was held", key_ctx(key), key_line(key)));
      hw_stall = 0;
      wait_quiet("host write first");
      if (!last_fill_request_event.exists(key) || !last_host_write_event.exists(key)
          || last_fill_request_event[key] < last_host_write_event[key])
        fail($sformatf("fill request for ctx %02h line %011h left before the older host write", key_ctx(key), key_line(key)));
    end

    // fill requests held while every id misses
    for (int round = 0; round < 2; round++) begin
      fr_stall = 1;
      if (round == 1) begin
        hw_stall = 1;
        write_line(fresh_key(), random_line(), '1);
        cycles(2);
        fr_stall = 0;
      end
      begin
        int requested;
        requested = board.allocations + board.nonalloc_reads;
        for (int i = 0; i < 64; i++)
          lookup(fresh_key());
        cycles(400);
        fr_stall = 0;
        hw_stall = 0;
        wait_quiet("held fill requests");
        if (board.allocations + board.nonalloc_reads - requested != 64)
          fail($sformatf("%0d fill requests for 64 misses held behind the host",
                         board.allocations + board.nonalloc_reads - requested));
      end
    end
    check_counters("order");
  endtask

  function automatic key_t context_key(int ctx);
    return line_key(8'(ctx), {34'h4000_0D00, 8'(ctx)});
  endfunction

  task automatic test_flush();
    bit [31:0] status;
    key_t      key;
    int        events;
    start_reset();
    warm_hot(HOT_SETS);

    // write-through stream alone during a range flush
    write_hot_share = 100;
    write_rate = 1000;
    flush(1, 8'h22, {34'h200, 8'h00}, {34'h200, 8'hFF});
    cycles(20);
    flush(1, 8'h22, {34'h201, 8'h00}, {34'h201, 8'hFF});
    flush(0, 8'h33, '0, '0);
    cycles(3000);
    wait_quiet("write stream");

    // sixteen context flushes under a full hit load
    lookup_rate = 100;
    hot_share = 100;
    miss_share = 0;
    error_share = 0;
    for (int i = 0; i < 16; i++)
      flush(0, 8'h33, '0, '0);
    flush(1, 8'h22, {34'h200, 8'h00}, {34'h200, 8'hFF});
    for (int i = 0; i < 4; i++) begin
      cycles(400);
      reg_read(REG_STATUS, status);
      if (status[15:12] > 15)
        fail($sformatf("STATUS counts %0d bumps", status[15:12]));
    end
    while (flush_queue.size() > 0 || fl_hold || flush_wait)
      cycles(100);
    wait_quiet("context flushes");
    $display("largest flush wait %0d cycles, bound %0d plus fill slots", max_flush_wait, FLUSH_WAIT_CONTEXT);

    // EVERY CONTEXT
    // Each context is flushed in turn. Its line must hit just before and miss just after,
    // and at the end every refilled line must hit, so a bump that lands on another context shows.
    // Context 0xEE is left out of the hit checks, because its fills always return with fd_err.
    for (int ctx = 0; ctx < 256; ctx++) begin
      lookup(context_key(ctx));
      if (ctx % 16 == 15)
        wait_quiet("every context");
    end
    hot_line.delete();
    for (int ctx = 0; ctx < 256; ctx++)
      if (ctx != 8'hEE)
        hot_line[context_key(ctx)] = 1;
    hot_judged = 1;
    for (int ctx = 0; ctx < 256; ctx++)
      lookup(context_key(ctx));
    wait_quiet("every context check");
    for (int first = 0; first < 256; first += 8) begin
      for (int ctx = first; ctx < first + 8; ctx++)
        lookup(context_key(ctx));
      wait_quiet("context before its flush");
      for (int ctx = first; ctx < first + 8; ctx++) begin
        hot_line.delete(context_key(ctx));
        flush(0, 8'(ctx), '0, '0);
      end
      wait_flushes_ordered();
      events = host_events;
      for (int ctx = first; ctx < first + 8; ctx++)
        lookup(context_key(ctx));
      wait_quiet("context after its flush");
      for (int ctx = first; ctx < first + 8; ctx++) begin
        key = context_key(ctx);
        if (!last_fill_request_event.exists(key) || last_fill_request_event[key] <= events)
          fail($sformatf("context %02h line %011h sent no fill request after its flush", ctx, key_line(key)));
        if (ctx != 8'hEE)
          hot_line[key] = 1;
      end
    end
    for (int ctx = 0; ctx < 256; ctx++)
      lookup(context_key(ctx));
    wait_quiet("every context after all flushes");
    hot_judged = 0;
    hot_line.delete();
    check_counters("flush");
  endtask

  // line address bit 38 is set in every tag, so a lost tag bit shows as a miss
  function automatic key_t way_key(int way, int set);
    return line_key(8'h60, {34'(34'h4000_0A00 + way), 8'(set)});
  endfunction

  function automatic key_t order_key(int line, int set);
    return line_key(8'h64, {34'(34'h4000_0C00 + line), 8'(set)});
  endfunction

  // A miss is seen as the fill request it sends, a hit as a response in the hit latency.
  task automatic expect_lookup(key_t key, bit hit, string where);
    int  events_seen;
    bit  requested;
    events_seen = host_events;
    if (hit)
      hot_line[key] = 1;
    lookup(key);
    wait_quiet(where);
    hot_line.delete(key);
    requested = last_fill_request_event.exists(key) && last_fill_request_event[key] > events_seen;
    if (hit && requested)
      fail($sformatf("%s: line %011h missed, expected a hit", where, key_line(key)));
    if (!hit && !requested)
      fail($sformatf("%s: line %011h sent no fill request, expected a miss", where, key_line(key)));
  endtask

  // Lines are named by letter and every lookup waits for the last to finish, so fills install in order.
  task automatic replacement_order(int set, string names, string results);
    hot_judged = 1;
    for (int i = 0; i < names.len(); i++)
      expect_lookup(order_key(int'(names[i]) - 65, set), results[i] == "h",
                    $sformatf("replacement in set %0d, lookup %0d (%s)", set, i, names.substr(i, i)));
    hot_judged = 0;
  endtask

  task automatic test_sweep();
    key_t      keys[$];
    key_t      key;
    bit [31:0] status;
    bit [31:0] installed;
    int        events;
    int        victim;
    start_reset();

    // PLRU REPLACEMENT
    // B and A touched last leave bit 0 at 1 and bit 2 at 0, so E replaces C.
    replacement_order(37, "ABCDBAEBAC", "mmmmhhmhhm");

    // C then B touched leave bits 0, 1 and 2 at 1, 0 and 1. The misses then replace D, A, C, B and E
    // in turn. Each of the first four is looked up next, so a wrong victim shows as an unexpected hit.
    replacement_order(38, "ABCDCBEDACBDCAB", "mmmmhhmmmmmhhhh");
    reg_read(REG_FILLS, installed);

    // every way of every set
    // One way of each set is filled per round, so way_key(w, s) lands in way w outside sets 37 and 38.
    for (int way = 0; way < 4; way++)
      for (int set = 0; set < 256; set += 16) begin
        for (int index = set; index < set + 16; index++)
          lookup(way_key(way, index));
        wait_quiet("every way");
      end
    for (int set = 0; set < 256; set++)
      for (int way = 0; way < 4; way++)
        hot_line[way_key(way, set)] = 1;
    hot_judged = 1;
    for (int set = 0; set < 256; set++)
      for (int way = 0; way < 4; way++)
        lookup(way_key(way, set));
    wait_quiet("every way check");
    hot_judged = 0;
    hot_line.delete();
    expect_register(REG_FILLS, installed + 32'd1024, "FILLS_INSTALLED with every way filled");

    // SWEEP CLEARS OVER A FULL CACHE
    // Way 0 lines of one half of the sets are flushed by range. Only those may be lost,
    // so a set that drops another line, or keeps a flushed one, shows in either half.
    for (int half = 0; half < 2; half++) begin
      flush(1, 8'h60, {34'h4000_0A00, 8'(128 * half)}, {34'h4000_0A00, 8'(128 * half + 127)});
      wait_flushes_ordered();
      wait_sweeps_idle();
      for (int set = 0; set < 256; set++)
        for (int way = 0; way < 4; way++)
          if (way != 0 || set / 128 != half)
            hot_line[way_key(way, set)] = 1;
      hot_judged = 1;
      for (int set = 0; set < 256; set++)
        for (int way = 0; way < 4; way++)
          if (way != 0 || set / 128 != half)
            lookup(way_key(way, set));
      wait_quiet("lines outside the range");
      hot_judged = 0;
      hot_line.delete();
      events = host_events;
      for (int set = 128 * half; set < 128 * half + 128; set++) begin
        lookup(way_key(0, set));
        if (set % 16 == 15)
          wait_quiet("lines inside the range");
      end
      for (int set = 128 * half; set < 128 * half + 128; set++)
        if (!last_fill_request_event.exists(way_key(0, set)) || last_fill_request_event[way_key(0, set)] <= events)
          fail($sformatf("set %0d kept its way 0 line after a range flush covering it", set));
    end

    // PLRU IN EVERY SET
    // Each set is driven alone to the victim way s % 4, touching its sibling and then the other pair,
    // and takes one new line. The previous set leaves a different victim, so a PLRU write that lands
    // in the wrong set replaces another way.
    fill_delay_min = 2;
    fill_delay_max = 2;
    for (int set = 0; set < 256; set++) begin
      if (set == 37 || set == 38)
        continue;
      victim = set % 4;
      lookup(way_key(victim ^ 1, set));
      lookup(way_key(victim ^ 2, set));
      lookup(way_key(victim ^ 3, set));
      lookup(way_key(4, set));
      while (!idle())
        cycles(1);
    end
    for (int set = 0; set < 256; set++)
      for (int way = 0; way < 5; way++)
        if (set != 37 && set != 38 && way != set % 4)
          hot_line[way_key(way, set)] = 1;
    hot_judged = 1;
    for (int set = 0; set < 256; set++)
      for (int way = 0; way < 5; way++)
        if (set != 37 && set != 38 && way != set % 4)
          lookup(way_key(way, set));
    wait_quiet("lines the PLRU keeps");
    hot_judged = 0;
    hot_line.delete();
    events = host_events;
    for (int set = 0; set < 256; set++) begin
      if (set != 37 && set != 38)
        lookup(way_key(set % 4, set));
      if (set % 16 == 15)
        wait_quiet("lines the PLRU replaces");
    end
    for (int set = 0; set < 256; set++)
      if (set != 37 && set != 38 && (!last_fill_request_event.exists(way_key(set % 4, set))
                                     || last_fill_request_event[way_key(set % 4, set)] <= events))
        fail($sformatf("set %0d did not replace way %0d", set, set % 4));
    fill_delay_min = 2;
    fill_delay_max = 30;

    // range flush over a full cache under a write-through stream
    for (int set = 0; set < 256; set++)
      change_line(way_key(0, set));
    flush(1, 8'h60, {34'h4000_0A00, 8'h00}, {34'h4000_0A00, 8'hFF});
    write_hot_share = 0;
    write_rate = 1000;
    wait_flushes_ordered();
    reg_read(REG_FILLS, installed);
    key = way_key(0, random(256));
    lookup(key);
    write_line(key, random_line(), random_enable());
    cycles(60);
    lookup(key);
    cycles(60);
    lookup(key);
    write_rate = 0;
    wait_quiet("range with writes");
    expect_register(REG_FILLS, installed, "FILLS_INSTALLED after fills inside the active range");
    wait_sweeps_idle();
    for (int set = 0; set < 256; set++)
      lookup(way_key(0, set));
    wait_quiet("range check");

    // bump count held until a full pass has ended
    reg_read(REG_STATUS, status);
    if (status[15:12] != 0)
      fail($sformatf("STATUS 0x%08h counts bumps with no flush since the last pass", status));
    flush(0, 8'h61, '0, '0);
    wait_flushes_ordered();
    reg_read(REG_STATUS, status);
    if (status[15:12] != 1 || status[8] != 1)
      fail($sformatf("STATUS 0x%08h after one context flush, expected 1 bump and an active sweep", status));
    wait_sweeps_idle();

    // sixteen context flushes over cached lines of the context
    for (int set = 0; set < 256; set++)
      change_line(way_key(1, set));
    for (int i = 0; i < 16; i++)
      flush(0, 8'h60, '0, '0);
    wait_flushes_ordered();
    wait_quiet("context flushes");
    for (int set = 0; set < 256; set++) begin
      lookup(way_key(1, set));
      if (set % 16 == 15)
        wait_quiet("wrap check");
    end
    wait_sweeps_idle();

    // range flush with every entry in the range waiting for its fill
    fills_held = 1;
    for (int i = 0; i < 12; i++) begin
      keys.push_back(line_key(8'h62, {34'h4000_0B00, 8'(160 + i)}));
      lookup(keys[i]);
    end
    foreach (keys[i])
      wait_fill_request(keys[i]);
    foreach (keys[i])
      change_line(keys[i]);
    flush(1, 8'h62, {34'h4000_0B00, 8'd160}, {34'h4000_0B00, 8'd171});
    wait_flushes_ordered();
    wait_sweeps_idle();
    wait_quiet("poisoned entries");
    foreach (keys[i])
      lookup(keys[i]);
    wait_quiet("poisoned entries check");
    check_counters("sweep");
  endtask

  task automatic test_tracker();
    key_t      keys[$];
    bit [31:0] status;
    start_reset();

    // every id in flight, tracker full, fills held
    fills_held = 1;
    for (int i = 0; i < 64; i++)
      keys.push_back(i % 8 == 5 ? error_key() : fresh_key());
    foreach (keys[i])
      lookup(keys[i]);
    cycles(300);
    if (board.in_flight() != 64)
      fail($sformatf("%0d ids in flight, expected 64", board.in_flight()));
    reg_read(REG_STATUS, status);
    if (status[5:0] != 0)
      fail($sformatf("STATUS shows %0d free entries with every entry waiting", status[5:0]));
    if (board.allocations != depth || board.nonalloc_reads != 64 - depth)
      fail($sformatf("%0d allocations and %0d non-allocating reads, expected %0d and %0d",
                     board.allocations, board.nonalloc_reads, depth, 64 - depth));
    wait_quiet("tracker full");
    reg_read(REG_STATUS, status);
    if (status[5:0] != depth)
      fail($sformatf("STATUS shows %0d free entries when idle, expected %0d", status[5:0], depth));

    // many waiters on few entries
    fills_held = 1;
    keys.delete();
    for (int i = 0; i < 4; i++)
      keys.push_back(fresh_key());
    for (int i = 0; i < 64; i++)
      lookup(keys[i % 4]);
    cycles(200);
    wait_quiet("waiters");
    foreach (keys[i])
      lookup(keys[i]);
    wait_quiet("waiters check");

    // random misses with errors and out-of-order fills
    lookup_rate = 70;
    miss_share = 60;
    error_share = 20;
    small_share = 20;
    fill_delay_min = 10;
    fill_delay_max = 400;
    burst_chance = 20;
    burst_max = 8;
    write_rate = 20;
    cycles(5000);
    wait_quiet("tracker random");
    check_counters("tracker");
  endtask

  task automatic test_register();
    bit [31:0] value;
    bit [31:0] counted;         // LOOKUPS when counting stops
    key_t      keys[$];
    int        read_cycles;
    longint    started;
    start_reset();

    // identity and configuration
    expect_register(REG_ID, ID_VALUE, "ID");
    reg_read(REG_CONFIG, value);
    if (value[15:8] != 6 || value[23:16] != 8 || value[31:24] != 0 || value[7:6] != 0)
      fail($sformatf("CONFIG reads 0x%08h", value));
    reg_write(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_CONTROL, 32'h1, "CONTROL after reset");
    reg_read(REG_STATUS, value);
    if (value != {26'h0, 6'(depth)})
      fail($sformatf("idle STATUS reads 0x%08h", value));
    for (int address = 8'h40; address < 256; address += 8'h14)
      expect_register(8'(address), 32'h0, $sformatf("unmapped 0x%02h", address));

    // every counter event
    warm_hot(8);
    for (int i = 0; i < 8; i++)
      write_line(hot_key(i), random_line(), random_enable());
    for (int i = 0; i < 4; i++)
      write_line(fresh_key(), random_line(), random_enable());
    wait_quiet("register writes");
    reg_read(REG_WRITE_HITS, value);
    if (value != 8)
      fail($sformatf("WRITE_HITS %0d after 8 write hits", value));
    for (int i = 0; i < 12; i++)
      lookup(error_key());
    for (int i = 0; i < 6; i++)
      stray_queue.push_back({1'b0, 6'(depth - 1 - i)});
    stray_queue.push_back({1'b1, 6'd40});
    flush(0, 8'h44, '0, '0);
    flush(1, 8'h44, 42'h100, 42'h1FF);
    wait_quiet("register events");
    check_counters("register");

    // status during a sweep
    flush(1, 8'h45, 42'h0, 42'hFFF);
    flush(1, 8'h45, 42'h0, 42'hFFF);
    cycles(4);
    reg_read(REG_STATUS, value);
    if (value[8] != 1 || value[9] != 1 || value[10] != 1)
      fail($sformatf("STATUS 0x%08h during a range sweep with a flush waiting", value));
    wait_quiet("sweep status");
    wait_sweeps_idle();

    // count enable and clear
    reg_read(REG_LOOKUPS, counted);
    reg_write(REG_CONTROL, 32'h0);
    expect_register(REG_CONTROL, 32'h0, "CONTROL");
    for (int i = 0; i < 8; i++)
      lookup(hot_key(i));
    wait_quiet("counting off");
    expect_register(REG_LOOKUPS, counted, "LOOKUPS while counting is off");
    reg_write(REG_CONTROL, 32'h3);
    expect_register(REG_CONTROL, 32'h1, "CONTROL after clear");
    board.clear_counts();
    expect_register(REG_LOOKUPS, 32'h0, "LOOKUPS after clear");
    for (int i = 0; i < 8; i++)
      lookup(hot_key(i));
    wait_quiet("counting on");
    check_counters("after clear");

    // CONTROL written in a hit stream
    // The write lands while lookups are between acceptance and outcome, so a split count shows in the sum.
    warm_hot(16);
    for (int trial = 0; trial < 10; trial++) begin
      bit [31:0] control;
      int        offset;
      control = trial % 2 == 0 ? 32'h3 : 32'h0;
      offset = 20 + 4 * trial + random(4);
      reg_write(REG_CONTROL, 32'h3);
      for (int i = 0; i < 200; i++)
        lookup(hot_key(i % 16));
      cycles(offset);
      reg_write(REG_CONTROL, control);
      wait_quiet("CONTROL written in a hit stream");
      check_outcome_sum($sformatf("CONTROL written with %0d, %0d cycles into a hit stream", control, offset));
      reg_write(REG_CONTROL, 32'h1);
    end
    reg_write(REG_CONTROL, 32'h3);
    board.clear_counts();

    // core reset in every cycle of a register read
    started = cycle;
    reg_read(REG_ID, value);
    read_cycles = int'(cycle - started) + 8;
    for (int offset = 0; offset < read_cycles; offset++) begin
      bit [7:0] address;
      address = offset % 2 == 0 ? REG_ID : REG_CONTROL;
      reg_write(REG_CONTROL, 32'h0);
      fork
        reg_read(address, value);
        begin
          @(negedge reg_clk);
          cycles(offset);
          core_reset_pulse(4);
        end
      join
      if (address == REG_ID && value != ID_VALUE)
        fail($sformatf("ID read across a core reset %0d cycles in returned 0x%08h", offset, value));
      if (address == REG_CONTROL && value != 32'h0 && value != 32'h1)
        fail($sformatf("CONTROL read across a core reset %0d cycles in returned 0x%08h", offset, value));
      wait_link_up();
      expect_register(REG_CONTROL, 32'h1, "CONTROL after a core reset");
    end
    for (int i = 0; i < 16; i++)
      lookup(fresh_key());
    wait_quiet("register end");
    check_counters("register end");
  endtask

  task automatic test_core_reset();
    bit [31:0] value;
    int        repeats;
    start_reset();
    warm_hot(32);
    mixed_profile();
    small_share = 10;
    write_rate = 100;
    flush_rate = 20;
    fill_delay_min = 2;
    fill_delay_max = 16;
    probe_in_reset = 1;

    // one reset in mid-traffic, started in each cycle of a transfer window
    for (int offset = 0; offset < 24; offset++) begin
      cycles(30 + random(60));
      repeat (offset % 8)
        @(posedge core_clk);
      core_reset_pulse(offset < 16 ? 4 : 4 + random(6));
      wait_link_up();
      cycles(30);
    end

    // stray fill data after a reset is discarded and counted
    wait_quiet("before strays");
    probe_in_reset = 0;
    stale_fills.delete();
    fills_held = 1;
    for (int i = 0; i < 6; i++)
      lookup(fresh_key());
    cycles(100);
    core_reset_pulse(4);
    wait_link_up();
    cycles(2);
    foreach (stale_fills[i])
      stray_queue.push_back(stale_fills[i].tag);
    stray_queue.push_back({1'b1, 6'd9});
    cycles(60);
    reg_read(REG_STRAY_FILLS, value);
    if (value != board.strays || board.strays < 7)
      fail($sformatf("STRAY_FILLS %0d after %0d stray fills", value, board.strays));
    expect_register(REG_FILLS, 32'h0, "FILLS_INSTALLED after stray fills");
    foreach (stale_fills[i])
      lookup(stale_fills[i].key);
    wait_quiet("after strays");
    check_counters("core reset");

    // CORE RESET AFTER A COMPLETED WRITE
    // reg_req is low before and after the reset, so the write of 0 is not performed again.
    for (int offset = 1; offset <= 16; offset++) begin
      fork
        reg_write(REG_CONTROL, 32'h0);
        begin
          @(negedge reg_req);
          repeat (offset - 1)
            @(posedge core_clk);
          core_reset_pulse(4);
        end
      join
      wait_link_up();
      expect_register(REG_CONTROL, 32'h1, $sformatf("CONTROL after a core reset %0d cycles after a write of 0", offset));
    end

    // CORE RESET BEFORE THE ACKNOWLEDGE
    // The write completes either on an acknowledge from before the reset, which the reset then clears,
    // or by being performed after the reset, so only its completion and the next access are judged.
    repeats = 0;
    for (int offset = 0; offset < 80; offset++) begin
      bit [31:0] unused;
      bit        done;
      bit        requested;
      fork
        reg_access(1, REG_CONTROL, 32'h0, unused, done);
        begin
          @(posedge reg_req);
          cycles(offset);
          @(posedge core_clk);
          requested = reg_req && !reg_ack;
          core_reset_pulse(4);
        end
      join
      if (!requested)
        break;
      if (!done)
        fail($sformatf("write of CONTROL across a core reset %0d cycles in did not complete", offset));
      wait_link_up();
      reg_read(REG_CONTROL, value);
      if (value != 32'h0 && value != 32'h1)
        fail($sformatf("CONTROL after a write of 0 across a core reset %0d cycles in reads 0x%08h", offset, value));
      repeats++;
    end
    if (repeats < 8)
      fail($sformatf("only %0d core resets started before the acknowledge of a write", repeats));
    wait_link_up();

    // WRITE RAISED IN A CORE RESET
    // reg_req rises while core_rst_n is low, so the write waits and is performed after the reset.
    for (int step = 0; step < 8; step++) begin
      bit [31:0] unused;
      bit        done;
      fork
        begin
          @(posedge reg_clk);
          reg_access(1, REG_CONTROL, 32'h0, unused, done);
        end
        begin
          @(posedge reg_clk);
          #(5.0 - 0.2 - step * 0.4);
          core_rst_n = 0;
          repeat (4)
            @(posedge core_clk);
          #(0.1 + random(800) * 0.001);
          core_rst_n = 1;
        end
      join
      if (!done)
        fail($sformatf("write of CONTROL raised %0.1f ns into a core reset did not complete", 0.2 + step * 0.4));
      wait_link_up();
      expect_register(REG_CONTROL, 32'h0, $sformatf("CONTROL after a write of 0 raised %0.1f ns into a core reset", 0.2 + step * 0.4));
    end
    reg_write(REG_CONTROL, 32'h1);
    for (int i = 0; i < 16; i++)
      lookup(fresh_key());
    wait_quiet("core reset end");
    check_counters("core reset end");
  endtask

  // Raises a write of CONTROL and returns with reg_req still high.
  task automatic start_control_write(bit [31:0] value);
    do
      @(negedge reg_clk);
    while (!reg_up || reg_ack);
    reg_we = 1;
    reg_addr = REG_CONTROL;
    reg_wdata = value;
    reg_req = 1;
  endtask

  // Both resets fall during a write of 0 to CONTROL, core_rst_n early core cycles ahead of reg_rst_n,
  // and the master drops reg_req as reg_rst_n falls. Each stays low across exactly 4 edges of its clock.
  task automatic resets_in_write(int edges, int early);
    start_control_write(32'h0);
    repeat (edges)
      @(posedge reg_clk);
    #(0.2 + random(4000) * 0.001);
    @(posedge core_clk);
    #(0.1 + random(800) * 0.001);
    fork
      begin
        core_rst_n = 0;
        repeat (4)
          @(posedge core_clk);
        #(0.1 + random(800) * 0.001);
        core_rst_n = 1;
      end
      begin
        #(early * 2 * half_ps * 0.001);
        reg_rst_n = 0;
        reg_req = 0;
        repeat (4)
          @(posedge reg_clk);
        #(0.5 + random(9000) * 0.001);
        reg_rst_n = 1;
      end
    join
    wait_link_up();
    wait_reg_up();
    expect_register(REG_CONTROL, 32'h1, $sformatf("CONTROL after both resets %0d reg_clk edges into a write of 0, core reset %0d cycles early",
                                                  edges, early));
    expect_register(REG_ID, ID_VALUE, "ID after both resets in a write");
  endtask

  // A write is taken while the core is held in reset. reg_rst_n then falls with reg_req, and core_rst_n
  // rises after 4 more core edges, so both resets overlap with the request still held.
  task automatic held_write_resets(bit [31:0] value);
    @(posedge core_clk);
    #(0.1 + random(800) * 0.001);
    core_rst_n = 0;
    start_control_write(value);
    repeat (3 + random(4))
      @(posedge reg_clk);
    #(0.5 + random(9000) * 0.001);
    fork
      begin
        repeat (4)
          @(posedge core_clk);
        #(0.1 + random(800) * 0.001);
        core_rst_n = 1;
      end
      begin
        reg_rst_n = 0;
        reg_req = 0;
        repeat (4)
          @(posedge reg_clk);
        #(0.5 + random(9000) * 0.001);
        reg_rst_n = 1;
      end
    join
    wait_link_up();
    wait_reg_up();
    expect_register(REG_CONTROL, 32'h1, $sformatf("CONTROL after both resets with a write of %0d held", value));
    for (int i = 0; i < 200; i++)
      lookup(fresh_key());
    wait_quiet("lookups after both resets");
    expect_register(REG_LOOKUPS, 32'd200, $sformatf("LOOKUPS of 200 lookups after both resets with a write of %0d held", value));
  endtask

  task automatic test_reg_reset();
    bit [31:0] value;
    bit        done;
    // random start: run with both resets released, then reset both at their minimum length
    core_rst_n = 1;
    reg_rst_n = 1;
    cycles(30);
    fork
      core_reset_pulse(4);
      reg_reset_pulse(4);
    join
    wait_link_up();
    wait_reg_up();
    read_config();

    mixed_profile();
    small_share = 10;
    write_rate = 40;
    flush_rate = 10;
    probe_in_reset = 1;

    // register reset alone in each cycle of a register access
    for (int offset = 0; offset < 16; offset++) begin
      fork
        reg_access(offset % 3 == 0, offset % 3 == 0 ? REG_CONTROL : REG_ID, 32'h1, value, done);
        begin
          @(negedge reg_clk);
          repeat (offset / 2)
            @(posedge reg_clk);
          reg_reset_pulse(4);
        end
      join
      if (done && offset % 3 != 0 && value != ID_VALUE)
        fail($sformatf("ID read across a register reset returned 0x%08h", value));
      wait_reg_up();
      expect_register(REG_ID, ID_VALUE, "ID in the first access after a register reset");
      reg_read(REG_LOOKUPS, value);
      if (value > board.lookups)
        fail($sformatf("LOOKUPS %0d above the %0d lookups sent", value, board.lookups));
    end

    // both resets together in mid-traffic
    for (int round = 0; round < 6; round++) begin
      cycles(100 + random(200));
      fork
        core_reset_pulse(4);
        begin
          #(random(8000) * 0.001);
          reg_reset_pulse(4);
        end
      join
      wait_link_up();
      wait_reg_up();
      expect_register(REG_ID, ID_VALUE, "ID after both resets");
    end
    wait_quiet("register reset");
    check_counters("register reset");

    // BOTH RESETS WITH A HELD WRITE
    probe_in_reset = 0;
    held_write_resets(32'h0);
    held_write_resets(32'h3);

    // BOTH RESETS IN A WRITE
    for (int edges = 2; edges <= 7; edges++)
      for (int early = 0; early <= 3; early++)
        resets_in_write(edges, early);
    for (int i = 0; i < 16; i++)
      lookup(fresh_key());
    wait_quiet("register reset end");
    check_counters("register reset end");
  endtask

  task automatic test_random();
    start_reset();
    lookup_rate = 70;
    miss_share = 30;
    error_share = 5;
    small_share = 65;
    burst_chance = 20;
    burst_max = 12;
    write_rate = 150;
    write_hot_share = 0;
    flush_rate = 30;
    fill_delay_min = 1;
    fill_delay_max = 80;
    fr_ready_rate = 60;
    hw_ready_rate = 60;
    rsp_ready_rate = 70;
    rsp_hold_chance = 2;
    rsp_hold_max = 60;
    for (int round = 0; round < 10; round++) begin
      bit [7:0] ctx;
      cycles(600);
      ctx = 8'(1 + random(3));
      for (int set = 248; set < 256; set++)
        for (int tag = 0; tag < 6; tag++)
          if (random(3) == 0)
            change_line(line_key(ctx, {34'(34'h300 + tag), 8'(set)}));
      if (random(2) == 0)
        flush(0, ctx, '0, '0);
      else
        flush(1, ctx, {34'h300, 8'h00}, {34'h305, 8'hFF});
    end
    wait_quiet("random");
    check_counters("random");
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.11;
    half_ps = int'(period_ns * 500.0);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    lines = new(random32());
    board = new(lines);
    fork
      run_core_clock();
      run_reg_clock();
    join_none

    case (test_name)
      "workload":     test_workload();
      "hits":         test_hits();
      "backpressure": test_backpressure();
      "slots":        test_slots();
      "order":        test_order();
      "flush":        test_flush();
      "sweep":        test_sweep();
      "tracker":      test_tracker();
      "register":     test_register();
      "core_reset":   test_core_reset();
      "reg_reset":    test_reg_reset();
      "random":       test_random();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d responses, %0d link starts, largest flush wait %0d cycles, %0d edges",
             test_name, board.total_responses, link_starts, max_flush_wait, cycle);
    if (board.total_responses < MIN_RESPONSES)
      fail($sformatf("only %0d responses", board.total_responses));
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(400_000.0);
    fail("watchdog: run did not finish in 400 us");
    $finish;
  end

endmodule
