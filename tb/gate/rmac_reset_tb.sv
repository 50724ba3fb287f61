`timescale 1ns / 1ps

module rmac_reset_tb;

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

  always #0.555 core_clk = ~core_clk;
  always #5 reg_clk = ~reg_clk;

  // RESET
  // Both resets fall at time 0 with every flop unknown. Each rises a quarter
  // period after its own clock's last edge of the reset, away from any edge.
  integer reset_edges;
  integer check_from;
  integer idle_cycles;
  integer core_edges = 0;
  integer reg_edges = 0;

  initial begin
    if (!$value$plusargs("reset_edges=%d", reset_edges))
      reset_edges = 8;
    if (!$value$plusargs("check_from=%d", check_from))
      check_from = 5;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles))
      idle_cycles = 20;
    fork
      begin
        repeat (reset_edges) @(posedge core_clk);
        #0.2775 core_rst_n = 1'b1;
        $display("RELEASE core_rst_n %0.3f ns after core_clk edge %0d", $realtime, core_edges);
      end
      begin
        repeat (reset_edges) @(posedge reg_clk);
        #2.5 reg_rst_n = 1'b1;
        $display("RELEASE reg_rst_n %0.3f ns after reg_clk edge %0d", $realtime, reg_edges);
      end
    join
    repeat (idle_cycles) @(posedge reg_clk);
    #1;
    $display("DATA rsp_id %b", rsp_id);
    $display("DATA rsp_err %b", rsp_err);
    $display("DATA rsp_data %b", rsp_data);
    $display("DATA fr_addr %b", fr_addr);
    $display("DATA fr_ctx %b", fr_ctx);
    $display("DATA fr_tc %b", fr_tc);
    $display("DATA fr_tag %b", fr_tag);
    $display("DATA hw_addr %b", hw_addr);
    $display("DATA hw_ctx %b", hw_ctx);
    $display("DATA hw_data %b", hw_data);
    $display("DATA hw_be %b", hw_be);
    $display("DATA reg_rdata %b", reg_rdata);
    $display("DATA scan_out %b", scan_out);
    $display("EDGES core_clk %0d reg_clk %0d", core_edges, reg_edges);
    $display("RESET DONE");
    $finish;
  end

  // SAMPLING
  // Outputs are read at the rising edge before the block's own flops change,
  // which is the value that the receiving side samples.
  always @(posedge core_clk) begin
    core_edges = core_edges + 1;
    if (core_edges >= check_from)
      $display("SAMPLE core_clk %0d lk_ready=%b wt_ready=%b rsp_valid=%b fr_valid=%b fd_ready=%b fl_ready=%b hw_valid=%b",
               core_edges, lk_ready, wt_ready, rsp_valid, fr_valid, fd_ready, fl_ready, hw_valid);
  end

  always @(posedge reg_clk) begin
    reg_edges = reg_edges + 1;
    if (reg_edges >= check_from)
      $display("SAMPLE reg_clk %0d reg_ack=%b", reg_edges, reg_ack);
  end

endmodule
