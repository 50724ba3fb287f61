// Invalidation engine: flush commands, context epochs, set sweeps and the active flush range.
module rmac_invalidate (
  input  logic        clk,
  input  logic        rst,
  input  logic        early_rst,

  // FLUSH PORT
  input  logic        fl_valid,
  input  logic        fl_op,
  input  logic [7:0]  fl_ctx,
  input  logic [47:6] fl_base,
  input  logic [47:6] fl_limit,
  output logic        fl_ready,

  // SLOT REQUESTS
  output logic        flush_req,
  input  logic        flush_grant,
  output logic        flush_range,
  output logic [7:0]  flush_ctx,
  output logic [41:0] flush_base,
  output logic [41:0] flush_limit,
  output logic        sweep_pending,
  input  logic        sweep_grant,
  output logic [7:0]  sweep_set,
  output logic        sweep_range_last,
  output logic        sweep_pass_last,

  // TAG STAGE
  input  logic        t_flush,
  input  logic        t_range,
  input  logic [41:0] t_line,
  input  logic [7:0]  t_ctx,
  output logic        t_in_range,
  output logic [3:0]  t_epoch,

  // COMPARE STAGE
  input  logic        c_flush,
  input  logic        c_range,
  input  logic        c_sweep,
  input  logic        c_range_last,
  input  logic        c_pass_last,
  input  logic [41:0] c_line,              // range base of a flush
  input  logic [41:0] c_limit,
  input  logic [7:0]  c_ctx,
  input  logic [3:0]  c_epoch,             // epoch of c_ctx read in the tag cycle
  input  logic [3:0][45:0] tag_words,

  // SWEEP CLEAR STAGE
  output logic        clear_valid,
  output logic [7:0]  clear_set,
  output logic [3:0]  clear_range,         // ways inside the active range, registered
  output logic [3:0]  clear_ways,

  // STATUS
  output logic        status_sweep_active,
  output logic        status_range_active,
  output logic        status_flush_waiting,
  output logic [3:0]  status_bumps
);

  // FLUSH COMMAND REGISTER
  logic        flush_full;
  logic        flush_accept;
  logic        flush_full_next;

  // EPOCH TABLE
  logic [3:0]  epoch [256];
  logic        bump;
  logic [3:0]  bump_epoch;

  // ACTIVE RANGE
  logic        range_active;
  logic [7:0]  range_ctx;
  logic [41:0] range_base;
  logic [41:0] range_limit;
  logic        range_flush;
  logic        range_start;
  logic        range_nonempty;
  logic        range_wide;
  logic [41:0] range_span;
  logic        next_active;
  logic [7:0]  next_ctx;
  logic [41:0] next_base;
  logic [41:0] next_limit;

  // SWEEP CLEAR STAGE
  logic [3:0]  sweep_in_range;
  logic [3:0][7:0] clear_ctx;
  logic [3:0][3:0] clear_epoch;

  // SWEEP SEQUENCER
  logic [8:0]  range_left;
  logic [8:0]  pass_left;
  logic        pass_running;
  logic        pass_start;
  logic        pass_done;
  logic [3:0]  bumps_in_pass;              // bumps since the running pass started
  logic [1:0]  bumps_in_flight;
  logic [4:0]  bumps_committed;
  logic        context_allowed;
  logic        range_allowed;

  assign flush_accept = fl_valid && fl_ready;
  assign flush_full_next = (flush_full && !flush_grant) || flush_accept;

  always_ff @(posedge clk) begin
    if (early_rst) begin
      fl_ready <= 1'b0;
    end else begin
      fl_ready <= !flush_full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_full <= 1'b0;
    end else begin
      flush_full <= flush_full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_accept) begin
      flush_range <= fl_op;
      flush_ctx <= fl_ctx;
      flush_base <= fl_base;
      flush_limit <= fl_limit;
    end
  end

  // FLUSH GRANT RULES
  // A bump already granted is counted against the wrap guard before its compare cycle.
  assign bumps_in_flight = {1'b0, t_flush && !t_range} + {1'b0, c_flush && !c_range};
  assign bumps_committed = {1'b0, status_bumps} + {3'b0, bumps_in_flight};
  assign context_allowed = bumps_committed < 5'd15;
  assign range_allowed = !range_active && !(t_flush && t_range) && !(c_flush && c_range);
  assign flush_req = flush_full && (flush_range ? range_allowed : context_allowed);

  // EPOCH READ FOR THE TAG STAGE
  // The table is read a cycle early, so a bump in the compare stage is added here.
  assign bump = c_flush && !c_range;
  assign t_epoch = epoch[t_ctx] + {3'b0, bump && c_ctx == t_ctx};

  // EPOCH BUMP
  // A context flush carries its epoch from the tag cycle read above, which
  // already holds the bump of the slot ahead, so the bump needs no second read.
  assign bump_epoch = c_epoch + 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 256; i++) begin
        epoch[i] <= 4'd0;
      end
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (bump && c_ctx == 8'(i)) begin
          epoch[i] <= bump_epoch;
        end
      end
    end
  end

  // RANGE FILTER FOR THE TAG STAGE
  assign range_flush = c_flush && c_range;
  assign range_nonempty = c_limit >= c_line;
  assign range_start = range_flush && range_nonempty;
  assign next_active = range_start || (range_active && !(c_sweep && c_range_last));
  assign next_ctx = range_flush ? c_ctx : range_ctx;
  assign next_base = range_flush ? c_line : range_base;
  assign next_limit = range_flush ? c_limit : range_limit;
  assign t_in_range = next_active && t_ctx == next_ctx && t_line >= next_base && t_line <= next_limit;

  // SWEEP RANGE COMPARE
  for (genvar w = 0; w < 4; w++) begin : g_way
    logic [41:0] line;

    assign line = {tag_words[w][33:0], c_line[7:0]};
    assign sweep_in_range[w] = range_active && tag_words[w][41:34] == range_ctx && line >= range_base && line <= range_limit;
  end

  // SWEEP CLEAR STAGE
  // The stale test reads the epoch table by the stored context, which is too slow
  // straight after the tag macro, so the sweep clears its set one cycle after its
  // compare. The lookup pipeline bypasses the pending clear to the next slot.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= c_sweep;
    end
  end

  always_ff @(posedge clk) begin
    if (c_sweep) begin
      clear_set <= c_line[7:0];
      clear_range <= sweep_in_range;
      for (int w = 0; w < 4; w++) begin
        clear_ctx[w] <= tag_words[w][41:34];
        clear_epoch[w] <= tag_words[w][45:42];
      end
    end
  end

  // The table read here equals the one of the sweep's compare cycle, because the
  // slot in compare then was the sweep itself, which bumps nothing.
  for (genvar w = 0; w < 4; w++) begin : g_clear
    assign clear_ways[w] = clear_valid && (clear_range[w] || clear_epoch[w] != epoch[clear_ctx[w]]);
  end

  // ACTIVE RANGE
  assign range_span = c_limit - c_line;
  assign range_wide = range_span[41:8] != '0 || range_span[7:0] == 8'hff;

  always_ff @(posedge clk) begin
    if (rst) begin
      range_active <= 1'b0;
    end else if (range_start) begin
      range_active <= 1'b1;
    end else if (c_sweep && c_range_last) begin
      range_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (range_start) begin
      range_ctx <= c_ctx;
      range_base <= c_line;
      range_limit <= c_limit;
    end
  end

  // SWEEP SEQUENCER
  // A range that starts during a pass is swept from the pass pointer for one full
  // turn, so the pass is never restarted and a context flush wait stays bounded.
  assign pass_start = !pass_running && status_bumps != 4'd0;
  assign pass_done = c_sweep && c_pass_last;
  assign sweep_pending = range_left != 9'd0 || pass_left != 9'd0;
  assign sweep_range_last = range_left == 9'd1;
  assign sweep_pass_last = pass_left == 9'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_set <= 8'd0;
      range_left <= 9'd0;
    end else if (range_start && !pass_running) begin
      sweep_set <= c_line[7:0];
      range_left <= range_wide ? 9'd256 : {1'b0, range_span[7:0]} + 9'd1;
    end else if (range_start) begin
      range_left <= 9'd256;
      if (sweep_grant) begin
        sweep_set <= sweep_set + 8'd1;
      end
    end else if (sweep_grant) begin
      sweep_set <= sweep_set + 8'd1;
      if (range_left != 9'd0) begin
        range_left <= range_left - 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_running <= 1'b0;
      pass_left <= 9'd0;
    end else if (pass_start) begin
      pass_running <= 1'b1;
      pass_left <= 9'd256;
    end else begin
      if (sweep_grant && pass_left != 9'd0) begin
        pass_left <= pass_left - 9'd1;
      end
      if (pass_done) begin
        pass_running <= 1'b0;
      end
    end
  end

  // BUMP COUNTS
  always_ff @(posedge clk) begin
    if (rst) begin
      status_bumps <= 4'd0;
      bumps_in_pass <= 4'd0;
    end else begin
      if (pass_done) begin
        status_bumps <= bumps_in_pass + {3'b0, bump};
      end else begin
        status_bumps <= status_bumps + {3'b0, bump};
      end
      if (pass_start) begin
        bumps_in_pass <= {3'b0, bump};
      end else begin
        bumps_in_pass <= bumps_in_pass + {3'b0, bump};
      end
    end
  end

  // STATUS
  assign status_sweep_active = pass_running || range_active;
  assign status_range_active = range_active;
  assign status_flush_waiting = flush_full;

  // ASSERTIONS
  a_bump_guard: assert property (@(posedge clk) disable iff (rst) !bump || status_bumps != 4'd15);
  a_bump_epoch: assert property (@(posedge clk) disable iff (rst) !bump || c_epoch == epoch[c_ctx]);
  a_single_range: assert property (@(posedge clk) disable iff (rst) !range_start || !range_active);
  a_pass_order: assert property (@(posedge clk) disable iff (rst) !pass_done || pass_running);

endmodule
