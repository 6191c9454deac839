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

  // Product
  logic               lane_clk;
  logic signed [29:0] product;
  logic        [3:0]  shift_q;
  logic               round_q;

  ipr_clock_gate u_gate (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    product <= level * $signed({1'b0, scale});
    shift_q <= shift;
    round_q <= round;
  end

  // Shift with one guard bit below the result, then round
  logic signed [35:0] widened;
  logic signed [16:0] guarded;
  logic signed [16:0] rounded;

  assign widened = 36'(product) <<< 5;
  assign guarded = 17'(widened >>> shift_q);
  assign rounded = guarded + 17'(round_q);
  assign result  = 16'(rounded >>> 1);

endmodule
