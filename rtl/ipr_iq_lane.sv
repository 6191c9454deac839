// ============================================================================
// ipr_iq_lane.sv : one dequantization lane, 16x14 in two stages
// ============================================================================

module ipr_iq_lane (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               load,
  input  logic        [21:0] level,
  input  logic        [13:0] scale,
  input  logic               round,
  input  logic               offset,
  output logic signed [15:0] result
);

  // The level arrives shifted left by 10 - qbits, where qbits is the right
  // shift of the dequantization, so the result is always bits 21 to 6 of
  // level * scale. Bits above 21 never reach the result, so every sum wraps
  // at 22 bits. A round adds bit 5, and the transform's rounding offset of
  // 32 on the DC level adds bit 11.

  // ==========================================================================
  // First stage, Booth partial products and carry-save sum
  // ==========================================================================

  localparam logic [21:0] MASK = '1;

  function automatic logic [43:0] compress(input logic [21:0] a, input logic [21:0] b,
                                           input logic [21:0] c);
    logic [21:0] sum;
    logic [21:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Radix-4 digits of the scale, -2 to 2, one partial product each. A
  // negative product is the inverted multiple, and its +1 goes into the
  // extra word at bit 2j, which the round and offset bits never share.
  logic [21:0] partial [9];
  logic [15:0] digits;

  assign digits = {2'b00, scale};

  always_comb begin
    partial[8] = {10'd0, offset, 5'd0, round, 5'd0};
    for (int j = 0; j < 8; j++) begin
      logic        low;
      logic        one;
      logic        two;
      logic        negative;
      logic [21:0] multiple;
      low      = (j == 0) ? 1'b0 : digits[2 * j - 1];
      negative = digits[2 * j + 1];
      one      = digits[2 * j] ^ low;
      two      = negative ? !digits[2 * j] && !low : digits[2 * j] && low;
      multiple = one ? level : (two ? {level[20:0], 1'b0} : '0);
      partial[j] = (negative ? ~multiple & MASK : multiple) << (2 * j);
      partial[8][2 * j] = negative;
    end
  end

  // Nine words to two in four levels of 3:2 compression
  logic [43:0] level1 [3];
  logic [43:0] level2 [2];
  logic [43:0] level3;
  logic [43:0] level4;

  for (genvar g = 0; g < 3; g++) begin : g_level1
    assign level1[g] = compress(partial[3 * g], partial[3 * g + 1], partial[3 * g + 2]);
  end

  assign level2[0] = compress(level1[0][21:0], level1[0][43:22], level1[1][21:0]);
  assign level2[1] = compress(level1[1][43:22], level1[2][21:0], level1[2][43:22]);
  assign level3    = compress(level2[0][21:0], level2[0][43:22], level2[1][21:0]);
  assign level4    = compress(level3[21:0], level3[43:22], level2[1][43:22]);

  logic        lane_clk;
  logic [21:0] sum_q;
  logic [21:0] carry_q;

  ipr_clock_gate u_gate (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    sum_q   <= level4[21:0];
    carry_q <= level4[43:22];
  end

  // ==========================================================================
  // Second stage, carry-propagate sum
  // ==========================================================================

  assign result = 16'((sum_q + carry_q) >> 6);

endmodule
