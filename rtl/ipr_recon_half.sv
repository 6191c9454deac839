// ============================================================================
// ipr_recon_half.sv : reconstruction half of ipr
// ============================================================================

module ipr_recon_half
  import ipr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                inter_valid,
  output logic                inter_ready,
  input  logic                inter_mb_start,
  input  logic                inter_pic_start,
  input  logic [2:0]          inter_pic_id,
  input  logic [127:0]        inter_data,

  output logic                recon_valid,
  input  logic                recon_ready,
  output logic [4:0]          recon_block,
  output logic                recon_pic_start,
  output logic                recon_mb_end,
  output logic                recon_pic_end,
  output logic [127:0]        recon_data,

  input  logic                hq_valid,
  output logic                hq_ready,
  input  mb_info_t            hq_info,

  input  logic                rf_valid,
  output logic                rf_ready,
  input  logic [4:0]          rf_block,
  input  logic [16*RES_W-1:0] rf_data,

  output logic                mb_done,
  output logic                inter_lost
);

  localparam int CREDITS = 6;

  // Scheduler
  logic       inter_avail_hold;
  logic       inter_avail_take;
  logic       inter_take;
  logic       inter_tag_valid;
  logic [2:0] inter_tag;
  logic       inter_drop;
  logic       inter_short;
  logic       sched_lost;
  logic       buffer_lost;
  logic       above_prepare;
  logic [6:0] above_prepare_column;
  logic       above_prepare_row30;
  logic       above_busy;
  logic       above_write;
  logic [6:0] above_write_column;
  logic       above_write_row30;
  logic       mb_start;
  logic       setup_valid;
  logic [1:0] setup_comp;
  logic       candidate_ready;
  logic       issue;
  logic [4:0] issue_block;
  logic [4:0] field_block;
  logic       issue_intra;
  logic       issue_inter;
  logic       issue_mb_end;
  logic       issue_pic_start;
  logic       issue_pic_end;
  logic       write_valid;
  logic [4:0] write_block;
  logic       write_mb_end;
  logic [7:0] write_samples [16];
  logic       out_taken;

  ipr_sched #(
    .CREDITS (CREDITS)
  ) u_sched (
    .clk                  (clk),
    .rst_n                (rst_n),
    .hq_valid             (hq_valid),
    .hq_ready             (hq_ready),
    .hq_info              (hq_info),
    .rf_valid             (rf_valid),
    .rf_ready             (rf_ready),
    .rf_block             (rf_block),
    .inter_avail_hold     (inter_avail_hold),
    .inter_avail_take     (inter_avail_take),
    .inter_take           (inter_take),
    .inter_tag_valid      (inter_tag_valid),
    .inter_tag            (inter_tag),
    .inter_drop           (inter_drop),
    .inter_lost           (sched_lost),
    .above_prepare        (above_prepare),
    .above_prepare_column (above_prepare_column),
    .above_prepare_row30  (above_prepare_row30),
    .above_busy           (above_busy),
    .above_write          (above_write),
    .above_write_column   (above_write_column),
    .above_write_row30    (above_write_row30),
    .mb_start             (mb_start),
    .setup_valid          (setup_valid),
    .setup_comp           (setup_comp),
    .candidate_ready      (candidate_ready),
    .issue                (issue),
    .issue_block          (issue_block),
    .field_block          (field_block),
    .issue_intra          (issue_intra),
    .issue_inter          (issue_inter),
    .issue_mb_end         (issue_mb_end),
    .issue_pic_start      (issue_pic_start),
    .issue_pic_end        (issue_pic_end),
    .write_valid          (write_valid),
    .write_block          (write_block),
    .write_mb_end         (write_mb_end),
    .out_taken            (out_taken)
  );

  // Above-row memory
  logic [7:0] above_y30  [16];
  logic [7:0] above_y31  [16];
  logic [7:0] above_cb30 [8];
  logic [7:0] above_cb31 [8];
  logic [7:0] above_cr30 [8];
  logic [7:0] above_cr31 [8];
  logic [7:0] right_y30  [8];
  logic [7:0] right_y31  [8];
  logic [7:0] corner_y30;
  logic [7:0] corner_y31;
  logic [7:0] corner_cb30;
  logic [7:0] corner_cb31;
  logic [7:0] corner_cr30;
  logic [7:0] corner_cr31;
  logic [7:0] row31_y  [16];
  logic [7:0] row31_cb [8];
  logic [7:0] row31_cr [8];
  logic [7:0] row30_y  [16];
  logic [7:0] row30_cb [8];
  logic [7:0] row30_cr [8];

  ipr_above_mem u_above_mem (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .prepare        (above_prepare),
    .prepare_column (above_prepare_column),
    .prepare_row30  (above_prepare_row30),
    .busy           (above_busy),
    .write          (above_write),
    .write_column   (above_write_column),
    .write_row30    (above_write_row30),
    .row31_y        (row31_y),
    .row31_cb       (row31_cb),
    .row31_cr       (row31_cr),
    .row30_y        (row30_y),
    .row30_cb       (row30_cb),
    .row30_cr       (row30_cr),
    .above_y30      (above_y30),
    .above_y31      (above_y31),
    .above_cb30     (above_cb30),
    .above_cb31     (above_cb31),
    .above_cr30     (above_cr30),
    .above_cr31     (above_cr31),
    .right_y30      (right_y30),
    .right_y31      (right_y31),
    .corner_y30     (corner_y30),
    .corner_y31     (corner_y31),
    .corner_cb30    (corner_cb30),
    .corner_cb31    (corner_cb31),
    .corner_cr30    (corner_cr30),
    .corner_cr31    (corner_cr31)
  );

  // Neighbor network
  logic [7:0] setup_left  [16];
  logic [7:0] setup_above [16];
  logic [7:0] setup_corner;
  logic       setup_av_left;
  logic       setup_av_above;
  logic       setup_av_corner;
  logic       blk_valid;
  logic [1:0] blk_comp;
  logic [1:0] blk_size;
  logic [3:0] blk_mode;
  logic [1:0] blk_x;
  logic [1:0] blk_y;
  logic [7:0] nb_left  [8];
  logic [7:0] nb_above [16];
  logic [7:0] nb_corner;
  logic       av_left;
  logic       av_above;
  logic       av_above_right;
  logic       av_corner;

  ipr_neighbor u_neighbor (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .mb_start        (mb_start),
    .mb_info         (hq_info),
    .above_y30       (above_y30),
    .above_y31       (above_y31),
    .above_cb30      (above_cb30),
    .above_cb31      (above_cb31),
    .above_cr30      (above_cr30),
    .above_cr31      (above_cr31),
    .right_y30       (right_y30),
    .right_y31       (right_y31),
    .corner_y30      (corner_y30),
    .corner_y31      (corner_y31),
    .corner_cb30     (corner_cb30),
    .corner_cb31     (corner_cb31),
    .corner_cr30     (corner_cr30),
    .corner_cr31     (corner_cr31),
    .setup_comp      (setup_comp),
    .setup_left      (setup_left),
    .setup_above     (setup_above),
    .setup_corner    (setup_corner),
    .setup_av_left   (setup_av_left),
    .setup_av_above  (setup_av_above),
    .setup_av_corner (setup_av_corner),
    .candidate_ready (candidate_ready),
    .issue           (issue),
    .issue_block     (issue_block),
    .field_block     (field_block),
    .blk_valid       (blk_valid),
    .blk_comp        (blk_comp),
    .blk_size        (blk_size),
    .blk_mode        (blk_mode),
    .blk_x           (blk_x),
    .blk_y           (blk_y),
    .nb_left         (nb_left),
    .nb_above        (nb_above),
    .nb_corner       (nb_corner),
    .av_left         (av_left),
    .av_above        (av_above),
    .av_above_right  (av_above_right),
    .av_corner       (av_corner),
    .write_valid     (write_valid),
    .write_block     (write_block),
    .write_samples   (write_samples),
    .row31_y         (row31_y),
    .row31_cb        (row31_cb),
    .row31_cr        (row31_cr),
    .row30_y         (row30_y),
    .row30_cb        (row30_cb),
    .row30_cr        (row30_cr)
  );

  // Intra predictor. The pipeline carries its own valid bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic       pred_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0] pred [16];

  ipr_intra_pred u_intra_pred (
    .clk             (clk),
    .setup_valid     (setup_valid),
    .setup_comp      (setup_comp),
    .setup_left      (setup_left),
    .setup_above     (setup_above),
    .setup_corner    (setup_corner),
    .setup_av_left   (setup_av_left),
    .setup_av_above  (setup_av_above),
    .setup_av_corner (setup_av_corner),
    .blk_valid       (blk_valid),
    .blk_comp        (blk_comp),
    .blk_size        (blk_size),
    .blk_mode        (blk_mode),
    .blk_x           (blk_x),
    .blk_y           (blk_y),
    .nb_left         (nb_left),
    .nb_above        (nb_above),
    .nb_corner       (nb_corner),
    .av_left         (av_left),
    .av_above        (av_above),
    .av_above_right  (av_above_right),
    .av_corner       (av_corner),
    .pred_valid      (pred_valid),
    .pred            (pred)
  );

  // Inter buffer. A macroblock cut short is rebuilt with inter samples of 0.
  logic [127:0] inter_samples;
  logic         recon_inter;

  ipr_inter_buf u_inter_buf (
    .clk             (clk),
    .rst_n           (rst_n),
    .inter_valid     (inter_valid),
    .inter_ready     (inter_ready),
    .inter_mb_start  (inter_mb_start),
    .inter_pic_start (inter_pic_start),
    .inter_pic_id    (inter_pic_id),
    .inter_data      (inter_data),
    .avail_hold      (inter_avail_hold),
    .avail_take      (inter_avail_take),
    .take            (inter_take),
    .samples         (inter_samples),
    .tag_valid       (inter_tag_valid),
    .tag             (inter_tag),
    .drop            (inter_drop),
    .short_head      (inter_short),
    .lost            (buffer_lost)
  );

  assign inter_lost  = sched_lost || buffer_lost;
  assign recon_inter = issue_inter && !inter_short;

  // Reconstruction
  ipr_recon #(
    .CREDITS (CREDITS)
  ) u_recon (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .issue           (issue),
    .issue_block     (issue_block),
    .issue_intra     (issue_intra),
    .issue_inter     (recon_inter),
    .issue_mb_end    (issue_mb_end),
    .issue_pic_start (issue_pic_start),
    .issue_pic_end   (issue_pic_end),
    .issue_residual  (rf_data),
    .pred            (pred),
    .inter_samples   (inter_samples),
    .write_valid     (write_valid),
    .write_block     (write_block),
    .write_mb_end    (write_mb_end),
    .write_samples   (write_samples),
    .recon_valid     (recon_valid),
    .recon_ready     (recon_ready),
    .recon_block     (recon_block),
    .recon_pic_start (recon_pic_start),
    .recon_mb_end    (recon_mb_end),
    .recon_pic_end   (recon_pic_end),
    .recon_data      (recon_data),
    .out_taken       (out_taken),
    .mb_done         (mb_done)
  );

endmodule
