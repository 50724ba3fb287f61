// Reset synchronizer giving an early reset for the ready flops and the domain reset one stage later.
module rmac_reset_sync (
  input  logic clk,
  input  logic rst_n,        // raw asynchronous reset, active low
  output logic early_rst,    // ready flops and request capture
  output logic rst           // every other flop of the domain
);

  logic synced_n;
  logic last_n;

  rmac_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (synced_n)
  );

  always_ff @(posedge clk) begin
    last_n <= synced_n;
  end

  assign early_rst = ~synced_n;
  assign rst = ~last_n;

endmodule
