// ============================================================================
// ipr_itx4.sv : 4x4 inverse transform, one block every two cycles
// ============================================================================

module ipr_itx4
  import ipr_pkg::*;
  import ipr_iq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    s2_valid,
  input  logic                    s2_last_pass,
  input  iq_op_e                  s2_code,
  input  logic                    s2_beat,
  input  logic                    s2_last,
  input  logic                    s2_field,
  input  logic [RF_ENTRY_W-1:0]   s2_entry,
  input  logic [7:0]              s2_slot_valid,
  input  logic [127:0]            s2_slot_data,

  output logic                    out_valid,
  output logic [RF_ENTRY_W-1:0]   out_entry,
  output logic [16*ROUNDED_W-1:0] out_data
);

  // ==========================================================================
  // Input block, by scan index
  // ==========================================================================

  logic        take;
  logic        complete;
  logic        complete_pcm;
  logic [15:0] level [16];

  assign take         = s2_valid && (s2_code == OP_AC4 || s2_code == OP_PCM);
  assign complete     = take && s2_last && s2_last_pass;
  assign complete_pcm = s2_code == OP_PCM;

  for (genvar h = 0; h < 2; h++) begin : g_beat
    for (genvar g = 0; g < 2; g++) begin : g_group
      logic        group_clk;
      logic [15:0] stored [4];

      ipr_clock_gate u_gate (
        .clk     (clk),
        .en      (take && s2_beat == 1'(h) && s2_slot_valid[4 * g +: 4] != 4'd0),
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
  // Pass control
  // ==========================================================================

  logic                  row_go;
  logic                  row_pcm;
  logic [RF_ENTRY_W-1:0] row_entry;
  logic                  col_go;
  logic [RF_ENTRY_W-1:0] col_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_go <= 1'b0;
      col_go <= 1'b0;
    end else begin
      row_go <= complete;
      col_go <= row_go;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      row_pcm   <= complete_pcm;
      row_entry <= s2_entry;
    end
  end

  // Pass selects. Every butterfly input has its own copy of the input
  // selects, every butterfly one of the PCM select. Each copy sits behind
  // its own clock gate, so synthesis keeps the copies apart and no select
  // net spans more than one input.
  localparam int SEL_FRAME  = 0;
  localparam int SEL_FIELD  = 1;
  localparam int SEL_COLUMN = 2;

  logic       select_update;
  logic [2:0] input_next;
  logic       pcm_next;
  logic [2:0] input_select [4][4];
  logic       pcm_select   [4];

  assign select_update          = complete || row_go || col_go;
  assign input_next[SEL_FRAME]  = complete && !complete_pcm && !s2_field;
  assign input_next[SEL_FIELD]  = complete && !complete_pcm && s2_field;
  assign input_next[SEL_COLUMN] = row_go;
  assign pcm_next               = complete && complete_pcm;

  for (genvar i = 0; i < 4; i++) begin : g_select
    for (genvar k = 0; k < 4; k++) begin : g_input
      ipr_gated_bank #(
        .WIDTH (3)
      ) u_input (
        .clk     (clk),
        .scan_en (scan_en),
        .en      (select_update),
        .d       (input_next),
        .q       (input_select[i][k])
      );
    end

    ipr_gated_bank #(
      .WIDTH (1)
    ) u_pcm (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (select_update),
      .d       (pcm_next),
      .q       (pcm_select[i])
    );
  end

  // ==========================================================================
  // Butterflies, rows then columns
  // ==========================================================================

  // The row pass reads the levels in inverse scan order, the column pass the
  // row results. PCM samples arrive in raster order and skip both passes.
  logic [15:0] f_q           [16];
  logic [15:0] butterfly_in  [4][4];
  logic [15:0] butterfly_out [4][4];

  // Each output is one sum of the four inputs, wrapping at 16 bits. The
  // rounding offset of 32 arrives with the DC level.
  for (genvar i = 0; i < 4; i++) begin : g_butterfly
    logic [15:0] a;
    logic [15:0] b;
    logic [15:0] c;
    logic [15:0] d;

    for (genvar k = 0; k < 4; k++) begin : g_input
      assign butterfly_in[i][k] = ({16{input_select[i][k][SEL_FRAME]}}  & level[scan4_index(0, 4 * i + k)]) |
                                  ({16{input_select[i][k][SEL_FIELD]}}  & level[scan4_index(1, 4 * i + k)]) |
                                  ({16{input_select[i][k][SEL_COLUMN]}} & f_q[4 * k + i]);
    end

    assign a = butterfly_in[i][0];
    assign b = butterfly_in[i][1];
    assign c = butterfly_in[i][2];
    assign d = butterfly_in[i][3];

    assign butterfly_out[i][0] = a + c + b + 16'($signed(d) >>> 1);
    assign butterfly_out[i][1] = a - c + 16'($signed(b) >>> 1) - d;
    assign butterfly_out[i][2] = a - c - 16'($signed(b) >>> 1) + d;
    assign butterfly_out[i][3] = a + c - b - 16'($signed(d) >>> 1);
  end

  logic [255:0] f_next;
  logic [255:0] f_bank;

  for (genvar i = 0; i < 4; i++) begin : g_f
    for (genvar k = 0; k < 4; k++) begin : g_value
      assign f_next[16 * (4 * i + k) +: 16] = pcm_select[i] ? level[4 * i + k] : butterfly_out[i][k];
      assign f_q[4 * i + k]                 = f_bank[16 * (4 * i + k) +: 16];
    end
  end

  ipr_gated_bank #(
    .WIDTH (256 + RF_ENTRY_W)
  ) u_f (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (row_go),
    .d       ({row_entry, f_next}),
    .q       ({col_entry, f_bank})
  );

  // ==========================================================================
  // Output register
  // ==========================================================================

  // Butterfly x of the column pass holds column x, so sample (x, y) is
  // output y of butterfly x. Each column has its own output bank next to
  // its butterfly. A PCM block leaves from the row results instead, which
  // the next block overwrites only after it has left. The residual FIFO
  // applies the clamp, and a PCM sample is placed so that it passes the
  // clamp unchanged.
  logic out_pcm;

  for (genvar x = 0; x < 4; x++) begin : g_out_col
    logic [4*ROUNDED_W-1:0] next;
    logic [4*ROUNDED_W-1:0] stored;

    for (genvar y = 0; y < 4; y++) begin : g_out_row
      assign next[ROUNDED_W * y +: ROUNDED_W] = butterfly_out[x][y][15:5];
      assign out_data[ROUNDED_W * (4 * y + x) +: ROUNDED_W] =
        out_pcm ? {f_q[4 * y + x][RES_W-1:0], 1'b0} : stored[ROUNDED_W * y +: ROUNDED_W];
    end

    ipr_gated_bank #(
      .WIDTH (4 * ROUNDED_W)
    ) u_out (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (col_go),
      .d       (next),
      .q       (stored)
    );
  end

  always_ff @(posedge clk) begin
    if (col_go) begin
      out_entry <= col_entry;
      out_pcm   <= row_pcm;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= col_go;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(row_go && col_go))
        else $error("4x4 blocks closer than two cycles");
    end
  end

endmodule
