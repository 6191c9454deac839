// ============================================================================
// ipr_sched.sv : block issue, setup timing and output credits
// ============================================================================

module ipr_sched
  import ipr_pkg::*;
#(
  parameter int CREDITS = 6
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       hq_valid,
  output logic       hq_ready,
  // Modes and availability are the neighbor network's
  /* verilator lint_off UNUSEDSIGNAL */
  input  mb_info_t   hq_info,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic       rf_valid,
  output logic       rf_ready,
  input  logic [4:0] rf_block,

  // Inter blocks in the next cycle, without and with a take in this one
  input  logic       inter_avail_hold,
  input  logic       inter_avail_take,
  output logic       inter_take,

  // Picture number of the oldest buffered inter macroblock
  input  logic       inter_tag_valid,
  input  logic [2:0] inter_tag,
  output logic       inter_drop,
  output logic       inter_lost,

  output logic       above_prepare,
  output logic [6:0] above_prepare_column,
  output logic       above_prepare_row30,
  input  logic       above_busy,
  output logic       above_write,
  output logic [6:0] above_write_column,
  output logic       above_write_row30,

  output logic       mb_start,
  output logic       setup_valid,
  output logic [1:0] setup_comp,

  output logic       candidate_ready,
  output logic       issue,
  output logic [4:0] issue_block,
  output logic [4:0] field_block,
  output logic       issue_intra,
  output logic       issue_inter,
  output logic       issue_mb_end,
  output logic       issue_pic_start,
  output logic       issue_pic_end,

  input  logic       write_valid,
  input  logic [4:0] write_block,
  input  logic       write_mb_end,
  input  logic       out_taken
);

  localparam int CREDIT_W = $clog2(CREDITS + 1);

  // Luma blocks whose edges a block reads before it may issue. Quadrants 1 to
  // 3 of an 8x8 block have none, because they reuse the neighbor samples that
  // quadrant 0 selected.
  function automatic logic [15:0] block_bit(input logic [1:0] x, input logic [1:0] y);
    return 16'd1 << {y[1], x[1], y[0], x[0]};
  endfunction

  function automatic logic [15:0] depends_on(input logic [2:0] kind, input logic [4:0] block);
    logic [15:0] mask;
    logic [1:0]  x;
    logic [1:0]  y;
    mask = '0;
    x = {block[2], block[0]};
    y = {block[3], block[1]};
    if (!block[4] && kind == KIND_I4X4) begin
      if (x != 2'd0) begin
        mask |= block_bit(x - 2'd1, y);
      end
      if (y != 2'd0) begin
        mask |= block_bit(x, y - 2'd1);
      end
      if (x != 2'd0 && y != 2'd0) begin
        mask |= block_bit(x - 2'd1, y - 2'd1);
      end
      // Blocks 3 and 11 are decoded before their above-right block
      if (y != 2'd0 && x != 2'd3 && block != 5'd3 && block != 5'd11) begin
        mask |= block_bit(x + 2'd1, y - 2'd1);
      end
    end
    if (!block[4] && kind == KIND_I8X8 && block[1:0] == 2'd0) begin
      case (block[3:2])
        2'd1:    mask = 16'h000a;
        2'd2:    mask = 16'h00cc;
        2'd3:    mask = 16'h0ac8;
        default: mask = '0;
      endcase
    end
    return mask;
  endfunction

  // A block may issue four cycles after the setup of its component. Intra
  // 16x16 sets up luma, Cb and Cr in cycles 1 to 3 after the start, the other
  // intra kinds only Cb and Cr in cycles 1 and 2.
  function automatic logic [2:0] ready_age(input logic [2:0] kind, input logic chroma, input logic cr);
    if (kind == KIND_I16) begin
      return !chroma ? 3'd5 : cr ? 3'd7 : 3'd6;
    end
    if ((kind == KIND_I4X4 || kind == KIND_I8X8) && chroma) begin
      return cr ? 3'd6 : 3'd5;
    end
    return 3'd1;
  endfunction

  // --------------------------------------------------------------------------
  // Current macroblock
  // --------------------------------------------------------------------------

  logic              active;
  logic              mb_idle;
  logic [2:0]        kind;
  logic              mbaff;
  logic              bottom;
  logic              pic_first;
  logic              pic_last;
  logic              take_inter;
  logic [6:0]        column;
  logic [4:0]        slot;
  logic [15:0]       done;
  logic [2:0]        age;
  logic [CREDIT_W-1:0] credits;
  logic [15:0]       candidate_deps;
  logic              prepared;

  logic kind_intra;
  logic kind_i16;

  assign kind_intra = kind == KIND_I4X4 || kind == KIND_I8X8 || kind == KIND_I16;
  assign kind_i16   = kind == KIND_I16;

  // Luma write-back. Blocks are written back in issue order, so the block
  // that ends the macroblock (write_mb_end) is the last of its 24.
  logic [15:0] written;
  logic [15:0] done_next;

  assign written   = write_valid && !write_block[4] ? 16'd1 << write_block[3:0] : '0;
  assign done_next = done | written;

  // --------------------------------------------------------------------------
  // Macroblock start
  // --------------------------------------------------------------------------

  // The head of the header queue is copied into flops in every cycle. A start
  // waits until the head has stayed for a cycle, so that it is decided from
  // these flops alone. The neighbor network keeps its own copies the same way.
  logic       head_stable;
  logic [2:0] head_kind;
  logic       head_inter;
  logic       head_mbaff;
  logic       head_bottom;
  logic       head_pic_first;
  logic       head_pic_last;
  logic [2:0] head_pic_id;
  logic [6:0] head_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_stable <= 1'b0;
    end else begin
      head_stable <= hq_valid && !mb_start;
    end
  end

  always_ff @(posedge clk) begin
    head_kind      <= hq_info.kind;
    head_inter     <= hq_info.kind == KIND_INTER || hq_info.kind == KIND_SKIP;
    head_mbaff     <= hq_info.mbaff;
    head_bottom    <= hq_info.bottom;
    head_pic_first <= hq_info.pic_first;
    head_pic_last  <= hq_info.pic_last;
    head_pic_id    <= hq_info.pic_id;
    head_column    <= hq_info.column;
  end

  // Picture pairing of inter macroblocks
  // The head's picture number and the oldest buffered tag are compared a
  // cycle ahead, so that a start and a discard read flops only. The result
  // counts only after the head has stayed for two cycles and no discard was
  // made in the last one, because either changes what is compared.
  logic [2:0] pair_distance;
  logic       pair_settled;
  logic       pair_use;
  logic       pair_lost;
  logic       pair_drop;

  assign pair_distance = inter_tag - head_pic_id;
  assign pair_settled  = head_stable && !mb_start && !inter_drop && inter_tag_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_use  <= 1'b0;
      pair_lost <= 1'b0;
      pair_drop <= 1'b0;
    end else begin
      pair_use  <= pair_settled && pair_distance == 3'd0;
      pair_lost <= pair_settled && pair_distance >= 3'd1 && pair_distance <= 3'd3;
      pair_drop <= pair_settled && pair_distance >= 3'd4;
    end
  end

  // A pair's first macroblock waits for its above-row columns
  logic head_first;
  logic next_first;

  assign head_first = !head_mbaff || !head_bottom;
  assign mb_start   = mb_idle && head_stable && (!head_first || prepared && !above_busy) &&
                      (!head_inter || pair_use || pair_lost);
  assign hq_ready   = mb_start;

  // An inter macroblock of an earlier picture at the buffer head is dropped
  // only between macroblocks, when no block of the head is taken
  assign inter_drop = mb_idle && head_stable && head_inter && pair_drop;

  // A row start reads columns 0 and 1, which the last pair may just have written
  assign next_first           = !hq_info.mbaff || !hq_info.bottom;
  assign above_prepare        = hq_valid && next_first && !prepared && (hq_info.column != 7'd0 || mb_idle);
  assign above_prepare_column = hq_info.column;
  assign above_prepare_row30  = hq_info.mbaff;

  // The pair's column is written once its last block has been written back
  assign above_write        = write_mb_end && (!mbaff || bottom);
  assign above_write_column = column;
  assign above_write_row30  = mbaff;

  // --------------------------------------------------------------------------
  // Setup and issue
  // --------------------------------------------------------------------------

  logic [2:0] age_next;
  logic       intra_next;
  logic       i16_next;

  assign age_next   = mb_start ? 3'd1 : age == 3'd7 ? age : age + 3'd1;
  assign intra_next = mb_start ? head_kind == KIND_I4X4 || head_kind == KIND_I8X8 || head_kind == KIND_I16
                               : kind_intra;
  assign i16_next   = mb_start ? head_kind == KIND_I16 : kind_i16;

  // The residual is the last condition of an issue, and it comes straight
  // from the residual FIFO's flops. Every other condition is settled a cycle
  // ahead into candidate_ready.
  assign issue = rf_valid && candidate_ready;

  assign rf_ready        = issue;
  assign inter_take      = issue && take_inter;
  assign issue_intra     = kind_intra;
  assign issue_inter     = take_inter;
  assign issue_mb_end    = slot == 5'd23;
  assign issue_pic_start = slot == 5'd0 && pic_first;
  assign issue_pic_end   = slot == 5'd23 && pic_last;

  // Next candidate in processing order
  logic [4:0] next_slot;
  logic [4:0] next_block;
  logic [15:0] next_deps;

  assign next_slot  = slot + 5'd1;
  assign next_block = proc_block(kind, next_slot == 5'd24 ? 5'd0 : next_slot);
  assign next_deps  = depends_on(kind, next_block);

  // Readiness in the next cycle after a start, after an issue, and when the
  // candidate stays. A start and an issue never meet, because a start waits
  // for every block of the last macroblock to be written back.
  logic [CREDIT_W:0] credits_kept;
  logic              ready_after_start;
  logic              ready_after_issue;
  logic              ready_kept;

  assign credits_kept = (CREDIT_W + 1)'(credits) + (CREDIT_W + 1)'(out_taken);

  assign ready_after_start = head_kind != KIND_I16 && credits_kept != '0 &&
                             (!head_inter || pair_lost || inter_avail_hold);

  assign ready_after_issue = slot != 5'd23 && credits_kept > (CREDIT_W + 1)'(1) &&
                             (next_deps & ~done_next) == '0 &&
                             age_next >= ready_age(kind, next_block[4], next_block[2]) &&
                             (!take_inter || inter_avail_take);

  assign ready_kept = active && slot != 5'd24 && credits_kept != '0 &&
                      (candidate_deps & ~done_next) == '0 &&
                      age_next >= ready_age(kind, issue_block[4], issue_block[2]) &&
                      (!take_inter || inter_avail_hold);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active          <= 1'b0;
      mb_idle         <= 1'b1;
      kind            <= KIND_SKIP;
      mbaff           <= 1'b0;
      bottom          <= 1'b0;
      pic_first       <= 1'b0;
      pic_last        <= 1'b0;
      take_inter      <= 1'b0;
      inter_lost      <= 1'b0;
      column          <= '0;
      slot            <= '0;
      done            <= '0;
      age             <= '0;
      setup_valid     <= 1'b0;
      setup_comp      <= '0;
      credits         <= CREDIT_W'(CREDITS);
      candidate_deps  <= '0;
      candidate_ready <= 1'b0;
      prepared        <= 1'b0;
    end else begin
      credits <= credits - CREDIT_W'(issue) + CREDIT_W'(out_taken);

      inter_lost <= mb_start && head_inter && pair_lost;

      if (above_prepare) begin
        prepared <= 1'b1;
      end

      age         <= age_next;
      setup_valid <= intra_next && (age_next == 3'd1 || age_next == 3'd2 || i16_next && age_next == 3'd3);
      setup_comp  <= i16_next ? 2'(age_next - 3'd1) : 2'(age_next);

      done <= done_next;

      if (write_mb_end) begin
        mb_idle <= 1'b1;
      end

      candidate_ready <= mb_start ? ready_after_start : issue ? ready_after_issue : ready_kept;

      if (issue) begin
        slot           <= next_slot;
        candidate_deps <= next_deps;
      end

      if (mb_start) begin
        active         <= 1'b1;
        mb_idle        <= 1'b0;
        kind           <= head_kind;
        mbaff          <= head_mbaff;
        bottom         <= head_bottom;
        pic_first      <= head_pic_first;
        pic_last       <= head_pic_last;
        take_inter     <= head_inter && !pair_lost;
        column         <= head_column;
        slot           <= '0;
        done           <= '0;
        candidate_deps <= '0;
        prepared       <= 1'b0;
      end
    end
  end

  // The candidate is held twice, in issue_block for the sample select and
  // this scheduler and in field_block for the block fields, so that the
  // fields stay off the select's fanout. The keep attribute stops synthesis
  // from merging the copies.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_block <= '0;
    end else if (mb_start) begin
      issue_block <= proc_block(head_kind, 5'd0);
    end else if (issue) begin
      issue_block <= next_block;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_block <= '0;
    end else if (mb_start) begin
      field_block <= proc_block(head_kind, 5'd0);
    end else if (issue) begin
      field_block <= next_block;
    end
  end

  // The residual FIFO holds the blocks in the same processing order
  always_ff @(posedge clk) begin
    if (rst_n && issue) begin
      assert (rf_block == issue_block);
    end
  end

endmodule
