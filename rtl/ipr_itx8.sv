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
  output logic [16*ROUNDED_W-1:0] out_data
);

  // One-dimensional 8-point inverse transform, wrapping at 16 bits, in two
  // halves with a register between them. The sums of each e are paired so
  // that no e takes more than two adders in a row. The column pass adds the
  // rounding offset 32 to e0 and e2, which every output takes once.
  function automatic logic [127:0] transform8_front(input logic [127:0] x, input logic round);
    logic signed [15:0] d [8];
    logic signed [15:0] e [8];
    logic signed [15:0] offset;
    logic        [127:0] y;
    for (int n = 0; n < 8; n++) d[n] = x[16 * n +: 16];
    offset = {10'd0, round, 5'd0};
    e[0] = d[0] + d[4] + offset;
    e[1] = (d[5] - d[3]) - (d[7] + (d[7] >>> 1));
    e[2] = d[0] - d[4] + offset;
    e[3] = (d[1] + d[7]) - (d[3] + (d[3] >>> 1));
    e[4] = (d[2] >>> 1) - d[6];
    e[5] = (d[7] - d[1]) + (d[5] + (d[5] >>> 1));
    e[6] = d[2] + (d[6] >>> 1);
    e[7] = (d[3] + d[5]) + (d[1] + (d[1] >>> 1));
    for (int n = 0; n < 8; n++) y[16 * n +: 16] = e[n];
    return y;
  endfunction

  // The back half writes each output as one sum of four e terms, f0 + f7 =
  // e0 + e6 + e7 - (e1 >> 2) and so on, which wraps exactly as the f sums
  // do and needs a single carry chain.
  function automatic logic [127:0] transform8_back(input logic [127:0] x);
    logic signed [15:0] e [8];
    logic signed [15:0] q [8];
    logic        [127:0] y;
    for (int n = 0; n < 8; n++) e[n] = x[16 * n +: 16];
    for (int n = 0; n < 8; n++) q[n] = e[n] >>> 2;
    y[16 * 0 +: 16] = e[0] + e[6] + e[7] - q[1];
    y[16 * 1 +: 16] = e[2] + e[4] + q[3] - e[5];
    y[16 * 2 +: 16] = e[2] - e[4] + e[3] + q[5];
    y[16 * 3 +: 16] = e[0] - e[6] + e[1] + q[7];
    y[16 * 4 +: 16] = e[0] - e[6] - e[1] - q[7];
    y[16 * 5 +: 16] = e[2] - e[4] - e[3] - q[5];
    y[16 * 6 +: 16] = e[2] + e[4] - q[3] + e[5];
    y[16 * 7 +: 16] = e[0] + e[6] - e[7] + q[1];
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
  // Schedule of the shared butterflies
  // ==========================================================================

  // The front half takes row pairs 0 to 3, then, one cycle after the back
  // half has written the last row pair, column pairs 0 to 3. The back half
  // follows the front half one cycle later.
  logic                  row_active;
  logic [1:0]            row_step;
  logic                  row_field;
  logic [RF_ENTRY_W-1:0] row_entry;
  logic                  col_active;
  logic [1:0]            col_step;
  logic                  row_write;
  logic [1:0]            row_write_pair;
  logic                  col_write;
  logic [1:0]            col_write_pair;
  logic                  row_active_next;
  logic [1:0]            row_step_next;
  logic                  row_field_next;
  logic                  col_active_next;
  logic [1:0]            col_step_next;
  logic                  col_start;

  assign col_start      = row_write && row_write_pair == 2'd3;
  assign row_field_next = complete ? s2_field : row_field;

  always_comb begin
    row_active_next = row_active;
    row_step_next   = row_step;
    col_active_next = col_active;
    col_step_next   = col_step;
    if (complete) begin
      row_active_next = 1'b1;
      row_step_next   = 2'd0;
    end else if (row_active) begin
      row_step_next = row_step + 2'd1;
      if (row_step == 2'd3) row_active_next = 1'b0;
    end
    if (col_start) begin
      col_active_next = 1'b1;
      col_step_next   = 2'd0;
    end else if (col_active) begin
      col_step_next = col_step + 2'd1;
      if (col_step == 2'd3) col_active_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_active     <= 1'b0;
      row_step       <= 2'd0;
      col_active     <= 1'b0;
      col_step       <= 2'd0;
      row_write      <= 1'b0;
      row_write_pair <= 2'd0;
      col_write      <= 1'b0;
      col_write_pair <= 2'd0;
    end else begin
      row_active     <= row_active_next;
      row_step       <= row_step_next;
      col_active     <= col_active_next;
      col_step       <= col_step_next;
      row_write      <= row_active;
      row_write_pair <= row_step;
      col_write      <= col_active;
      col_write_pair <= col_step;
    end
  end

  always_ff @(posedge clk) begin
    row_field <= row_field_next;
    if (complete) row_entry <= s2_entry;
  end

  // Front-half input selects, one-hot: frame row pair, field row pair, column
  // pair, and a column flag for the rounding offset. Each input keeps its
  // own copy behind its own clock gate, so synthesis keeps the copies apart
  // and no select net spans more than one input.
  localparam int GROUPS = 16;

  logic [12:0] select_next;
  logic [12:0] select [GROUPS];

  for (genvar i = 0; i < 4; i++) begin : g_select_next
    assign select_next[i]     = row_active_next && !row_field_next && row_step_next == 2'(i);
    assign select_next[4 + i] = row_active_next && row_field_next && row_step_next == 2'(i);
    assign select_next[8 + i] = col_active_next && col_step_next == 2'(i);
  end

  assign select_next[12] = col_active_next;

  for (genvar g = 0; g < GROUPS; g++) begin : g_select
    ipr_gated_bank #(
      .WIDTH (13)
    ) u_select (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (complete || row_active || row_write || col_active),
      .d       (select_next),
      .q       (select[g])
    );
  end

  // ==========================================================================
  // Front half, two rows or two columns a cycle
  // ==========================================================================

  // Transposition buffer, row pairs
  logic [127:0] rows [8];
  logic [127:0] front_in [2];
  logic [255:0] front_next;
  logic [255:0] front_q;

  for (genvar t = 0; t < 2; t++) begin : g_front
    for (genvar c = 0; c < 8; c++) begin : g_input
      localparam int G = 8 * t + c;

      always_comb begin
        front_in[t][16 * c +: 16] = '0;
        for (int i = 0; i < 4; i++) begin
          front_in[t][16 * c +: 16] |= {16{select[G][i]}}     & level[scan8_index(0, 8 * (2 * i + t) + c)];
          front_in[t][16 * c +: 16] |= {16{select[G][4 + i]}} & level[scan8_index(1, 8 * (2 * i + t) + c)];
          front_in[t][16 * c +: 16] |= {16{select[G][8 + i]}} & rows[c][16 * (2 * i + t) +: 16];
        end
      end
    end

    assign front_next[128 * t +: 128] = transform8_front(front_in[t], select[8 * t][12]);
  end

  ipr_gated_bank #(
    .WIDTH (256)
  ) u_front (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (row_active || col_active),
    .d       (front_next),
    .q       (front_q)
  );

  // ==========================================================================
  // Back half, into the transposition buffer or the results
  // ==========================================================================

  logic [127:0] back_out [2];

  for (genvar t = 0; t < 2; t++) begin : g_back
    assign back_out[t] = transform8_back(front_q[128 * t +: 128]);
  end

  for (genvar i = 0; i < 4; i++) begin : g_pair
    ipr_gated_bank #(
      .WIDTH (256)
    ) u_rows (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (row_write && row_write_pair == 2'(i)),
      .d       ({back_out[1], back_out[0]}),
      .q       ({rows[2 * i + 1], rows[2 * i]})
    );
  end

  // Rounded residuals by column pair, clamped by the residual FIFO
  logic [ROUNDED_W-1:0] result [8][8];

  for (genvar i = 0; i < 4; i++) begin : g_result
    logic [16*ROUNDED_W-1:0] next;
    logic [16*ROUNDED_W-1:0] stored;

    for (genvar t = 0; t < 2; t++) begin : g_side
      for (genvar r = 0; r < 8; r++) begin : g_sample
        assign next[ROUNDED_W * (8 * t + r) +: ROUNDED_W] = back_out[t][16 * r + 5 +: ROUNDED_W];
        assign result[r][2 * i + t]                       = stored[ROUNDED_W * (8 * t + r) +: ROUNDED_W];
      end
    end

    ipr_gated_bank #(
      .WIDTH (16 * ROUNDED_W)
    ) u_result (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (col_write && col_write_pair == 2'(i)),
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
  logic                  result_start;

  // The first result write of a block takes over the output
  assign result_start = col_write && col_write_pair == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 4'b0000;
      ready   <= 4'b0000;
    end else begin
      if (result_start) begin
        pending <= 4'b1111;
        ready   <= 4'b0000;
      end else begin
        if (col_write && col_write_pair == 2'd1) ready <= ready | 4'b0101;
        if (col_write && col_write_pair == 2'd3) ready <= ready | 4'b1010;
        if (out_valid && out_take) begin
          pending[quadrant] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_start) out_base <= row_entry;
  end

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
      assign out_data[ROUNDED_W * (4 * y + x) +: ROUNDED_W] = result[4 * quadrant[1] + y][4 * quadrant[0] + x];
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
      assert (!(complete && (col_start || (col_active && col_step != 2'd3))))
        else $error("8x8 rows would start during the previous columns");
      assert (!(take && row_active && overwrite_early))
        else $error("8x8 input overwritten before its row was read");
      assert (!(result_start && (pending & ~(out_valid && out_take ? 4'(1) << quadrant : 4'd0)) != 4'd0))
        else $error("8x8 output overwritten before it left");
    end
  end

endmodule
