// Clock gate wrapper

module cst_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  input  logic reset,
  output logic gated_clk
);

  // Open the gate during reset so that gated registers see their reset.
  logic gate_enable;

  assign gate_enable = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
