// ============================================================================
// ipr_itx4.sv : 4x4 inverse transform, one block every two cycles
// ============================================================================

module ipr_itx4
  import ipr_pkg::*;
  import ipr_iq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  s2_valid,
  input  logic                  s2_last_pass,
  input  iq_op_e                s2_code,
  input  logic                  s2_beat,
  input  logic                  s2_last,
  input  logic                  s2_field,
  input  logic [RF_ENTRY_W-1:0] s2_entry,
  input  logic [7:0]            s2_slot_valid,
  input  logic [127:0]          s2_slot_data,

  output logic                  out_valid,
  output logic [RF_ENTRY_W-1:0] out_entry,
  output logic [16*RES_W-1:0]   out_data
);

  // ==========================================================================
  // Input block, by scan index
  // ==========================================================================

  logic        take;
  logic        complete;
  logic [15:0] level [16];

  assign take     = s2_valid && (s2_code == OP_AC4 || s2_code == OP_PCM);
  assign complete = take && s2_last && s2_last_pass;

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

  logic                  row_go;
  logic                  row_field;
  logic                  row_pcm;
  logic [RF_ENTRY_W-1:0] row_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_go <= 1'b0;
    end else begin
      row_go <= complete;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      row_field <= s2_field;
      row_pcm   <= s2_code == OP_PCM;
      row_entry <= s2_entry;
    end
  end

  // Inverse scan, except for PCM samples, which arrive in raster order
  logic [15:0] d [16];

  for (genvar p = 0; p < 16; p++) begin : g_unscan
    always_comb begin
      if (row_pcm) begin
        d[p] = level[p];
      end else if (row_field) begin
        d[p] = level[scan4_index(1, p)];
      end else begin
        d[p] = level[scan4_index(0, p)];
      end
    end
  end

  // ==========================================================================
  // Butterflies, rows then columns
  // ==========================================================================

  logic [15:0]           f_q [16];
  logic                  col_go;
  logic                  col_pcm;
  logic [RF_ENTRY_W-1:0] col_entry;
  logic [15:0]           butterfly_in  [4][4];
  logic [15:0]           butterfly_out [4][4];

  for (genvar i = 0; i < 4; i++) begin : g_butterfly
    logic [15:0] e0;
    logic [15:0] e1;
    logic [15:0] e2;
    logic [15:0] e3;

    for (genvar k = 0; k < 4; k++) begin : g_input
      assign butterfly_in[i][k] = col_go ? f_q[4 * k + i] : d[4 * i + k];
    end

    assign e0 = butterfly_in[i][0] + butterfly_in[i][2];
    assign e1 = butterfly_in[i][0] - butterfly_in[i][2];
    assign e2 = 16'($signed(butterfly_in[i][1]) >>> 1) - butterfly_in[i][3];
    assign e3 = butterfly_in[i][1] + 16'($signed(butterfly_in[i][3]) >>> 1);

    assign butterfly_out[i][0] = e0 + e3;
    assign butterfly_out[i][1] = e1 + e2;
    assign butterfly_out[i][2] = e1 - e2;
    assign butterfly_out[i][3] = e0 - e3;
  end

  logic [255:0] f_next;
  logic [255:0] f_bank;

  for (genvar i = 0; i < 4; i++) begin : g_f
    for (genvar k = 0; k < 4; k++) begin : g_value
      assign f_next[16 * (4 * i + k) +: 16] = row_pcm ? d[4 * i + k] : butterfly_out[i][k];
      assign f_q[4 * i + k]                 = f_bank[16 * (4 * i + k) +: 16];
    end
  end

  ipr_gated_bank #(
    .WIDTH (256 + 1 + RF_ENTRY_W)
  ) u_f (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (row_go),
    .d       ({row_entry, row_pcm, f_next}),
    .q       ({col_entry, col_pcm, f_bank})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_go <= 1'b0;
    end else begin
      col_go <= row_go;
    end
  end

  // ==========================================================================
  // Rounding and clamp
  // ==========================================================================

  // Butterfly j of the column pass holds column j, so sample (x, y) is output y of butterfly x
  for (genvar y = 0; y < 4; y++) begin : g_out_row
    for (genvar x = 0; x < 4; x++) begin : g_out_col
      logic signed [16:0] rounded;
      logic signed [10:0] sample;

      // Clamp 512 to 511, which reconstructs the same clipped sample. (h + 32) >> 6 reaches 512 only for h >= 32736.
      assign rounded = $signed({butterfly_out[x][y][15], butterfly_out[x][y]}) + 17'sd32;
      assign sample  = 11'(rounded >>> 6);

      always_comb begin
        if (col_pcm) begin
          out_data[RES_W * (4 * y + x) +: RES_W] = f_q[4 * y + x][RES_W-1:0];
        end else if (sample > 11'sd511) begin
          out_data[RES_W * (4 * y + x) +: RES_W] = 10'sd511;
        end else begin
          out_data[RES_W * (4 * y + x) +: RES_W] = sample[RES_W-1:0];
        end
      end
    end
  end

  assign out_valid = col_go;
  assign out_entry = col_entry;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(row_go && col_go))
        else $error("4x4 blocks closer than two cycles");
    end
  end

endmodule
