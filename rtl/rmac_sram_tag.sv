// One 256x64 tag macro: the tag words of one way, addressed by set.
module rmac_sram_tag (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  set_index,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (set_index),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
