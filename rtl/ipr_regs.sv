// ============================================================================
// ipr_regs.sv : register map, picture control and scaling lists
// ============================================================================

module ipr_regs
  import ipr_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          req,
  input  logic          req_we,
  input  logic [7:0]    req_addr,
  input  logic [31:0]   req_wdata,
  output logic          ack,
  output logic [31:0]   rdata,

  input  logic          start_take,
  input  logic          truncated_set,
  input  logic          inter_lost_set,
  input  logic          in_pic,
  input  logic          mb_accepted,
  input  logic          mb_done,
  output logic          start_armed,
  output logic [6:0]    pic_width_m1,
  output logic          pic_mbaff,
  output logic [767:0]  sl4_flat,
  output logic [1023:0] sl8_flat
);

  localparam int          SL4_WORDS  = 24;
  localparam int          SL8_WORDS  = 32;
  localparam int          LIST_WORDS = SL4_WORDS + SL8_WORDS;
  localparam logic [31:0] LIST_RESET = 32'h1010_1010;

  // Access handshake
  // Address and data come from cfg_clk flops, so they are copied once the
  // synchronized request is seen and the access is made from the copy.
  logic        copy_valid;
  logic        access_we;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        held_request;
  logic        perform;
  logic        abort;

  // Requests held across a core reset
  // The request synchronizer is not reset with the core, so req is valid
  // throughout a core reset. A request that is still high at the release
  // was raised before it, and it is acknowledged without being performed,
  // so that a write is never performed twice. One that rises after the
  // release is performed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_request <= req;
    end else if (copy_valid || !req) begin
      held_request <= 1'b0;
    end
  end

  assign perform = copy_valid && !held_request;
  assign abort   = copy_valid && held_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
      ack        <= 1'b0;
    end else begin
      copy_valid <= req && !ack && !copy_valid;
      if (copy_valid) begin
        ack <= 1'b1;
      end else if (!req) begin
        ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (req && !ack && !copy_valid) begin
      access_we    <= req_we;
      access_addr  <= req_addr;
      access_wdata <= req_wdata;
    end
  end

  // Address decode
  logic       write;
  logic       list_hit;
  logic [5:0] list_word;

  assign write     = perform && access_we;
  assign list_hit  = access_addr >= REG_SL_BASE && access_addr <= REG_SL_LAST;
  assign list_word = 6'(access_addr - REG_SL_BASE);

  // Picture state
  // The header and macroblock pulses count as open in their own cycle, so
  // that a settings write can never land in the cycle in which a picture
  // opens or its last header is taken, whichever cycle the pulses use.
  logic [5:0]  outstanding;
  logic        pic_open;
  logic        settings_write;
  logic        dropped;
  logic        truncated;
  logic        aborted;
  logic        inter_lost;
  logic        status_clear;
  logic [15:0] mb_count;

  assign pic_open = in_pic || outstanding != 6'd0 || start_take || mb_accepted;
  assign settings_write = write && (access_addr == REG_PIC_CFG || list_hit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 6'd0;
    end else if (mb_accepted && !mb_done) begin
      outstanding <= outstanding + 6'd1;
    end else if (mb_done && !mb_accepted) begin
      outstanding <= outstanding - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mb_count <= 16'd0;
    end else if (mb_done) begin
      mb_count <= mb_count + 16'd1;
    end
  end

  // Start
  // A header that takes START clears it even when the host writes START in
  // the same cycle, so one write never opens two pictures.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_armed <= 1'b0;
    end else if (start_take) begin
      start_armed <= 1'b0;
    end else if (write && access_addr == REG_CTRL && access_wdata[0]) begin
      start_armed <= 1'b1;
    end
  end

  // Sticky status
  // A set in the same cycle as a write of 1 to clear wins.
  assign status_clear = write && access_addr == REG_STATUS;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped    <= 1'b0;
      truncated  <= 1'b0;
      aborted    <= 1'b0;
      inter_lost <= 1'b0;
    end else begin
      if (settings_write && pic_open) begin
        dropped <= 1'b1;
      end else if (status_clear && access_wdata[4]) begin
        dropped <= 1'b0;
      end
      if (truncated_set) begin
        truncated <= 1'b1;
      end else if (status_clear && access_wdata[5]) begin
        truncated <= 1'b0;
      end
      if (abort) begin
        aborted <= 1'b1;
      end else if (status_clear && access_wdata[6]) begin
        aborted <= 1'b0;
      end
      if (inter_lost_set) begin
        inter_lost <= 1'b1;
      end else if (status_clear && access_wdata[7]) begin
        inter_lost <= 1'b0;
      end
    end
  end

  // Picture settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pic_width_m1 <= 7'h77;
      pic_mbaff    <= 1'b1;
    end else if (write && access_addr == REG_PIC_CFG && !pic_open) begin
      pic_width_m1 <= access_wdata[6:0];
      pic_mbaff    <= access_wdata[8];
    end
  end

  // Scaling lists
  // Each word is a bank of 32 flops behind its own clock gate, which opens
  // for a write to the word and for the whole of reset. The reset value is
  // therefore put on the shared data input instead of each flop.
  logic [31:0] list_data;
  logic [31:0] list_words [LIST_WORDS];

  assign list_data = rst_n ? access_wdata : LIST_RESET;

  for (genvar word = 0; word < LIST_WORDS; word++) begin : g_list
    logic        word_en;
    logic        word_clk;
    logic [31:0] word_q;

    assign word_en = !rst_n || write && list_hit && list_word == 6'(word) && !pic_open;

    ipr_clock_gate u_gate (
      .clk     (clk),
      .en      (word_en),
      .test_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= list_data;
    end

    assign list_words[word] = word_q;
  end

  for (genvar word = 0; word < SL4_WORDS; word++) begin : g_sl4
    assign sl4_flat[32*word +: 32] = list_words[word];
  end

  for (genvar word = 0; word < SL8_WORDS; word++) begin : g_sl8
    assign sl8_flat[32*word +: 32] = list_words[SL4_WORDS+word];
  end

  // Read data, loaded on every access and 0 for an aborted one
  logic [31:0] read_value;

  always_comb begin
    if (list_hit) begin
      read_value = list_words[list_word];
    end else begin
      case (access_addr)
        REG_ID:       read_value = ID_VALUE;
        REG_CTRL:     read_value = {31'd0, start_armed};
        REG_STATUS:   read_value = {24'd0, inter_lost, aborted, truncated, dropped, 2'd0, start_armed, pic_open};
        REG_PIC_CFG:  read_value = {23'd0, pic_mbaff, 1'b0, pic_width_m1};
        REG_MB_COUNT: read_value = {16'd0, mb_count};
        default:      read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (copy_valid) begin
      rdata <= abort ? 32'd0 : read_value;
    end
  end

endmodule
