// ============================================================================
// ipr_intra_pred_setup.sv : macroblock DC and plane parameters
// ============================================================================

module ipr_intra_pred_setup
  import ipr_pkg::*;
(
  input  logic               clk,

  input  logic               setup_valid,
  input  logic [1:0]         setup_comp,
  input  logic [7:0]         setup_left  [16],
  input  logic [7:0]         setup_above [16],
  input  logic [7:0]         setup_corner,
  input  logic               setup_av_left,
  input  logic               setup_av_above,

  output logic signed [16:0] store_origin [3],
  output logic signed [11:0] store_b      [3],
  output logic signed [11:0] store_c      [3],
  output logic signed [13:0] store_b3     [3],
  output logic signed [13:0] store_c3     [3],
  output logic [7:0]         luma_dc
);

  // --------------------------------------------------------------------------
  // Stage 1: capture
  // --------------------------------------------------------------------------

  logic       capture_valid;
  logic [1:0] capture_comp;
  logic [7:0] capture_left  [16];
  logic [7:0] capture_above [16];
  logic [7:0] capture_corner;
  logic       capture_av_left;
  logic       capture_av_above;

  // The samples load every cycle. Only the cycle after a pulse is used,
  // and an enable would put the pulse on 270 flop inputs.
  always_ff @(posedge clk) begin
    capture_valid    <= setup_valid;
    capture_comp     <= setup_comp;
    capture_left     <= setup_left;
    capture_above    <= setup_above;
    capture_corner   <= setup_corner;
    capture_av_left  <= setup_av_left;
    capture_av_above <= setup_av_above;
  end

  // --------------------------------------------------------------------------
  // Stage 2: weighted side sums, corner sum and DC side sums
  // --------------------------------------------------------------------------

  // A gradient is the far weighted sum less the near one. Both are summed
  // straight from the samples for luma and chroma, and the component picks
  // one at the end, to keep the select off the adder inputs.
  function automatic logic [13:0] far_sum(input logic [7:0] samples [16], input int size);
    logic [13:0] sum;
    sum = '0;
    for (int x = 0; x < size; x++) begin
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        if (((x + 1) >> bit_index) % 2 == 1) begin
          sum = sum + (14'(samples[size + x]) << bit_index);
        end
      end
    end
    return sum;
  endfunction

  function automatic logic [13:0] near_sum(input logic [7:0] samples [16], input logic [7:0] corner,
                                           input int size);
    logic [13:0] sum;
    logic [7:0]  near;
    sum = '0;
    for (int x = 0; x < size; x++) begin
      near = (x == size - 1) ? corner : samples[size - 2 - x];
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        if (((x + 1) >> bit_index) % 2 == 1) begin
          sum = sum + (14'(near) << bit_index);
        end
      end
    end
    return sum;
  endfunction

  logic        capture_luma;
  logic [13:0] far_h;
  logic [13:0] near_h;
  logic [13:0] far_v;
  logic [13:0] near_v;
  logic [8:0]  corner_sum;
  logic [11:0] sum_left;
  logic [11:0] sum_above;

  assign capture_luma = capture_comp == 2'd0;
  assign far_h        = capture_luma ? far_sum(capture_above, 8) : far_sum(capture_above, 4);
  assign near_h       = capture_luma ? near_sum(capture_above, capture_corner, 8) : near_sum(capture_above, capture_corner, 4);
  assign far_v        = capture_luma ? far_sum(capture_left, 8) : far_sum(capture_left, 4);
  assign near_v       = capture_luma ? near_sum(capture_left, capture_corner, 8) : near_sum(capture_left, capture_corner, 4);
  assign corner_sum   = capture_luma ? capture_above[15] + capture_left[15] : capture_above[7] + capture_left[7];

  always_comb begin
    sum_left  = '0;
    sum_above = '0;
    for (int i = 0; i < 16; i++) begin
      sum_left  = sum_left + 12'(capture_left[i]);
      sum_above = sum_above + 12'(capture_above[i]);
    end
  end

  logic        sums_valid;
  logic [1:0]  sums_comp;
  logic [13:0] sums_far_h;
  logic [13:0] sums_near_h;
  logic [13:0] sums_far_v;
  logic [13:0] sums_near_v;
  logic [8:0]  sums_corner;
  logic [11:0] sums_left;
  logic [11:0] sums_above;
  logic        sums_av_left;
  logic        sums_av_above;

  always_ff @(posedge clk) begin
    sums_valid    <= capture_valid;
    sums_comp     <= capture_comp;
    sums_far_h    <= far_h;
    sums_near_h   <= near_h;
    sums_far_v    <= far_v;
    sums_near_v   <= near_v;
    sums_corner   <= corner_sum;
    sums_left     <= sum_left;
    sums_above    <= sum_above;
    sums_av_left  <= capture_av_left;
    sums_av_above <= capture_av_above;
  end

  // --------------------------------------------------------------------------
  // Stage 3: slopes and luma DC
  // --------------------------------------------------------------------------

  // Luma scales the gradient by 5, chroma 4:2:0 by 34
  function automatic logic signed [11:0] slope(input logic [13:0] far, input logic [13:0] near, input logic luma);
    logic [19:0] luma_scaled;
    logic [19:0] chroma_scaled;
    luma_scaled   = (20'(far) << 2) + 20'(far) - (20'(near) << 2) - 20'(near) + 20'd32;
    chroma_scaled = (20'(far) << 5) + (20'(far) << 1) - (20'(near) << 5) - (20'(near) << 1) + 20'd32;
    return luma ? luma_scaled[17:6] : chroma_scaled[17:6];
  endfunction

  logic              sums_luma;
  logic [12:0]       dc_both;
  logic [11:0]       dc_left;
  logic [11:0]       dc_above;
  logic [7:0]        dc_value;

  assign sums_luma = sums_comp == 2'd0;
  assign dc_both   = 13'(sums_left) + 13'(sums_above) + 13'd16;
  assign dc_left   = sums_left + 12'd8;
  assign dc_above  = sums_above + 12'd8;

  always_comb begin
    case ({sums_av_left, sums_av_above})
      2'b11:   dc_value = dc_both[12:5];
      2'b10:   dc_value = dc_left[11:4];
      2'b01:   dc_value = dc_above[11:4];
      default: dc_value = 8'd128;
    endcase
  end

  logic               slope_valid;
  logic [1:0]         slope_comp;
  logic signed [11:0] slope_b;
  logic signed [11:0] slope_c;
  logic [8:0]         slope_corner;
  logic [7:0]         slope_dc;

  always_ff @(posedge clk) begin
    slope_valid  <= sums_valid;
    slope_comp   <= sums_comp;
    slope_b      <= slope(sums_far_h, sums_near_h, sums_luma);
    slope_c      <= slope(sums_far_v, sums_near_v, sums_luma);
    slope_corner <= sums_corner;
    slope_dc     <= dc_value;
  end

  // --------------------------------------------------------------------------
  // Stage 4: origin and parameter store
  // --------------------------------------------------------------------------

  // The origin is moved to sample (0, 0) with the rounding term folded in
  logic               slope_luma;
  logic signed [16:0] slope_b_ext;
  logic signed [16:0] slope_c_ext;
  logic signed [16:0] corner_term;
  logic signed [16:0] origin_luma;
  logic signed [16:0] origin_chroma;
  logic signed [16:0] origin;
  logic signed [13:0] triple_b;
  logic signed [13:0] triple_c;

  assign slope_luma    = slope_comp == 2'd0;
  assign slope_b_ext   = 17'(slope_b);
  assign slope_c_ext   = 17'(slope_c);
  assign corner_term   = $signed({4'd0, slope_corner, 4'd0}) + 17'sd16;
  assign origin_luma   = corner_term - (slope_b_ext <<< 3) + slope_b_ext - (slope_c_ext <<< 3) + slope_c_ext;
  assign origin_chroma = corner_term - (slope_b_ext <<< 1) - slope_b_ext - (slope_c_ext <<< 1) - slope_c_ext;
  assign origin        = slope_luma ? origin_luma : origin_chroma;
  assign triple_b      = (14'(slope_b) <<< 1) + 14'(slope_b);
  assign triple_c      = (14'(slope_c) <<< 1) + 14'(slope_c);

  always_ff @(posedge clk) begin
    for (int comp = 0; comp < 3; comp++) begin
      if (slope_valid && slope_comp == 2'(comp)) begin
        store_origin[comp] <= origin;
        store_b[comp]      <= slope_b;
        store_c[comp]      <= slope_c;
        store_b3[comp]     <= triple_b;
        store_c3[comp]     <= triple_c;
      end
    end
    if (slope_valid && slope_luma) begin
      luma_dc <= slope_dc;
    end
  end

endmodule
