module fakeram_256x64 (clk, ce_in, we_in, addr_in, wd_in, rd_out);
  input clk;
  input ce_in;
  input we_in;
  input [7:0] addr_in;
  input [63:0] wd_in;
  output reg [63:0] rd_out;

  reg [63:0] memory [0:255];
  integer index;

  // Read data is defined only in the cycle after a read. An unknown enable,
  // write or address clears the array to X, because the macro may have written anywhere.
  always @(posedge clk) begin
    rd_out <= 64'bx;
    if (ce_in !== 1'b0) begin
      if (ce_in !== 1'b1 || (we_in !== 1'b0 && (we_in !== 1'b1 || ^addr_in === 1'bx))) begin
        if (we_in !== 1'b0)
          for (index = 0; index < 256; index = index + 1)
            memory[index] <= 64'bx;
      end else if (we_in)
        memory[addr_in] <= wd_in;
      else
        rd_out <= memory[addr_in];
    end
  end
endmodule
