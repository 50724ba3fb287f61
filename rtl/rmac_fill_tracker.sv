// Fill tracker: in-flight fills, their waiting requests and the response order of a returned fill.
module rmac_fill_tracker #(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        early_rst,

  // TAG STAGE
  input  logic        t_flush,
  input  logic        t_range,             // range flush
  input  logic [41:0] t_line,              // line, or range base of a flush
  input  logic [41:0] t_limit,
  input  logic [7:0]  t_ctx,

  // COMPARE STAGE
  input  logic        c_lookup,
  input  logic        c_wt_read,
  input  logic        c_flush,
  input  logic        c_install,
  input  logic        c_fill_response,
  input  logic        c_hit,
  input  logic        c_in_range,
  input  logic [41:0] c_line,
  input  logic [7:0]  c_ctx,
  input  logic [3:0]  c_epoch,
  input  logic [5:0]  c_id,
  output logic        install_commit,
  output logic        install_last,        // no waiters, so the install is the last slot of its fill
  output logic        request_push,
  output logic [6:0]  request_tag,

  // FILL SEQUENCE
  input  logic        fill_full,
  input  logic [6:0]  fill_tag,
  input  logic        fill_err,
  input  logic        fill_done,
  output logic        fill_discard,
  output logic        install_req,
  input  logic        install_grant,
  output logic [41:0] install_line,
  output logic [7:0]  install_ctx,
  output logic [3:0]  install_epoch,
  output logic        response_req,
  input  logic        response_grant,
  output logic [5:0]  response_id,
  output logic        response_last,

  // STATUS AND EVENTS
  output logic [5:0]  free_entries,
  output logic        ev_merge,
  output logic        ev_allocate,
  output logic        ev_nonalloc,
  output logic        ev_fill_installed,
  output logic        ev_poisoned_discarded,
  output logic        ev_fill_error,
  output logic        ev_stray_fill
);

  localparam int DEPTH = TRACKER_DEPTH;

  typedef enum logic [2:0] {
    FILL_IDLE,
    FILL_INSTALL,
    FILL_WAIT,
    FILL_RESPOND,
    FILL_DRAIN
  } fill_state_t;

  // ENTRIES
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_poison;
  logic [41:0]      entry_line [DEPTH];
  logic [7:0]       entry_ctx [DEPTH];
  logic [3:0]       entry_epoch [DEPTH];

  // REQUEST TABLE
  logic [63:0]      request_busy;
  logic [63:0]      request_nonalloc;
  logic [5:0]       request_entry [64];

  logic [DEPTH-1:0] match_next;
  logic [DEPTH-1:0] match_q;
  logic             previous_inside;
  logic             previous_match_next;
  logic             previous_match_q;
  logic [DEPTH-1:0] allocated_q;           // entry allocated by the slot ahead
  logic [DEPTH-1:0] match_now;
  logic [DEPTH-1:0] live_match;
  logic             any_live;
  logic [5:0]       live_index;
  logic [DEPTH-1:0] free_onehot;
  logic [5:0]       free_index;
  logic             free_found;
  logic             permit;                // allocate permit, from the next-state count
  logic [5:0]       free_kept;             // next count without an allocation
  logic [5:0]       free_taken;            // next count with one
  logic             miss;
  logic             merge;
  logic             allocate;
  logic             nonalloc;
  logic [DEPTH-1:0] allocate_onehot;
  logic [DEPTH-1:0] install_onehot;
  logic [DEPTH-1:0] poison_set;
  logic             install_poisoned;
  logic             install_discarded;

  fill_state_t      fill_state;
  logic [63:0]      snapshot;
  logic [63:0]      waiting;
  logic [63:0]      pick;
  logic [63:0]      nonalloc_onehot;
  logic             entry_named;
  logic             request_named;
  logic             fill_known;
  logic             fill_check;

  // TAG STAGE COMPARE
  // Every entry is compared with the tag-stage slot a cycle ahead of its decision.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic ctx_equal;
    logic line_equal;
    logic in_range;

    assign ctx_equal = entry_ctx[e] == t_ctx;
    assign line_equal = entry_line[e] == t_line;
    assign in_range = entry_line[e] >= t_line && entry_line[e] <= t_limit;
    assign match_next[e] = ctx_equal && (t_flush ? (!t_range || in_range) : line_equal);
  end

  // The entry that the compare-stage slot allocates is written too late for the
  // compare above, so the two slots are compared with each other instead.
  assign previous_inside = c_line >= t_line && c_line <= t_limit;
  assign previous_match_next = c_ctx == t_ctx && (t_flush ? (!t_range || previous_inside) : c_line == t_line);

  always_ff @(posedge clk) begin
    match_q <= match_next;
    previous_match_q <= previous_match_next;
  end

  // COMPARE STAGE MATCH
  assign match_now = ((allocated_q & {DEPTH{previous_match_q}}) | (match_q & ~allocated_q)) & entry_valid;
  assign live_match = match_now & ~entry_poison;
  assign any_live = |live_match;

  always_comb begin
    live_index = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (live_match[e]) begin
        live_index = live_index | 6'(e);
      end
    end
  end

  // LOWEST FREE ENTRY
  always_comb begin
    free_found = 1'b0;
    free_index = '0;
    free_onehot = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (!entry_valid[e] && !free_found) begin
        free_found = 1'b1;
        free_index = 6'(e);
        free_onehot[e] = 1'b1;
      end
    end
  end

  // MERGE OR ALLOCATE
  assign miss = c_lookup && !c_hit;
  assign merge = miss && any_live;
  assign allocate = miss && !any_live && permit;
  assign nonalloc = miss && !any_live && !permit;
  assign allocate_onehot = allocate ? free_onehot : '0;

  assign request_push = allocate || nonalloc;
  assign request_tag = permit ? {1'b0, free_index} : {1'b1, c_id};

  // POISON AND INSTALL
  assign poison_set = (c_wt_read || c_flush) ? match_now : '0;

  always_comb begin
    install_onehot = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (c_install && fill_tag[5:0] == 6'(e)) begin
        install_onehot[e] = 1'b1;
      end
    end
  end

  assign install_poisoned = |(install_onehot & entry_poison);
  assign install_commit = c_install && !install_poisoned && !c_in_range && !fill_err;
  assign install_discarded = c_install && !fill_err && (install_poisoned || c_in_range);

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_poison <= '0;
      allocated_q <= '0;
    end else begin
      entry_valid <= (entry_valid & ~install_onehot) | allocate_onehot;
      entry_poison <= (entry_poison | poison_set) & ~install_onehot & ~allocate_onehot;
      allocated_q <= allocate_onehot;
    end
  end

  // Content goes into the lowest free entry on every lookup, so only the valid
  // bit waits for the late merge or allocate decision.
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (c_lookup && free_onehot[e]) begin
        entry_line[e] <= c_line;
        entry_ctx[e] <= c_ctx;
        entry_epoch[e] <= c_epoch;
      end
    end
  end

  // FREE COUNT AND PERMIT
  // Both outcomes are prepared ahead of the hit, which then only selects one.
  assign free_kept = free_entries + {5'b0, c_install};
  assign free_taken = free_kept - 6'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_entries <= 6'(DEPTH);
      permit <= 1'b1;
    end else if (allocate) begin
      free_entries <= free_taken;
      permit <= free_taken != 6'd0;
    end else begin
      free_entries <= free_kept;
      permit <= free_kept != 6'd0;
    end
  end

  // REQUEST TABLE
  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (c_lookup && c_id == 6'(i)) begin
        request_entry[i] <= any_live ? live_index : free_index;
        request_nonalloc[i] <= !any_live && !permit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_busy <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (miss && c_id == 6'(i)) begin
          request_busy[i] <= 1'b1;
        end else if (c_fill_response && c_id == 6'(i)) begin
          request_busy[i] <= 1'b0;
        end
      end
    end
  end

  // FILL DATA CHECK
  always_comb begin
    entry_named = 1'b0;
    install_line = '0;
    install_ctx = '0;
    install_epoch = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (fill_tag[5:0] == 6'(e)) begin
        entry_named = entry_valid[e];
        install_line = entry_line[e];
        install_ctx = entry_ctx[e];
        install_epoch = entry_epoch[e];
      end
    end
  end

  assign request_named = request_busy[fill_tag[5:0]] && request_nonalloc[fill_tag[5:0]];
  assign fill_known = fill_tag[6] ? request_named : entry_named;
  assign fill_check = fill_state == FILL_IDLE && fill_full;
  assign fill_discard = fill_check && !fill_known;

  // WAITER SNAPSHOT
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      waiting[i] = request_busy[i] && !request_nonalloc[i] && request_entry[i] == fill_tag[5:0];
    end
  end

  always_comb begin
    nonalloc_onehot = '0;
    nonalloc_onehot[fill_tag[5:0]] = 1'b1;
  end

  assign install_last = c_install && waiting == '0;

  assign pick = snapshot & (~snapshot + 64'd1);
  assign response_last = (snapshot & ~pick) == '0;

  always_comb begin
    response_id = '0;
    for (int i = 0; i < 64; i++) begin
      if (pick[i]) begin
        response_id = response_id | 6'(i);
      end
    end
  end

  assign install_req = fill_state == FILL_INSTALL;
  assign response_req = fill_state == FILL_RESPOND;

  // FILL SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_state <= FILL_IDLE;
      snapshot <= '0;
    end else begin
      case (fill_state)
        FILL_IDLE: begin
          if (fill_check && fill_known && fill_tag[6]) begin
            snapshot <= nonalloc_onehot;
            fill_state <= FILL_RESPOND;
          end else if (fill_check && fill_known) begin
            fill_state <= FILL_INSTALL;
          end
        end
        FILL_INSTALL: begin
          if (install_grant) begin
            fill_state <= FILL_WAIT;
          end
        end
        FILL_WAIT: begin
          if (c_install) begin
            snapshot <= waiting;
            fill_state <= install_last ? FILL_DRAIN : FILL_RESPOND;
          end
        end
        FILL_RESPOND: begin
          if (response_grant) begin
            snapshot <= snapshot & ~pick;
            fill_state <= response_last ? FILL_DRAIN : FILL_RESPOND;
          end
        end
        FILL_DRAIN: begin
          if (fill_done) begin
            fill_state <= FILL_IDLE;
          end
        end
        default: begin
          fill_state <= FILL_IDLE;
        end
      endcase
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_merge <= 1'b0;
      ev_allocate <= 1'b0;
      ev_nonalloc <= 1'b0;
      ev_fill_installed <= 1'b0;
      ev_poisoned_discarded <= 1'b0;
      ev_fill_error <= 1'b0;
      ev_stray_fill <= 1'b0;
    end else begin
      ev_merge <= merge;
      ev_allocate <= allocate;
      ev_nonalloc <= nonalloc;
      ev_fill_installed <= install_commit;
      ev_poisoned_discarded <= install_discarded;
      ev_fill_error <= fill_check && fill_err;
      ev_stray_fill <= fill_discard;
    end
  end

  // ASSERTIONS
  a_one_live: assert property (@(posedge clk) disable iff (rst) !(c_lookup || c_wt_read || c_install) || (live_match & (live_match - 1'b1)) == '0);
  a_permit: assert property (@(posedge clk) disable iff (rst) permit == (free_entries != 6'd0));
  a_permit_free: assert property (@(posedge clk) disable iff (rst) permit == free_found);
  // The engine drops its lookups when core_rst_n falls and may reuse their IDs
  // before the reset acts, so the ID check stops at the early reset.
  a_id_idle: assert property (@(posedge clk) disable iff (rst || early_rst) !c_lookup || !request_busy[c_id]);
  a_install_valid: assert property (@(posedge clk) disable iff (rst) !c_install || (install_onehot & entry_valid) != '0);
  a_response_busy: assert property (@(posedge clk) disable iff (rst) !c_fill_response || request_busy[c_id]);

endmodule
