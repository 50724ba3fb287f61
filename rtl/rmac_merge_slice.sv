// One 128-bit slice of the write-through path: input register, byte merge and host write register.
module rmac_merge_slice (
  input  logic         clk,
  input  logic         scan_en,

  // WRITE-THROUGH INPUT
  input  logic         wt_load,
  input  logic [127:0] wt_data,
  input  logic [15:0]  wt_be,

  // MERGE
  input  logic         merge_load,
  input  logic [127:0] read_line,          // hit way, respond cycle
  output logic [127:0] merged_line,

  // HOST WRITE
  input  logic         hw_load,
  output logic [127:0] hw_data,
  output logic [15:0]  hw_be
);

  logic         wt_clk;
  logic         merge_clk;
  logic         hw_clk;
  logic [127:0] write_data;
  logic [15:0]  write_enables;
  logic [127:0] merge_next;

  // CLOCK GATES
  rmac_clock_gate u_wt_gate (
    .clk       (clk),
    .enable    (wt_load),
    .scan_en   (scan_en),
    .gated_clk (wt_clk)
  );

  rmac_clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (merge_load),
    .scan_en   (scan_en),
    .gated_clk (merge_clk)
  );

  rmac_clock_gate u_hw_gate (
    .clk       (clk),
    .enable    (hw_load),
    .scan_en   (scan_en),
    .gated_clk (hw_clk)
  );

  // WRITE-THROUGH REGISTER
  always_ff @(posedge wt_clk) begin
    write_data <= wt_data;
    write_enables <= wt_be;
  end

  // BYTE MERGE
  for (genvar b = 0; b < 16; b++) begin : g_byte
    assign merge_next[8*b +: 8] = write_enables[b] ? write_data[8*b +: 8] : read_line[8*b +: 8];
  end

  always_ff @(posedge merge_clk) begin
    merged_line <= merge_next;
  end

  // HOST WRITE REGISTER
  always_ff @(posedge hw_clk) begin
    hw_data <= write_data;
    hw_be <= write_enables;
  end

endmodule
