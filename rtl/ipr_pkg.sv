// ============================================================================
// ipr_pkg.sv : shared types and constants of ipr
// ============================================================================

package ipr_pkg;

  // Macroblock kinds
  localparam logic [2:0] KIND_I4X4  = 3'd0;
  localparam logic [2:0] KIND_I8X8  = 3'd1;
  localparam logic [2:0] KIND_I16   = 3'd2;
  localparam logic [2:0] KIND_PCM   = 3'd3;
  localparam logic [2:0] KIND_INTER = 3'd4;
  localparam logic [2:0] KIND_SKIP  = 3'd5;

  // Header field positions in coef_data
  localparam int HDR_KIND      = 0;    // [2:0]
  localparam int HDR_FIELD     = 3;
  localparam int HDR_BOTTOM    = 4;
  localparam int HDR_PIC_FIRST = 5;
  localparam int HDR_PIC_LAST  = 6;
  localparam int HDR_T8X8      = 7;
  localparam int HDR_CHROMA    = 8;    // [9:8]
  localparam int HDR_MODES     = 10;   // [73:10]
  localparam int HDR_CBP       = 74;   // [99:74]
  localparam int HDR_QP_Y      = 100;  // [105:100]
  localparam int HDR_QP_CB     = 106;  // [111:106]
  localparam int HDR_QP_CR     = 112;  // [117:112]
  localparam int HDR_AVAIL     = 118;  // [122:118]
  localparam int HDR_LEFT_FLD  = 123;
  localparam int HDR_ABOVE_FLD = 124;
  localparam int HDR_PIC_ID    = 125;  // [127:125]

  // Coded-block mask bits, relative to HDR_CBP
  localparam int CBP_LUMA_DC   = 0;
  localparam int CBP_LUMA      = 1;    // 16 bits, 4x4 block index order
  localparam int CBP_CHROMA_DC = 17;
  localparam int CBP_CHROMA_AC = 18;   // 8 bits, Cb 0-3 then Cr 0-3

  // Availability bits, relative to HDR_AVAIL
  localparam int AV_LEFT_TOP    = 0;
  localparam int AV_LEFT_BOTTOM = 1;
  localparam int AV_ABOVE       = 2;
  localparam int AV_ABOVE_RIGHT = 3;
  localparam int AV_ABOVE_LEFT  = 4;

  // Register map (word addresses)
  localparam logic [7:0] REG_ID       = 8'h00;
  localparam logic [7:0] REG_CTRL     = 8'h01;
  localparam logic [7:0] REG_STATUS   = 8'h02;
  localparam logic [7:0] REG_PIC_CFG  = 8'h03;
  localparam logic [7:0] REG_MB_COUNT = 8'h04;
  localparam logic [7:0] REG_SL_BASE  = 8'h40;
  localparam logic [7:0] REG_SL_LAST  = 8'h77;
  localparam logic [31:0] ID_VALUE    = 32'h4950_5201;

  // Residual sample width
  localparam int RES_W = 10;

  // Macroblock descriptor passed from the coefficient input to reconstruction
  typedef struct packed {
    logic [2:0]  kind;
    logic        field;
    logic        bottom;
    logic        pic_first;
    logic        pic_last;
    logic [2:0]  pic_id;
    logic        t8x8;
    logic [1:0]  chroma_mode;
    logic [63:0] modes;
    logic [4:0]  avail;
    logic        left_field;
    logic        above_field;
    logic        mbaff;
    logic [6:0]  column;
  } mb_info_t;

  // Processing order: block index issued in each of the 24 slots
  function automatic logic [4:0] proc_block(input logic [2:0] kind, input logic [4:0] slot);
    logic [4:0] order_i4 [24];
    logic [4:0] order_i8 [24];
    order_i4 = '{5'd0, 5'd16, 5'd1, 5'd17, 5'd2, 5'd4, 5'd18, 5'd3,
                 5'd5, 5'd19, 5'd6, 5'd8, 5'd20, 5'd7, 5'd9, 5'd21,
                 5'd10, 5'd12, 5'd22, 5'd11, 5'd13, 5'd23, 5'd14, 5'd15};
    order_i8 = '{5'd0, 5'd1, 5'd2, 5'd3, 5'd16, 5'd17, 5'd4, 5'd5,
                 5'd6, 5'd7, 5'd18, 5'd19, 5'd8, 5'd9, 5'd10, 5'd11,
                 5'd20, 5'd21, 5'd12, 5'd13, 5'd14, 5'd15, 5'd22, 5'd23};
    if (kind == KIND_I4X4) begin
      return order_i4[slot];
    end
    if (kind == KIND_I8X8) begin
      return order_i8[slot];
    end
    return slot;
  endfunction

endpackage
