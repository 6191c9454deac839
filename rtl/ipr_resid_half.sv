// ============================================================================
// ipr_resid_half.sv : coefficient input to transformed residual blocks
// ============================================================================

module ipr_resid_half
  import ipr_pkg::*;
  import ipr_iq_pkg::*;
#(
  parameter int IQ_LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                coef_valid,
  output logic                coef_ready,
  input  logic                coef_header,
  input  logic [127:0]        coef_data,

  input  logic                start_armed,
  output logic                start_take,
  output logic                truncated_set,
  output logic                in_pic,
  output logic                mb_accepted,
  input  logic [6:0]          pic_width_m1,
  input  logic                pic_mbaff,
  input  logic [767:0]        sl4_flat,
  input  logic [1023:0]       sl8_flat,

  output logic                hq_valid,
  input  logic                hq_ready,
  output mb_info_t            hq_info,

  output logic                rf_valid,
  input  logic                rf_ready,
  output logic [4:0]          rf_block,
  output logic [16*RES_W-1:0] rf_data
);

  // ==========================================================================
  // Coefficient input and residual buffer
  // ==========================================================================

  logic         wr_en;
  logic [6:0]   wr_addr;
  logic [127:0] wr_data;
  logic         rd_en;
  logic [6:0]   rd_addr;
  logic [127:0] rd_data;
  logic         desc_push;
  logic         desc_push_slot;
  logic         desc_push_done;
  mb_desc_t     desc_push_data;
  logic         desc_done;
  logic         desc_done_slot;
  logic         mb_pop;

  ipr_coef_in u_coef_in (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .coef_valid     (coef_valid),
    .coef_ready     (coef_ready),
    .coef_header    (coef_header),
    .coef_data      (coef_data),
    .start_armed    (start_armed),
    .start_take     (start_take),
    .truncated_set  (truncated_set),
    .in_pic         (in_pic),
    .mb_accepted    (mb_accepted),
    .pic_width_m1   (pic_width_m1),
    .pic_mbaff      (pic_mbaff),
    .hq_valid       (hq_valid),
    .hq_ready       (hq_ready),
    .hq_info        (hq_info),
    .wr_en          (wr_en),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .desc_push      (desc_push),
    .desc_push_slot (desc_push_slot),
    .desc_push_done (desc_push_done),
    .desc_push_data (desc_push_data),
    .desc_done      (desc_done),
    .desc_done_slot (desc_done_slot),
    .mb_pop         (mb_pop)
  );

  ipr_resid_buf u_resid_buf (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

  // ==========================================================================
  // Quantizer and DC transforms
  // ==========================================================================

  logic                  fifo_freed;
  logic                  alloc_valid;
  logic                  alloc_four;
  logic                  alloc_zero;
  logic [4:0]            alloc_block;
  logic                  s1_valid;
  iq_op_e                s1_code;
  logic                  s1_beat;
  logic                  s1_field;
  logic [127:0]          s1_levels;
  logic [255:0]          dc_luma_f;
  logic [127:0]          dc_chroma_f;
  logic                  s2_valid;
  logic                  s2_last_pass;
  iq_op_e                s2_code;
  logic [2:0]            s2_beat;
  logic                  s2_last;
  logic                  s2_field;
  logic [RF_ENTRY_W-1:0] s2_entry;
  logic [7:0]            s2_slot_valid;
  logic [127:0]          s2_slot_data;

  ipr_iq #(
    .IQ_LANES (IQ_LANES)
  ) u_iq (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .desc_push      (desc_push),
    .desc_push_slot (desc_push_slot),
    .desc_push_done (desc_push_done),
    .desc_push_data (desc_push_data),
    .desc_done      (desc_done),
    .desc_done_slot (desc_done_slot),
    .mb_pop         (mb_pop),
    .rd_en          (rd_en),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .sl4_flat       (sl4_flat),
    .sl8_flat       (sl8_flat),
    .fifo_freed     (fifo_freed),
    .alloc_valid    (alloc_valid),
    .alloc_four     (alloc_four),
    .alloc_zero     (alloc_zero),
    .alloc_block    (alloc_block),
    .s1_valid       (s1_valid),
    .s1_code        (s1_code),
    .s1_beat        (s1_beat),
    .s1_field       (s1_field),
    .s1_levels      (s1_levels),
    .dc_luma_f      (dc_luma_f),
    .dc_chroma_f    (dc_chroma_f),
    .s2_valid       (s2_valid),
    .s2_last_pass   (s2_last_pass),
    .s2_code        (s2_code),
    .s2_beat        (s2_beat),
    .s2_last        (s2_last),
    .s2_field       (s2_field),
    .s2_entry       (s2_entry),
    .s2_slot_valid  (s2_slot_valid),
    .s2_slot_data   (s2_slot_data)
  );

  ipr_dc_xform u_dc_xform (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .s1_valid  (s1_valid),
    .s1_code   (s1_code),
    .s1_beat   (s1_beat),
    .s1_field  (s1_field),
    .s1_levels (s1_levels),
    .luma_f    (dc_luma_f),
    .chroma_f  (dc_chroma_f)
  );

  // ==========================================================================
  // Inverse transforms
  // ==========================================================================

  logic                    itx4_valid;
  logic [RF_ENTRY_W-1:0]   itx4_entry;
  logic [16*ROUNDED_W-1:0] itx4_data;
  logic                    itx8_valid;
  logic                    itx8_take;
  logic [RF_ENTRY_W-1:0]   itx8_entry;
  logic [16*ROUNDED_W-1:0] itx8_data;

  ipr_itx4 u_itx4 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .s2_valid      (s2_valid),
    .s2_last_pass  (s2_last_pass),
    .s2_code       (s2_code),
    .s2_beat       (s2_beat[0]),
    .s2_last       (s2_last),
    .s2_field      (s2_field),
    .s2_entry      (s2_entry),
    .s2_slot_valid (s2_slot_valid),
    .s2_slot_data  (s2_slot_data),
    .out_valid     (itx4_valid),
    .out_entry     (itx4_entry),
    .out_data      (itx4_data)
  );

  ipr_itx8 u_itx8 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .s2_valid      (s2_valid),
    .s2_last_pass  (s2_last_pass),
    .s2_code       (s2_code),
    .s2_beat       (s2_beat),
    .s2_last       (s2_last),
    .s2_field      (s2_field),
    .s2_entry      (s2_entry),
    .s2_slot_valid (s2_slot_valid),
    .s2_slot_data  (s2_slot_data),
    .out_valid     (itx8_valid),
    .out_take      (itx8_take),
    .out_entry     (itx8_entry),
    .out_data      (itx8_data)
  );

  // ==========================================================================
  // Residual FIFO
  // ==========================================================================

  ipr_resid_fifo u_resid_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .alloc_valid (alloc_valid),
    .alloc_four  (alloc_four),
    .alloc_zero  (alloc_zero),
    .alloc_block (alloc_block),
    .freed       (fifo_freed),
    .wr4_valid   (itx4_valid),
    .wr4_entry   (itx4_entry),
    .wr4_data    (itx4_data),
    .wr8_valid   (itx8_valid),
    .wr8_take    (itx8_take),
    .wr8_entry   (itx8_entry),
    .wr8_data    (itx8_data),
    .rf_valid    (rf_valid),
    .rf_ready    (rf_ready),
    .rf_block    (rf_block),
    .rf_data     (rf_data)
  );

endmodule
