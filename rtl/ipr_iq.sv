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

  input  logic                  mb_valid,
  input  mb_desc_t              mb_desc,
  input  logic                  mb_slot,
  output logic                  mb_pop,

  output logic                  rd_en,
  output logic [6:0]            rd_addr,
  input  logic [127:0]          rd_data,

  input  logic [767:0]          sl4_flat,
  input  logic [1023:0]         sl8_flat,

  input  logic [RF_ENTRY_W:0]   fifo_free,
  input  logic [RF_ENTRY_W-1:0] fifo_tail,
  output logic                  alloc_valid,
  output logic                  alloc_four,
  output logic                  alloc_zero,
  output logic [4:0]            alloc_block,

  // DC transform
  output logic                  s1_valid,
  output iq_op_e                s1_code,
  output logic                  s1_beat,
  output logic                  s1_field,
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
    .clk         (clk),
    .rst_n       (rst_n),
    .mb_valid    (mb_valid),
    .mb_desc     (mb_desc),
    .mb_slot     (mb_slot),
    .mb_pop      (mb_pop),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .fifo_free   (fifo_free),
    .fifo_tail   (fifo_tail),
    .alloc_valid (alloc_valid),
    .alloc_four  (alloc_four),
    .alloc_zero  (alloc_zero),
    .alloc_block (alloc_block),
    .op_valid    (i_valid),
    .op_pass     (i_pass),
    .op          (i_op)
  );

  // ==========================================================================
  // M stage, level scale per slot
  // ==========================================================================

  logic   m_valid;
  logic   m_pass;
  iq_op_t m_op;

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

  // Lists of the operation
  logic [127:0] list4;
  logic [511:0] list8;

  assign list4 = sl4_flat[m_op.list * 128 +: 128];
  assign list8 = sl8_flat[m_op.list[0] * 512 +: 512];

  logic [3:0] q6_low;
  logic [2:0] qm_low;
  logic [3:0] q6_high;
  logic [2:0] qm_high;

  assign q6_low  = qp_div6(m_op.qp_lo);
  assign qm_low  = qp_mod6(m_op.qp_lo);
  assign q6_high = qp_div6(m_op.qp_hi);
  assign qm_high = qp_mod6(m_op.qp_hi);

  logic [13:0]  scale_q [8];
  logic [3:0]   shift_q [8];
  logic         round_q [8];
  logic [151:0] scale_next;
  logic [151:0] scale_bank;

  ipr_gated_bank #(
    .WIDTH (152)
  ) u_scale (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (m_valid && !m_pass && uses_lanes(m_op.code)),
    .d       (scale_next),
    .q       (scale_bank)
  );

  for (genvar k = 0; k < 8; k++) begin : g_scale
    logic [3:0]  q6;
    logic [2:0]  qm;
    logic [7:0]  weight4;
    logic [1:0]  class4_index;
    logic [7:0]  weight8;
    logic [2:0]  class8_index;
    logic [7:0]  weight;
    logic [5:0]  norm;
    logic [3:0]  base;
    logic        round_en;
    logic        unit;

    assign q6 = (k < 4) ? q6_low : q6_high;
    assign qm = (k < 4) ? qm_low : qm_high;

    // 4x4 weight at scan index 8 * beat + k
    always_comb begin
      weight4      = list4[8 * int'(SCAN4_FRAME[k]) +: 8];
      class4_index = 2'(class4(int'(SCAN4_FRAME[k])));
      case ({m_op.field, m_op.beat[0]})
        2'b01: begin
          weight4      = list4[8 * int'(SCAN4_FRAME[8 + k]) +: 8];
          class4_index = 2'(class4(int'(SCAN4_FRAME[8 + k])));
        end
        2'b10: begin
          weight4      = list4[8 * int'(SCAN4_FIELD[k]) +: 8];
          class4_index = 2'(class4(int'(SCAN4_FIELD[k])));
        end
        2'b11: begin
          weight4      = list4[8 * int'(SCAN4_FIELD[8 + k]) +: 8];
          class4_index = 2'(class4(int'(SCAN4_FIELD[8 + k])));
        end
        default: ;
      endcase
    end

    // 8x8 weight at scan index 8 * beat + k
    always_comb begin
      weight8      = '0;
      class8_index = '0;
      for (int h = 0; h < 8; h++) begin
        if (m_op.beat == 3'(h)) begin
          if (m_op.field) begin
            weight8      = list8[8 * int'(SCAN8_FIELD[8 * h + k]) +: 8];
            class8_index = 3'(class8(int'(SCAN8_FIELD[8 * h + k])));
          end else begin
            weight8      = list8[8 * int'(SCAN8_FRAME[8 * h + k]) +: 8];
            class8_index = 3'(class8(int'(SCAN8_FRAME[8 * h + k])));
          end
        end
      end
    end

    always_comb begin
      weight   = weight4;
      norm     = 6'(NORM4[qm][class4_index]);
      base     = 4'd4;
      round_en = 1'b1;
      unit     = 1'b0;
      case (m_op.code)
        OP_AC8: begin
          weight = weight8;
          norm   = NORM8[qm][class8_index];
          base   = 4'd6;
        end
        OP_PCM: begin
          unit = 1'b1;
        end
        default: begin
          // Slot 0 of an intra 16x16 or chroma AC block scales the block's own DC
          if (k == 0 && m_op.dc_sub && m_op.beat == 3'd0) begin
            weight   = list4[7:0];
            norm     = 6'(NORM4[qm][0]);
            base     = m_op.dc_chroma ? 4'd5 : 4'd6;
            round_en = !m_op.dc_chroma;
          end
        end
      endcase
    end

    // A unit scale with shift 4 passes a PCM sample unchanged
    assign scale_next[19 * k +: 14]     = unit ? 14'd1 : 14'(weight * norm);
    assign scale_next[19 * k + 14 +: 4] = unit ? 4'd4 : base + 4'd4 - q6;
    assign scale_next[19 * k + 18]      = unit ? 1'b0 : round_en && (q6 < base);
    assign scale_q[k]                   = scale_bank[19 * k +: 14];
    assign shift_q[k]                   = scale_bank[19 * k + 14 +: 4];
    assign round_q[k]                   = scale_bank[19 * k + 18];
  end

  // Transformed DC of the block, chosen while the macro reads
  logic [15:0] dc_next;
  logic [15:0] dc_f;

  always_comb begin
    if (!m_op.dc_coded) begin
      dc_next = 16'd0;
    end else if (m_op.dc_chroma) begin
      dc_next = dc_chroma_f[16 * m_op.dc_index[2:0] +: 16];
    end else begin
      dc_next = dc_luma_f[16 * m_op.dc_index +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (m_valid && !m_pass && m_op.dc_sub && m_op.beat == 3'd0) dc_f <= dc_next;
  end

  // ==========================================================================
  // S1 stage, level select and product
  // ==========================================================================

  logic                  s1_valid_q;
  logic                  s1_pass;
  iq_op_e                s1_code_q;
  logic [2:0]            s1_beat_q;
  logic                  s1_last;
  logic                  s1_coded;
  logic                  s1_field_q;
  logic                  s1_dc_sub;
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
    s1_coded   <= m_op.coded;
    s1_field_q <= m_op.field;
    s1_dc_sub  <= m_op.dc_sub;
    s1_entry   <= m_op.entry;
  end

  assign s1_valid = s1_valid_q;
  assign s1_code  = s1_code_q;
  assign s1_beat  = s1_beat_q[0];
  assign s1_field = s1_field_q;

  logic [15:0] slot_level [8];

  for (genvar k = 0; k < 8; k++) begin : g_level
    always_comb begin
      if (k == 0 && s1_dc_sub && s1_beat_q == 3'd0) begin
        slot_level[k] = dc_f;
      end else if (s1_coded) begin
        slot_level[k] = rd_data[16 * k +: 16];
      end else begin
        slot_level[k] = 16'd0;
      end
    end
  end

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
    logic [15:0] level;
    logic [13:0] scale;
    logic [3:0]  shift;
    logic        round;

    always_comb begin
      load = s1_lanes;
      if (PASSES > 1 && s1_code_q == OP_PCM) load = 1'b0;
      if (SETS > 1 && 32'(s1_set) != SET) load = 1'b0;
      if (PASSES > 1 && s1_pass && !HAS_PASS1) load = 1'b0;
      if (PASSES > 1 && s1_pass) begin
        level = slot_level[SLOT1];
        scale = scale_q[SLOT1];
        shift = shift_q[SLOT1];
        round = round_q[SLOT1];
      end else begin
        level = slot_level[SLOT0];
        scale = scale_q[SLOT0];
        shift = shift_q[SLOT0];
        round = round_q[SLOT0];
      end
    end

    ipr_iq_lane u_lane (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (load),
      .level   (level),
      .scale   (scale),
      .shift   (shift),
      .round   (round),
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
      .d       (rd_data),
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
