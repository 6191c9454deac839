// ============================================================================
// ipr_dc_xform.sv : luma and chroma DC transforms and DC store
// ============================================================================

module ipr_dc_xform
  import ipr_pkg::*;
  import ipr_iq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         s1_valid,
  input  logic         s1_first_pass,
  input  iq_op_e       s1_code,
  input  logic         s1_beat,
  input  logic         s1_field,
  input  logic         s1_dc_coded,
  input  logic         s1_dc_chroma,
  input  logic [3:0]   s1_dc_index,
  input  logic [127:0] rd_data,

  input  logic         s2_valid,
  input  iq_op_e       s2_code,
  input  logic         s2_beat,
  input  logic [7:0]   s2_slot_valid,
  input  logic [127:0] s2_slot_data,

  output logic [255:0] luma_f,
  output logic [127:0] chroma_f,
  output logic [15:0]  dc_value
);

  // ==========================================================================
  // Raw DC levels
  // ==========================================================================

  logic capture_luma0;
  logic capture_luma1;
  logic capture_chroma;

  assign capture_luma0  = s1_valid && s1_first_pass && s1_code == OP_LDC_READ && !s1_beat;
  assign capture_luma1  = s1_valid && s1_first_pass && s1_code == OP_LDC_READ && s1_beat;
  assign capture_chroma = s1_valid && s1_first_pass && s1_code == OP_CDC_READ;

  // Luma DC levels by scan index, chroma DC levels in raster order
  logic [15:0] luma_level [16];
  logic [15:0] chroma_level [8];
  logic        luma_field;
  logic        luma_go;
  logic        luma_second;
  logic        chroma_go;
  logic        chroma_clk;

  for (genvar h = 0; h < 2; h++) begin : g_luma_beat
    logic        beat_clk;
    logic [15:0] stored [8];

    ipr_clock_gate u_gate (
      .clk     (clk),
      .en      (h == 0 ? capture_luma0 : capture_luma1),
      .test_en (scan_en),
      .gclk    (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      for (int k = 0; k < 8; k++) stored[k] <= rd_data[16 * k +: 16];
    end

    for (genvar k = 0; k < 8; k++) begin : g_level
      assign luma_level[8 * h + k] = stored[k];
    end
  end

  ipr_clock_gate u_chroma_gate (
    .clk     (clk),
    .en      (capture_chroma),
    .test_en (scan_en),
    .gclk    (chroma_clk)
  );

  always_ff @(posedge chroma_clk) begin
    for (int k = 0; k < 8; k++) begin
      chroma_level[k] <= rd_data[16 * k +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      luma_go     <= 1'b0;
      luma_second <= 1'b0;
      chroma_go   <= 1'b0;
    end else begin
      luma_go     <= capture_luma1;
      luma_second <= luma_go;
      chroma_go   <= capture_chroma;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_luma1) luma_field <= s1_field;
  end

  // ==========================================================================
  // Transforms, in 16-bit two's complement
  // ==========================================================================

  // The standard bounds only the result f, so every sum wraps at 16 bits
  logic [15:0] luma_c    [16];
  logic [15:0] pass_in   [16];
  logic [15:0] pass_out  [16];
  logic [15:0] luma_work [16];

  for (genvar p = 0; p < 16; p++) begin : g_unscan
    assign luma_c[p] = luma_field ? luma_level[scan4_index(1, p)] : luma_level[scan4_index(0, p)];
  end

  // One Hadamard pass on the rows, written back transposed: two passes give H c H
  for (genvar i = 0; i < 4; i++) begin : g_hadamard
    logic [15:0] a;
    logic [15:0] b;
    logic [15:0] c;
    logic [15:0] d;

    for (genvar k = 0; k < 4; k++) begin : g_input
      assign pass_in[4 * i + k] = luma_second ? luma_work[4 * i + k] : luma_c[4 * i + k];
    end

    assign a = pass_in[4 * i + 0] + pass_in[4 * i + 1];
    assign b = pass_in[4 * i + 2] + pass_in[4 * i + 3];
    assign c = pass_in[4 * i + 0] - pass_in[4 * i + 1];
    assign d = pass_in[4 * i + 2] - pass_in[4 * i + 3];
    assign pass_out[i]      = a + b;
    assign pass_out[4 + i]  = a - b;
    assign pass_out[8 + i]  = c - d;
    assign pass_out[12 + i] = c + d;
  end

  logic [15:0] chroma_out [8];

  for (genvar n = 0; n < 2; n++) begin : g_chroma
    logic [15:0] c00;
    logic [15:0] c01;
    logic [15:0] c10;
    logic [15:0] c11;

    assign c00 = chroma_level[4 * n + 0];
    assign c01 = chroma_level[4 * n + 1];
    assign c10 = chroma_level[4 * n + 2];
    assign c11 = chroma_level[4 * n + 3];
    assign chroma_out[4 * n + 0] = (c00 + c01) + (c10 + c11);
    assign chroma_out[4 * n + 1] = (c00 - c01) + (c10 - c11);
    assign chroma_out[4 * n + 2] = (c00 + c01) - (c10 + c11);
    assign chroma_out[4 * n + 3] = (c00 - c01) - (c10 - c11);
  end

  logic f_luma_clk;
  logic f_chroma_clk;

  ipr_clock_gate u_f_luma_gate (
    .clk     (clk),
    .en      (luma_go || luma_second),
    .test_en (scan_en),
    .gclk    (f_luma_clk)
  );

  ipr_clock_gate u_f_chroma_gate (
    .clk     (clk),
    .en      (chroma_go),
    .test_en (scan_en),
    .gclk    (f_chroma_clk)
  );

  always_ff @(posedge f_luma_clk) begin
    luma_work <= pass_out;
  end

  for (genvar p = 0; p < 16; p++) begin : g_luma_f
    assign luma_f[16 * p +: 16] = luma_work[p];
  end

  always_ff @(posedge f_chroma_clk) begin
    for (int k = 0; k < 8; k++) begin
      chroma_f[16 * k +: 16] <= chroma_out[k];
    end
  end

  // ==========================================================================
  // Scaled DC store
  // ==========================================================================

  // Banks: luma 0 to 7, luma 8 to 15, Cb and Cr
  logic [15:0] dc_store [24];

  for (genvar bank = 0; bank < 3; bank++) begin : g_store
    logic        store;
    logic        bank_clk;
    logic [15:0] stored [8];

    if (bank == 2) begin : g_chroma_store
      assign store = s2_valid && s2_code == OP_CDC_SCALE;
    end else begin : g_luma_store
      assign store = s2_valid && s2_code == OP_LDC_SCALE && s2_beat == (bank == 1);
    end

    ipr_clock_gate u_gate (
      .clk     (clk),
      .en      (store),
      .test_en (scan_en),
      .gclk    (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      for (int k = 0; k < 8; k++) begin
        if (s2_slot_valid[k]) stored[k] <= s2_slot_data[16 * k +: 16];
      end
    end

    for (genvar k = 0; k < 8; k++) begin : g_value
      assign dc_store[8 * bank + k] = stored[k];
    end
  end

  // DC of the block at S1
  always_comb begin
    if (!s1_dc_coded) begin
      dc_value = 16'd0;
    end else if (s1_dc_chroma) begin
      dc_value = dc_store[16 + 32'(s1_dc_index[2:0])];
    end else begin
      dc_value = dc_store[5'(s1_dc_index)];
    end
  end

endmodule
