// ============================================================================
// ipr_resid_buf.sv : two macroblocks of levels in two-port macros
// ============================================================================

module ipr_resid_buf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         wr_en,
  input  logic [6:0]   wr_addr,
  input  logic [127:0] wr_data,

  // The read request comes from flops in the quantizer's issue stage
  input  logic         rd_en,
  input  logic [6:0]   rd_addr,
  output logic [127:0] rd_data
);

  // Write-port input registers
  logic         we_q;
  logic [6:0]   waddr_q;
  logic [127:0] wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      we_q <= 1'b0;
    end else begin
      we_q <= wr_en;
    end
  end

  always_ff @(posedge clk) begin
    waddr_q <= wr_addr;
  end

  ipr_gated_bank #(
    .WIDTH (128)
  ) u_wdata (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (wr_en),
    .d       (wr_data),
    .q       (wdata_q)
  );

  // Levels 0 to 3 of a beat in one macro, 4 to 7 in the other. The read
  // data is valid in the cycle after the request, and the quantizer
  // captures it in its own flops.
  ipr_tp_ram u_ram_low (
    .clk   (clk),
    .we    (we_q),
    .waddr (waddr_q),
    .wdata (wdata_q[63:0]),
    .re    (rd_en),
    .raddr (rd_addr),
    .rdata (rd_data[63:0])
  );

  ipr_tp_ram u_ram_high (
    .clk   (clk),
    .we    (we_q),
    .waddr (waddr_q),
    .wdata (wdata_q[127:64]),
    .re    (rd_en),
    .raddr (rd_addr),
    .rdata (rd_data[127:64])
  );

endmodule
