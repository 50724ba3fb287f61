// One 128-bit slice of the read path: fill data register, way mux and response queue.
module rmac_response_slice (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // FILL DATA
  input  logic         fill_load,
  input  logic [127:0] fd_data,

  // DATA MACROS
  input  logic         write_from_fill,
  input  logic [127:0] merged_line,
  output logic [127:0] write_line,
  input  logic [3:0][127:0] read_data,

  // DATA STAGE
  input  logic [1:0]   data_way,
  input  logic         data_fill,
  output logic [127:0] read_line,

  // RESPONSE QUEUE
  input  logic [4:0]   store_load,
  input  logic         out_load,
  input  logic [2:0]   read_pointer_next,
  input  logic         store_nonempty_next,
  output logic [127:0] rsp_data
);

  logic         fill_clk;
  logic         out_clk;
  logic [4:0]   store_clk;
  logic [127:0] fill_line;
  logic [127:0] push_line;
  logic [4:0][127:0] store_lines;
  logic [1:0]   read_way;
  logic         read_fill;
  logic [2:0]   read_pointer;
  logic         out_from_store;

  // SLICE CONTROL
  // Each slice registers its own copy of the selects, so no register in the
  // control region drives the wide multiplexers of all four slices. The keep
  // stops synthesis from merging the four equal copies back into one.
  (* keep *)
  always_ff @(posedge clk) begin
    read_way <= data_way;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      read_fill <= 1'b0;
      read_pointer <= 3'd0;
      out_from_store <= 1'b0;
    end else begin
      read_fill <= data_fill;
      read_pointer <= read_pointer_next;
      out_from_store <= store_nonempty_next;
    end
  end

  // FILL DATA REGISTER
  rmac_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (fill_load),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_line <= fd_data;
  end

  // MACRO WRITE DATA
  assign write_line = write_from_fill ? fill_line : merged_line;

  // WAY MUX AND FILL BYPASS
  // Macro read data is valid only in the cycle after its read edge, and is taken here.
  assign read_line = read_data[read_way];
  assign push_line = read_fill ? fill_line : read_line;

  // RESPONSE STORE
  for (genvar i = 0; i < 5; i++) begin : g_store
    rmac_clock_gate u_store_gate (
      .clk       (clk),
      .enable    (store_load[i]),
      .scan_en   (scan_en),
      .gated_clk (store_clk[i])
    );

    logic [127:0] line;

    always_ff @(posedge store_clk[i]) begin
      line <= push_line;
    end

    assign store_lines[i] = line;
  end

  // OUTPUT REGISTER
  rmac_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    rsp_data <= out_from_store ? store_lines[read_pointer] : push_line;
  end

endmodule
