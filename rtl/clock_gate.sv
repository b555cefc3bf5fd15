// -----------------------------------------------------------------------------
// clock_gate.sv : integrated clock gate
// -----------------------------------------------------------------------------
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The platform lists this cell as not to use, and the flow releases it
  sg13g2_slgcp_1 icg (
    .GATE (enable),
    .SCE  (test_enable),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

endmodule
