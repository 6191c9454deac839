// ============================================================================
// ipr_inter_buf.sv : inter sample buffer of five macroblocks
// ============================================================================

module ipr_inter_buf (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         inter_valid,
  output logic         inter_ready,
  input  logic         inter_mb_start,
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
  input  logic         drop,

  // Oldest macroblock cut short, and a pulse for each loss at the port
  output logic         short_head,
  output logic         lost
);

  localparam int ENTRIES   = 120;
  localparam int MB_BLOCKS = 24;
  localparam int TAGS      = 8;

  // --------------------------------------------------------------------------
  // Input
  // --------------------------------------------------------------------------

  logic         transfer;
  logic         aligned;
  logic         flagged;
  logic         accept;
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
  assign flagged    = inter_mb_start || inter_pic_start;
  assign accept     = transfer && (aligned || inter_pic_start);
  assign count_kept = count + 7'(write_enable);

  // Blocks of a discarded or cut macroblock leave the head one a cycle, and
  // no stored block is offered until they are gone. A cut macroblock is
  // taken without reading the macros.
  assign skip    = skip_count != 8'd0 && count != 7'd0;
  assign consume = take && !short_head || skip;

  // A block is there in the next cycle, without or with a take in this one.
  // The take comes late in the cycle, so both are ready before it.
  assign avail_hold = short_head || skip_count == 8'd0 && count_kept != 7'd0;
  assign avail_take = short_head || skip_count == 8'd0 && count_kept > 7'd1;

  // --------------------------------------------------------------------------
  // Macroblock framing
  // --------------------------------------------------------------------------

  // A flagged beat opens a macroblock and cuts the open one short. An
  // unflagged beat while none is open is discarded.
  logic [4:0] write_block;
  logic       write_first;
  logic       write_close;
  logic [4:0] write_length;
  logic [2:0] open_pic_id;
  logic       mb_open;
  logic       discard;

  assign mb_open = write_block != 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned     <= 1'b0;
      write_block <= '0;
      write_close <= 1'b0;
      discard     <= 1'b0;
    end else begin
      // After a reset, beats are dropped up to the first one of a picture
      if (transfer && inter_pic_start) begin
        aligned <= 1'b1;
      end
      if (accept && (flagged || mb_open)) begin
        write_block <= flagged ? 5'd1 : write_block == 5'(MB_BLOCKS - 1) ? 5'd0 : write_block + 5'd1;
      end
      write_close <= accept && (flagged ? mb_open : write_block == 5'(MB_BLOCKS - 1));
      discard     <= accept && !flagged && !mb_open;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      write_first  <= flagged;
      write_length <= flagged ? write_block : 5'(MB_BLOCKS);
      write_data   <= inter_data;
      write_pic_id <= inter_pic_id;
    end
    if (write_enable && write_first) begin
      open_pic_id <= write_pic_id;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer pointers
  // --------------------------------------------------------------------------

  logic [3:0] tag_count;
  logic [3:0] tag_count_kept;

  assign tag_count_kept = tag_count + 4'(write_close);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inter_ready   <= 1'b0;
      write_enable  <= 1'b0;
      write_address <= '0;
      read_address  <= '0;
      read_enable   <= 1'b0;
      count         <= '0;
    end else begin
      write_enable <= accept && (flagged || mb_open);

      if (write_enable) begin
        write_address <= write_address == 7'(ENTRIES - 1) ? 7'd0 : write_address + 7'd1;
      end
      if (consume) begin
        read_address <= read_address == 7'(ENTRIES - 1) ? 7'd0 : read_address + 7'd1;
      end

      count       <= consume ? count_kept - 7'd1 : count_kept;
      read_enable <= consume ? count_kept > 7'd1 : count_kept != 7'd0;

      // ready comes from a flop, so it leaves room for the beat in the write
      // stage and for one more transfer in the cycle ready is computed for.
      // Each of them can close a macroblock.
      inter_ready <= count_kept <= 7'(ENTRIES - 2) && tag_count_kept <= 4'(TAGS - 2);
    end
  end

  // --------------------------------------------------------------------------
  // Macroblock tags
  // --------------------------------------------------------------------------

  // A macroblock is entered once it is complete or cut short, so that a cut
  // one is known before it is used. Takes are counted in groups of 24 on the
  // read side, a cut macroblock included.
  logic [4:0] read_block;
  logic [2:0] tag_wr_ptr;
  logic [2:0] tag_rd_ptr;
  logic [2:0] tags    [TAGS];
  logic [4:0] lengths [TAGS];
  logic       shorts  [TAGS];
  logic       take_last;
  logic       tag_pop;
  logic       head_discard;

  assign take_last    = take && read_block == 5'(MB_BLOCKS - 1);
  assign tag_pop      = drop || take_last;
  assign head_discard = drop || take_last && short_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_block <= '0;
      tag_wr_ptr <= '0;
      tag_rd_ptr <= '0;
      tag_count  <= '0;
      skip_count <= '0;
      lost       <= 1'b0;
    end else begin
      if (take) begin
        read_block <= take_last ? 5'd0 : read_block + 5'd1;
      end
      if (write_close) begin
        tag_wr_ptr <= tag_wr_ptr + 3'd1;
      end
      if (tag_pop) begin
        tag_rd_ptr <= tag_rd_ptr + 3'd1;
      end
      tag_count  <= tag_count_kept - 4'(tag_pop);
      skip_count <= skip_count + (head_discard ? 8'(lengths[tag_rd_ptr]) : 8'd0) - 8'(skip);
      lost       <= discard || take_last && short_head;
    end
  end

  always_ff @(posedge clk) begin
    if (write_close) begin
      tags[tag_wr_ptr]    <= open_pic_id;
      lengths[tag_wr_ptr] <= write_length;
      shorts[tag_wr_ptr]  <= write_first;
    end
  end

  assign tag_valid  = tag_count != 4'd0;
  assign tag        = tags[tag_rd_ptr];
  assign short_head = tag_valid && shorts[tag_rd_ptr];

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
