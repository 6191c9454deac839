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
  input  logic [2:0]   inter_pic_id,
  input  logic [127:0] inter_data,

  // Blocks in arrival order. The block taken in cycle t is in samples in
  // cycle t + 2.
  output logic         avail_hold,
  output logic         avail_take,
  input  logic         take,
  output logic [127:0] samples,

  // Picture number of the oldest buffered macroblock, and its discard
  output logic         tag_valid,
  output logic [2:0]   tag,
  input  logic         drop
);

  localparam int ENTRIES   = 120;
  localparam int MB_BLOCKS = 24;
  localparam int TAGS      = 8;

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
  logic [2:0]   write_pic_id;
  logic [6:0]   read_address;
  logic         read_enable;
  logic [6:0]   count;
  logic [6:0]   count_kept;
  logic [7:0]   skip_count;
  logic         skip;
  logic         consume;

  assign transfer   = inter_valid && inter_ready;
  assign count_kept = count + 7'(write_enable);

  // Blocks of a discarded macroblock leave the head one a cycle as they
  // arrive, and no block is offered until they are gone
  assign skip    = skip_count != 8'd0 && count != 7'd0;
  assign consume = take || skip;

  // A block is there in the next cycle, without or with a take in this one.
  // The take comes late in the cycle, so both are ready before it.
  assign avail_hold = skip_count == 8'd0 && count_kept != 7'd0;
  assign avail_take = skip_count == 8'd0 && count_kept > 7'd1;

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
      if (consume) begin
        read_address <= read_address == 7'(ENTRIES - 1) ? 7'd0 : read_address + 7'd1;
      end

      count       <= consume ? count_kept - 7'd1 : count_kept;
      read_enable <= consume ? count_kept > 7'd1 : count_kept != 7'd0;
      inter_ready <= count_kept <= 7'(ENTRIES - 2);
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      write_data   <= inter_data;
      write_pic_id <= inter_pic_id;
    end
  end

  // --------------------------------------------------------------------------
  // Macroblock tags
  // --------------------------------------------------------------------------

  // Macroblocks are counted in groups of 24 blocks from the first aligned
  // beat on both sides, so tags and blocks cannot drift apart. 120 blocks
  // span at most six macroblocks.
  logic [4:0] write_block;
  logic [4:0] read_block;
  logic [2:0] tag_wr_ptr;
  logic [2:0] tag_rd_ptr;
  logic [3:0] tag_count;
  logic [2:0] tags [TAGS];
  logic       tag_push;
  logic       tag_pop;

  assign tag_push = write_enable && write_block == 5'd0;
  assign tag_pop  = drop || take && read_block == 5'(MB_BLOCKS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_block <= '0;
      read_block  <= '0;
      tag_wr_ptr  <= '0;
      tag_rd_ptr  <= '0;
      tag_count   <= '0;
      skip_count  <= '0;
    end else begin
      if (write_enable) begin
        write_block <= write_block == 5'(MB_BLOCKS - 1) ? 5'd0 : write_block + 5'd1;
      end
      if (take) begin
        read_block <= read_block == 5'(MB_BLOCKS - 1) ? 5'd0 : read_block + 5'd1;
      end
      if (tag_push) begin
        tag_wr_ptr <= tag_wr_ptr + 3'd1;
      end
      if (tag_pop) begin
        tag_rd_ptr <= tag_rd_ptr + 3'd1;
      end
      tag_count  <= tag_count + 4'(tag_push) - 4'(tag_pop);
      skip_count <= skip_count + (drop ? 8'(MB_BLOCKS) : 8'd0) - 8'(skip);
    end
  end

  always_ff @(posedge clk) begin
    if (tag_push) begin
      tags[tag_wr_ptr] <= write_pic_id;
    end
  end

  assign tag_valid = tag_count != 4'd0;
  assign tag       = tags[tag_rd_ptr];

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
