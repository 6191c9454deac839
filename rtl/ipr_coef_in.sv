// ============================================================================
// ipr_coef_in.sv : coefficient port, header decode and level writes
// ============================================================================

module ipr_coef_in
  import ipr_pkg::*;
  import ipr_iq_pkg::*;
#(
  parameter int HQ_DEPTH = 3
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           coef_valid,
  output logic           coef_ready,
  input  logic           coef_header,
  input  logic [127:0]   coef_data,

  input  logic           start_armed,
  output logic           start_take,
  output logic           truncated_set,
  output logic           in_pic,
  output logic           mb_accepted,
  input  logic [6:0]     pic_width_m1,
  input  logic           pic_mbaff,

  output logic           hq_valid,
  input  logic           hq_ready,
  output mb_info_t       hq_info,

  output logic           wr_en,
  output logic [6:0]     wr_addr,
  output logic [127:0]   wr_data,

  // Descriptors to the quantizer's queue, one per buffer slot, and the
  // slot's release once the quantizer has read it
  output logic           desc_push,
  output logic           desc_push_slot,
  output logic           desc_push_done,
  output mb_desc_t       desc_push_data,
  output logic           desc_done,
  output logic           desc_done_slot,
  input  logic           mb_pop
);

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  // The read pointer has a copy for the header flag and the picture-start
  // bit, which decide acceptance, so that its fanout stays small.
  logic [1:0]        skid_header;
  logic [1:0][127:0] skid_data;
  logic              skid_wr_ptr;
  logic              skid_rd_ptr;
  logic              control_rd_ptr;
  logic [1:0]        skid_count;
  logic              ready_q;
  logic              push;
  logic              pop;
  logic [1:0]        skid_count_next;

  assign coef_ready      = ready_q;
  assign push            = coef_valid & ready_q;
  assign skid_count_next = skid_count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_wr_ptr    <= 1'b0;
      skid_rd_ptr    <= 1'b0;
      control_rd_ptr <= 1'b0;
      skid_count     <= 2'd0;
      ready_q        <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      ready_q    <= skid_count_next != 2'd2;
      if (push) skid_wr_ptr <= ~skid_wr_ptr;
      if (pop) begin
        skid_rd_ptr    <= ~skid_rd_ptr;
        control_rd_ptr <= ~control_rd_ptr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid_header[skid_wr_ptr] <= coef_header;
      skid_data[skid_wr_ptr]   <= coef_data;
    end
  end

  logic         beat_valid;
  logic         beat_header;
  logic         beat_pic_first;
  logic [127:0] beat;

  assign beat_valid     = skid_count != 2'd0;
  assign beat_header    = skid_header[control_rd_ptr];
  assign beat_pic_first = skid_data[control_rd_ptr][HDR_PIC_FIRST];
  assign beat           = skid_data[skid_rd_ptr];

  // ==========================================================================
  // Header fields
  // ==========================================================================

  logic [2:0]  hdr_kind;
  logic        hdr_pic_first;
  logic        hdr_pic_last;
  logic [25:0] hdr_mask;
  logic        hdr_intra16;
  logic        hdr_pcm;
  logic        hdr_levels;
  logic [25:0] hdr_units;

  assign hdr_kind      = beat[HDR_KIND +: 3];
  assign hdr_pic_first = beat[HDR_PIC_FIRST];
  assign hdr_pic_last  = beat[HDR_PIC_LAST];
  assign hdr_mask      = beat[HDR_CBP +: 26];
  assign hdr_intra16   = hdr_kind == KIND_I16;
  assign hdr_pcm       = hdr_kind == KIND_PCM;

  // Coded units that send levels, in stream order (mask order)
  always_comb begin
    hdr_units = 26'd0;
    if (hdr_kind == KIND_I4X4 || hdr_kind == KIND_I8X8 || hdr_kind == KIND_I16 ||
        hdr_kind == KIND_INTER) begin
      hdr_units = hdr_mask;
      hdr_units[CBP_LUMA_DC] = hdr_intra16 & hdr_mask[CBP_LUMA_DC];
    end
  end

  assign hdr_levels = hdr_pcm | (hdr_units != 26'd0);

  // ==========================================================================
  // Picture and level state
  // ==========================================================================

  logic        in_pic_q;
  logic        filling;
  logic [25:0] units_left;
  logic        fill_pcm;
  logic [5:0]  pcm_count;
  logic        unit_beat;
  logic        fill_slot;

  logic [6:0]  width_q;
  logic        mbaff_q;
  logic [6:0]  column_q;

  // Buffer slots in use, freed by the quantizer one cycle after its last read
  logic [1:0]  desc_count;
  logic        desc_wr_ptr;

  logic        hq_full;
  logic        slot_free;

  assign slot_free = desc_count != 2'd2;

  // Beat classification
  logic is_opener;
  logic is_member;
  logic is_level;
  logic need_room;
  logic accept_header;
  logic drop_beat;
  logic close_fill;
  logic close_pic;

  assign is_opener = beat_valid & beat_header & beat_pic_first;
  assign is_member = beat_valid & beat_header & !beat_pic_first & in_pic_q;
  assign is_level  = beat_valid & !beat_header & filling;
  assign need_room = slot_free & !hq_full;

  assign accept_header = (is_opener & start_armed & need_room) | (is_member & need_room);
  assign drop_beat     = beat_valid & !is_opener & !is_member & !is_level;

  // A header that arrives while levels are still due closes that macroblock as it stands
  assign close_fill = filling & beat_valid & beat_header;

  // A picture header that finds the last picture still open ends it at once,
  // before START, so that the truncated picture drains and settings can load
  assign close_pic = is_opener & in_pic_q;

  assign pop = accept_header | drop_beat | is_level;

  // Level unit being filled
  logic [4:0] unit;
  logic       unit_last_beat;
  logic [5:0] unit_word;
  logic       fill_last;

  always_comb begin
    unit = 5'd0;
    for (int u = 25; u >= 0; u--) begin
      if (units_left[u]) unit = 5'(u);
    end
  end

  always_comb begin
    unit_word      = 6'd0;
    unit_last_beat = unit_beat;
    if (unit == 5'(CBP_LUMA_DC)) begin
      unit_word = 6'd48 + 6'(unit_beat);
    end else if (unit < 5'(CBP_CHROMA_DC)) begin
      unit_word = 6'({unit - 5'd1, unit_beat});
    end else if (unit == 5'(CBP_CHROMA_DC)) begin
      unit_word      = 6'd50;
      unit_last_beat = 1'b1;
    end else begin
      unit_word = 6'd32 + 6'({unit - 5'(CBP_CHROMA_AC), unit_beat});
    end
  end

  assign fill_last = fill_pcm ? pcm_count == 6'd47
                              : unit_last_beat && (units_left & ~(26'd1 << unit)) == 26'd0;

  // Level writes
  assign wr_en   = is_level;
  assign wr_addr = {fill_slot, fill_pcm ? pcm_count : unit_word};
  assign wr_data = beat;

  // Column of the accepted macroblock
  logic [6:0] hdr_width;
  logic       hdr_mbaff;
  logic [6:0] hdr_column;
  logic       hdr_bottom;

  assign hdr_width  = hdr_pic_first ? pic_width_m1 : width_q;
  assign hdr_mbaff  = hdr_pic_first ? pic_mbaff : mbaff_q;
  assign hdr_column = hdr_pic_first ? 7'd0 : column_q;
  assign hdr_bottom = beat[HDR_BOTTOM];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_pic_q    <= 1'b0;
      filling     <= 1'b0;
      units_left  <= 26'd0;
      fill_pcm    <= 1'b0;
      pcm_count   <= 6'd0;
      unit_beat   <= 1'b0;
      fill_slot   <= 1'b0;
      width_q     <= 7'd0;
      mbaff_q     <= 1'b0;
      column_q    <= 7'd0;
      desc_count     <= 2'd0;
      desc_wr_ptr    <= 1'b0;
      desc_push      <= 1'b0;
      desc_push_slot <= 1'b0;
      desc_push_done <= 1'b0;
      desc_done      <= 1'b0;
      desc_done_slot <= 1'b0;
    end else begin
      desc_count     <= desc_count + 2'(accept_header) - 2'(mb_pop);
      desc_push      <= accept_header;
      desc_push_slot <= desc_wr_ptr;
      desc_push_done <= !hdr_levels;
      desc_done      <= close_fill || (is_level && fill_last);
      desc_done_slot <= fill_slot;

      if (close_fill) begin
        filling <= 1'b0;
      end

      if (close_pic) begin
        in_pic_q <= 1'b0;
      end

      if (is_level) begin
        if (fill_pcm) begin
          pcm_count <= pcm_count + 6'd1;
        end else if (unit_last_beat) begin
          units_left[unit] <= 1'b0;
          unit_beat        <= 1'b0;
        end else begin
          unit_beat <= 1'b1;
        end
        if (fill_last) begin
          filling <= 1'b0;
        end
      end

      if (beat_valid & beat_header & hdr_pic_first & accept_header) begin
        width_q <= pic_width_m1;
        mbaff_q <= pic_mbaff;
      end

      if (accept_header) begin
        in_pic_q                 <= !hdr_pic_last;
        desc_wr_ptr              <= ~desc_wr_ptr;
        filling                  <= hdr_levels;
        fill_slot                <= desc_wr_ptr;
        fill_pcm                 <= hdr_pcm;
        units_left               <= hdr_units;
        pcm_count                <= 6'd0;
        unit_beat                <= 1'b0;
        if (!hdr_mbaff || hdr_bottom) begin
          column_q <= (hdr_column == hdr_width) ? 7'd0 : hdr_column + 7'd1;
        end else begin
          column_q <= hdr_column;
        end
      end
    end
  end

  // Descriptor with the slot flags and the QP split into qP / 6 and qP % 6.
  // It is registered on every header beat, and desc_push says whether the
  // quantizer takes it.
  logic       hdr_intra;
  logic [5:0] hdr_qp_y;
  logic [5:0] hdr_qp_cb;
  logic [5:0] hdr_qp_cr;
  mb_desc_t   hdr_desc;

  assign hdr_intra = hdr_kind == KIND_I4X4 || hdr_kind == KIND_I8X8 || hdr_intra16;
  assign hdr_qp_y  = beat[HDR_QP_Y +: 6];
  assign hdr_qp_cb = beat[HDR_QP_CB +: 6];
  assign hdr_qp_cr = beat[HDR_QP_CR +: 6];

  always_comb begin
    hdr_desc           = '0;
    hdr_desc.kind      = hdr_kind;
    hdr_desc.field     = beat[HDR_FIELD];
    hdr_desc.t8x8      = beat[HDR_T8X8];
    hdr_desc.mask      = hdr_mask;
    hdr_desc.need_ldc  = hdr_intra16 && hdr_mask[CBP_LUMA_DC];
    hdr_desc.need_cdc  = (hdr_intra || hdr_kind == KIND_INTER) && hdr_mask[CBP_CHROMA_DC];
    hdr_desc.slot_zero = slot_zero(hdr_kind, beat[HDR_T8X8], hdr_mask);
    hdr_desc.q6_y      = qp_div6(hdr_qp_y);
    hdr_desc.qm_y      = qp_mod6(hdr_qp_y);
    hdr_desc.q6_cb     = qp_div6(hdr_qp_cb);
    hdr_desc.qm_cb     = qp_mod6(hdr_qp_cb);
    hdr_desc.q6_cr     = qp_div6(hdr_qp_cr);
    hdr_desc.qm_cr     = qp_mod6(hdr_qp_cr);
  end

  ipr_gated_bank #(
    .WIDTH ($bits(mb_desc_t))
  ) u_desc (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (beat_valid && beat_header),
    .d       (hdr_desc),
    .q       (desc_push_data)
  );

  // Picture control pulses
  assign in_pic        = in_pic_q;
  assign start_take    = accept_header & beat_pic_first;
  assign truncated_set = close_pic;
  assign mb_accepted   = accept_header;

  // ==========================================================================
  // Header queue to reconstruction
  // ==========================================================================

  mb_info_t                      hq_mem [HQ_DEPTH];
  logic [$clog2(HQ_DEPTH+1)-1:0] hq_count;
  logic [$clog2(HQ_DEPTH)-1:0]   hq_wr_ptr;
  logic [$clog2(HQ_DEPTH)-1:0]   hq_rd_ptr;
  logic                          hq_push;
  logic                          hq_pop;
  mb_info_t                      hq_new;

  assign hq_push  = accept_header;
  assign hq_pop   = hq_valid & hq_ready;
  assign hq_full  = hq_count == ($bits(hq_count))'(HQ_DEPTH);
  assign hq_valid = hq_count != '0;
  assign hq_info  = hq_mem[hq_rd_ptr];

  always_comb begin
    hq_new             = '0;
    hq_new.kind        = hdr_kind;
    hq_new.field       = beat[HDR_FIELD];
    hq_new.bottom      = hdr_bottom;
    hq_new.pic_first   = hdr_pic_first;
    hq_new.pic_last    = hdr_pic_last;
    hq_new.pic_id      = beat[HDR_PIC_ID +: 3];
    hq_new.t8x8        = beat[HDR_T8X8];
    hq_new.chroma_mode = beat[HDR_CHROMA +: 2];
    hq_new.modes       = beat[HDR_MODES +: 64];
    hq_new.avail       = beat[HDR_AVAIL +: 5];
    hq_new.left_field  = beat[HDR_LEFT_FLD];
    hq_new.above_field = beat[HDR_ABOVE_FLD];
    hq_new.mbaff       = hdr_mbaff;
    hq_new.column      = hdr_column;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hq_count  <= '0;
      hq_wr_ptr <= '0;
      hq_rd_ptr <= '0;
    end else begin
      hq_count <= hq_count + ($bits(hq_count))'(hq_push) - ($bits(hq_count))'(hq_pop);
      if (hq_push) begin
        hq_wr_ptr <= (hq_wr_ptr == ($bits(hq_wr_ptr))'(HQ_DEPTH - 1)) ? '0 : hq_wr_ptr + 1'b1;
      end
      if (hq_pop) begin
        hq_rd_ptr <= (hq_rd_ptr == ($bits(hq_rd_ptr))'(HQ_DEPTH - 1)) ? '0 : hq_rd_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hq_push) hq_mem[hq_wr_ptr] <= hq_new;
  end

endmodule
