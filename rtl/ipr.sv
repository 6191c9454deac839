// ============================================================================
// ipr.sv : top of the intra prediction and reconstruction unit
// ============================================================================

module ipr
  import ipr_pkg::*;
#(
  parameter int IQ_LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         coef_valid,
  output logic         coef_ready,
  input  logic         coef_header,
  input  logic [127:0] coef_data,

  input  logic         inter_valid,
  output logic         inter_ready,
  input  logic         inter_mb_start,
  input  logic         inter_pic_start,
  input  logic [2:0]   inter_pic_id,
  input  logic [127:0] inter_data,

  output logic         recon_valid,
  input  logic         recon_ready,
  output logic [4:0]   recon_block,
  output logic         recon_pic_start,
  output logic         recon_mb_end,
  output logic         recon_pic_end,
  output logic [127:0] recon_data,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Reset synchronizers
  logic core_rst_n;
  logic port_rst_n;

  ipr_reset_sync u_core_reset_sync (
    .clk       (clk),
    .raw_rst_n (rst_n),
    .rst_n     (core_rst_n)
  );

  ipr_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .raw_rst_n (cfg_rst_n),
    .rst_n     (port_rst_n)
  );

  // Register port
  logic        req;
  logic        req_we;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] rdata;

  ipr_reg_port u_reg_port (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (port_rst_n),
    .clk       (clk),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .req       (req),
    .req_we    (req_we),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .ack       (ack),
    .rdata     (rdata)
  );

  // Settings and scaling lists
  logic          start_armed;
  logic          start_take;
  logic          truncated_set;
  logic          inter_lost;
  logic          in_pic;
  logic          mb_accepted;
  logic          mb_done;
  logic [6:0]    pic_width_m1;
  logic          pic_mbaff;
  logic [767:0]  sl4_flat;
  logic [1023:0] sl8_flat;

  ipr_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .req            (req),
    .req_we         (req_we),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .rdata          (rdata),
    .start_take     (start_take),
    .truncated_set  (truncated_set),
    .inter_lost_set (inter_lost),
    .in_pic         (in_pic),
    .mb_accepted    (mb_accepted),
    .mb_done        (mb_done),
    .start_armed    (start_armed),
    .pic_width_m1   (pic_width_m1),
    .pic_mbaff      (pic_mbaff),
    .sl4_flat       (sl4_flat),
    .sl8_flat       (sl8_flat)
  );

  // Residual half
  logic                 hq_valid;
  logic                 hq_ready;
  mb_info_t             hq_info;
  logic                 rf_valid;
  logic                 rf_ready;
  logic [4:0]           rf_block;
  logic [16*RES_W-1:0]  rf_data;

  ipr_resid_half #(
    .IQ_LANES (IQ_LANES)
  ) u_resid_half (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready),
    .coef_header   (coef_header),
    .coef_data     (coef_data),
    .start_armed   (start_armed),
    .start_take    (start_take),
    .truncated_set (truncated_set),
    .in_pic        (in_pic),
    .mb_accepted   (mb_accepted),
    .pic_width_m1  (pic_width_m1),
    .pic_mbaff     (pic_mbaff),
    .sl4_flat      (sl4_flat),
    .sl8_flat      (sl8_flat),
    .hq_valid      (hq_valid),
    .hq_ready      (hq_ready),
    .hq_info       (hq_info),
    .rf_valid      (rf_valid),
    .rf_ready      (rf_ready),
    .rf_block      (rf_block),
    .rf_data       (rf_data)
  );

  // Reconstruction half
  ipr_recon_half u_recon_half (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .inter_valid     (inter_valid),
    .inter_ready     (inter_ready),
    .inter_mb_start  (inter_mb_start),
    .inter_pic_start (inter_pic_start),
    .inter_pic_id    (inter_pic_id),
    .inter_data      (inter_data),
    .recon_valid     (recon_valid),
    .recon_ready     (recon_ready),
    .recon_block     (recon_block),
    .recon_pic_start (recon_pic_start),
    .recon_mb_end    (recon_mb_end),
    .recon_pic_end   (recon_pic_end),
    .recon_data      (recon_data),
    .hq_valid        (hq_valid),
    .hq_ready        (hq_ready),
    .hq_info         (hq_info),
    .rf_valid        (rf_valid),
    .rf_ready        (rf_ready),
    .rf_block        (rf_block),
    .rf_data         (rf_data),
    .mb_done         (mb_done),
    .inter_lost      (inter_lost)
  );

  // Scan chains are stitched by the flow, which rewires scan_out.
  assign scan_out = 16'd0;

endmodule
