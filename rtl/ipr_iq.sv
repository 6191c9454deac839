// ============================================================================
// ipr_iq.sv : inverse scan and dequantization lanes
// ============================================================================

module ipr_iq
  import ipr_pkg::*;
  import ipr_iq_pkg::*;
#(
  parameter int IQ_LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  desc_push,
  input  logic                  desc_push_slot,
  input  logic                  desc_push_done,
  input  mb_desc_t              desc_push_data,
  input  logic                  desc_done,
  input  logic                  desc_done_slot,
  output logic                  mb_pop,

  output logic                  rd_en,
  output logic [6:0]            rd_addr,
  input  logic [127:0]          rd_data,

  input  logic [767:0]          sl4_flat,
  input  logic [1023:0]         sl8_flat,

  input  logic                  fifo_freed,
  output logic                  alloc_valid,
  output logic                  alloc_four,
  output logic                  alloc_zero,
  output logic [4:0]            alloc_block,

  // DC transform
  output logic                  s1_valid,
  output iq_op_e                s1_code,
  output logic                  s1_beat,
  output logic                  s1_field,
  output logic [127:0]          s1_levels,
  input  logic [255:0]          dc_luma_f,
  input  logic [127:0]          dc_chroma_f,

  // Dequantized levels by slot (scan index 8 * beat + slot)
  output logic                  s2_valid,
  output logic                  s2_last_pass,
  output iq_op_e                s2_code,
  output logic [2:0]            s2_beat,
  output logic                  s2_last,
  output logic                  s2_field,
  output logic [RF_ENTRY_W-1:0] s2_entry,
  output logic [7:0]            s2_slot_valid,
  output logic [127:0]          s2_slot_data
);

  // Above 8 lanes, only whole sets of 8 are built
  localparam int LANES  = (IQ_LANES <= 8) ? IQ_LANES : 8 * (IQ_LANES / 8);
  localparam int PASSES = (LANES >= 8) ? 1 : (8 + LANES - 1) / LANES;
  localparam int SETS   = (LANES >= 8) ? LANES / 8 : 1;

  initial begin
    assert (IQ_LANES >= 4 && IQ_LANES <= 16)
      else $error("IQ_LANES must be 4 to 16");
  end

  // ==========================================================================
  // Issue stage
  // ==========================================================================

  logic   i_valid;
  logic   i_pass;
  iq_op_t i_op;

  ipr_iq_seq #(
    .PASSES (PASSES)
  ) u_seq (
    .clk            (clk),
    .rst_n          (rst_n),
    .desc_push      (desc_push),
    .desc_push_slot (desc_push_slot),
    .desc_push_done (desc_push_done),
    .desc_push_data (desc_push_data),
    .desc_done      (desc_done),
    .desc_done_slot (desc_done_slot),
    .mb_pop         (mb_pop),
    .rd_en          (rd_en),
    .rd_addr        (rd_addr),
    .fifo_freed     (fifo_freed),
    .alloc_valid    (alloc_valid),
    .alloc_four     (alloc_four),
    .alloc_zero     (alloc_zero),
    .alloc_block    (alloc_block),
    .op_valid       (i_valid),
    .op_pass        (i_pass),
    .op             (i_op)
  );

  // ==========================================================================
  // Weights and norms of the issued operation
  // ==========================================================================

  // A slot's weight is one of 24 places in the 4x4 lists (list, field scan,
  // odd beat) or 32 in the 8x8 lists (list, field scan, beat). The issued
  // operation carries its choice one-hot, and the weights are registered
  // with the M stage, so the multiply has a cycle of its own.
  logic [3:0]  order4;
  logic [15:0] order8;

  always_comb begin
    order4 = '0;
    order8 = '0;
    for (int m = 0; m < 6; m++) order4 |= i_op.choice4[4 * m +: 4];
    for (int m = 0; m < 2; m++) order8 |= i_op.choice8[16 * m +: 16];
  end

  // normAdjust of each position class at the operation's qP % 6
  logic [5:0] norm4_class [3];
  logic [5:0] norm8_class [6];

  for (genvar c = 0; c < 3; c++) begin : g_norm4
    assign norm4_class[c] = 6'(NORM4[i_op.qm][c]);
  end

  for (genvar c = 0; c < 6; c++) begin : g_norm8
    assign norm8_class[c] = NORM8[i_op.qm][c];
  end

  // The left shift that each slot's level takes in the M stage, 10 - qbits,
  // is chosen here too, so that the M-stage shifters are driven by flops.
  // A unit-scale PCM sample has qbits 4. Below 8 lanes PCM samples skip the
  // lanes, and the DC transforms read the levels too, so those keep their
  // levels unshifted.
  logic [7:0] m_weight [8];
  logic [5:0] m_norm   [8];
  logic [3:0] m_shift  [8];

  for (genvar k = 0; k < 8; k++) begin : g_weight
    logic [7:0] weight;
    logic [5:0] norm;
    logic [3:0] base;
    logic [3:0] level_shift;

    always_comb begin
      weight = '0;
      norm   = '0;
      for (int v = 0; v < 4; v++) begin
        int pos;
        pos = (v >= 2) ? int'(SCAN4_FIELD[8 * (v % 2) + k]) : int'(SCAN4_FRAME[8 * (v % 2) + k]);
        for (int m = 0; m < 6; m++) begin
          weight |= {8{i_op.choice4[4 * m + v]}} & sl4_flat[128 * m + 8 * pos +: 8];
        end
        norm |= {6{order4[v]}} & norm4_class[class4(pos)];
      end
      for (int v = 0; v < 16; v++) begin
        int pos;
        pos = (v >= 8) ? int'(SCAN8_FIELD[8 * (v % 8) + k]) : int'(SCAN8_FRAME[8 * (v % 8) + k]);
        for (int m = 0; m < 2; m++) begin
          weight |= {8{i_op.choice8[16 * m + v]}} & sl8_flat[512 * m + 8 * pos +: 8];
        end
        norm |= {6{order8[v]}} & norm8_class[class8(pos)];
      end
    end

    always_comb begin
      base = (i_op.code == OP_AC8) ? 4'd6 : 4'd4;
      if (k == 0 && i_op.dc_sub && i_op.beat == 3'd0) base = i_op.dc_chroma ? 4'd5 : 4'd6;
      level_shift = i_op.q6 + (4'd6 - base);
      if (i_op.code == OP_PCM) level_shift = (PASSES > 1) ? 4'd0 : 4'd6;
      if (!uses_lanes(i_op.code)) level_shift = 4'd0;
    end

    // One bank per slot, so each slot's shifter has its own select flops
    ipr_gated_bank #(
      .WIDTH (18)
    ) u_choice (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (i_valid),
      .d       ({level_shift, norm, weight}),
      .q       ({m_shift[k], m_norm[k], m_weight[k]})
    );
  end

  // ==========================================================================
  // M stage, level scale per slot
  // ==========================================================================

  logic   m_valid;
  logic   m_pass;
  // The weight choices and qP % 6 have been used in the I stage
  /* verilator lint_off UNUSEDSIGNAL */
  iq_op_t m_op;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= i_valid;
    end
  end

  always_ff @(posedge clk) begin
    m_pass <= i_pass;
    m_op   <= i_op;
  end

  // ==========================================================================
  // Scale and level of each slot
  // ==========================================================================

  // The read data of an operation is valid in its M stage, so each slot
  // registers its level together with its scale, in a bank of its own.
  // Slot 0 of the first beat of an intra 16x16 or chroma AC block takes the
  // block's transformed DC instead, chosen while the macro reads. The level
  // is registered shifted left by 10 - qbits, so that the lane needs no
  // shifter.
  logic [15:0]  dc_next;
  logic [21:0]  level_q  [8];
  logic [13:0]  scale_q  [8];
  logic         round_q  [8];
  logic         offset_q [8];
  logic [127:0] levels;

  always_comb begin
    if (!m_op.dc_coded) begin
      dc_next = 16'd0;
    end else if (m_op.dc_chroma) begin
      dc_next = dc_chroma_f[16 * m_op.dc_index[2:0] +: 16];
    end else begin
      dc_next = dc_luma_f[16 * m_op.dc_index +: 16];
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_scale
    logic [13:0] product;
    logic [3:0]  base;
    logic        round_en;
    logic        unit;
    logic        dc_first;
    logic        silent;
    logic [13:0] scale;
    logic [3:0]  shift;
    logic        round;
    logic        offset;
    logic [15:0] level;
    logic [21:0] shifted;

    assign product = 14'(m_weight[k] * m_norm[k]);

    // Slot 0 of an intra 16x16 or chroma AC block scales the block's own DC
    assign dc_first = k == 0 && m_op.dc_sub && m_op.beat == 3'd0;

    // Uncoded levels get a zero scale, which keeps the lane inputs free of a gate
    assign silent = !m_op.coded && !dc_first;

    always_comb begin
      base     = 4'd4;
      round_en = 1'b1;
      unit     = 1'b0;
      case (m_op.code)
        OP_AC8: base = 4'd6;
        OP_PCM: unit = 1'b1;
        default: begin
          if (dc_first) begin
            base     = m_op.dc_chroma ? 4'd5 : 4'd6;
            round_en = !m_op.dc_chroma;
          end
        end
      endcase
    end

    // A unit scale with shift 4 passes a PCM sample unchanged
    assign scale = unit ? 14'd1 : (silent ? 14'd0 : product);
    assign shift = unit ? 4'd4 : base + 4'd4 - m_op.q6;
    assign round = unit ? 1'b0 : round_en && (m_op.q6 < base);
    assign level = dc_first ? dc_next : rd_data[16 * k +: 16];

    assign shifted = 22'($signed(level)) << m_shift[k];

    // The transforms' rounding offset of 32 rides on the DC level, which
    // every output of a 4x4 or 8x8 inverse transform takes exactly once
    assign offset = k == 0 && m_op.beat == 3'd0 && (m_op.code == OP_AC4 || m_op.code == OP_AC8);

    ipr_gated_bank #(
      .WIDTH (38)
    ) u_slot (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (m_valid && !m_pass),
      .d       ({offset, round, scale, shifted}),
      .q       ({offset_q[k], round_q[k], scale_q[k], level_q[k]})
    );

    assign levels[16 * k +: 16] = level_q[k][15:0];

    // A round lands on bit 5 of the shifted product only for a shift of 5 or more
    always_ff @(posedge clk) begin
      if (rst_n && m_valid && !m_pass && uses_lanes(m_op.code)) begin
        assert (!(round && shift < 4'd5))
          else $error("quantizer rounds with a shift below 5");
        assert (m_shift[k] == (unit ? ((PASSES > 1) ? 4'd0 : 4'd6) : 4'd10 - shift))
          else $error("quantizer level shift out of step");
      end
    end
  end

  // ==========================================================================
  // S1 stage, level select and product
  // ==========================================================================

  logic                  s1_valid_q;
  logic                  s1_pass;
  iq_op_e                s1_code_q;
  logic [2:0]            s1_beat_q;
  logic                  s1_last;
  logic                  s1_field_q;
  logic [RF_ENTRY_W-1:0] s1_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= m_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_pass    <= m_pass;
    s1_code_q  <= m_op.code;
    s1_beat_q  <= m_op.beat;
    s1_last    <= m_op.last;
    s1_field_q <= m_op.field;
    s1_entry   <= m_op.entry;
  end

  assign s1_valid  = s1_valid_q;
  assign s1_code   = s1_code_q;
  assign s1_beat   = s1_beat_q[0];
  assign s1_field  = s1_field_q;
  assign s1_levels = levels;

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic        s1_lanes;
  logic        s1_set;
  logic [15:0] lane_result [LANES];

  assign s1_lanes = s1_valid_q && uses_lanes(s1_code_q);

  // Above 8 lanes, whole sets of 8 take operations in turn
  if (SETS > 1) begin : g_set_turn
    logic turn;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        turn <= 1'b0;
      end else if (s1_lanes) begin
        turn <= ~turn;
      end
    end

    assign s1_set = turn;
  end else begin : g_one_set
    assign s1_set = 1'b0;
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    localparam int SET       = j / 8;
    localparam int SLOT0     = (LANES >= 8) ? j % 8 : j;
    localparam int SLOT1     = (LANES >= 8) ? j % 8 : ((j + LANES < 8) ? j + LANES : j);
    localparam bit HAS_PASS1 = (LANES < 8) && (j + LANES < 8);

    logic        load;
    logic [21:0] level;
    logic [13:0] scale;
    logic        round;
    logic        offset;

    always_comb begin
      load = s1_lanes;
      if (PASSES > 1 && s1_code_q == OP_PCM) load = 1'b0;
      if (SETS > 1 && 32'(s1_set) != SET) load = 1'b0;
      if (PASSES > 1 && s1_pass && !HAS_PASS1) load = 1'b0;
      if (PASSES > 1 && s1_pass) begin
        level  = level_q[SLOT1];
        scale  = scale_q[SLOT1];
        round  = round_q[SLOT1];
        offset = offset_q[SLOT1];
      end else begin
        level  = level_q[SLOT0];
        scale  = scale_q[SLOT0];
        round  = round_q[SLOT0];
        offset = offset_q[SLOT0];
      end
    end

    ipr_iq_lane u_lane (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (load),
      .level   (level),
      .scale   (scale),
      .round   (round),
      .offset  (offset),
      .result  (lane_result[j])
    );
  end

  // ==========================================================================
  // S2 stage, results by slot
  // ==========================================================================

  logic                  s2_valid_q;
  logic                  s2_pass;
  iq_op_e                s2_code_q;
  logic [2:0]            s2_beat_q;
  logic                  s2_last_q;
  logic                  s2_field_q;
  logic [RF_ENTRY_W-1:0] s2_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_lanes;
    end
  end

  always_ff @(posedge clk) begin
    s2_pass    <= s1_pass;
    s2_code_q  <= s1_code_q;
    s2_beat_q  <= s1_beat_q;
    s2_last_q  <= s1_last;
    s2_field_q <= s1_field_q;
    s2_entry_q <= s1_entry;
  end

  assign s2_valid     = s2_valid_q;
  assign s2_last_pass = 32'(s2_pass) == PASSES - 1 || (PASSES > 1 && s2_code_q == OP_PCM);
  assign s2_code      = s2_code_q;
  assign s2_beat      = s2_beat_q;
  assign s2_last      = s2_last_q;
  assign s2_field     = s2_field_q;
  assign s2_entry     = s2_entry_q;

  if (SETS > 1) begin : g_set_result
    logic set_q;

    always_ff @(posedge clk) begin
      set_q <= s1_set;
    end

    for (genvar k = 0; k < 8; k++) begin : g_slot
      assign s2_slot_data[16 * k +: 16] = set_q ? lane_result[k + 8] : lane_result[k];
      assign s2_slot_valid[k]           = s2_valid_q;
    end
  end else if (PASSES > 1) begin : g_pass_result
    // Below 8 lanes a PCM beat skips the two lane passes and arrives whole
    logic [127:0] samples;
    logic         s2_pcm;

    ipr_gated_bank #(
      .WIDTH (128)
    ) u_samples (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (s1_valid_q && s1_code_q == OP_PCM),
      .d       (levels),
      .q       (samples)
    );

    assign s2_pcm = s2_code_q == OP_PCM;

    for (genvar k = 0; k < 8; k++) begin : g_slot
      localparam int LANE = k % LANES;
      localparam int PASS = k / LANES;

      assign s2_slot_data[16 * k +: 16] = s2_pcm ? samples[16 * k +: 16] : lane_result[LANE];
      assign s2_slot_valid[k]           = s2_valid_q && (s2_pcm || 32'(s2_pass) == PASS);
    end
  end else begin : g_lane_result
    for (genvar k = 0; k < 8; k++) begin : g_slot
      assign s2_slot_data[16 * k +: 16] = lane_result[k];
      assign s2_slot_valid[k]           = s2_valid_q;
    end
  end

endmodule
