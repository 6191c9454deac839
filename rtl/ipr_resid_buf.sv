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

  input  logic         rd_en,
  input  logic [6:0]   rd_addr,
  output logic [127:0] rd_data
);

  // Macro input registers
  logic         we_q;
  logic [6:0]   waddr_q;
  logic [127:0] wdata_q;
  logic         re_q;
  logic [6:0]   raddr_q;
  logic         capture_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      we_q      <= 1'b0;
      re_q      <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      we_q      <= wr_en;
      re_q      <= rd_en;
      capture_q <= re_q;
    end
  end

  always_ff @(posedge clk) begin
    waddr_q <= wr_addr;
    raddr_q <= rd_addr;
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

  // Levels 0 to 3 of a beat in one macro, 4 to 7 in the other
  logic [63:0] rdata_low;
  logic [63:0] rdata_high;

  ipr_tp_ram u_ram_low (
    .clk   (clk),
    .we    (we_q),
    .waddr (waddr_q),
    .wdata (wdata_q[63:0]),
    .re    (re_q),
    .raddr (raddr_q),
    .rdata (rdata_low)
  );

  ipr_tp_ram u_ram_high (
    .clk   (clk),
    .we    (we_q),
    .waddr (waddr_q),
    .wdata (wdata_q[127:64]),
    .re    (re_q),
    .raddr (raddr_q),
    .rdata (rdata_high)
  );

  // Read capture, straight from the macro outputs
  ipr_gated_bank #(
    .WIDTH (128)
  ) u_capture (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (capture_q),
    .d       ({rdata_high, rdata_low}),
    .q       (rd_data)
  );

endmodule
