// ============================================================================
// ipr_iq_lane.sv : one dequantization lane, 16x14 in two stages
// ============================================================================

module ipr_iq_lane (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               load,
  input  logic signed [15:0] level,
  input  logic        [13:0] scale,
  input  logic        [3:0]  shift,
  input  logic               round,
  output logic signed [15:0] result
);

  // Product, with the rounding bit already in place. A round is only ever
  // asked for with a shift of 5 or more, so it lands at bit shift - 5 of the
  // product, and the output needs no adder after the shift. The output takes
  // product bits 21 and below at most (shift 10), so the product is kept to
  // 22 bits and wraps above them.
  logic               lane_clk;
  logic signed [21:0] bias;
  logic signed [21:0] product;
  logic        [3:0]  shift_q;

  assign bias = round ? 22'(1) << (shift - 4'd5) : '0;

  ipr_clock_gate u_gate (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    product <= 22'(level * $signed({1'b0, scale}) + bias);
    shift_q <= shift + 4'd1;
  end

  // Shift with the guard bit dropped in the same step
  logic signed [27:0] widened;

  assign widened = 28'(product) <<< 5;
  assign result  = 16'(widened >>> shift_q);

endmodule
