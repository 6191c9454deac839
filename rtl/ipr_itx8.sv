// ============================================================================
// ipr_itx8.sv : 8x8 inverse transform, rows, transpose and columns
// ============================================================================

module ipr_itx8
  import ipr_pkg::*;
  import ipr_iq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  s2_valid,
  input  logic                  s2_last_pass,
  input  iq_op_e                s2_code,
  input  logic [2:0]            s2_beat,
  input  logic                  s2_last,
  input  logic                  s2_field,
  input  logic [RF_ENTRY_W-1:0] s2_entry,
  input  logic [7:0]            s2_slot_valid,
  input  logic [127:0]          s2_slot_data,

  output logic                  out_valid,
  input  logic                  out_take,
  output logic [RF_ENTRY_W-1:0] out_entry,
  output logic [16*RES_W-1:0]   out_data
);

  // One-dimensional 8-point inverse transform, wrapping at 16 bits
  function automatic logic [127:0] transform8(input logic [127:0] x);
    logic signed [15:0] d [8];
    logic signed [15:0] e [8];
    logic signed [15:0] f [8];
    logic        [127:0] y;
    for (int n = 0; n < 8; n++) d[n] = x[16 * n +: 16];
    e[0] = d[0] + d[4];
    e[1] = -d[3] + d[5] - d[7] - (d[7] >>> 1);
    e[2] = d[0] - d[4];
    e[3] = d[1] + d[7] - d[3] - (d[3] >>> 1);
    e[4] = (d[2] >>> 1) - d[6];
    e[5] = -d[1] + d[7] + d[5] + (d[5] >>> 1);
    e[6] = d[2] + (d[6] >>> 1);
    e[7] = d[3] + d[5] + d[1] + (d[1] >>> 1);
    f[0] = e[0] + e[6];
    f[1] = e[1] + (e[7] >>> 2);
    f[2] = e[2] + e[4];
    f[3] = e[3] + (e[5] >>> 2);
    f[4] = e[2] - e[4];
    f[5] = (e[3] >>> 2) - e[5];
    f[6] = e[0] - e[6];
    f[7] = e[7] - (e[1] >>> 2);
    y[16 * 0 +: 16] = f[0] + f[7];
    y[16 * 1 +: 16] = f[2] + f[5];
    y[16 * 2 +: 16] = f[4] + f[3];
    y[16 * 3 +: 16] = f[6] + f[1];
    y[16 * 4 +: 16] = f[6] - f[1];
    y[16 * 5 +: 16] = f[4] - f[3];
    y[16 * 6 +: 16] = f[2] - f[5];
    y[16 * 7 +: 16] = f[0] - f[7];
    return y;
  endfunction

  // ==========================================================================
  // Input block, by scan index
  // ==========================================================================

  logic        take;
  logic        complete;
  logic [15:0] level [64];

  assign take     = s2_valid && s2_code == OP_AC8;
  assign complete = take && s2_last && s2_last_pass;

  for (genvar h = 0; h < 8; h++) begin : g_beat
    for (genvar g = 0; g < 2; g++) begin : g_group
      logic        group_clk;
      logic [15:0] stored [4];

      ipr_clock_gate u_gate (
        .clk     (clk),
        .en      (take && s2_beat == 3'(h) && s2_slot_valid[4 * g +: 4] != 4'd0),
        .test_en (scan_en),
        .gclk    (group_clk)
      );

      always_ff @(posedge group_clk) begin
        for (int k = 0; k < 4; k++) begin
          if (s2_slot_valid[4 * g + k]) stored[k] <= s2_slot_data[16 * (4 * g + k) +: 16];
        end
      end

      for (genvar k = 0; k < 4; k++) begin : g_level
        assign level[8 * h + 4 * g + k] = stored[k];
      end
    end
  end

  // ==========================================================================
  // Row stage, two rows a cycle
  // ==========================================================================

  logic [127:0]          butterfly_out [2];
  logic                  row_active;
  logic [1:0]            row_step;
  logic                  row_field;
  logic [RF_ENTRY_W-1:0] row_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_active <= 1'b0;
      row_step   <= 2'd0;
    end else begin
      if (complete) begin
        row_active <= 1'b1;
        row_step   <= 2'd0;
      end else if (row_active) begin
        row_step <= row_step + 2'd1;
        if (row_step == 2'd3) row_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      row_field <= s2_field;
      row_entry <= s2_entry;
    end
  end

  logic [127:0] row_in  [2];

  for (genvar t = 0; t < 2; t++) begin : g_row
    for (genvar c = 0; c < 8; c++) begin : g_column
      always_comb begin
        row_in[t][16 * c +: 16] = '0;
        for (int i = 0; i < 4; i++) begin
          if (row_step == 2'(i)) begin
            row_in[t][16 * c +: 16] = row_field ? level[scan8_index(1, 8 * (2 * i + t) + c)]
                                                : level[scan8_index(0, 8 * (2 * i + t) + c)];
          end
        end
      end
    end
  end

  // Transposition buffer, row pairs
  logic [127:0] rows [8];

  for (genvar i = 0; i < 4; i++) begin : g_pair
    ipr_gated_bank #(
      .WIDTH (256)
    ) u_rows (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (row_active && row_step == 2'(i)),
      .d       ({butterfly_out[1], butterfly_out[0]}),
      .q       ({rows[2 * i + 1], rows[2 * i]})
    );
  end

  // ==========================================================================
  // Column stage, two columns a cycle
  // ==========================================================================

  logic                  col_active;
  logic [1:0]            col_step;
  logic [RF_ENTRY_W-1:0] col_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_active <= 1'b0;
      col_step   <= 2'd0;
    end else begin
      if (row_active && row_step == 2'd3) begin
        col_active <= 1'b1;
        col_step   <= 2'd0;
      end else if (col_active) begin
        col_step <= col_step + 2'd1;
        if (col_step == 2'd3) col_active <= 1'b0;
      end
    end
  end

  logic [127:0] col_in  [2];

  for (genvar t = 0; t < 2; t++) begin : g_col
    for (genvar r = 0; r < 8; r++) begin : g_row_select
      always_comb begin
        col_in[t][16 * r +: 16] = '0;
        for (int i = 0; i < 4; i++) begin
          if (col_step == 2'(i)) col_in[t][16 * r +: 16] = rows[r][16 * (2 * i + t) +: 16];
        end
      end
    end
  end

  // ==========================================================================
  // Butterflies, shared by the row and column stages
  // ==========================================================================

  // The issue order keeps an 8x8 block's rows from starting before the previous block's columns end
  for (genvar t = 0; t < 2; t++) begin : g_butterfly
    assign butterfly_out[t] = transform8(col_active ? col_in[t] : row_in[t]);
  end

  // Rounded residuals by column pair, clamped to 511 as in the 4x4 path
  logic [RES_W-1:0] result [8][8];

  for (genvar i = 0; i < 4; i++) begin : g_result
    logic [16*RES_W-1:0] next;
    logic [16*RES_W-1:0] stored;

    for (genvar t = 0; t < 2; t++) begin : g_side
      for (genvar r = 0; r < 8; r++) begin : g_sample
        logic signed [16:0] rounded;
        logic signed [10:0] sample;

        assign rounded = $signed({butterfly_out[t][16 * r + 15], butterfly_out[t][16 * r +: 16]}) + 17'sd32;
        assign sample  = 11'(rounded >>> 6);
        assign next[RES_W * (8 * t + r) +: RES_W] = (sample > 11'sd511) ? 10'sd511 : sample[RES_W-1:0];
        assign result[r][2 * i + t]               = stored[RES_W * (8 * t + r) +: RES_W];
      end
    end

    ipr_gated_bank #(
      .WIDTH (16 * RES_W)
    ) u_result (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (col_active && col_step == 2'(i)),
      .d       (next),
      .q       (stored)
    );
  end

  // ==========================================================================
  // Quadrant output
  // ==========================================================================

  // Quadrant q goes to entry base + q: 0 top left, 1 top right, 2 bottom left, 3 bottom right
  logic [3:0]            pending;
  logic [3:0]            ready;
  logic [RF_ENTRY_W-1:0] out_base;
  logic [1:0]            quadrant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 4'b0000;
      ready   <= 4'b0000;
    end else begin
      if (row_active && row_step == 2'd3) begin
        pending <= 4'b1111;
        ready   <= 4'b0000;
      end else begin
        if (col_active && col_step == 2'd1) ready <= ready | 4'b0101;
        if (col_active && col_step == 2'd3) ready <= ready | 4'b1010;
        if (out_valid && out_take) begin
          pending[quadrant] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_active && row_step == 2'd3) col_entry <= row_entry;
  end

  assign out_base = col_entry;

  always_comb begin
    quadrant = 2'd0;
    if (pending[0] && ready[0]) quadrant = 2'd0;
    else if (pending[2] && ready[2]) quadrant = 2'd2;
    else if (pending[1] && ready[1]) quadrant = 2'd1;
    else quadrant = 2'd3;
  end

  assign out_valid = |(pending & ready);
  assign out_entry = out_base + RF_ENTRY_W'(quadrant);

  for (genvar y = 0; y < 4; y++) begin : g_out_row
    for (genvar x = 0; x < 4; x++) begin : g_out_col
      assign out_data[RES_W * (4 * y + x) +: RES_W] = result[4 * quadrant[1] + y][4 * quadrant[0] + x];
    end
  end

  // Overlap rules the issue order keeps
  logic overwrite_early;

  always_comb begin
    overwrite_early = 1'b0;
    for (int k = 0; k < 8; k++) begin
      if (s2_slot_valid[k]) begin
        for (int h = 0; h < 8; h++) begin
          if (s2_beat == 3'(h)) begin
            if (row_field && 2'(SCAN8_FIELD[8 * h + k] / 16) > row_step) overwrite_early = 1'b1;
            if (!row_field && 2'(SCAN8_FRAME[8 * h + k] / 16) > row_step) overwrite_early = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(complete && row_active))
        else $error("8x8 block completed during the row stage");
      assert (!(complete && col_active && col_step != 2'd3))
        else $error("8x8 rows would start during the previous columns");
      assert (!(take && row_active && overwrite_early))
        else $error("8x8 input overwritten before its row was read");
      assert (!(row_active && row_step == 2'd3 && (pending & ~(out_valid && out_take ? 4'(1) << quadrant : 4'd0)) != 4'd0))
        else $error("8x8 output overwritten before it left");
    end
  end

endmodule
