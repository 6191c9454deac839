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
  input  logic       setup_av_left, setup_av_above,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic       setup_av_corner,
  /* verilator lint_on UNUSEDSIGNAL */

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

  // Sources of a directional sample, as kind * 32 + index. The cut kind
  // holds the few values that change when the above-right samples are
  // missing and replaced by the last above sample.
  localparam int SOURCE_EDGE = 0;
  localparam int SOURCE_TAP2 = 1;
  localparam int SOURCE_TAP3 = 2;
  localparam int SOURCE_CUT  = 3;
  localparam int SOURCES     = 128;

  // Source of sample (x, y) of an 8x8 directional mode. A 4x4 block uses the
  // same table at x, y < 4 over an edge padded with its last left and above
  // samples.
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
      default: return -1;
    endcase
  endfunction

  // 4x4 source without above-right: edge 13 on holds above sample 3 (edge 12)
  function automatic int small_source(input int mode, input int x, input int y, input bit cut);
    int source;
    int kind;
    int index;
    source = source_of(mode, x, y);
    kind   = source / 32;
    index  = source % 32;
    if (!cut) return source;
    if (kind == SOURCE_EDGE && index >= 13) return SOURCE_EDGE * 32 + 12;
    if (kind == SOURCE_TAP2 && index >= 12) return SOURCE_EDGE * 32 + 12;
    if (kind == SOURCE_TAP3 && index >= 13) return SOURCE_EDGE * 32 + 12;
    if (kind == SOURCE_TAP3 && index == 12) return SOURCE_CUT * 32;
    return source;
  endfunction

  // 8x8 source without above-right: filtered edge 17 on equals above sample 7
  function automatic int large_source(input int mode, input int x, input int y, input bit cut);
    int source;
    int kind;
    int index;
    source = source_of(mode, x, y);
    kind   = source / 32;
    index  = source % 32;
    if (!cut) return source;
    if (kind == SOURCE_EDGE && index == 16) return SOURCE_CUT * 32;
    if (kind == SOURCE_EDGE && index > 16) return SOURCE_CUT * 32 + 1;
    if (kind == SOURCE_TAP2 && index == 15) return SOURCE_CUT * 32 + 2;
    if (kind == SOURCE_TAP2 && index == 16) return SOURCE_CUT * 32 + 3;
    if (kind == SOURCE_TAP2 && index > 16) return SOURCE_CUT * 32 + 1;
    if (kind == SOURCE_TAP3 && index == 15) return SOURCE_CUT * 32 + 4;
    if (kind == SOURCE_TAP3 && index == 16) return SOURCE_CUT * 32 + 5;
    if (kind == SOURCE_TAP3 && index == 17) return SOURCE_CUT * 32 + 6;
    if (kind == SOURCE_TAP3 && index > 17) return SOURCE_CUT * 32 + 1;
    return source;
  endfunction

  // Slots of the 8x8 directional modes, (direction * 4 + quadrant) * 2 +
  // above-right availability, with the directions 0, 1 and 3 to 8
  function automatic int large_direction(input int direction);
    return (direction < 2) ? direction : direction + 1;
  endfunction

  function automatic bit large_split(input int direction);
    for (int x = 0; x < 8; x++) begin
      for (int y = 0; y < 8; y++) begin
        if (large_source(large_direction(direction), x, y, 1'b1) != large_source(large_direction(direction), x, y, 1'b0)) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [7:0] large_splits();
    logic [7:0] split;
    for (int direction = 0; direction < 8; direction++) begin
      split[direction] = large_split(direction);
    end
    return split;
  endfunction

  localparam logic [7:0] LARGE_SPLIT = large_splits();

  function automatic logic [63:0] large_mask(input int source, input int x, input int y);
    logic [63:0] mask;
    mask = '0;
    for (int direction = 0; direction < 8; direction++) begin
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        for (int available = 0; available < 2; available++) begin
          if (large_source(large_direction(direction), 4 * (quadrant % 2) + x, 4 * (quadrant / 2) + y,
                           available == 0) == source) begin
            mask[(4 * direction + quadrant) * 2 + available] = 1'b1;
          end
        end
      end
    end
    return mask;
  endfunction

  // Slots of the 4x4 directional modes 3 to 8, direction * 2 + above-right
  // availability
  function automatic bit small_split(input int direction);
    for (int x = 0; x < 4; x++) begin
      for (int y = 0; y < 4; y++) begin
        if (small_source(direction + 3, x, y, 1'b1) != small_source(direction + 3, x, y, 1'b0)) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [5:0] small_splits();
    logic [5:0] split;
    for (int direction = 0; direction < 6; direction++) begin
      split[direction] = small_split(direction);
    end
    return split;
  endfunction

  localparam logic [5:0] SMALL_SPLIT = small_splits();

  function automatic logic [11:0] small_mask(input int source, input int x, input int y);
    logic [11:0] mask;
    mask = '0;
    for (int direction = 0; direction < 6; direction++) begin
      for (int available = 0; available < 2; available++) begin
        if (small_source(direction + 3, x, y, available == 0) == source) begin
          mask[direction * 2 + available] = 1'b1;
        end
      end
    end
    return mask;
  endfunction

  // Sources that a lane takes in any slot, and their packed positions
  function automatic logic [SOURCES-1:0] large_used(input int x, input int y);
    logic [SOURCES-1:0] used;
    used = '0;
    for (int direction = 0; direction < 8; direction++) begin
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        for (int available = 0; available < 2; available++) begin
          used[large_source(large_direction(direction), 4 * (quadrant % 2) + x, 4 * (quadrant / 2) + y,
                            available == 0)] = 1'b1;
        end
      end
    end
    return used;
  endfunction

  function automatic logic [SOURCES-1:0] small_used(input int x, input int y);
    logic [SOURCES-1:0] used;
    used = '0;
    for (int direction = 0; direction < 6; direction++) begin
      for (int available = 0; available < 2; available++) begin
        used[small_source(direction + 3, x, y, available == 0)] = 1'b1;
      end
    end
    return used;
  endfunction

  function automatic int count_below(input logic [SOURCES-1:0] used, input int limit);
    int count;
    count = 0;
    for (int i = 0; i < limit; i++) begin
      count += int'(used[i]);
    end
    return count;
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

  // Low two bits of a 3-tap numerator, which the filter drops
  function automatic logic [1:0] residue(input logic [7:0] a, input logic [7:0] b, input logic [7:0] c);
    return a[1:0] + {b[0], 1'b0} + c[1:0] + 2'd2;
  endfunction

  // --------------------------------------------------------------------------
  // Block decode
  // --------------------------------------------------------------------------

  // Every select is decoded from the block registers alone and applied at
  // the last gate before the output register, so that the control fanout
  // is buffered while the sample arithmetic runs.
  logic       size_small;
  logic       size_large;
  logic       size_mb;
  logic       comp_luma;
  logic [8:0] mode_is;
  logic [3:0] quadrant_is;
  logic [2:0] comp_is;
  logic [3:0] x_is;
  logic [3:0] y_is;

  assign size_small = blk_size == 2'd0;
  assign size_large = blk_size == 2'd1;
  assign size_mb    = blk_size == 2'd2;
  assign comp_luma  = blk_comp == 2'd0;

  // Mode in two predecoded halves, so each register bit drives few gates
  logic [3:0] mode_high;
  logic [3:0] mode_low;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      mode_high[i] = blk_mode[3:2] == 2'(i);
      mode_low[i]  = blk_mode[1:0] == 2'(i);
    end
    for (int i = 0; i < 9; i++) begin
      mode_is[i] = mode_high[i / 4] && mode_low[i % 4];
    end
    for (int i = 0; i < 4; i++) begin
      quadrant_is[i] = {blk_y[0], blk_x[0]} == 2'(i);
      x_is[i]        = blk_x == 2'(i);
      y_is[i]        = blk_y == 2'(i);
    end
    for (int i = 0; i < 3; i++) begin
      comp_is[i] = blk_comp == 2'(i);
    end
  end

  // Above-right availability joins the slot only in the directions whose
  // samples it changes, which keeps it off the sample arithmetic.
  logic [63:0] large_slot;
  logic [11:0] small_slot;

  always_comb begin
    for (int direction = 0; direction < 8; direction++) begin
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        for (int available = 0; available < 2; available++) begin
          large_slot[(4 * direction + quadrant) * 2 + available] = size_large && mode_is[large_direction(direction)]
              && quadrant_is[quadrant] && (!LARGE_SPLIT[direction] || av_above_right == 1'(available));
        end
      end
    end
    for (int direction = 0; direction < 6; direction++) begin
      for (int available = 0; available < 2; available++) begin
        small_slot[direction * 2 + available] = size_small && mode_is[direction + 3]
            && (!SMALL_SPLIT[direction] || av_above_right == 1'(available));
      end
    end
  end

  // Chroma blocks off the diagonal prefer their own side, as the standard orders it
  logic use_left;
  logic use_above;
  logic small_dc;
  logic large_dc;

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

  assign small_dc = (size_small && mode_is[2]) || (size_mb && !comp_luma && mode_is[0]);
  assign large_dc = size_large && mode_is[2];

  logic select_vertical;
  logic select_horizontal;
  logic select_plane;
  logic select_luma_dc;
  logic select_small_both;
  logic select_small_left;
  logic select_small_above;
  logic select_large_both;
  logic select_large_left;
  logic select_large_above;
  logic select_flat;

  assign select_vertical    = (size_small && mode_is[0]) || (size_mb && comp_luma && mode_is[0])
                            || (size_mb && !comp_luma && mode_is[2]);
  assign select_horizontal  = (size_small || size_mb) && mode_is[1];
  assign select_plane       = size_mb && mode_is[3];
  assign select_luma_dc     = size_mb && comp_luma && mode_is[2];
  assign select_small_both  = small_dc && use_left && use_above;
  assign select_small_left  = small_dc && use_left && !use_above;
  assign select_small_above = small_dc && !use_left && use_above;
  assign select_large_both  = large_dc && av_left && av_above;
  assign select_large_left  = large_dc && av_left && !av_above;
  assign select_large_above = large_dc && !av_left && av_above;
  assign select_flat        = (small_dc && !use_left && !use_above) || (large_dc && !av_left && !av_above);

  // --------------------------------------------------------------------------
  // 4x4 edge and taps
  // --------------------------------------------------------------------------

  logic [7:0] edge_small [EDGE_LENGTH];
  logic [7:0] small_tap2 [EDGE_LENGTH - 1];
  logic [7:0] small_tap3 [EDGE_LENGTH];
  logic [7:0] small_cut;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      edge_small[i]     = nb_left[3];
      edge_small[7 - i] = nb_left[i];
    end
    edge_small[EDGE_CORNER] = nb_corner;
    for (int i = 0; i < 8; i++) begin
      edge_small[9 + i]  = nb_above[i];
      edge_small[17 + i] = nb_above[7];
    end
    for (int i = 0; i < EDGE_LENGTH - 1; i++) begin
      small_tap2[i] = tap2(edge_small[i], edge_small[i + 1]);
    end
    for (int i = 0; i < EDGE_LENGTH; i++) begin
      small_tap3[i] = tap3(edge_small[(i == 0) ? 0 : i - 1], edge_small[i],
                           edge_small[(i == EDGE_LENGTH - 1) ? i : i + 1]);
    end
  end

  assign small_cut = tap3(nb_above[2], nb_above[3], nb_above[3]);

  // --------------------------------------------------------------------------
  // 8x8 reference filter and taps
  // --------------------------------------------------------------------------

  // The corner ends of the filter are computed for both availabilities and
  // chosen after the adders, so the availability fanout runs beside them.
  logic [7:0] edge_large [EDGE_LENGTH];
  logic [7:0] filtered   [EDGE_LENGTH];
  logic [7:0] large_tap2 [EDGE_LENGTH - 1];
  logic [7:0] large_tap3 [EDGE_LENGTH];
  logic [7:0] large_cut  [7];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      edge_large[7 - i] = nb_left[i];
    end
    edge_large[EDGE_CORNER] = nb_corner;
    for (int i = 0; i < 16; i++) begin
      edge_large[9 + i] = nb_above[i];
    end
    for (int i = 0; i < EDGE_LENGTH; i++) begin
      filtered[i] = tap3(edge_large[(i == 0) ? 0 : i - 1], edge_large[i],
                         edge_large[(i == EDGE_LENGTH - 1) ? i : i + 1]);
    end
    filtered[EDGE_CORNER - 1] = av_corner ? filtered[EDGE_CORNER - 1]
                                          : tap3(edge_large[6], edge_large[7], edge_large[7]);
    filtered[EDGE_CORNER]     = tap3(av_left ? edge_large[7] : nb_corner, nb_corner,
                                     av_above ? edge_large[9] : nb_corner);
    filtered[EDGE_CORNER + 1] = av_corner ? filtered[EDGE_CORNER + 1]
                                          : tap3(edge_large[9], edge_large[9], edge_large[10]);
    for (int i = 0; i < EDGE_LENGTH - 1; i++) begin
      large_tap2[i] = tap2(filtered[i], filtered[i + 1]);
    end
    for (int i = 0; i < EDGE_LENGTH; i++) begin
      large_tap3[i] = tap3(filtered[(i == 0) ? 0 : i - 1], filtered[i],
                           filtered[(i == EDGE_LENGTH - 1) ? i : i + 1]);
    end
  end

  // Values that differ without above-right, where the filtered edge ends in
  // tap3(above 6, above 7, above 7) followed by above sample 7
  always_comb begin
    large_cut[0] = tap3(nb_above[6], nb_above[7], nb_above[7]);
    large_cut[1] = nb_above[7];
    large_cut[2] = tap2(filtered[15], large_cut[0]);
    large_cut[3] = tap2(large_cut[0], nb_above[7]);
    large_cut[4] = tap3(filtered[14], filtered[15], large_cut[0]);
    large_cut[5] = tap3(filtered[15], large_cut[0], nb_above[7]);
    large_cut[6] = tap3(large_cut[0], nb_above[7], nb_above[7]);
  end

  // --------------------------------------------------------------------------
  // DC
  // --------------------------------------------------------------------------

  // 4x4 and chroma blocks: each side and both, summed apart
  logic [9:0]  small_sum_left;
  logic [9:0]  small_sum_above;
  logic [10:0] small_sum_both;

  always_comb begin
    small_sum_left  = 10'd2;
    small_sum_above = 10'd2;
    small_sum_both  = 11'd4;
    for (int i = 0; i < 4; i++) begin
      small_sum_left  = small_sum_left + 10'(nb_left[i]);
      small_sum_above = small_sum_above + 10'(nb_above[i]);
      small_sum_both  = small_sum_both + 11'(nb_left[i]) + 11'(nb_above[i]);
    end
  end

  // The 8x8 DC is summed from the unfiltered samples, to keep the filter
  // adders off its path. A side's filtered samples add up to a quarter of
  // the sum of their 3-tap numerators less the dropped low bits. Those
  // numerators add up to four times the side's samples, plus the end
  // terms that the availabilities choose, plus the rounding constants.
  logic [7:0]  left_end;
  logic [7:0]  above_start;
  logic [7:0]  above_end;
  logic [1:0]  residue_left  [8];
  logic [1:0]  residue_above [8];
  logic [14:0] large_sum_both;
  logic [13:0] large_sum_left;
  logic [13:0] large_sum_above;

  assign left_end    = av_corner ? nb_corner : nb_left[0];
  assign above_start = av_corner ? nb_corner : nb_above[0];
  assign above_end   = av_above_right ? nb_above[8] : nb_above[7];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      residue_left[i]  = residue(edge_large[(i == 0) ? 0 : i - 1], edge_large[i], edge_large[i + 1]);
      residue_above[i] = residue(edge_large[8 + i], edge_large[9 + i], edge_large[10 + i]);
    end
    residue_left[7]  = residue(edge_large[6], edge_large[7], left_end);
    residue_above[0] = residue(above_start, edge_large[9], edge_large[10]);
    residue_above[7] = residue(edge_large[15], edge_large[16], above_end);
  end

  // Each of the three sums is one flat expression, so that it maps to a
  // single carry-save tree and one carry-propagate adder. The subtracted
  // terms enter inverted, with their offsets folded into the constant, so
  // that every operand is positive and the tree columns stay short.
  logic [7:0] left_first_inverted;
  logic [7:0] above_first_inverted;
  logic [7:0] above_last_inverted;
  logic [1:0] residue_left_inverted  [8];
  logic [1:0] residue_above_inverted [8];

  assign left_first_inverted  = ~nb_left[0];
  assign above_first_inverted = ~nb_above[0];
  assign above_last_inverted  = ~nb_above[7];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      residue_left_inverted[i]  = ~residue_left[i];
      residue_above_inverted[i] = ~residue_above[i];
    end
  end

  always_comb begin
    large_sum_left  = 14'd32 - 14'd255 - 14'd24 + 14'(left_end) + 14'(left_first_inverted);
    large_sum_above = 14'd32 - 14'd510 - 14'd24 + 14'(above_start) + 14'(above_first_inverted)
                    + 14'(above_end) + 14'(above_last_inverted);
    large_sum_both  = 15'd64 - 15'd765 - 15'd48 + 15'(left_end) + 15'(left_first_inverted)
                    + 15'(above_start) + 15'(above_first_inverted) + 15'(above_end) + 15'(above_last_inverted);
    for (int i = 0; i < 8; i++) begin
      large_sum_left  = large_sum_left + (14'(nb_left[i]) << 2) + 14'(residue_left_inverted[i]);
      large_sum_above = large_sum_above + (14'(nb_above[i]) << 2) + 14'(residue_above_inverted[i]);
      large_sum_both  = large_sum_both + (15'(nb_left[i]) << 2) + 15'(residue_left_inverted[i])
                      + (15'(nb_above[i]) << 2) + 15'(residue_above_inverted[i]);
    end
  end

  // --------------------------------------------------------------------------
  // Plane
  // --------------------------------------------------------------------------

  logic signed [16:0] store_origin [3];
  logic signed [11:0] store_b      [3];
  logic signed [11:0] store_c      [3];
  logic signed [13:0] store_b3     [3];
  logic signed [13:0] store_c3     [3];
  logic [7:0]         luma_dc;

  ipr_intra_pred_setup u_setup (
    .clk            (clk),
    .setup_valid    (setup_valid),
    .setup_comp     (setup_comp),
    .setup_left     (setup_left),
    .setup_above    (setup_above),
    .setup_corner   (setup_corner),
    .setup_av_left  (setup_av_left),
    .setup_av_above (setup_av_above),
    .store_origin   (store_origin),
    .store_b        (store_b),
    .store_c        (store_c),
    .store_b3       (store_b3),
    .store_c3       (store_c3),
    .luma_dc        (luma_dc)
  );

  // Component and block position are one-hot selects over the stored
  // multiples, so each operand is one AND-OR away from its register.
  logic [16:0] plane_origin;
  logic [16:0] block_b;
  logic [16:0] block_c;
  logic [16:0] sample_b [4];
  logic [16:0] sample_c [4];

  always_comb begin
    plane_origin = '0;
    block_b      = '0;
    block_c      = '0;
    for (int i = 0; i < 4; i++) begin
      sample_b[i] = '0;
      sample_c[i] = '0;
    end
    for (int comp = 0; comp < 3; comp++) begin
      plane_origin = plane_origin | ({17{comp_is[comp]}} & store_origin[comp]);
      sample_b[1]  = sample_b[1] | ({17{comp_is[comp]}} & 17'(store_b[comp]));
      sample_b[2]  = sample_b[2] | ({17{comp_is[comp]}} & (17'(store_b[comp]) << 1));
      sample_b[3]  = sample_b[3] | ({17{comp_is[comp]}} & 17'(store_b3[comp]));
      sample_c[1]  = sample_c[1] | ({17{comp_is[comp]}} & 17'(store_c[comp]));
      sample_c[2]  = sample_c[2] | ({17{comp_is[comp]}} & (17'(store_c[comp]) << 1));
      sample_c[3]  = sample_c[3] | ({17{comp_is[comp]}} & 17'(store_c3[comp]));
      block_b      = block_b | ({17{comp_is[comp] && x_is[1]}} & (17'(store_b[comp]) << 2))
                             | ({17{comp_is[comp] && x_is[2]}} & (17'(store_b[comp]) << 3))
                             | ({17{comp_is[comp] && x_is[3]}} & (17'(store_b3[comp]) << 2));
      block_c      = block_c | ({17{comp_is[comp] && y_is[1]}} & (17'(store_c[comp]) << 2))
                             | ({17{comp_is[comp] && y_is[2]}} & (17'(store_c[comp]) << 3))
                             | ({17{comp_is[comp] && y_is[3]}} & (17'(store_c3[comp]) << 2));
    end
  end

  // Block base and row bases in carry-save form: the block base is shared
  // by the four rows and each row base by its four lanes, to keep the
  // fanout of every partial sum at four.
  logic [16:0] base_sum;
  logic [16:0] base_carry;
  logic [16:0] row_sum   [4];
  logic [16:0] row_carry [4];

  assign base_sum   = plane_origin ^ block_b ^ block_c;
  assign base_carry = ((plane_origin & block_b) | (plane_origin & block_c) | (block_b & block_c)) << 1;

  always_comb begin
    for (int y = 0; y < 4; y++) begin
      row_sum[y]   = base_sum ^ base_carry ^ sample_c[y];
      row_carry[y] = ((base_sum & base_carry) | (base_sum & sample_c[y]) | (base_carry & sample_c[y])) << 1;
    end
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  // DC values, gated by their selects and shared by the lanes
  logic [7:0] small_dc_value;
  logic [7:0] large_dc_value;

  assign small_dc_value = (({8{select_small_both}} & small_sum_both[10:3]) | ({8{select_small_left}} & small_sum_left[9:2]))
                        | (({8{select_small_above}} & small_sum_above[9:2]) | ({8{select_luma_dc}} & luma_dc))
                        | {select_flat, 7'd0};
  assign large_dc_value = (({8{select_large_both}} & large_sum_both[13:6]) | ({8{select_large_left}} & large_sum_left[12:5]))
                        | ({8{select_large_above}} & large_sum_above[12:5]);

  logic [7:0] pred_next [16];

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    localparam int                 X           = lane % 4;
    localparam int                 Y           = lane / 4;
    localparam logic [SOURCES-1:0] LARGE_USED  = large_used(X, Y);
    localparam logic [SOURCES-1:0] SMALL_USED  = small_used(X, Y);
    localparam int                 LARGE_COUNT = count_below(LARGE_USED, SOURCES);
    localparam int                 SMALL_COUNT = count_below(SMALL_USED, SOURCES);

    // Directional sources of this lane, each with the OR of the slots that take it
    logic [LARGE_COUNT-1:0] large_take;
    logic [7:0]             large_value [LARGE_COUNT];
    logic [SMALL_COUNT-1:0] small_take;
    logic [7:0]             small_value [SMALL_COUNT];

    for (genvar source = 0; source < SOURCES; source++) begin : g_source
      localparam int KIND  = source / 32;
      localparam int INDEX = source % 32;

      if (LARGE_USED[source]) begin : g_large
        localparam int          POSITION = count_below(LARGE_USED, source);
        localparam logic [63:0] MASK     = large_mask(source, X, Y);
        assign large_take[POSITION]  = |(large_slot & MASK);
        assign large_value[POSITION] = (KIND == SOURCE_CUT)  ? large_cut[INDEX % 7]
                                     : (KIND == SOURCE_TAP2) ? large_tap2[INDEX % (EDGE_LENGTH - 1)]
                                     : (KIND == SOURCE_TAP3) ? large_tap3[INDEX % EDGE_LENGTH]
                                     : filtered[INDEX % EDGE_LENGTH];
      end

      if (SMALL_USED[source]) begin : g_small
        localparam int          POSITION = count_below(SMALL_USED, source);
        localparam logic [11:0] MASK     = small_mask(source, X, Y);
        assign small_take[POSITION]  = |(small_slot & MASK);
        assign small_value[POSITION] = (KIND == SOURCE_CUT)  ? small_cut
                                     : (KIND == SOURCE_TAP2) ? small_tap2[INDEX % (EDGE_LENGTH - 1)]
                                     : (KIND == SOURCE_TAP3) ? small_tap3[INDEX % EDGE_LENGTH]
                                     : edge_small[INDEX % EDGE_LENGTH];
      end
    end

    // Plane sample
    logic [16:0] plane_sum;
    logic [7:0]  plane_sample;

    assign plane_sum = row_sum[Y] + row_carry[Y] + sample_b[X];

    always_comb begin
      if (plane_sum[16]) begin
        plane_sample = 8'd0;
      end else if (plane_sum[15:13] != 3'd0) begin
        plane_sample = 8'd255;
      end else begin
        plane_sample = plane_sum[12:5];
      end
    end

    // Output select. Every leg but the 8x8 DC and the plane meets in one
    // balanced OR, and those two join at the last gate because they
    // arrive last.
    logic [LARGE_COUNT-1:0] large_bit [8];
    logic [SMALL_COUNT-1:0] small_bit [8];
    logic [7:0]             rest;

    always_comb begin
      for (int b = 0; b < 8; b++) begin
        for (int i = 0; i < LARGE_COUNT; i++) begin
          large_bit[b][i] = large_take[i] && large_value[i][b];
        end
        for (int i = 0; i < SMALL_COUNT; i++) begin
          small_bit[b][i] = small_take[i] && small_value[i][b];
        end
        rest[b] = |{large_bit[b], small_bit[b], select_vertical && nb_above[X][b],
                    select_horizontal && nb_left[Y][b], small_dc_value[b]};
        pred_next[lane][b] = rest[b] || large_dc_value[b] || (select_plane && plane_sample[b]);
      end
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
