// ============================================================================
// ipr_intra_pred.sv : intra predictor, one 4x4 block a cycle
// ============================================================================

module ipr_intra_pred
  import ipr_pkg::*;
(
  input  logic       clk,

  input  logic       setup_valid,
  input  logic [1:0] setup_comp,
  input  logic [7:0] setup_left  [16],
  input  logic [7:0] setup_above [16],
  input  logic [7:0] setup_corner,
  input  logic       setup_av_left, setup_av_above, setup_av_corner,

  input  logic       blk_valid,
  input  logic [1:0] blk_comp,
  input  logic [1:0] blk_size,
  input  logic [3:0] blk_mode,
  input  logic [1:0] blk_x, blk_y,
  input  logic [7:0] nb_left  [8],
  input  logic [7:0] nb_above [16],
  input  logic [7:0] nb_corner,
  input  logic       av_left, av_above, av_above_right, av_corner,

  output logic       pred_valid,
  output logic [7:0] pred [16]
);

  // Edge array: left samples 7 down to 0, corner, above samples 0 to 15
  localparam int EDGE_LENGTH = 25;
  localparam int EDGE_CORNER = 8;

  // Sources of a directional sample
  localparam int SOURCE_EDGE = 0;
  localparam int SOURCE_TAP2 = 1;
  localparam int SOURCE_TAP3 = 2;

  // Source of sample (x, y) of an 8x8 directional mode, as kind * 32 + edge
  // index. A 4x4 block uses the same table at x, y < 4 over an edge padded
  // with its last left and above samples.
  function automatic int source_of(input int mode, input int x, input int y);
    int z;
    int k;
    case (mode)
      0: return SOURCE_EDGE * 32 + 9 + x;
      1: return SOURCE_EDGE * 32 + 7 - y;
      3: return SOURCE_TAP3 * 32 + 10 + x + y;
      4: return SOURCE_TAP3 * 32 + 8 + x - y;
      5: begin
        z = 2 * x - y;
        k = x - y / 2;
        if (z < 0) return SOURCE_TAP3 * 32 + 9 - y + 2 * x;
        if (z % 2 == 0) return SOURCE_TAP2 * 32 + 8 + k;
        return SOURCE_TAP3 * 32 + 8 + k;
      end
      6: begin
        z = 2 * y - x;
        k = y - x / 2;
        if (z < 0) return SOURCE_TAP3 * 32 + 7 + x - 2 * y;
        if (z % 2 == 0) return SOURCE_TAP2 * 32 + 7 - k;
        return SOURCE_TAP3 * 32 + 8 - k;
      end
      7: begin
        if (y % 2 == 0) return SOURCE_TAP2 * 32 + 9 + x + y / 2;
        return SOURCE_TAP3 * 32 + 10 + x + y / 2;
      end
      8: begin
        z = x + 2 * y;
        k = y + x / 2;
        if (z > 13) return SOURCE_EDGE * 32;
        if (z % 2 == 0) return SOURCE_TAP2 * 32 + 6 - k;
        return SOURCE_TAP3 * 32 + 6 - k;
      end
      default: return SOURCE_EDGE * 32;
    endcase
  endfunction

  function automatic logic [7:0] tap2(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] sum;
    sum = {1'b0, a} + {1'b0, b} + 9'd1;
    return sum[8:1];
  endfunction

  function automatic logic [7:0] tap3(input logic [7:0] a, input logic [7:0] b, input logic [7:0] c);
    logic [9:0] sum;
    sum = {2'b0, a} + {1'b0, b, 1'b0} + {2'b0, c} + 10'd2;
    return sum[9:2];
  endfunction

  // --------------------------------------------------------------------------
  // Block decode
  // --------------------------------------------------------------------------

  logic       size_8x8;
  logic       size_mb;
  logic       comp_luma;
  logic [3:0] direction;
  logic       use_plane;
  logic       use_dc;
  logic [1:0] quadrant;

  assign size_8x8  = blk_size == 2'd1;
  assign size_mb   = blk_size == 2'd2;
  assign comp_luma = blk_comp == 2'd0;
  assign quadrant  = size_8x8 ? {blk_y[0], blk_x[0]} : 2'b00;

  // Intra 16x16 and chroma modes are mapped onto vertical (0), horizontal (1) and DC (2)
  always_comb begin
    direction = blk_mode;
    use_plane = 1'b0;
    if (size_mb) begin
      use_plane = blk_mode[1:0] == 2'd3;
      if (comp_luma) begin
        direction = {2'b00, blk_mode[1:0]};
      end else begin
        case (blk_mode[1:0])
          2'd0:    direction = 4'd2;
          2'd1:    direction = 4'd1;
          default: direction = 4'd0;
        endcase
      end
    end
  end

  assign use_dc = direction == 4'd2;

  // --------------------------------------------------------------------------
  // Edge samples
  // --------------------------------------------------------------------------

  // Missing above-right samples take the last above sample. The 8x8 edge is
  // filtered as received and substituted after the filter, to keep the
  // availability fanout off the filter's inputs.
  logic [7:0] above_small [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      above_small[i] = (i >= 4 && !av_above_right) ? nb_above[3] : nb_above[i];
    end
  end

  logic [7:0] edge_large [EDGE_LENGTH];
  logic [7:0] edge_small [EDGE_LENGTH];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      edge_large[7 - i] = nb_left[i];
    end
    edge_large[EDGE_CORNER] = nb_corner;
    for (int i = 0; i < 16; i++) begin
      edge_large[9 + i] = nb_above[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      edge_small[i]     = nb_left[3];
      edge_small[7 - i] = nb_left[i];
    end
    edge_small[EDGE_CORNER] = nb_corner;
    for (int i = 0; i < 8; i++) begin
      edge_small[9 + i]  = above_small[i];
      edge_small[17 + i] = above_small[7];
    end
  end

  // --------------------------------------------------------------------------
  // 8x8 reference filter
  // --------------------------------------------------------------------------

  // A neighbor that is missing or unavailable is replaced by the sample itself
  logic [7:0] filter_low  [EDGE_LENGTH];
  logic [7:0] filter_high [EDGE_LENGTH];
  logic [7:0] filtered    [EDGE_LENGTH];

  always_comb begin
    for (int i = 0; i < EDGE_LENGTH; i++) begin
      filter_low[i]  = (i == 0) ? edge_large[i] : edge_large[i - 1];
      filter_high[i] = (i == EDGE_LENGTH - 1) ? edge_large[i] : edge_large[i + 1];
    end
    if (!av_corner) begin
      filter_high[EDGE_CORNER - 1] = edge_large[EDGE_CORNER - 1];
      filter_low[EDGE_CORNER + 1]  = edge_large[EDGE_CORNER + 1];
    end
    if (!av_left) begin
      filter_low[EDGE_CORNER] = edge_large[EDGE_CORNER];
    end
    if (!av_above) begin
      filter_high[EDGE_CORNER] = edge_large[EDGE_CORNER];
    end
    for (int i = 0; i < EDGE_LENGTH; i++) begin
      filtered[i] = tap3(filter_low[i], edge_large[i], filter_high[i]);
    end
    if (!av_above_right) begin
      filtered[16] = tap3(nb_above[6], nb_above[7], nb_above[7]);
      for (int i = 17; i < EDGE_LENGTH; i++) begin
        filtered[i] = nb_above[7];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reference and tap values
  // --------------------------------------------------------------------------

  logic [7:0] reference [EDGE_LENGTH];
  logic [7:0] tap2_value [EDGE_LENGTH - 1];
  logic [7:0] tap3_value [EDGE_LENGTH];

  always_comb begin
    for (int i = 0; i < EDGE_LENGTH; i++) begin
      reference[i] = size_8x8 ? filtered[i] : edge_small[i];
    end
    for (int i = 0; i < EDGE_LENGTH - 1; i++) begin
      tap2_value[i] = tap2(reference[i], reference[i + 1]);
    end
    for (int i = 0; i < EDGE_LENGTH; i++) begin
      tap3_value[i] = tap3(reference[(i == 0) ? 0 : i - 1], reference[i],
                           reference[(i == EDGE_LENGTH - 1) ? i : i + 1]);
    end
  end

  // --------------------------------------------------------------------------
  // DC
  // --------------------------------------------------------------------------

  // Chroma blocks off the diagonal prefer their own side, as the standard orders it
  logic use_left;
  logic use_above;

  always_comb begin
    use_left  = av_left;
    use_above = av_above;
    if (size_mb && !comp_luma && blk_x[0] != blk_y[0]) begin
      if (blk_x[0]) begin
        use_left = av_left && !av_above;
      end else begin
        use_above = av_above && !av_left;
      end
    end
  end

  // 4x4 and chroma blocks sum four samples a side
  logic [7:0]  small_left  [4];
  logic [7:0]  small_above [4];
  logic [10:0] small_sum;
  logic [7:0]  small_dc;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      small_left[i]  = use_left  ? nb_left[i]  : 8'd0;
      small_above[i] = use_above ? nb_above[i] : 8'd0;
    end
  end

  assign small_sum = ((use_left && use_above) ? 11'd4 : 11'd2)
                   + 11'(small_left[0])  + 11'(small_left[1])  + 11'(small_left[2])  + 11'(small_left[3])
                   + 11'(small_above[0]) + 11'(small_above[1]) + 11'(small_above[2]) + 11'(small_above[3]);

  assign small_dc = (use_left && use_above) ? small_sum[10:3] : small_sum[9:2];

  // The 8x8 DC is summed from the unfiltered samples to keep the filter adders
  // off its path. Each filtered sample is its 3-tap numerator less the two
  // dropped bits, over 4, and the numerators of one side add up to four times
  // the side's sum plus the end terms. The terms are gated by the availability
  // inputs directly, because the chroma rules never apply to an 8x8 block.
  logic [1:0]  residue [EDGE_LENGTH];
  logic [7:0]  large_left  [8];
  logic [7:0]  large_above [8];
  logic [1:0]  residue_left  [8];
  logic [1:0]  residue_above [8];
  logic [7:0]  end_plus  [3];
  logic [7:0]  end_minus [3];
  logic [15:0] large_base;
  logic [15:0] large_sum;
  logic [7:0]  large_dc;

  always_comb begin
    for (int i = 0; i < EDGE_LENGTH; i++) begin
      residue[i] = 2'(filter_low[i][1:0] + {edge_large[i][0], 1'b0} + filter_high[i][1:0] + 2'd2);
    end
    if (!av_above_right) begin
      residue[16] = 2'(nb_above[6][1:0] + {nb_above[7][0], 1'b0} + nb_above[7][1:0] + 2'd2);
    end
    for (int i = 0; i < 8; i++) begin
      large_left[i]    = av_left  ? edge_large[i]     : 8'd0;
      large_above[i]   = av_above ? edge_large[9 + i] : 8'd0;
      residue_left[i]  = av_left  ? residue[i]        : 2'd0;
      residue_above[i] = av_above ? residue[9 + i]    : 2'd0;
    end
    end_plus[0]  = (av_left  && av_corner) ? nb_corner : 8'd0;
    end_minus[0] = (av_left  && av_corner) ? nb_left[0] : 8'd0;
    end_plus[1]  = (av_above && av_corner) ? nb_corner : 8'd0;
    end_minus[1] = (av_above && av_corner) ? nb_above[0] : 8'd0;
    end_plus[2]  = (av_above && av_above_right) ? nb_above[8] : 8'd0;
    end_minus[2] = (av_above && av_above_right) ? nb_above[7] : 8'd0;
    large_base   = (16'(av_left) << 4) + (16'(av_above) << 4) + ((av_left && av_above) ? 16'd32 : 16'd16);
  end

  assign large_sum = large_base
                   + (16'(large_left[0])  << 2) + (16'(large_left[1])  << 2) + (16'(large_left[2])  << 2) + (16'(large_left[3])  << 2)
                   + (16'(large_left[4])  << 2) + (16'(large_left[5])  << 2) + (16'(large_left[6])  << 2) + (16'(large_left[7])  << 2)
                   + (16'(large_above[0]) << 2) + (16'(large_above[1]) << 2) + (16'(large_above[2]) << 2) + (16'(large_above[3]) << 2)
                   + (16'(large_above[4]) << 2) + (16'(large_above[5]) << 2) + (16'(large_above[6]) << 2) + (16'(large_above[7]) << 2)
                   + 16'(end_plus[0]) + 16'(end_plus[1]) + 16'(end_plus[2])
                   - 16'(end_minus[0]) - 16'(end_minus[1]) - 16'(end_minus[2])
                   - 16'(residue_left[0])  - 16'(residue_left[1])  - 16'(residue_left[2])  - 16'(residue_left[3])
                   - 16'(residue_left[4])  - 16'(residue_left[5])  - 16'(residue_left[6])  - 16'(residue_left[7])
                   - 16'(residue_above[0]) - 16'(residue_above[1]) - 16'(residue_above[2]) - 16'(residue_above[3])
                   - 16'(residue_above[4]) - 16'(residue_above[5]) - 16'(residue_above[6]) - 16'(residue_above[7]);

  assign large_dc = (av_left && av_above) ? large_sum[13:6] : large_sum[12:5];

  // The 8x8 DC arrives last, so it gets its own leg of the output select
  logic [7:0] luma_dc;
  logic [7:0] dc_early;
  logic       take_large_dc;

  always_comb begin
    if (size_mb && comp_luma) begin
      dc_early = luma_dc;
    end else if (!use_left && !use_above) begin
      dc_early = 8'd128;
    end else begin
      dc_early = small_dc;
    end
  end

  assign take_large_dc = size_8x8 && (av_left || av_above);

  // --------------------------------------------------------------------------
  // Plane
  // --------------------------------------------------------------------------

  logic signed [16:0] plane_origin;
  logic signed [11:0] plane_b;
  logic signed [11:0] plane_c;
  logic signed [13:0] plane_b3;
  logic signed [13:0] plane_c3;

  ipr_intra_pred_setup u_setup (
    .clk            (clk),
    .setup_valid    (setup_valid),
    .setup_comp     (setup_comp),
    .setup_left     (setup_left),
    .setup_above    (setup_above),
    .setup_corner   (setup_corner),
    .setup_av_left  (setup_av_left),
    .setup_av_above (setup_av_above),
    .read_comp      (blk_comp),
    .plane_origin   (plane_origin),
    .plane_b        (plane_b),
    .plane_c        (plane_c),
    .plane_b3       (plane_b3),
    .plane_c3       (plane_c3),
    .luma_dc        (luma_dc)
  );

  // Multiples 0 to 3 of b and c, for block and sample offsets
  logic signed [16:0] multiple_b [4];
  logic signed [16:0] multiple_c [4];
  logic signed [16:0] block_b;
  logic signed [16:0] block_c;

  assign multiple_b[0] = '0;
  assign multiple_b[1] = 17'(plane_b);
  assign multiple_b[2] = 17'(plane_b) <<< 1;
  assign multiple_b[3] = 17'(plane_b3);
  assign multiple_c[0] = '0;
  assign multiple_c[1] = 17'(plane_c);
  assign multiple_c[2] = 17'(plane_c) <<< 1;
  assign multiple_c[3] = 17'(plane_c3);

  assign block_b = multiple_b[blk_x] <<< 2;
  assign block_c = multiple_c[blk_y] <<< 2;

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic [5:0] select;
  logic [7:0] pred_next [16];

  assign select = {direction[3:0], quadrant};

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    localparam int X = lane % 4;
    localparam int Y = lane / 4;

    logic [7:0] candidate [64];

    for (genvar slot = 0; slot < 64; slot++) begin : g_slot
      localparam int MODE   = slot / 4;
      localparam int SOURCE = source_of(MODE, 4 * (slot % 2) + X, 4 * ((slot / 2) % 2) + Y);
      if (MODE == 2 || MODE > 8) begin : g_unused
        assign candidate[slot] = 8'd0;
      end else if (SOURCE / 32 == SOURCE_TAP2) begin : g_tap2
        assign candidate[slot] = tap2_value[SOURCE % 32];
      end else if (SOURCE / 32 == SOURCE_TAP3) begin : g_tap3
        assign candidate[slot] = tap3_value[SOURCE % 32];
      end else begin : g_edge
        assign candidate[slot] = reference[SOURCE % 32];
      end
    end

    logic signed [16:0] plane_sum;
    logic [7:0]         plane_sample;

    assign plane_sum = plane_origin + block_b + block_c + multiple_b[X] + multiple_c[Y];

    always_comb begin
      if (plane_sum[16]) begin
        plane_sample = 8'd0;
      end else if (plane_sum[15:13] != 3'd0) begin
        plane_sample = 8'd255;
      end else begin
        plane_sample = plane_sum[12:5];
      end
    end

    always_comb begin
      case ({use_plane, use_dc, take_large_dc})
        3'b100, 3'b101: pred_next[lane] = plane_sample;
        3'b011:         pred_next[lane] = large_dc;
        3'b010:         pred_next[lane] = dc_early;
        default:        pred_next[lane] = candidate[select];
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    pred_valid <= blk_valid;
    pred       <= pred_next;
  end

endmodule
