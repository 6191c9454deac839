// ============================================================================
// ipr_clock_gate.sv : integrated clock gate with test enable
// ============================================================================

module ipr_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // The x2 gate is used for its 92 fF output limit, twice that of x1, which
  // leaves room for a bank of 64 clock pins (about 30 fF) and its wire.
  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
