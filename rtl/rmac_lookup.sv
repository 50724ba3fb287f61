// Lookup pipeline: slot arbiter, tag compare, line state and response queue control.
module rmac_lookup (
  input  logic        clk,
  input  logic        rst,
  input  logic        early_rst,

  // LOOKUP PORT
  input  logic        lk_valid,
  input  logic [47:6] lk_line,
  input  logic [7:0]  lk_ctx,
  input  logic [1:0]  lk_tc,
  input  logic [5:0]  lk_id,
  output logic        lk_ready,

  // WRITE-THROUGH PORT
  input  logic        wt_valid,
  input  logic [47:6] wt_addr,
  input  logic [7:0]  wt_ctx,
  output logic        wt_ready,
  output logic        wt_load,

  // RESPONSE PORT
  input  logic        rsp_ready,
  output logic        rsp_valid,
  output logic [5:0]  rsp_id,
  output logic        rsp_err,

  // SLICE CONTROL
  output logic [3:0]  data_enable,
  output logic        data_write,
  output logic [7:0]  data_set,
  output logic        write_from_fill,
  output logic [1:0]  data_way,            // registered again in each slice
  output logic        data_fill,
  output logic        merge_load,
  output logic        hw_load,
  output logic [4:0]  store_load,
  output logic        out_load,
  output logic [2:0]  store_read_pointer_next,
  output logic        store_nonempty_next,

  // TAG STAGE
  output logic        t_flush,
  output logic        t_range,
  output logic [41:0] t_line,
  output logic [41:0] t_limit,
  output logic [7:0]  t_ctx,
  input  logic        t_in_range,
  input  logic [3:0]  t_epoch_current,

  // COMPARE STAGE
  output logic        c_lookup,
  output logic        c_wt_read,
  output logic        c_flush,
  output logic        c_range,
  output logic        c_install,
  output logic        c_fill_response,
  output logic        c_sweep,
  output logic        c_range_last,
  output logic        c_pass_last,
  output logic        c_hit,
  output logic        c_in_range,
  output logic [41:0] c_line,
  output logic [41:0] c_limit,
  output logic [7:0]  c_ctx,
  output logic [1:0]  c_tc,
  output logic [3:0]  c_epoch,
  output logic [5:0]  c_id,
  output logic [3:0][45:0] tag_words,

  // SWEEP CLEAR STAGE
  input  logic        clear_valid,
  input  logic [7:0]  clear_set,
  input  logic [3:0]  clear_range,
  input  logic [3:0]  clear_ways,

  // FILL TRACKER
  input  logic        install_req,
  output logic        install_grant,
  input  logic [41:0] install_line,
  input  logic [7:0]  install_ctx,
  input  logic [3:0]  install_epoch,
  input  logic        install_commit,
  input  logic        install_last,
  input  logic        response_req,
  output logic        response_grant,
  input  logic [5:0]  response_id,
  input  logic        response_last,
  input  logic        fill_err,
  output logic        fill_done,

  // INVALIDATION ENGINE
  input  logic        flush_req,
  output logic        flush_grant,
  input  logic        flush_range,
  input  logic [7:0]  flush_ctx,
  input  logic [41:0] flush_base,
  input  logic [41:0] flush_limit,
  input  logic        sweep_pending,
  output logic        sweep_grant,
  input  logic [7:0]  sweep_set,
  input  logic        sweep_range_last,
  input  logic        sweep_pass_last,

  // HOST INTERFACE
  input  logic [3:0]  queue_count,
  input  logic        write_busy,
  output logic        push_slot,

  // EVENTS
  output logic        ev_lookup,
  output logic        ev_hit,
  output logic        ev_write_through,
  output logic        ev_write_hit,
  output logic        ev_flush
);

  typedef enum logic [1:0] {
    WT_NONE,
    WT_GAP,
    WT_MERGE
  } wt_phase_t;

  // GRANT STAGE
  logic        g_install;
  logic        g_fill_response;
  logic        g_merge;
  logic        g_flush;
  logic        g_wt_read;
  logic        g_sweep;
  logic [5:0]  g_id;
  logic        g_last;
  logic [7:0]  g_set;
  logic        g_range_last;
  logic        g_pass_last;

  // TAG STAGE
  logic        t_lookup;
  logic        t_wt_read;
  logic        t_merge;
  logic        t_install;
  logic        t_fill_response;
  logic        t_sweep;
  logic [1:0]  t_tc;
  logic [5:0]  t_id;
  logic [3:0]  t_epoch;                    // saved epoch of an install
  logic        t_last;
  logic        t_range_last;
  logic        t_pass_last;

  // COMPARE STAGE
  logic        c_merge;
  logic        c_last;
  logic [1:0]  c_victim;

  // DATA STAGE
  logic        d_respond;
  logic        d_fill;
  logic [1:0]  d_way;
  logic [5:0]  d_id;
  logic        d_merge_load;
  logic        d_last;
  logic        d_merge;

  // RESPOND STAGE
  logic        r_respond;
  logic        read_fill;
  logic [5:0]  r_id;

  // ARBITER
  wt_phase_t   wt_phase;
  logic [1:0]  sweep_wait;                 // slots other than fills since the last sweep slot
  logic [2:0]  response_in_flight;
  logic [3:0]  response_used;
  logic        response_room;
  logic [2:0]  queue_in_flight;
  logic        queue_room;
  logic        sweep_turn;
  logic        wt_want;
  logic        grant_install;
  logic        grant_fill_response;
  logic        grant_merge;
  logic        grant_flush;
  logic        grant_wt_read;
  logic        grant_sweep;
  logic        grant_lookup;
  logic        fill_slot;

  // WRITE-THROUGH REGISTER
  logic        wt_full;
  logic        wt_issued;
  logic        wt_full_next;
  logic        wt_release;
  logic [41:0] wt_line;
  logic [7:0]  wt_ctx_q;
  logic        wt_hit_q;
  logic [1:0]  wt_way_q;

  // LINE STATE
  logic [3:0]  line_valid [256];
  logic [2:0]  plru [256];
  logic        t_clear_pending;
  logic        c_clear_pending;
  logic        pending_valid;              // sweep clear waiting to be written
  logic [7:0]  pending_set;
  logic [3:0]  pending_ways;
  logic [3:0]  install_way;
  logic        t_pending;
  logic        c_pending;
  logic [3:0]  t_valid_read;
  logic [3:0]  t_valid_bits;
  logic [3:0]  install_ahead;
  logic [3:0]  t_valid_next;
  logic [2:0]  t_plru_bits;
  logic [1:0]  victim;
  logic [3:0]  c_valid_read;               // valid bits of the set as written at the tag edge
  logic [3:0]  c_valid_bits;
  logic [2:0]  c_plru_bits;
  logic [3:0]  way_hit;
  logic        hit_any;
  logic [1:0]  hit_way;
  logic [45:0] expected;
  logic        plru_touch;
  logic [1:0]  touch_way;
  logic [2:0]  plru_next;
  logic        plru_write;                 // PLRU update of the slot ahead, written a cycle late
  logic [7:0]  plru_write_set;
  logic [2:0]  plru_write_bits;

  // TAG MACROS
  logic        tag_enable;
  logic [3:0]  tag_write;
  logic [63:0] tag_write_data;
  logic [63:0] tag_read [4];

  // RESPONSE QUEUE
  logic [5:0]  store_id [5];
  logic        store_err [5];
  logic [2:0]  store_count;
  logic [2:0]  store_write_pointer;
  logic [2:0]  store_read_pointer;
  logic [2:0]  store_count_next;
  logic        out_from_store;
  logic        response_pop;
  logic        out_free;
  logic        store_empty;
  logic        store_push;
  logic        store_pop;
  logic        r_err;

  logic        accept;

  // ARBITER CREDITS
  // A lookup or fill response slot needs a queue line for itself and for every
  // response slot ahead of it, counting the line that leaves at this edge.
  assign response_in_flight = {2'b0, lk_ready || g_fill_response} + {2'b0, t_lookup || t_fill_response}
                            + {2'b0, c_lookup || c_fill_response} + {2'b0, d_respond} + {2'b0, r_respond};
  assign response_used = {3'b0, rsp_valid} + {1'b0, store_count} + {1'b0, response_in_flight};
  assign response_room = response_used < 4'd6 || (response_used == 4'd6 && rsp_valid && rsp_ready);

  assign queue_in_flight = {2'b0, lk_ready || g_wt_read} + {2'b0, t_lookup || t_wt_read} + {2'b0, c_lookup || c_wt_read};
  assign queue_room = queue_count + {1'b0, queue_in_flight} < 4'd8;

  // A write-through read starts only right after a sweep slot while a sweep is
  // pending, so its locked empty and merge slots never push the sweep past one in four.
  assign sweep_turn = sweep_pending && sweep_wait == 2'd3;
  assign wt_want = wt_full && !wt_issued && !write_busy && queue_room && (!sweep_pending || sweep_wait == 2'd0);

  // SLOT GRANT
  always_comb begin
    grant_install = 1'b0;
    grant_fill_response = 1'b0;
    grant_merge = 1'b0;
    grant_flush = 1'b0;
    grant_wt_read = 1'b0;
    grant_sweep = 1'b0;
    grant_lookup = 1'b0;
    if (wt_phase == WT_MERGE) begin
      grant_merge = 1'b1;
    end else if (wt_phase == WT_NONE) begin
      if (install_req) begin
        grant_install = 1'b1;
      end else if (response_req && response_room) begin
        grant_fill_response = 1'b1;
      end else if (sweep_turn) begin
        grant_sweep = 1'b1;
      end else if (flush_req) begin
        grant_flush = 1'b1;
      end else if (wt_want) begin
        grant_wt_read = 1'b1;
      end else if (response_room && queue_room) begin
        grant_lookup = 1'b1;
      end
    end
  end

  assign fill_slot = grant_install || grant_fill_response;
  assign install_grant = grant_install;
  assign response_grant = grant_fill_response;
  assign flush_grant = grant_flush;
  assign sweep_grant = grant_sweep;

  always_ff @(posedge clk) begin
    if (early_rst) begin
      lk_ready <= 1'b0;
    end else begin
      lk_ready <= grant_lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wt_phase <= WT_NONE;
      sweep_wait <= 2'd3;
      g_install <= 1'b0;
      g_fill_response <= 1'b0;
      g_merge <= 1'b0;
      g_flush <= 1'b0;
      g_wt_read <= 1'b0;
      g_sweep <= 1'b0;
    end else begin
      if (grant_wt_read) begin
        wt_phase <= WT_GAP;
      end else if (wt_phase == WT_GAP) begin
        wt_phase <= WT_MERGE;
      end else if (wt_phase == WT_MERGE) begin
        wt_phase <= WT_NONE;
      end
      if (grant_sweep) begin
        sweep_wait <= 2'd0;
      end else if (!fill_slot && sweep_wait != 2'd3) begin
        sweep_wait <= sweep_wait + 2'd1;
      end
      g_install <= grant_install;
      g_fill_response <= grant_fill_response;
      g_merge <= grant_merge;
      g_flush <= grant_flush;
      g_wt_read <= grant_wt_read;
      g_sweep <= grant_sweep;
    end
  end

  always_ff @(posedge clk) begin
    g_id <= response_id;
    g_last <= response_last;
    g_set <= sweep_set;
    g_range_last <= sweep_range_last;
    g_pass_last <= sweep_pass_last;
  end

  // WRITE-THROUGH REGISTER
  assign wt_load = wt_valid && wt_ready;
  assign wt_release = d_merge;
  assign wt_full_next = (wt_full && !wt_release) || wt_load;

  always_ff @(posedge clk) begin
    if (early_rst) begin
      wt_ready <= 1'b0;
    end else begin
      wt_ready <= !wt_full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wt_full <= 1'b0;
      wt_issued <= 1'b0;
    end else begin
      wt_full <= wt_full_next;
      if (grant_wt_read) begin
        wt_issued <= 1'b1;
      end else if (wt_release) begin
        wt_issued <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wt_load) begin
      wt_line <= wt_addr;
      wt_ctx_q <= wt_ctx;
    end
  end

  // TAG STAGE REGISTER
  assign accept = lk_valid && lk_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      t_lookup <= 1'b0;
      t_wt_read <= 1'b0;
      t_merge <= 1'b0;
      t_flush <= 1'b0;
      t_install <= 1'b0;
      t_fill_response <= 1'b0;
      t_sweep <= 1'b0;
    end else begin
      t_lookup <= accept;
      t_wt_read <= g_wt_read;
      t_merge <= g_merge;
      t_flush <= g_flush;
      t_install <= g_install;
      t_fill_response <= g_fill_response;
      t_sweep <= g_sweep;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      t_line <= lk_line;
      t_ctx <= lk_ctx;
    end else if (g_wt_read || g_merge) begin
      t_line <= wt_line;
      t_ctx <= wt_ctx_q;
    end else if (g_flush) begin
      t_line <= flush_base;
      t_ctx <= flush_ctx;
    end else if (g_install) begin
      t_line <= install_line;
      t_ctx <= install_ctx;
    end else begin
      t_line <= {34'b0, g_set};
      t_ctx <= 8'd0;
    end
    t_tc <= lk_tc;
    t_id <= accept ? lk_id : g_id;
    t_epoch <= install_epoch;
    t_limit <= flush_limit;
    t_range <= flush_range;
    t_last <= g_last;
    t_range_last <= g_range_last;
    t_pass_last <= g_pass_last;
  end

  // VALID BITS OF THE SET
  // The read is made in the tag cycle and registered for the compare cycle. It
  // takes in both writes at the tag edge, the registered sweep clear and the
  // install in compare, so it equals the table in the compare cycle.
  assign t_pending = pending_valid && pending_set == t_line[7:0];
  assign t_valid_read = line_valid[t_line[7:0]] & ~(t_pending ? pending_ways : 4'b0);
  assign install_ahead = c_install && c_line[7:0] == t_line[7:0] ? 4'b0001 << c_victim : 4'b0;
  assign t_valid_next = (t_valid_read & ~install_ahead) | (install_commit ? install_ahead : 4'b0);

  // VICTIM CHOICE
  // The valid and PLRU bits read here lack the update of the slot in compare.
  // The sweep clear two slots ahead is taken from its registered range result
  // only, because its stale test comes too late for the tag write enables. Both
  // can only change the replacement choice, so the install is not delayed for them.
  assign t_clear_pending = clear_valid && clear_set == t_line[7:0];
  assign t_valid_bits = t_valid_read & ~(t_clear_pending ? clear_range : 4'b0);
  assign t_plru_bits = plru_write && plru_write_set == t_line[7:0] ? plru_write_bits : plru[t_line[7:0]];

  always_comb begin
    if (!t_valid_bits[0]) begin
      victim = 2'd0;
    end else if (!t_valid_bits[1]) begin
      victim = 2'd1;
    end else if (!t_valid_bits[2]) begin
      victim = 2'd2;
    end else if (!t_valid_bits[3]) begin
      victim = 2'd3;
    end else begin
      victim = t_plru_bits[0] ? {1'b1, t_plru_bits[2]} : {1'b0, t_plru_bits[1]};
    end
  end

  // TAG MACROS
  assign tag_enable = t_lookup || t_wt_read || t_sweep || t_install;
  assign tag_write_data = {18'b0, t_epoch, t_ctx, t_line[41:8]};

  for (genvar w = 0; w < 4; w++) begin : g_tag_write
    assign tag_write[w] = t_install && victim == 2'(w);
  end

  rmac_sram_tag u_tag_w0 (
    .clk        (clk),
    .enable     (tag_enable),
    .write      (tag_write[0]),
    .set_index  (t_line[7:0]),
    .write_data (tag_write_data),
    .read_data  (tag_read[0])
  );

  rmac_sram_tag u_tag_w1 (
    .clk        (clk),
    .enable     (tag_enable),
    .write      (tag_write[1]),
    .set_index  (t_line[7:0]),
    .write_data (tag_write_data),
    .read_data  (tag_read[1])
  );

  rmac_sram_tag u_tag_w2 (
    .clk        (clk),
    .enable     (tag_enable),
    .write      (tag_write[2]),
    .set_index  (t_line[7:0]),
    .write_data (tag_write_data),
    .read_data  (tag_read[2])
  );

  rmac_sram_tag u_tag_w3 (
    .clk        (clk),
    .enable     (tag_enable),
    .write      (tag_write[3]),
    .set_index  (t_line[7:0]),
    .write_data (tag_write_data),
    .read_data  (tag_read[3])
  );

  // COMPARE STAGE REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      c_lookup <= 1'b0;
      c_wt_read <= 1'b0;
      c_merge <= 1'b0;
      c_flush <= 1'b0;
      c_install <= 1'b0;
      c_fill_response <= 1'b0;
      c_sweep <= 1'b0;
    end else begin
      c_lookup <= t_lookup;
      c_wt_read <= t_wt_read;
      c_merge <= t_merge;
      c_flush <= t_flush;
      c_install <= t_install;
      c_fill_response <= t_fill_response;
      c_sweep <= t_sweep;
    end
  end

  always_ff @(posedge clk) begin
    c_line <= t_line;
    c_ctx <= t_ctx;
    c_tc <= t_tc;
    c_id <= t_id;
    c_epoch <= t_install ? t_epoch : t_epoch_current;
    c_limit <= t_limit;
    c_range <= t_range;
    c_last <= t_last;
    c_range_last <= t_range_last;
    c_pass_last <= t_pass_last;
    c_in_range <= t_in_range;
    c_victim <= victim;
    c_valid_read <= t_valid_next;
  end

  // TAG COMPARE
  // A sweep in the slot ahead clears its set only now. A way that it finds stale
  // can never match this slot's expected epoch, so only its range result is
  // bypassed here, and that comes straight from a register.
  assign c_clear_pending = clear_valid && clear_set == c_line[7:0];
  assign c_pending = pending_valid && pending_set == c_line[7:0];
  assign c_valid_bits = c_valid_read & ~(c_clear_pending ? clear_range : 4'b0) & ~(c_pending ? pending_ways : 4'b0);
  assign c_plru_bits = plru_write && plru_write_set == c_line[7:0] ? plru_write_bits : plru[c_line[7:0]];
  assign expected = {c_epoch, c_ctx, c_line[41:8]};

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign tag_words[w] = tag_read[w][45:0];
    assign way_hit[w] = c_valid_bits[w] && tag_read[w][45:0] == expected && !c_in_range;
  end

  assign hit_any = |way_hit;
  assign hit_way = {way_hit[3] || way_hit[2], way_hit[3] || way_hit[1]};
  assign c_hit = (c_lookup || c_wt_read) && hit_any;

  // LINE STATE UPDATE
  assign plru_touch = (c_lookup && hit_any) || install_commit;
  assign touch_way = c_install ? c_victim : hit_way;

  always_comb begin
    plru_next = c_plru_bits;
    plru_next[0] = !touch_way[1];
    if (touch_way[1]) begin
      plru_next[2] = !touch_way[0];
    end else begin
      plru_next[1] = !touch_way[0];
    end
  end

  // The sweep clear arrives too late to fan out to 1024 valid bits, so it waits
  // one more cycle in a register, which the reads above bypass. A way that the
  // install in compare now writes is taken out, because the install's own valid
  // decision wins over the sweep ahead of it.
  assign install_way = c_install && c_line[7:0] == clear_set ? 4'b0001 << c_victim : 4'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= clear_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_set <= clear_set;
    pending_ways <= clear_ways & ~install_way;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 256; s++) begin
        line_valid[s] <= 4'b0;
      end
    end else begin
      for (int s = 0; s < 256; s++) begin
        if (pending_valid && pending_set == 8'(s)) begin
          line_valid[s] <= line_valid[s] & ~pending_ways;
        end
        if (c_install && c_line[7:0] == 8'(s)) begin
          line_valid[s][c_victim] <= install_commit;
        end
      end
    end
  end

  // The hit decides the PLRU update too late for 768 flops, so the update is
  // registered and written in the next cycle, and both reads above bypass it.
  always_ff @(posedge clk) begin
    if (rst) begin
      plru_write <= 1'b0;
    end else begin
      plru_write <= plru_touch;
    end
  end

  always_ff @(posedge clk) begin
    plru_write_set <= c_line[7:0];
    plru_write_bits <= plru_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 256; s++) begin
        plru[s] <= 3'b0;
      end
    end else begin
      for (int s = 0; s < 256; s++) begin
        if (plru_write && plru_write_set == 8'(s)) begin
          plru[s] <= plru_write_bits;
        end
      end
    end
  end

  // WRITE-THROUGH HIT
  always_ff @(posedge clk) begin
    if (c_wt_read) begin
      wt_hit_q <= hit_any;
      wt_way_q <= hit_way;
    end
  end

  assign hw_load = c_wt_read;
  assign push_slot = c_lookup || c_wt_read;

  // DATA STAGE REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      data_enable <= 4'b0;
      data_write <= 1'b0;
      d_respond <= 1'b0;
      d_fill <= 1'b0;
      d_merge_load <= 1'b0;
      d_last <= 1'b0;
      d_merge <= 1'b0;
    end else begin
      if (c_lookup || c_wt_read) begin
        data_enable <= way_hit;
      end else if (install_commit) begin
        data_enable <= 4'b0001 << c_victim;
      end else if (c_merge && wt_hit_q) begin
        data_enable <= 4'b0001 << wt_way_q;
      end else begin
        data_enable <= 4'b0;
      end
      data_write <= install_commit || (c_merge && wt_hit_q);
      d_respond <= (c_lookup && hit_any) || c_fill_response;
      d_fill <= c_fill_response;
      d_merge_load <= c_wt_read && hit_any;
      d_last <= (c_fill_response && c_last) || install_last;
      d_merge <= c_merge;
    end
  end

  always_ff @(posedge clk) begin
    data_set <= c_line[7:0];
    write_from_fill <= c_install;
    d_way <= hit_way;
    d_id <= c_id;
  end

  // RESPOND STAGE REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      r_respond <= 1'b0;
      read_fill <= 1'b0;
      merge_load <= 1'b0;
      fill_done <= 1'b0;
    end else begin
      r_respond <= d_respond;
      read_fill <= d_fill;
      merge_load <= d_merge_load;
      fill_done <= d_last;
    end
  end

  assign data_way = d_way;
  assign data_fill = d_fill;

  always_ff @(posedge clk) begin
    r_id <= d_id;
  end

  // RESPONSE QUEUE
  assign r_err = read_fill && fill_err;
  assign response_pop = rsp_valid && rsp_ready;
  assign out_free = !rsp_valid || response_pop;
  assign store_empty = store_count == 3'd0;
  assign out_load = out_free && (!store_empty || r_respond);
  assign out_from_store = !store_empty;
  assign store_pop = out_free && !store_empty;
  assign store_push = r_respond && !(out_free && store_empty);

  // The entry at the write pointer is free whenever a response arrives, so it
  // is loaded on every response and only the pointer waits for the push
  // decision. The store clock gates then never wait for rsp_ready.
  for (genvar i = 0; i < 5; i++) begin : g_store
    assign store_load[i] = r_respond && store_write_pointer == 3'(i);
  end

  // The slices keep their own copies of the read pointer and the store state.
  assign store_count_next = store_count + {2'b0, store_push} - {2'b0, store_pop};
  assign store_nonempty_next = store_count_next != 3'd0;

  always_comb begin
    store_read_pointer_next = store_read_pointer;
    if (store_pop) begin
      store_read_pointer_next = store_read_pointer == 3'd4 ? 3'd0 : store_read_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
      store_count <= 3'd0;
      store_write_pointer <= 3'd0;
      store_read_pointer <= 3'd0;
    end else begin
      rsp_valid <= !out_free || !store_empty || r_respond;
      store_count <= store_count_next;
      if (store_push) begin
        store_write_pointer <= store_write_pointer == 3'd4 ? 3'd0 : store_write_pointer + 3'd1;
      end
      store_read_pointer <= store_read_pointer_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      if (store_load[i]) begin
        store_id[i] <= r_id;
        store_err[i] <= r_err;
      end
    end
    if (out_load) begin
      rsp_id <= out_from_store ? store_id[store_read_pointer] : r_id;
      rsp_err <= out_from_store ? store_err[store_read_pointer] : r_err;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_lookup <= 1'b0;
      ev_hit <= 1'b0;
      ev_write_through <= 1'b0;
      ev_write_hit <= 1'b0;
      ev_flush <= 1'b0;
    end else begin
      ev_lookup <= c_lookup;
      ev_hit <= c_lookup && hit_any;
      ev_write_through <= wt_load;
      ev_write_hit <= c_wt_read && hit_any;
      ev_flush <= c_flush;
    end
  end

  // ASSERTIONS
  a_one_way: assert property (@(posedge clk) disable iff (rst) !(c_lookup || c_wt_read) || (way_hit & (way_hit - 4'd1)) == 4'd0);
  a_store_room: assert property (@(posedge clk) disable iff (rst) !store_push || store_count != 3'd5 || store_pop);
  a_response_room: assert property (@(posedge clk) disable iff (rst) {1'b0, store_count} + {3'b0, rsp_valid} <= 4'd6);
  a_stale_no_hit: assert property (@(posedge clk) disable iff (rst) !(c_lookup || c_wt_read) || !c_clear_pending || (way_hit & clear_ways) == 4'd0);
  a_valid_read: assert property (@(posedge clk) disable iff (rst) !(c_lookup || c_wt_read || c_sweep || c_install) || c_valid_read == line_valid[c_line[7:0]]);
  a_install_apart: assert property (@(posedge clk) disable iff (rst) !t_install || !c_install);
  for (genvar i = 0; i < 4; i++) begin : g_unique_i
    for (genvar j = i + 1; j < 4; j++) begin : g_unique_j
      a_unique_tag: assert property (@(posedge clk) disable iff (rst)
        !(c_lookup || c_wt_read || c_sweep) || !(c_valid_bits[i] && c_valid_bits[j] && tag_read[i][45:0] == tag_read[j][45:0]));
    end
  end

endmodule
