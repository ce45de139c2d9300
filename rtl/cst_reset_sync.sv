// Reset synchronizer

module cst_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  // Sample the pin as data, because the scan flops have no asynchronous reset. Scan
  // controls the reset through these flops, so no mode takes the pin around them.
  cst_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (reset_n_in),
    .q   (reset_n_out)
  );

endmodule
