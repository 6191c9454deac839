// ============================================================================
// ipr_above_mem.sv : above-row memory and its access schedule
// ============================================================================

module ipr_above_mem (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // Columns for the next pair
  input  logic       prepare,
  input  logic [6:0] prepare_column,
  input  logic       prepare_row30,
  output logic       busy,

  // Column of the pair just finished
  input  logic       write,
  input  logic [6:0] write_column,
  input  logic       write_row30,
  input  logic [7:0] row31_y  [16],
  input  logic [7:0] row31_cb [8],
  input  logic [7:0] row31_cr [8],
  input  logic [7:0] row30_y  [16],
  input  logic [7:0] row30_cb [8],
  input  logic [7:0] row30_cr [8],

  // Above column, above-right column and above-left samples
  output logic [7:0] above_y30  [16],
  output logic [7:0] above_y31  [16],
  output logic [7:0] above_cb30 [8],
  output logic [7:0] above_cb31 [8],
  output logic [7:0] above_cr30 [8],
  output logic [7:0] above_cr31 [8],
  output logic [7:0] right_y30  [8],
  output logic [7:0] right_y31  [8],
  output logic [7:0] corner_y30,
  output logic [7:0] corner_y31,
  output logic [7:0] corner_cb30,
  output logic [7:0] corner_cb31,
  output logic [7:0] corner_cr30,
  output logic [7:0] corner_cr31
);

  // Word of each macro at the column address
  localparam int Y30_LOW  = 0;
  localparam int Y30_HIGH = 1;
  localparam int Y31_LOW  = 2;
  localparam int Y31_HIGH = 3;
  localparam int CB30     = 4;
  localparam int CR30     = 5;
  localparam int CB31     = 6;
  localparam int CR31     = 7;

  // --------------------------------------------------------------------------
  // Access schedule
  // --------------------------------------------------------------------------

  // The write of a finished column goes first. A pair then reads the column
  // right of its own, or columns 0 and 1 at the start of a row. Pictures
  // that are not MBAFF keep only row 31.
  logic       ram_ce30;
  logic       ram_ce31;
  logic       ram_we;
  logic [6:0] ram_addr;
  logic [1:0] reads_left;
  logic [6:0] read_column;
  logic       read_row30;
  logic       read_issued;
  logic       read_returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce30      <= 1'b0;
      ram_ce31      <= 1'b0;
      ram_we        <= 1'b0;
      ram_addr      <= '0;
      reads_left    <= '0;
      read_column   <= '0;
      read_row30    <= 1'b0;
      read_issued   <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      read_returned <= read_issued;

      if (write) begin
        ram_ce30    <= write_row30;
        ram_ce31    <= 1'b1;
        ram_we      <= 1'b1;
        ram_addr    <= write_column;
        read_issued <= 1'b0;
      end else if (reads_left != 2'd0) begin
        ram_ce30    <= read_row30;
        ram_ce31    <= 1'b1;
        ram_we      <= 1'b0;
        ram_addr    <= read_column;
        read_column <= read_column + 7'd1;
        reads_left  <= reads_left - 2'd1;
        read_issued <= 1'b1;
      end else begin
        ram_ce30    <= 1'b0;
        ram_ce31    <= 1'b0;
        ram_we      <= 1'b0;
        read_issued <= 1'b0;
      end

      if (prepare) begin
        reads_left  <= prepare_column == 7'd0 ? 2'd2 : 2'd1;
        read_column <= prepare_column == 7'd0 ? 7'd0 : prepare_column + 7'd1;
        read_row30  <= prepare_row30;
      end
    end
  end

  assign busy = reads_left != 2'd0 || read_issued || read_returned;

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic [7:0][63:0] write_word;
  logic [7:0][63:0] read_word;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      write_word[Y30_LOW][8 * i +: 8]  = row30_y[i];
      write_word[Y30_HIGH][8 * i +: 8] = row30_y[8 + i];
      write_word[Y31_LOW][8 * i +: 8]  = row31_y[i];
      write_word[Y31_HIGH][8 * i +: 8] = row31_y[8 + i];
      write_word[CB30][8 * i +: 8]     = row30_cb[i];
      write_word[CR30][8 * i +: 8]     = row30_cr[i];
      write_word[CB31][8 * i +: 8]     = row31_cb[i];
      write_word[CR31][8 * i +: 8]     = row31_cr[i];
    end
  end

  for (genvar word = 0; word < 8; word++) begin : g_ram
    localparam bit ROW30 = word == Y30_LOW || word == Y30_HIGH || word == CB30 || word == CR30;

    ipr_sp_ram u_ram (
      .clk   (clk),
      .ce    (ROW30 ? ram_ce30 : ram_ce31),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (write_word[word]),
      .rdata (read_word[word])
    );
  end

  // --------------------------------------------------------------------------
  // Column registers
  // --------------------------------------------------------------------------

  // A returned column becomes the above-right column, the old one the above
  // column, and the last samples of the old above column the above-left ones
  logic [7:0][63:0] right_word;
  logic [7:0][63:0] above_word;
  logic [5:0][7:0]  corner_next;
  logic [5:0][7:0]  corner;

  ipr_gated_bank #(
    .WIDTH (512)
  ) u_right_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (read_returned),
    .d       (read_word),
    .q       (right_word)
  );

  ipr_gated_bank #(
    .WIDTH (512)
  ) u_above_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (read_returned),
    .d       (right_word),
    .q       (above_word)
  );

  assign corner_next = {above_word[CR31][63:56], above_word[CR30][63:56],
                        above_word[CB31][63:56], above_word[CB30][63:56],
                        above_word[Y31_HIGH][63:56], above_word[Y30_HIGH][63:56]};

  ipr_gated_bank #(
    .WIDTH (48)
  ) u_corner_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (read_returned),
    .d       (corner_next),
    .q       (corner)
  );

  assign corner_y30  = corner[0];
  assign corner_y31  = corner[1];
  assign corner_cb30 = corner[2];
  assign corner_cb31 = corner[3];
  assign corner_cr30 = corner[4];
  assign corner_cr31 = corner[5];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      above_y30[i]     = above_word[Y30_LOW][8 * i +: 8];
      above_y30[8 + i] = above_word[Y30_HIGH][8 * i +: 8];
      above_y31[i]     = above_word[Y31_LOW][8 * i +: 8];
      above_y31[8 + i] = above_word[Y31_HIGH][8 * i +: 8];
      above_cb30[i]    = above_word[CB30][8 * i +: 8];
      above_cr30[i]    = above_word[CR30][8 * i +: 8];
      above_cb31[i]    = above_word[CB31][8 * i +: 8];
      above_cr31[i]    = above_word[CR31][8 * i +: 8];
      right_y30[i]     = right_word[Y30_LOW][8 * i +: 8];
      right_y31[i]     = right_word[Y31_LOW][8 * i +: 8];
    end
  end

endmodule
