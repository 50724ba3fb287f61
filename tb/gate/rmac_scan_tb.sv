`timescale 1ns / 1ps

module rmac_scan_tb;

  // CLOCKS, RESETS, SCAN
  reg core_clk = 1'b0;
  reg reg_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg reg_rst_n = 1'b0;
  reg scan_en = 1'b0;
  reg [15:0] scan_in = 16'b0;
  wire [15:0] scan_out;

  // SOUTH EDGE
  reg lk_valid = 1'b0;
  reg [47:0] lk_addr = 48'b0;
  reg [7:0] lk_ctx = 8'b0;
  reg [1:0] lk_tc = 2'b0;
  reg [5:0] lk_id = 6'b0;
  wire lk_ready;
  reg wt_valid = 1'b0;
  reg [47:6] wt_addr = 42'b0;
  reg [7:0] wt_ctx = 8'b0;
  reg [511:0] wt_data = 512'b0;
  reg [63:0] wt_be = 64'b0;
  wire wt_ready;
  wire rsp_valid;
  wire [5:0] rsp_id;
  wire rsp_err;
  wire [511:0] rsp_data;
  reg rsp_ready = 1'b1;

  // NORTH EDGE
  wire fr_valid;
  wire [47:6] fr_addr;
  wire [7:0] fr_ctx;
  wire [1:0] fr_tc;
  wire [6:0] fr_tag;
  reg fr_ready = 1'b1;
  reg fd_valid = 1'b0;
  reg [6:0] fd_tag = 7'b0;
  reg fd_err = 1'b0;
  reg [511:0] fd_data = 512'b0;
  wire fd_ready;
  reg fl_valid = 1'b0;
  reg fl_op = 1'b0;
  reg [7:0] fl_ctx = 8'b0;
  reg [47:6] fl_base = 42'b0;
  reg [47:6] fl_limit = 42'b0;
  wire fl_ready;
  wire hw_valid;
  wire [47:6] hw_addr;
  wire [7:0] hw_ctx;
  wire [511:0] hw_data;
  wire [63:0] hw_be;
  reg hw_ready = 1'b1;

  // REGISTER PORT
  reg reg_req = 1'b0;
  reg reg_we = 1'b0;
  reg [7:0] reg_addr = 8'b0;
  reg [31:0] reg_wdata = 32'b0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  rmac dut (.*);

  // Both clocks at the shift period and in phase
  always #5 core_clk = ~core_clk;
  always #5 reg_clk = ~reg_clk;

  // RESET, THEN SHIFT
  // The reset leaves every clock gate enable known, and low while idle, so a
  // gate whose test enable does not open it stops its flops instead of
  // passing an unknown clock edge. A new pattern bit goes in before each edge,
  // and scan_out is printed 4 ns after the edge beside the bit that the edge took.
  integer cycles;
  integer seed;
  integer cycle;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 1000;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    repeat (8) @(posedge core_clk);
    #4;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    scan_en = 1'b1;
    for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
      scan_in = $random(seed);
      @(posedge core_clk);
      #4;
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
