// ============================================================================
// ipr_inter_buf.sv : inter sample buffer of five macroblocks
// ============================================================================

module ipr_inter_buf (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         inter_valid,
  output logic         inter_ready,
  // The stream is realigned only at a picture start
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         inter_mb_start,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         inter_pic_start,
  input  logic [127:0] inter_data,

  // Blocks in arrival order. The block taken in cycle t is in samples in
  // cycle t + 2.
  output logic         avail_hold,
  output logic         avail_take,
  input  logic         take,
  output logic [127:0] samples
);

  localparam int ENTRIES = 120;

  // --------------------------------------------------------------------------
  // Input
  // --------------------------------------------------------------------------

  // ready comes from a flop, so it leaves room for the beat in the write
  // stage and for one more transfer in the cycle ready is computed for
  logic         transfer;
  logic         aligned;
  logic         write_enable;
  logic [6:0]   write_address;
  logic [127:0] write_data;
  logic [6:0]   read_address;
  logic         read_enable;
  logic [6:0]   count;
  logic [6:0]   count_kept;

  assign transfer   = inter_valid && inter_ready;
  assign count_kept = count + 7'(write_enable);

  // A block is there in the next cycle, without or with a take in this one.
  // The take comes late in the cycle, so both are ready before it.
  assign avail_hold = count_kept != 7'd0;
  assign avail_take = count_kept > 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inter_ready   <= 1'b0;
      aligned       <= 1'b0;
      write_enable  <= 1'b0;
      write_address <= '0;
      read_address  <= '0;
      read_enable   <= 1'b0;
      count         <= '0;
    end else begin
      // After a reset, beats are dropped up to the first one of a picture
      if (transfer && inter_pic_start) begin
        aligned <= 1'b1;
      end
      write_enable <= transfer && (aligned || inter_pic_start);

      if (write_enable) begin
        write_address <= write_address == 7'(ENTRIES - 1) ? 7'd0 : write_address + 7'd1;
      end
      if (take) begin
        read_address <= read_address == 7'(ENTRIES - 1) ? 7'd0 : read_address + 7'd1;
      end

      count       <= take ? count_kept - 7'd1 : count_kept;
      read_enable <= take ? avail_take : avail_hold;
      inter_ready <= count_kept <= 7'(ENTRIES - 2);
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      write_data <= inter_data;
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  // The head block is read in every cycle, so that it is in samples two
  // cycles after it is taken
  logic [1:0][63:0] read_word;

  for (genvar half = 0; half < 2; half++) begin : g_ram
    ipr_tp_ram u_ram (
      .clk   (clk),
      .we    (write_enable),
      .waddr (write_address),
      .wdata (write_data[64 * half +: 64]),
      .re    (read_enable),
      .raddr (read_address),
      .rdata (read_word[half])
    );
  end

  always_ff @(posedge clk) begin
    samples <= read_word;
  end

endmodule
