// Reset synchronizer

module cst_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  // Sample the pin as data, because the scan flops have no asynchronous reset.
  logic reset_n_synced;

  cst_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (reset_n_in),
    .q   (reset_n_synced)
  );

  // Take the pin straight in test mode
  assign reset_n_out = test_mode ? reset_n_in : reset_n_synced;

endmodule
