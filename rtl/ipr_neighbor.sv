// ============================================================================
// ipr_neighbor.sv : MBAFF remap, edge registers and neighbor select
// ============================================================================

module ipr_neighbor
  import ipr_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       mb_start,
  // Position, picture and queue fields are the scheduler's
  /* verilator lint_off UNUSEDSIGNAL */
  input  mb_info_t   mb_info,
  /* verilator lint_on UNUSEDSIGNAL */

  // Columns read from the above-row memory
  input  logic [7:0] above_y30  [16],
  input  logic [7:0] above_y31  [16],
  input  logic [7:0] above_cb30 [8],
  input  logic [7:0] above_cb31 [8],
  input  logic [7:0] above_cr30 [8],
  input  logic [7:0] above_cr31 [8],
  input  logic [7:0] right_y30  [8],
  input  logic [7:0] right_y31  [8],
  input  logic [7:0] corner_y30,
  input  logic [7:0] corner_y31,
  input  logic [7:0] corner_cb30,
  input  logic [7:0] corner_cb31,
  input  logic [7:0] corner_cr30,
  input  logic [7:0] corner_cr31,

  input  logic [1:0] setup_comp,
  output logic [7:0] setup_left  [16],
  output logic [7:0] setup_above [16],
  output logic [7:0] setup_corner,
  output logic       setup_av_left,
  output logic       setup_av_above,
  output logic       setup_av_corner,

  input  logic       candidate_ready,
  input  logic       issue,
  input  logic [4:0] issue_block,
  input  logic [4:0] field_block,

  // N stage
  output logic       blk_valid,
  output logic [1:0] blk_comp,
  output logic [1:0] blk_size,
  output logic [3:0] blk_mode,
  output logic [1:0] blk_x,
  output logic [1:0] blk_y,
  output logic [7:0] nb_left  [8],
  output logic [7:0] nb_above [16],
  output logic [7:0] nb_corner,
  output logic       av_left,
  output logic       av_above,
  output logic       av_above_right,
  output logic       av_corner,

  input  logic       write_valid,
  input  logic [4:0] write_block,
  input  logic [7:0] write_samples [16],

  // Pair rows 31 and 30 of the column just finished
  output logic [7:0] row31_y  [16],
  output logic [7:0] row31_cb [8],
  output logic [7:0] row31_cr [8],
  output logic [7:0] row30_y  [16],
  output logic [7:0] row30_cb [8],
  output logic [7:0] row30_cr [8]
);

  // Pair rows are counted in frame order. A frame macroblock holds rows
  // 16 b + y of its pair, a field macroblock rows 2 y + b (b is bottom).
  function automatic logic [4:0] luma_row(input logic field, input logic bottom, input logic [3:0] line);
    return field ? {line, bottom} : {bottom, line};
  endfunction

  function automatic logic [3:0] chroma_row(input logic field, input logic bottom, input logic [2:0] line);
    return field ? {line, bottom} : {bottom, line};
  endfunction

  // --------------------------------------------------------------------------
  // Edge registers
  // --------------------------------------------------------------------------

  // Right column of the last block written in each band, bottom row of the
  // last block in each column, and bottom-right sample of each inner block
  logic [3:0][3:0][7:0]      column_y;
  logic [3:0][3:0][7:0]      row_y;
  logic [2:0][2:0][7:0]      inner_corner_y;
  logic [1:0][1:0][3:0][7:0] column_c;
  logic [1:0][1:0][3:0][7:0] row_c;
  logic [3:0][3:0][7:0]      stage_y;
  logic [1:0][1:0][3:0][7:0] stage_c;

  // --------------------------------------------------------------------------
  // Macroblock remap
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [31:0][7:0]      pair_y;
    logic [1:0][15:0][7:0] pair_c;
    logic [7:0]            stash_y;
    logic [1:0][7:0]       stash_c;
    logic [15:0][7:0]      left_y;
    logic [1:0][7:0][7:0]  left_c;
    logic [15:0][7:0]      above_y;
    logic [7:0][7:0]       right_y;
    logic [1:0][7:0][7:0]  above_c;
    logic [7:0]            corner_y;
    logic [1:0][7:0]       corner_c;
    logic [15:0]           av_rows_y;
    logic [7:0]            av_rows_c;
    logic                  av_above;
    logic                  av_right;
    logic                  av_corner;
    logic [2:0]            kind;
    logic [1:0]            chroma_mode;
    logic [63:0]           modes;
    logic                  field;
    logic                  bottom;
  } remap_t;

  remap_t mb;
  remap_t mb_next;

  // The MBAFF case and the left availability of the queue head, copied in
  // every cycle. A start comes only after the head has stayed for a cycle,
  // so these flops drive the wide remap selects instead of the queue's read
  // mux.
  logic       start_field;
  logic       start_bottom;
  logic       frame_bottom;
  logic       field_top;
  logic       left_field;
  logic [1:0] av_left_pair;

  always_ff @(posedge clk) begin
    start_field  <= mb_info.mbaff && mb_info.field;
    start_bottom <= mb_info.mbaff && mb_info.bottom;
    frame_bottom <= mb_info.mbaff && !mb_info.field && mb_info.bottom;
    field_top    <= mb_info.mbaff && mb_info.field && !mb_info.bottom;
    left_field   <= mb_info.mbaff && mb_info.left_field;
    av_left_pair <= mb_info.avail[AV_LEFT_BOTTOM:AV_LEFT_TOP];
  end

  logic [31:0][7:0]      pair_y;
  logic [1:0][15:0][7:0] pair_c;
  logic [15:0][7:0]      left_y;
  logic [1:0][7:0][7:0]  left_c;
  logic [15:0]           av_rows_y;
  logic [7:0]            av_rows_c;
  logic [15:0][7:0]      above_y;
  logic [7:0][7:0]       right_y;
  logic [1:0][7:0][7:0]  above_c;

  // Merge the right column of the last macroblock into the left pair
  always_comb begin
    logic [3:0] line_y;
    logic [2:0] line_c;
    logic [4:0] row5;
    logic [3:0] row4;

    pair_y = mb.pair_y;
    pair_c = mb.pair_c;
    for (int row = 0; row < 32; row++) begin
      row5   = 5'(row);
      line_y = mb.field ? row5[4:1] : row5[3:0];
      if (mb.field ? row5[0] == mb.bottom : row5[4] == mb.bottom) begin
        pair_y[row] = column_y[line_y[3:2]][line_y[1:0]];
      end
    end
    for (int row = 0; row < 16; row++) begin
      row4   = 4'(row);
      line_c = mb.field ? row4[3:1] : row4[2:0];
      if (mb.field ? row4[0] == mb.bottom : row4[3] == mb.bottom) begin
        pair_c[0][row] = column_c[0][line_c[2]][line_c[1:0]];
        pair_c[1][row] = column_c[1][line_c[2]][line_c[1:0]];
      end
    end
  end

  // Left column and its availability row by row
  always_comb begin
    logic [4:0] row5;
    logic [3:0] row4;

    for (int line = 0; line < 16; line++) begin
      row5            = luma_row(start_field, start_bottom, 4'(line));
      left_y[line]    = pair_y[row5];
      av_rows_y[line] = (left_field ? row5[0] : row5[4]) ? av_left_pair[1] : av_left_pair[0];
    end
    for (int line = 0; line < 8; line++) begin
      row4            = chroma_row(start_field, start_bottom, 3'(line));
      left_c[0][line] = pair_c[0][row4];
      left_c[1][line] = pair_c[1][row4];
      av_rows_c[line] = (left_field ? row4[0] : row4[3]) ? av_left_pair[1] : av_left_pair[0];
    end
  end

  // Above row: the top macroblock's last row, or pair row 30 or 31 above
  always_comb begin
    for (int x = 0; x < 16; x++) begin
      if (frame_bottom) begin
        above_y[x] = row_y[x / 4][x % 4];
      end else begin
        above_y[x] = field_top ? above_y30[x] : above_y31[x];
      end
    end
    for (int x = 0; x < 8; x++) begin
      right_y[x] = field_top ? right_y30[x] : right_y31[x];
      if (frame_bottom) begin
        above_c[0][x] = row_c[0][x / 4][x % 4];
        above_c[1][x] = row_c[1][x / 4][x % 4];
      end else begin
        above_c[0][x] = field_top ? above_cb30[x] : above_cb31[x];
        above_c[1][x] = field_top ? above_cr30[x] : above_cr31[x];
      end
    end
  end

  always_comb begin
    mb_next           = mb;
    mb_next.pair_y    = pair_y;
    mb_next.pair_c    = pair_c;
    mb_next.left_y    = left_y;
    mb_next.left_c    = left_c;
    mb_next.av_rows_y = av_rows_y;
    mb_next.av_rows_c = av_rows_c;
    mb_next.above_y   = above_y;
    mb_next.right_y   = right_y;
    mb_next.above_c   = above_c;

    // A bottom frame macroblock takes its above-left sample from row 15 of
    // the left pair, which its own top macroblock overwrites
    if (!start_bottom) begin
      mb_next.stash_y = pair_y[15];
      mb_next.stash_c = {pair_c[1][7], pair_c[0][7]};
    end

    if (frame_bottom) begin
      mb_next.corner_y = mb.stash_y;
      mb_next.corner_c = mb.stash_c;
    end else if (field_top) begin
      mb_next.corner_y = corner_y30;
      mb_next.corner_c = {corner_cr30, corner_cb30};
    end else begin
      mb_next.corner_y = corner_y31;
      mb_next.corner_c = {corner_cr31, corner_cb31};
    end

    mb_next.av_above    = mb_info.avail[AV_ABOVE];
    mb_next.av_right    = mb_info.avail[AV_ABOVE_RIGHT];
    mb_next.av_corner   = mb_info.avail[AV_ABOVE_LEFT];
    mb_next.kind        = mb_info.kind;
    mb_next.chroma_mode = mb_info.chroma_mode;
    mb_next.modes       = mb_info.modes;
    mb_next.field       = start_field;
    mb_next.bottom      = start_bottom;
  end

  ipr_gated_bank #(
    .WIDTH ($bits(remap_t))
  ) u_remap_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (mb_start),
    .d       (mb_next),
    .q       (mb)
  );

  // --------------------------------------------------------------------------
  // Setup
  // --------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      setup_left[i]  = mb.left_y[i];
      setup_above[i] = mb.above_y[i];
    end
    setup_corner    = mb.corner_y;
    setup_av_left   = &mb.av_rows_y;
    setup_av_above  = mb.av_above;
    setup_av_corner = mb.av_corner;
    if (setup_comp != 2'd0) begin
      for (int i = 0; i < 8; i++) begin
        setup_left[i]      = mb.left_c[setup_comp[1]][i];
        setup_above[i]     = mb.above_c[setup_comp[1]][i];
        setup_left[8 + i]  = 8'd0;
        setup_above[8 + i] = 8'd0;
      end
      setup_corner  = mb.corner_c[setup_comp[1]];
      setup_av_left = &mb.av_rows_c;
    end
  end

  // --------------------------------------------------------------------------
  // Neighbor select
  // --------------------------------------------------------------------------

  logic       luma;
  logic       chroma_cr;
  logic [1:0] block_x;
  logic [1:0] block_y;
  logic       kind_4x4;
  logic       kind_8x8;
  logic       kind_intra;

  assign luma       = !issue_block[4];
  assign chroma_cr  = issue_block[2];
  assign block_x    = {issue_block[2], issue_block[0]};
  assign block_y    = {issue_block[3], issue_block[1]};
  assign kind_4x4   = mb.kind == KIND_I4X4;
  assign kind_8x8   = mb.kind == KIND_I8X8;
  assign kind_intra = mb.kind == KIND_I4X4 || mb.kind == KIND_I8X8 || mb.kind == KIND_I16;

  // The block fields and the N-stage load decode their own copy of the
  // candidate, off the sample select's fanout
  logic       field_luma;
  logic [1:0] field_x;
  logic [1:0] field_y;

  assign field_luma = !field_block[4];
  assign field_x    = {field_block[2], field_block[0]};
  assign field_y    = {field_block[3], field_block[1]};

  logic [7:0][7:0]  pick_left;
  logic [15:0][7:0] pick_above;
  logic [7:0]       pick_corner;
  logic             pick_av_left;
  logic             pick_av_above;
  logic             pick_av_right;
  logic             pick_av_corner;

  always_comb begin
    logic x8;
    logic y8;
    logic [1:0] x_next;

    x8     = issue_block[2];
    y8     = issue_block[3];
    x_next = block_x + 2'd1;

    pick_left      = '0;
    pick_above     = '0;
    pick_corner    = mb.corner_y;
    pick_av_left   = 1'b1;
    pick_av_above  = 1'b1;
    pick_av_right  = 1'b0;
    pick_av_corner = 1'b1;

    if (!luma) begin
      for (int i = 0; i < 4; i++) begin
        pick_left[i]  = mb.left_c[chroma_cr][{issue_block[1], 2'(i)}];
        pick_above[i] = mb.above_c[chroma_cr][{issue_block[0], 2'(i)}];
      end
      pick_corner    = mb.corner_c[chroma_cr];
      pick_av_left   = &mb.av_rows_c[{issue_block[1], 2'd0} +: 4];
      pick_av_above  = mb.av_above;
      pick_av_corner = mb.av_corner;

    end else if (kind_8x8) begin
      // Samples come from the 8x8 reference filter below
      case ({y8, x8})
        2'b00: begin
          pick_av_corner = mb.av_corner;
          pick_av_right  = mb.av_above;
        end
        2'b01: begin
          pick_av_corner = mb.av_above;
          pick_av_right  = mb.av_right;
        end
        2'b10: begin
          pick_av_corner = mb.av_rows_y[7];
          pick_av_right  = 1'b1;
        end
        default: begin
          pick_av_corner = 1'b1;
          pick_av_right  = 1'b0;
        end
      endcase
      pick_av_left  = x8 || &mb.av_rows_y[{y8, 3'd0} +: 8];
      pick_av_above = y8 || mb.av_above;

    end else if (kind_4x4) begin
      for (int i = 0; i < 4; i++) begin
        pick_left[i]      = block_x == 2'd0 ? mb.left_y[{block_y, 2'(i)}] : column_y[block_y][i];
        pick_above[i]     = block_y == 2'd0 ? mb.above_y[{block_x, 2'(i)}] : row_y[block_x][i];
        if (block_y == 2'd0) begin
          pick_above[4 + i] = block_x == 2'd3 ? mb.right_y[i] : mb.above_y[{x_next, 2'(i)}];
        end else begin
          pick_above[4 + i] = block_x == 2'd3 ? 8'd0 : row_y[x_next][i];
        end
      end
      if (block_x == 2'd0 && block_y == 2'd0) begin
        pick_corner    = mb.corner_y;
        pick_av_corner = mb.av_corner;
      end else if (block_x == 2'd0) begin
        pick_corner    = mb.left_y[{block_y - 2'd1, 2'd3}];
        pick_av_corner = mb.av_rows_y[{block_y - 2'd1, 2'd3}];
      end else if (block_y == 2'd0) begin
        pick_corner    = mb.above_y[{block_x - 2'd1, 2'd3}];
        pick_av_corner = mb.av_above;
      end else begin
        pick_corner    = inner_corner_y[block_x - 2'd1][block_y - 2'd1];
        pick_av_corner = 1'b1;
      end
      pick_av_left  = block_x != 2'd0 || &mb.av_rows_y[{block_y, 2'd0} +: 4];
      pick_av_above = block_y != 2'd0 || mb.av_above;

      // Above-right in decoding order
      case (issue_block[3:0])
        4'd0, 4'd1, 4'd4:                      pick_av_right = mb.av_above;
        4'd5:                                  pick_av_right = mb.av_right;
        4'd2, 4'd6, 4'd8, 4'd9, 4'd10, 4'd12,
        4'd14:                                 pick_av_right = 1'b1;
        default:                               pick_av_right = 1'b0;
      endcase

    end else begin
      for (int i = 0; i < 4; i++) begin
        pick_left[i]  = mb.left_y[{block_y, 2'(i)}];
        pick_above[i] = mb.above_y[{block_x, 2'(i)}];
      end
      pick_av_left   = &mb.av_rows_y[{block_y, 2'd0} +: 4];
      pick_av_above  = mb.av_above;
      pick_av_corner = mb.av_corner;
    end
  end

  // --------------------------------------------------------------------------
  // 8x8 reference filter
  // --------------------------------------------------------------------------

  // An 8x8 block is filtered here and held filtered, in the places of its
  // unfiltered samples, so that the predictor needs one row of adders for
  // every mode.
  function automatic logic [7:0] tap3(input logic [7:0] a, input logic [7:0] b, input logic [7:0] c);
    logic [9:0] sum;
    sum = {2'b0, a} + {1'b0, b, 1'b0} + {2'b0, c} + 10'd2;
    return sum[9:2];
  endfunction

  function automatic logic [7:0] select4(input logic [3:0] one_hot, input logic [7:0] a, input logic [7:0] b,
                                         input logic [7:0] c, input logic [7:0] d);
    return ({8{one_hot[0]}} & a) | ({8{one_hot[1]}} & b) | ({8{one_hot[2]}} & c) | ({8{one_hot[3]}} & d);
  endfunction

  // Position of the 8x8 block being selected, one-hot in {y, x} order. The
  // four 8x8 blocks issue in raster order, so the position advances with
  // each issue of a first quadrant and restarts with the macroblock. The
  // filter's selects then come from flops of their own instead of the
  // candidate's decode, which has no time left for the adders. Each copy
  // drives a quarter of the filter's inputs, and the keep attribute stops
  // synthesis from merging the copies.
  localparam int LARGE_COPIES = 4;

  logic                         large_issue;
  logic [LARGE_COPIES-1:0][3:0] large_at;

  assign large_issue = issue && luma && kind_8x8 && issue_block[1:0] == 2'd0;

  for (genvar copy = 0; copy < LARGE_COPIES; copy++) begin : g_large_at
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n || mb_start) begin
        large_at[copy] <= 4'b0001;
      end else if (large_issue) begin
        large_at[copy] <= {large_at[copy][2:0], large_at[copy][3]};
      end
    end
  end

  // Edge: left samples 7 down to 0, corner, above samples 0 to 15, with
  // the above-right samples replaced by above sample 7 when unavailable
  logic [7:0]       line     [25];
  logic [7:0]       filtered [25];
  logic [7:0]       above_right [8];
  logic             line_av_left;
  logic             line_av_above;
  logic             line_av_right;
  logic             line_av_corner;
  logic [7:0][7:0]  reference_left;
  logic [15:0][7:0] reference_above;
  logic [7:0]       reference_corner;
  logic             reference_filter;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      line[7 - i]    = select4(large_at[0], mb.left_y[i], column_y[i / 4][i % 4], mb.left_y[8 + i],
                               column_y[2 + i / 4][i % 4]);
      line[9 + i]    = select4(large_at[1], mb.above_y[i], mb.above_y[8 + i], row_y[i / 4][i % 4],
                               row_y[2 + i / 4][i % 4]);
      above_right[i] = select4(large_at[2], mb.above_y[8 + i], mb.right_y[i], row_y[2 + i / 4][i % 4], 8'd0);
    end

    line[8]        = select4(large_at[3], mb.corner_y, mb.above_y[7], mb.left_y[7], inner_corner_y[1][1]);
    line_av_corner = |(large_at[3] & {1'b1, mb.av_rows_y[7], mb.av_above, mb.av_corner});
    line_av_right  = |(large_at[3] & {1'b0, 1'b1, mb.av_right, mb.av_above});
    line_av_left   = |(large_at[3] & {1'b1, &mb.av_rows_y[15:8], 1'b1, &mb.av_rows_y[7:0]});
    line_av_above  = |(large_at[3] & {1'b1, 1'b1, mb.av_above, mb.av_above});

    for (int i = 0; i < 8; i++) begin
      line[17 + i] = line_av_right ? above_right[i] : line[16];
    end

    for (int i = 0; i < 25; i++) begin
      filtered[i] = tap3(line[(i == 0) ? 0 : i - 1], line[i], line[(i == 24) ? 24 : i + 1]);
    end
    filtered[7] = tap3(line[6], line[7], line_av_corner ? line[8] : line[7]);
    filtered[8] = tap3(line_av_left ? line[7] : line[8], line[8], line_av_above ? line[9] : line[8]);
    filtered[9] = tap3(line_av_corner ? line[8] : line[9], line[9], line[10]);
  end

  assign reference_filter = luma && kind_8x8;

  always_comb begin
    reference_left   = pick_left;
    reference_above  = pick_above;
    reference_corner = pick_corner;
    if (reference_filter) begin
      for (int i = 0; i < 8; i++) begin
        reference_left[i] = filtered[7 - i];
      end
      for (int i = 0; i < 16; i++) begin
        reference_above[i] = filtered[9 + i];
      end
      reference_corner = filtered[8];
    end
  end

  // N-stage registers. Quadrants 1 to 3 of an 8x8 block keep the samples
  // that quadrant 0 selected, since quadrant 0 overwrites the edges that
  // they would read. The registers load the candidate whenever it is ready
  // to issue, rather than on the issue itself, which comes late in the
  // cycle. The last load before the predictor reads them is the issue's.
  typedef struct packed {
    logic [7:0][7:0]  left;
    logic [15:0][7:0] above;
    logic [7:0]       corner;
    logic             av_left;
    logic             av_above;
    logic             av_right;
    logic             av_corner;
  } samples_t;

  samples_t picked;
  samples_t held;
  logic     hold_load;

  assign picked    = '{reference_left, reference_above, reference_corner, pick_av_left, pick_av_above, pick_av_right,
                        pick_av_corner};
  assign hold_load = candidate_ready && kind_intra && !(field_luma && kind_8x8 && field_block[1:0] != 2'd0);

  ipr_gated_bank #(
    .WIDTH ($bits(samples_t))
  ) u_sample_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (hold_load),
    .d       (picked),
    .q       (held)
  );

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      nb_left[i] = held.left[i];
    end
    for (int i = 0; i < 16; i++) begin
      nb_above[i] = held.above[i];
    end
  end

  assign nb_corner      = held.corner;
  assign av_left        = held.av_left;
  assign av_above       = held.av_above;
  assign av_above_right = held.av_right;
  assign av_corner      = held.av_corner;

  // Block fields. They follow the candidate in every cycle and matter only
  // with blk_valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_valid <= 1'b0;
    end else begin
      blk_valid <= issue && kind_intra;
    end
  end

  always_ff @(posedge clk) begin
    blk_comp <= field_luma ? 2'd0 : field_block[2] ? 2'd2 : 2'd1;
    blk_size <= !field_luma ? 2'd2 : kind_4x4 ? 2'd0 : kind_8x8 ? 2'd1 : 2'd2;
    blk_x    <= 2'd0;
    blk_y    <= 2'd0;
    if (!field_luma) begin
      blk_mode <= {2'd0, mb.chroma_mode};
      blk_x    <= {1'b0, field_block[0]};
      blk_y    <= {1'b0, field_block[1]};
    end else if (kind_4x4) begin
      blk_mode <= mb.modes[{field_block[3:0], 2'd0} +: 4];
    end else if (kind_8x8) begin
      blk_mode <= mb.modes[{2'd0, field_block[3:2], 2'd0} +: 4];
      blk_x    <= {1'b0, field_block[0]};
      blk_y    <= {1'b0, field_block[1]};
    end else begin
      blk_mode <= {2'd0, mb.modes[1:0]};
      blk_x    <= field_x;
      blk_y    <= field_y;
    end
  end

  // --------------------------------------------------------------------------
  // Write-back
  // --------------------------------------------------------------------------

  logic       write_luma;
  logic       write_cr;
  logic [1:0] write_x;
  logic [1:0] write_y;

  assign write_luma = !write_block[4];
  assign write_cr   = write_block[2];
  assign write_x    = {write_block[2], write_block[0]};
  assign write_y    = {write_block[3], write_block[1]};

  logic [3:0][7:0] write_column;
  logic [3:0][7:0] write_row;
  logic [3:0][7:0] write_row2;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_column[i] = write_samples[4 * i + 3];
      write_row[i]    = write_samples[12 + i];
      write_row2[i]   = write_samples[8 + i];
    end
  end

  // Pair row 30 is row 14 of a bottom frame macroblock and the last row of a
  // top field macroblock. It is kept until the pair's column is written.
  logic stage_frame;
  logic stage_field;

  assign stage_frame = !mb.field && mb.bottom;
  assign stage_field = mb.field && !mb.bottom;

  for (genvar band = 0; band < 4; band++) begin : g_luma_edge
    ipr_gated_bank #(
      .WIDTH (32)
    ) u_column (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (write_valid && write_luma && write_y == 2'(band)),
      .d       (write_column),
      .q       (column_y[band])
    );

    ipr_gated_bank #(
      .WIDTH (32)
    ) u_row (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (write_valid && write_luma && write_x == 2'(band)),
      .d       (write_row),
      .q       (row_y[band])
    );

    ipr_gated_bank #(
      .WIDTH (32)
    ) u_stage (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (write_valid && write_luma && write_y == 2'd3 && write_x == 2'(band) && (stage_frame || stage_field)),
      .d       (stage_frame ? write_row2 : write_row),
      .q       (stage_y[band])
    );
  end

  for (genvar comp = 0; comp < 2; comp++) begin : g_chroma_edge
    for (genvar half = 0; half < 2; half++) begin : g_half
      ipr_gated_bank #(
        .WIDTH (32)
      ) u_column (
        .clk     (clk),
        .scan_en (scan_en),
        .en      (write_valid && !write_luma && write_cr == 1'(comp) && write_block[0] && write_block[1] == 1'(half)),
        .d       (write_column),
        .q       (column_c[comp][half])
      );

      ipr_gated_bank #(
        .WIDTH (32)
      ) u_row (
        .clk     (clk),
        .scan_en (scan_en),
        .en      (write_valid && !write_luma && write_cr == 1'(comp) && write_block[1] && write_block[0] == 1'(half)),
        .d       (write_row),
        .q       (row_c[comp][half])
      );

      ipr_gated_bank #(
        .WIDTH (32)
      ) u_stage (
        .clk     (clk),
        .scan_en (scan_en),
        .en      (write_valid && !write_luma && write_cr == 1'(comp) && write_block[1] && write_block[0] == 1'(half) &&
                  (stage_frame || stage_field)),
        .d       (stage_frame ? write_row2 : write_row),
        .q       (stage_c[comp][half])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid && write_luma && write_x != 2'd3 && write_y != 2'd3) begin
      inner_corner_y[write_x][write_y] <= write_samples[15];
    end
  end

  // Pair column for the above-row memory
  always_comb begin
    for (int x = 0; x < 16; x++) begin
      row31_y[x] = row_y[x / 4][x % 4];
      row30_y[x] = stage_y[x / 4][x % 4];
    end
    for (int x = 0; x < 8; x++) begin
      row31_cb[x] = row_c[0][x / 4][x % 4];
      row31_cr[x] = row_c[1][x / 4][x % 4];
      row30_cb[x] = stage_c[0][x / 4][x % 4];
      row30_cr[x] = stage_c[1][x / 4][x % 4];
    end
  end

endmodule
