// ============================================================================
// ipr_recon.sv : add and clip, output FIFO and recon port
// ============================================================================

module ipr_recon
  import ipr_pkg::*;
#(
  parameter int CREDITS = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 issue,
  input  logic [4:0]           issue_block,
  input  logic                 issue_intra,
  input  logic                 issue_inter,
  input  logic                 issue_mb_end,
  input  logic                 issue_pic_end,
  input  logic [16*RES_W-1:0]  issue_residual,

  // P-stage predictions
  input  logic [7:0]           pred [16],
  input  logic [127:0]         inter_samples,

  // W stage
  output logic                 write_valid,
  output logic [4:0]           write_block,
  output logic [7:0]           write_samples [16],

  output logic                 recon_valid,
  input  logic                 recon_ready,
  output logic [4:0]           recon_block,
  output logic                 recon_mb_end,
  output logic                 recon_pic_end,
  output logic [127:0]         recon_data,

  output logic                 out_taken,
  output logic                 mb_done
);

  // An issued block is always taken by the FIFO, which holds every block
  // that a credit allows besides the one in the output register
  localparam int DEPTH   = CREDITS - 1;
  localparam int POINT_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  typedef struct packed {
    logic         pic_end;
    logic         mb_end;
    logic [4:0]   block;
    logic [127:0] data;
  } entry_t;

  // --------------------------------------------------------------------------
  // N and P stages
  // --------------------------------------------------------------------------

  logic                n_valid;
  logic                p_valid;
  logic [4:0]          n_block;
  logic [4:0]          p_block;
  logic                n_intra;
  logic                p_intra;
  logic                n_inter;
  logic                p_inter;
  logic                n_mb_end;
  logic                p_mb_end;
  logic                n_pic_end;
  logic                p_pic_end;
  logic [16*RES_W-1:0] n_residual;
  logic [16*RES_W-1:0] p_residual;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      n_valid <= 1'b0;
      p_valid <= 1'b0;
    end else begin
      n_valid <= issue;
      p_valid <= n_valid;
    end
  end

  always_ff @(posedge clk) begin
    n_block    <= issue_block;
    n_intra    <= issue_intra;
    n_inter    <= issue_inter;
    n_mb_end   <= issue_mb_end;
    n_pic_end  <= issue_pic_end;
    n_residual <= issue_residual;
    p_block    <= n_block;
    p_intra    <= n_intra;
    p_inter    <= n_inter;
    p_mb_end   <= n_mb_end;
    p_pic_end  <= n_pic_end;
    p_residual <= n_residual;
  end

  // --------------------------------------------------------------------------
  // R stage
  // --------------------------------------------------------------------------

  // A PCM block adds its samples to a zero prediction
  logic [7:0] sum_clipped [16];

  always_comb begin
    logic [7:0]         prediction;
    logic signed [10:0] sum;
    for (int i = 0; i < 16; i++) begin
      prediction = p_intra ? pred[i] : p_inter ? inter_samples[8 * i +: 8] : 8'd0;
      sum = 11'(signed'({1'b0, prediction})) + 11'(signed'(p_residual[RES_W * i +: RES_W]));
      if (sum < 0) begin
        sum_clipped[i] = 8'd0;
      end else if (sum > 11'sd255) begin
        sum_clipped[i] = 8'd255;
      end else begin
        sum_clipped[i] = sum[7:0];
      end
    end
  end

  logic w_mb_end;
  logic w_pic_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= p_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_block   <= p_block;
    w_mb_end      <= p_mb_end;
    w_pic_end     <= p_pic_end;
    write_samples <= sum_clipped;
  end

  // --------------------------------------------------------------------------
  // Output FIFO and port register
  // --------------------------------------------------------------------------

  entry_t incoming;

  always_comb begin
    incoming.pic_end = w_pic_end;
    incoming.mb_end  = w_mb_end;
    incoming.block   = write_block;
    for (int i = 0; i < 16; i++) begin
      incoming.data[8 * i +: 8] = write_samples[i];
    end
  end

  logic [POINT_W-1:0] head;
  logic [POINT_W-1:0] tail;
  logic [COUNT_W-1:0] count;
  logic               load_out;
  logic               from_fifo;
  logic               bypass;
  logic               push;
  entry_t             entries [DEPTH];
  entry_t             out_next;

  assign load_out  = !recon_valid || recon_ready;
  assign from_fifo = load_out && count != '0;
  assign bypass    = load_out && count == '0 && write_valid;
  assign push      = write_valid && !bypass;
  assign out_next  = from_fifo ? entries[head] : incoming;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    ipr_gated_bank #(
      .WIDTH ($bits(entry_t))
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (push && tail == POINT_W'(index)),
      .d       (incoming),
      .q       (entries[index])
    );
  end

  // The sideband has a reset, so that no port bit is unknown after reset
  ipr_gated_bank #(
    .WIDTH (128)
  ) u_out (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (from_fifo || bypass),
    .d       (out_next.data),
    .q       (recon_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head          <= '0;
      tail          <= '0;
      count         <= '0;
      recon_valid   <= 1'b0;
      recon_block   <= '0;
      recon_mb_end  <= 1'b0;
      recon_pic_end <= 1'b0;
      out_taken     <= 1'b0;
      mb_done       <= 1'b0;
    end else begin
      if (from_fifo) begin
        head <= head == POINT_W'(DEPTH - 1) ? '0 : head + 1'b1;
      end
      if (push) begin
        tail <= tail == POINT_W'(DEPTH - 1) ? '0 : tail + 1'b1;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(from_fifo);

      if (load_out) begin
        recon_valid <= from_fifo || bypass;
      end
      if (from_fifo || bypass) begin
        recon_block   <= out_next.block;
        recon_mb_end  <= out_next.mb_end;
        recon_pic_end <= out_next.pic_end;
      end

      out_taken <= recon_valid && recon_ready;
      mb_done   <= recon_valid && recon_ready && recon_mb_end;
    end
  end

endmodule
