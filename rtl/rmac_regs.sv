// Register port on reg_clk with the core-side register file and event counters.
module rmac_regs #(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic        reg_clk,
  input  logic        reg_early_rst,
  input  logic        reg_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  reg_addr,       // byte offset unused
  input  logic [31:0] reg_wdata,      // CONTROL uses bits 1:0
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic [5:0]  status_free_entries,
  input  logic        status_sweep_active,
  input  logic        status_range_active,
  input  logic        status_flush_waiting,
  input  logic [3:0]  status_bumps,
  input  logic        ev_lookup,
  input  logic        ev_hit,
  input  logic        ev_merge,
  input  logic        ev_allocate,
  input  logic        ev_nonalloc,
  input  logic        ev_fill_installed,
  input  logic        ev_poisoned_discarded,
  input  logic        ev_fill_error,
  input  logic        ev_stray_fill,
  input  logic        ev_write_through,
  input  logic        ev_write_hit,
  input  logic        ev_flush
);

  localparam logic [31:0] IDENTITY = 32'h524D_4143;
  localparam int RESPONSE_DEPTH = 6;
  localparam int HOST_QUEUE_DEPTH = 8;
  localparam int COUNTERS = 12;

  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_CONFIG = 6'h01;
  localparam logic [5:0] WORD_CONTROL = 6'h02;
  localparam logic [5:0] WORD_STATUS = 6'h03;
  localparam logic [5:0] WORD_FIRST_COUNTER = 6'h04;

  // REGISTER CLOCK SIDE

  logic        request_capture;
  logic        request;
  logic        accept;
  logic        hold_enable;
  logic        hold_clock;
  logic        write_held;
  logic [5:0]  word_held;         // reg_addr[7:2]
  logic [1:0]  write_data_held;
  logic        ack_seen;
  logic        armed_seen;
  logic        withdraw;
  logic        respond;
  logic        respond_enable;
  logic        respond_clock;

  // CORE CLOCK SIDE

  logic        core_request;
  logic        core_ack;
  logic        core_armed;
  logic        perform;
  logic        control_write;
  logic        counter_reset;
  logic        count_enable;
  logic [COUNTERS-1:0] events;
  logic [31:0] counts [COUNTERS];
  logic        reserved_status;
  logic [31:0] config_word;
  logic [31:0] status_word;
  logic [31:0] read_word;
  logic        read_load;
  logic        read_clock;
  logic [31:0] read_hold;         // no reset

  // REGISTER PORT HANDSHAKE

  // Request capture
  always_ff @(posedge reg_clk) begin
    if (reg_early_rst)
      request_capture <= 1'b0;
    else
      request_capture <= reg_req;
  end

  // Accept only while reg_req is still high, so the held access is one that the
  // master drove even if a reset made it drop the request a cycle after capture.
  // A new request waits until the acknowledge of any abandoned one has dropped
  // and the core side is out of reset.
  assign accept = reg_req & request_capture & ~request & ~reg_ack & ~ack_seen & armed_seen;

  // Request level
  // A core reset withdraws a request that has no acknowledge yet, and the core
  // takes no request until it has seen it low, so the access is issued again
  // only while reg_req is still high. Once the register side has seen the
  // acknowledge the request stays until reg_req falls, so reg_ack never drops
  // ahead of reg_req and the access is never performed twice.
  assign withdraw = ~armed_seen & ~ack_seen & ~reg_ack;

  always_ff @(posedge reg_clk) begin
    if (reg_rst)
      request <= 1'b0;
    else if (accept)
      request <= 1'b1;
    else if ((reg_ack & ~request_capture) | withdraw)
      request <= 1'b0;
  end

  // Held access
  // Loaded only at acceptance and never reset, so it stays stable while the
  // core may sample it, whatever the resets do.
  assign hold_enable = accept;

  rmac_clock_gate u_hold_gate (
    .clk       (reg_clk),
    .enable    (hold_enable),
    .scan_en   (scan_en),
    .gated_clk (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    write_held <= reg_we;
    word_held <= reg_addr[7:2];
    write_data_held <= reg_wdata[1:0];
  end

  // Acknowledge and core readiness return
  rmac_sync u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (ack_seen)
  );

  rmac_sync u_armed_sync (
    .clk (reg_clk),
    .d   (core_armed),
    .q   (armed_seen)
  );

  assign respond = request & ack_seen & ~reg_ack;

  always_ff @(posedge reg_clk) begin
    if (reg_rst)
      reg_ack <= 1'b0;
    else if (respond)
      reg_ack <= 1'b1;
    else if (~request & ~ack_seen)
      reg_ack <= 1'b0;
  end

  // Read data
  assign respond_enable = respond | reg_rst;

  rmac_clock_gate u_respond_gate (
    .clk       (reg_clk),
    .enable    (respond_enable),
    .scan_en   (scan_en),
    .gated_clk (respond_clock)
  );

  always_ff @(posedge respond_clock) begin
    if (reg_rst)
      reg_rdata <= '0;
    else
      reg_rdata <= read_hold;
  end

  // CORE ACCESS

  rmac_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (core_request)
  );

  // After a core reset a request that is still high may be one that the master
  // has already completed or abandoned, so the core arms only once it has seen
  // the request low, and performs only requests that rise after that.
  always_ff @(posedge core_clk) begin
    if (core_rst)
      core_armed <= 1'b0;
    else if (~core_request)
      core_armed <= 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      core_ack <= 1'b0;
    else
      core_ack <= core_request & core_armed;
  end

  assign perform = core_request & core_armed & ~core_ack;
  assign control_write = perform & write_held & (word_held == WORD_CONTROL);

  // Control register
  always_ff @(posedge core_clk) begin
    if (core_rst)
      count_enable <= 1'b1;
    else if (control_write)
      count_enable <= write_data_held[0];
  end

  // EVENT COUNTERS

  assign events = {
    ev_flush,
    ev_write_hit,
    ev_write_through,
    ev_stray_fill,
    ev_fill_error,
    ev_poisoned_discarded,
    ev_fill_installed,
    ev_nonalloc,
    ev_allocate,
    ev_merge,
    ev_hit,
    ev_lookup
  };

  assign counter_reset = core_rst | (control_write & write_data_held[1]);

  for (genvar index = 0; index < COUNTERS; index++) begin : counter
    logic        count_clock;
    logic [31:0] count;

    rmac_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (counter_reset | (count_enable & events[index])),
      .scan_en   (scan_en),
      .gated_clk (count_clock)
    );

    always_ff @(posedge count_clock) begin
      if (counter_reset)
        count <= '0;
      else
        count <= count + 32'd1;
    end

    assign counts[index] = count;
  end

  // READ MUX

  // Spare status bit for the sticky poisoned-fill flag of revision A1.
  assign reserved_status = 1'b0;

  assign config_word = {8'd0, 8'(HOST_QUEUE_DEPTH), 8'(RESPONSE_DEPTH), 2'd0, 6'(TRACKER_DEPTH)};

  assign status_word = {
    15'd0,
    reserved_status,
    status_bumps,
    1'b0,
    status_flush_waiting,
    status_range_active,
    status_sweep_active,
    2'd0,
    status_free_entries
  };

  always_comb begin
    read_word = '0;
    case (word_held)
      WORD_ID:
        read_word = IDENTITY;
      WORD_CONFIG:
        read_word = config_word;
      WORD_CONTROL:
        read_word = {31'd0, count_enable};
      WORD_STATUS:
        read_word = status_word;
      default:
        for (int index = 0; index < COUNTERS; index++) begin
          if (word_held == WORD_FIRST_COUNTER + 6'(index))
            read_word = counts[index];
        end
    endcase
  end

  // Read hold
  // No reset, so a core reset after the acknowledge leaves the read data that
  // the register side may still be sampling.
  assign read_load = perform;

  rmac_clock_gate u_read_gate (
    .clk       (core_clk),
    .enable    (read_load),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_hold <= read_word;
  end

endmodule
