// ============================================================================
// ipr_iq_seq.sv : issue order of quantizer operations
// ============================================================================

module ipr_iq_seq
  import ipr_pkg::*;
  import ipr_iq_pkg::*;
#(
  parameter int PASSES = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  mb_valid,
  input  mb_desc_t              mb_desc,
  input  logic                  mb_slot,
  output logic                  mb_pop,

  output logic                  rd_en,
  output logic [6:0]            rd_addr,

  input  logic [RF_ENTRY_W:0]   fifo_free,
  input  logic [RF_ENTRY_W-1:0] fifo_tail,
  output logic                  alloc_valid,
  output logic                  alloc_four,
  output logic                  alloc_zero,
  output logic [4:0]            alloc_block,

  output logic                  op_valid,
  output logic                  op_pass,
  output iq_op_t                op
);

  // Prologue steps, then the 24 block slots
  // The chroma DC read sits between the luma DC reads, so that its transform
  // falls in a cycle free of the two luma passes it shares adders with.
  localparam logic [1:0] STEP_LDC_A  = 2'd0;
  localparam logic [1:0] STEP_CDC_R  = 2'd1;
  localparam logic [1:0] STEP_LDC_B  = 2'd2;
  localparam logic [1:0] STEP_BLOCKS = 2'd3;

  logic [1:0] step_q;
  logic [4:0] slot_q;
  logic [2:0] beat_q;
  logic [1:0] wait_dc_luma;
  logic [1:0] wait_dc_chroma;
  logic [1:0] cooldown;

  logic       op_valid_q;
  logic       op_pass_q;
  iq_op_t     op_q;
  logic       hold;

  // Only lane operations take more than one pass; PCM samples bypass the lanes
  assign hold = op_valid_q && uses_lanes(op_q.code) && op_q.code != OP_PCM &&
                (32'(op_pass_q) != PASSES - 1);

  // ==========================================================================
  // Macroblock decode
  // ==========================================================================

  logic [2:0] kind;
  logic       intra;
  logic       has_chroma;
  logic       need_ldc;
  logic       need_cdc;
  logic [3:0] applies;
  logic [1:0] step;

  assign kind       = mb_desc.kind;
  assign intra      = kind == KIND_I4X4 || kind == KIND_I8X8 || kind == KIND_I16;
  assign has_chroma = intra || kind == KIND_INTER;
  assign need_ldc   = kind == KIND_I16 && mb_desc.mask[CBP_LUMA_DC];
  assign need_cdc   = has_chroma && mb_desc.mask[CBP_CHROMA_DC];
  assign applies    = {1'b1, need_ldc, need_cdc, need_ldc};

  always_comb begin
    step = STEP_BLOCKS;
    for (int s = 3; s >= 0; s--) begin
      if (applies[s] && 2'(s) >= step_q) step = 2'(s);
    end
  end

  // ==========================================================================
  // Block decode
  // ==========================================================================

  logic [4:0] block;
  logic       luma;
  logic [2:0] chroma_index;
  logic       t8;
  logic       coded;
  logic       dc_sub;
  logic       dc_coded;
  logic       is_zero;
  logic       is_pcm;
  logic       is_ac8;
  logic       last_beat;

  assign block        = proc_block(kind, slot_q);
  assign luma         = !block[4];
  assign chroma_index = block[2:0];
  assign t8           = luma && (kind == KIND_I8X8 || (kind == KIND_INTER && mb_desc.t8x8));
  assign dc_sub       = (kind == KIND_I16 && luma) || (!luma && has_chroma);
  assign dc_coded     = luma ? mb_desc.mask[CBP_LUMA_DC] : mb_desc.mask[CBP_CHROMA_DC];
  assign is_pcm       = kind == KIND_PCM;

  always_comb begin
    if (!luma) begin
      coded = mb_desc.mask[CBP_CHROMA_AC + 32'(chroma_index)];
    end else if (t8) begin
      coded = mb_desc.mask[CBP_LUMA + 32'({block[3:2], 2'b00})];
    end else begin
      coded = mb_desc.mask[CBP_LUMA + 32'(block[3:0])];
    end
  end

  assign is_zero   = !is_pcm && (!has_chroma || (!coded && !(dc_sub && dc_coded)));
  assign is_ac8    = !is_zero && t8;
  assign last_beat = is_ac8 ? beat_q == 3'd7 : beat_q[0];

  // ==========================================================================
  // Issue decision
  // ==========================================================================

  logic   issue;
  logic   take_zero;
  logic   mb_end;
  logic   advance;
  iq_op_t next_op;
  logic   next_rd;
  logic   ready;

  always_comb begin
    next_op          = '0;
    next_op.field    = mb_desc.field;
    next_op.qp_lo    = mb_desc.qp_y;
    next_op.qp_hi    = mb_desc.qp_y;
    next_op.beat     = beat_q;
    next_op.entry    = fifo_tail;
    next_rd          = 1'b0;
    rd_addr          = {mb_slot, 6'd0};
    ready            = 1'b1;
    take_zero        = 1'b0;

    case (step)
      STEP_LDC_A: begin
        next_op.code = OP_LDC_READ;
        next_op.beat = 3'd0;
        next_rd      = 1'b1;
        rd_addr      = {mb_slot, 6'd48};
      end
      STEP_LDC_B: begin
        next_op.code = OP_LDC_READ;
        next_op.beat = 3'd1;
        next_op.last = 1'b1;
        next_rd      = 1'b1;
        rd_addr      = {mb_slot, 6'd49};
      end
      STEP_CDC_R: begin
        next_op.code = OP_CDC_READ;
        next_op.beat = 3'd0;
        next_op.last = 1'b1;
        next_rd      = 1'b1;
        rd_addr      = {mb_slot, 6'd50};
      end
      default: begin
        next_op.code      = is_pcm ? OP_PCM : (is_ac8 ? OP_AC8 : OP_AC4);
        next_op.last      = last_beat;
        next_op.coded     = coded || is_pcm;
        next_op.dc_sub    = dc_sub && !is_pcm;
        next_op.dc_coded  = dc_coded;
        next_op.dc_chroma = !luma;
        next_op.dc_index  = luma ? {block[3], block[1], block[2], block[0]} : {1'b0, chroma_index};
        if (luma) begin
          next_op.list = is_ac8 ? (intra ? 3'd0 : 3'd1) : (intra ? 3'd0 : 3'd3);
        end else if (!chroma_index[2]) begin
          next_op.list  = intra ? 3'd1 : 3'd4;
          next_op.qp_lo = mb_desc.qp_cb;
          next_op.qp_hi = mb_desc.qp_cb;
        end else begin
          next_op.list  = intra ? 3'd2 : 3'd5;
          next_op.qp_lo = mb_desc.qp_cr;
          next_op.qp_hi = mb_desc.qp_cr;
        end
        next_rd = next_op.coded;
        rd_addr = {mb_slot, 6'({block, 1'b0}) + 6'(beat_q)};

        if (is_zero) begin
          take_zero = 1'b1;
          ready     = fifo_free != '0;
        end else begin
          if (is_ac8 && beat_q == 3'd0 && cooldown != 2'd0) ready = 1'b0;
          if (dc_sub && dc_coded && beat_q == 3'd0) begin
            if (luma && wait_dc_luma != 2'd0) ready = 1'b0;
            if (!luma && wait_dc_chroma != 2'd0) ready = 1'b0;
          end
          if (last_beat && fifo_free < (is_ac8 ? (RF_ENTRY_W+1)'(4) : (RF_ENTRY_W+1)'(1))) begin
            ready = 1'b0;
          end
        end
      end
    endcase
  end

  assign advance = mb_valid && !hold && ready;
  assign issue   = advance && !take_zero;
  assign mb_end  = advance && step == STEP_BLOCKS &&
                   (take_zero || last_beat) &&
                   (32'(slot_q) + (is_ac8 ? 4 : 1) == 24);

  assign rd_en       = issue && next_rd;
  assign mb_pop      = mb_end;
  assign alloc_valid = advance && step == STEP_BLOCKS && (take_zero || last_beat);
  assign alloc_four  = is_ac8;
  assign alloc_zero  = take_zero;
  assign alloc_block = block;

  // ==========================================================================
  // State
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q         <= STEP_LDC_A;
      slot_q         <= 5'd0;
      beat_q         <= 3'd0;
      wait_dc_luma   <= 2'd0;
      wait_dc_chroma <= 2'd0;
      cooldown       <= 2'd0;
      op_valid_q     <= 1'b0;
      op_pass_q      <= 1'b0;
    end else begin
      if (wait_dc_luma != 2'd0) wait_dc_luma <= wait_dc_luma - 2'd1;
      if (wait_dc_chroma != 2'd0) wait_dc_chroma <= wait_dc_chroma - 2'd1;
      if (cooldown != 2'd0) cooldown <= cooldown - 2'd1;

      if (hold) begin
        op_pass_q <= 1'b1;
      end else begin
        op_valid_q <= issue;
        op_pass_q  <= 1'b0;
      end

      if (advance) begin
        // The transformed DC is read at the M stage of the block's first beat
        case (step)
          STEP_LDC_B: wait_dc_luma <= 2'd3;
          STEP_CDC_R: wait_dc_chroma <= 2'd2;
          default: begin
            // With two passes only the first four slots of the next block arrive early
            if (is_ac8 && last_beat) cooldown <= (PASSES > 1) ? 2'(PASSES) : 2'(PASSES + 1);
          end
        endcase

        if (step != STEP_BLOCKS) begin
          step_q <= step + 2'd1;
        end else begin
          step_q <= STEP_BLOCKS;
          if (take_zero || last_beat) begin
            beat_q <= 3'd0;
            slot_q <= slot_q + (is_ac8 ? 5'd4 : 5'd1);
          end else begin
            beat_q <= beat_q + 3'd1;
          end
        end

        if (mb_end) begin
          step_q <= STEP_LDC_A;
          slot_q <= 5'd0;
          beat_q <= 3'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) op_q <= next_op;
  end

  assign op_valid = op_valid_q;
  assign op_pass  = op_pass_q;
  assign op       = op_q;

endmodule
