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
  input  logic       av_left, av_above, av_above_right,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic       av_corner,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic       pred_valid,
  output logic [7:0] pred [16]
);

  // Edge array: left samples 7 down to 0, corner, above samples 0 to 15
  localparam int EDGE_LENGTH = 25;
  localparam int EDGE_CORNER = 8;

  // Sources of a directional sample, as kind * 32 + index. The cut kind
  // holds the one 4x4 value that changes when the above-right samples are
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

  // Slots of the 8x8 directional modes, direction * 4 + quadrant, with the
  // directions 0, 1 and 3 to 8. The samples arrive filtered, with the
  // above-right samples already replaced where unavailable.
  function automatic int large_direction(input int direction);
    return (direction < 2) ? direction : direction + 1;
  endfunction

  function automatic logic [31:0] large_mask(input int source, input int x, input int y);
    logic [31:0] mask;
    mask = '0;
    for (int direction = 0; direction < 8; direction++) begin
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        if (source_of(large_direction(direction), 4 * (quadrant % 2) + x, 4 * (quadrant / 2) + y) == source) begin
          mask[4 * direction + quadrant] = 1'b1;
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
        used[source_of(large_direction(direction), 4 * (quadrant % 2) + x, 4 * (quadrant / 2) + y)] = 1'b1;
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

  // Above-right availability joins a 4x4 slot only in the directions whose
  // samples it changes, which keeps it off the sample arithmetic. The slots
  // are kept, so that every lane builds its selects from the same nets.
  (* keep *) logic [31:0] large_slot;
  (* keep *) logic [11:0] small_slot;

  always_comb begin
    for (int direction = 0; direction < 8; direction++) begin
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        large_slot[4 * direction + quadrant] = size_large && mode_is[large_direction(direction)] && quadrant_is[quadrant];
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
  // 8x8 taps
  // --------------------------------------------------------------------------

  // An 8x8 block's samples are filtered by the neighbor select, which also
  // replaces unavailable above-right samples, so only the second taps are
  // left here.
  logic [7:0] filtered   [EDGE_LENGTH];
  logic [7:0] large_tap2 [EDGE_LENGTH - 1];
  logic [7:0] large_tap3 [EDGE_LENGTH];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      filtered[7 - i] = nb_left[i];
    end
    filtered[EDGE_CORNER] = nb_corner;
    for (int i = 0; i < 16; i++) begin
      filtered[9 + i] = nb_above[i];
    end
    for (int i = 0; i < EDGE_LENGTH - 1; i++) begin
      large_tap2[i] = tap2(filtered[i], filtered[i + 1]);
    end
    for (int i = 0; i < EDGE_LENGTH; i++) begin
      large_tap3[i] = tap3(filtered[(i == 0) ? 0 : i - 1], filtered[i],
                           filtered[(i == EDGE_LENGTH - 1) ? i : i + 1]);
    end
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

  // 8x8 blocks: the filtered samples of each side and both
  logic [10:0] large_sum_left;
  logic [10:0] large_sum_above;
  logic [11:0] large_sum_both;

  always_comb begin
    large_sum_left  = 11'd4;
    large_sum_above = 11'd4;
    large_sum_both  = 12'd8;
    for (int i = 0; i < 8; i++) begin
      large_sum_left  = large_sum_left + 11'(nb_left[i]);
      large_sum_above = large_sum_above + 11'(nb_above[i]);
      large_sum_both  = large_sum_both + 12'(nb_left[i]) + 12'(nb_above[i]);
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
  assign large_dc_value = (({8{select_large_both}} & large_sum_both[11:4]) | ({8{select_large_left}} & large_sum_left[10:3]))
                        | ({8{select_large_above}} & large_sum_above[10:3]);

  logic [7:0]  direction_next [16];
  logic [11:0] plane_next     [16];

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    localparam int                 X           = lane % 4;
    localparam int                 Y           = lane / 4;
    localparam logic [SOURCES-1:0] LARGE_USED  = large_used(X, Y);
    localparam logic [SOURCES-1:0] SMALL_USED  = small_used(X, Y);
    localparam int                 LARGE_COUNT = count_below(LARGE_USED, SOURCES);
    localparam int                 SMALL_COUNT = count_below(SMALL_USED, SOURCES);

    // Directional sources of this lane, each with the OR of the slots that take it
    (* keep *) logic [LARGE_COUNT-1:0] large_take;
    logic [7:0]             large_value [LARGE_COUNT];
    (* keep *) logic [SMALL_COUNT-1:0] small_take;
    logic [7:0]             small_value [SMALL_COUNT];

    for (genvar source = 0; source < SOURCES; source++) begin : g_source
      localparam int KIND  = source / 32;
      localparam int INDEX = source % 32;

      if (LARGE_USED[source]) begin : g_large
        localparam int          POSITION = count_below(LARGE_USED, source);
        localparam logic [31:0] MASK     = large_mask(source, X, Y);
        assign large_take[POSITION]  = |(large_slot & MASK);
        assign large_value[POSITION] = (KIND == SOURCE_TAP2) ? large_tap2[INDEX % (EDGE_LENGTH - 1)]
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

    // Plane sum, clipped after the output registers. Its low five bits
    // are the fraction.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [16:0] plane_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    assign plane_sum        = row_sum[Y] + row_carry[Y] + sample_b[X];
    assign plane_next[lane] = plane_sum[16:5];

    // Directional and edge legs: in pairs, the pairs in fours, then the
    // fours. Synthesis maps for area against its own wire-free estimate and
    // folds a plain OR into a chain of wide gates, so every level is kept.
    localparam int TERMS = LARGE_COUNT + SMALL_COUNT + 2;
    localparam int PAIRS = (TERMS + 1) / 2;
    localparam int QUADS = (PAIRS + 3) / 4;

    logic [2*PAIRS-1:0] term_take;
    logic [7:0]         term_value [2 * PAIRS];

    always_comb begin
      term_take = (2 * PAIRS)'({select_horizontal, select_vertical, small_take, large_take});
      for (int i = 0; i < 2 * PAIRS; i++) begin
        term_value[i] = 8'd0;
      end
      for (int i = 0; i < LARGE_COUNT; i++) begin
        term_value[i] = large_value[i];
      end
      for (int i = 0; i < SMALL_COUNT; i++) begin
        term_value[LARGE_COUNT + i] = small_value[i];
      end
      term_value[TERMS - 2] = nb_above[X];
      term_value[TERMS - 1] = nb_left[Y];
    end

    (* keep *) logic [PAIRS-1:0][7:0] pair;
    (* keep *) logic [QUADS-1:0][7:0] quad;
    (* keep *) logic [7:0]            rest;

    always_comb begin
      for (int i = 0; i < PAIRS; i++) begin
        pair[i] = ({8{term_take[2 * i]}} & term_value[2 * i]) | ({8{term_take[2 * i + 1]}} & term_value[2 * i + 1]);
      end
      for (int i = 0; i < QUADS; i++) begin
        quad[i] = '0;
        for (int j = 4 * i; j < 4 * i + 4 && j < PAIRS; j++) begin
          quad[i] = quad[i] | pair[j];
        end
      end
      rest = '0;
      for (int i = 0; i < QUADS; i++) begin
        rest = rest | quad[i];
      end
    end

    assign direction_next[lane] = rest;
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  // The prediction is registered in three parts and joined after the
  // registers: the directional and edge legs of each lane, the unclipped
  // plane sum of each lane, and the DC value that all lanes share. The
  // add-and-clip stage that reads pred has time to spare, and the shared DC
  // value would otherwise fan out to every lane within this stage.
  logic [7:0]  pred_direction [16];
  logic [11:0] pred_plane     [16];
  logic [7:0]  pred_dc;
  logic        pred_plane_select;

  always_ff @(posedge clk) begin
    pred_valid        <= blk_valid;
    pred_direction    <= direction_next;
    pred_plane        <= plane_next;
    pred_dc           <= small_dc_value | large_dc_value;
    pred_plane_select <= select_plane;
  end

  always_comb begin
    logic [7:0] plane_sample;
    for (int lane = 0; lane < 16; lane++) begin
      if (pred_plane[lane][11]) begin
        plane_sample = 8'd0;
      end else if (pred_plane[lane][10:8] != 3'd0) begin
        plane_sample = 8'd255;
      end else begin
        plane_sample = pred_plane[lane][7:0];
      end
      pred[lane] = pred_direction[lane] | pred_dc | ({8{pred_plane_select}} & plane_sample);
    end
  end

endmodule
