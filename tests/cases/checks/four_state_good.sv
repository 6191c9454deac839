// ============================================================================
// four_state_good.sv : small ipr whose control outputs are reset
// ============================================================================

module ipr (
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
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);
  logic core_stage1, core_stage2, port_stage1, port_stage2;
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) {core_stage2, core_stage1} <= 2'b00;
    else {core_stage2, core_stage1} <= {core_stage1, 1'b1};
  always_ff @(posedge cfg_clk or negedge cfg_rst_n)
    if (!cfg_rst_n) {port_stage2, port_stage1} <= 2'b00;
    else {port_stage2, port_stage1} <= {port_stage1, 1'b1};
  always_ff @(posedge clk) begin
    if (!core_stage2) begin
      coef_ready <= 1'b0;
      inter_ready <= 1'b0;
      recon_valid <= 1'b0;
      recon_pic_start <= 1'b0;
      recon_mb_end <= 1'b0;
      recon_pic_end <= 1'b0;
    end else begin
      coef_ready <= 1'b1;
      inter_ready <= !inter_valid;
      recon_valid <= coef_valid & recon_ready;
      recon_pic_start <= inter_pic_id[0] & recon_valid;
      recon_mb_end <= coef_header & recon_valid;
      recon_pic_end <= inter_pic_start & recon_valid;
    end
  end
  always_ff @(posedge clk) begin
    recon_block <= coef_data[4:0];
    recon_data <= inter_data ^ coef_data;
  end
  always_ff @(posedge cfg_clk) begin
    if (!port_stage2) reg_ack <= 1'b0;
    else reg_ack <= reg_req;
    reg_rdata <= reg_wdata ^ {24'd0, reg_addr} ^ {31'd0, reg_we};
  end
  assign scan_out = scan_in & {16{scan_en}} & 16'h0000;
endmodule
