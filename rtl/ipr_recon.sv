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
  input  logic                 issue_pic_start,
  input  logic                 issue_pic_end,
  input  logic [16*RES_W-1:0]  issue_residual,

  // P-stage predictions
  input  logic [7:0]           pred [16],
  input  logic [127:0]         inter_samples,

  // W stage
  output logic                 write_valid,
  output logic [4:0]           write_block,
  output logic                 write_mb_end,
  output logic [7:0]           write_samples [16],

  output logic                 recon_valid,
  input  logic                 recon_ready,
  output logic [4:0]           recon_block,
  output logic                 recon_pic_start,
  output logic                 recon_mb_end,
  output logic                 recon_pic_end,
  output logic [127:0]         recon_data,

  output logic                 out_taken,
  output logic                 mb_done
);

  // An issued block always finds room. Besides the port and skid registers,
  // the FIFO holds every block that a credit allows.
  localparam int DEPTH   = CREDITS - 2;
  localparam int POINT_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  typedef struct packed {
    logic         pic_start;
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
  logic [3:0]          p_intra;
  logic                n_inter;
  logic [3:0]          p_inter;
  logic                n_mb_end;
  logic                p_mb_end;
  logic                n_pic_start;
  logic                p_pic_start;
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
    n_mb_end    <= issue_mb_end;
    n_pic_start <= issue_pic_start;
    n_pic_end   <= issue_pic_end;
    n_residual  <= issue_residual;
    p_block     <= n_block;
    p_mb_end    <= n_mb_end;
    p_pic_start <= n_pic_start;
    p_pic_end   <= n_pic_end;
    p_residual  <= n_residual;
  end

  // Each row of four samples has its own copy of the prediction select, to
  // keep a select tree off the R stage. The keep attribute stops synthesis
  // from merging the copies.
  for (genvar row = 0; row < 4; row++) begin : g_select
    (* keep *)
    always_ff @(posedge clk) begin
      p_intra[row] <= n_intra;
      p_inter[row] <= n_inter;
    end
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
      prediction = p_intra[i / 4] ? pred[i] : p_inter[i / 4] ? inter_samples[8 * i +: 8] : 8'd0;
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

  logic w_pic_start;
  logic w_pic_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid  <= 1'b0;
      write_mb_end <= 1'b0;
    end else begin
      write_valid  <= p_valid;
      write_mb_end <= p_valid && p_mb_end;
    end
  end

  always_ff @(posedge clk) begin
    write_block   <= p_block;
    w_pic_start   <= p_pic_start;
    w_pic_end     <= p_pic_end;
    write_samples <= sum_clipped;
  end

  // --------------------------------------------------------------------------
  // Output FIFO, skid and port registers
  // --------------------------------------------------------------------------

  entry_t incoming;

  always_comb begin
    incoming.pic_start = w_pic_start;
    incoming.pic_end   = w_pic_end;
    incoming.mb_end    = write_mb_end;
    incoming.block     = write_block;
    for (int i = 0; i < 16; i++) begin
      incoming.data[8 * i +: 8] = write_samples[i];
    end
  end

  // recon_ready only enables the port register's load and sets the handshake
  // flops. The stage ahead of the port takes the empty skid register as its
  // ready, so it is decided from flops a cycle ahead. A block that the port
  // does not take in the cycle it is passed on waits in the skid register.
  logic [POINT_W-1:0] head;
  logic [POINT_W-1:0] tail;
  logic [COUNT_W-1:0] count;
  logic               queued;
  logic               forward;
  logic               store;
  logic               port_load;
  logic               skid_valid;
  entry_t             entries [DEPTH];
  entry_t             forwarded;
  entry_t             skid;
  entry_t             port_next;

  assign queued    = count != '0;
  assign forward   = !skid_valid && (queued || write_valid);
  assign forwarded = queued ? entries[head] : incoming;
  assign store     = write_valid && (queued || skid_valid);
  assign port_next = skid_valid ? skid : forwarded;
  assign port_load = (skid_valid || forward) && (!recon_valid || recon_ready);

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    ipr_gated_bank #(
      .WIDTH ($bits(entry_t))
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (store && tail == POINT_W'(index)),
      .d       (incoming),
      .q       (entries[index])
    );
  end

  // A forwarded block is copied into the skid register whenever the port
  // register is full, and counts there only if the port did not take it
  ipr_gated_bank #(
    .WIDTH ($bits(entry_t))
  ) u_skid (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (forward && recon_valid),
    .d       (forwarded),
    .q       (skid)
  );

  // The sideband has a reset, so that no port bit is unknown after reset
  ipr_gated_bank #(
    .WIDTH (128)
  ) u_out (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (port_load),
    .d       (port_next.data),
    .q       (recon_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head          <= '0;
      tail          <= '0;
      count         <= '0;
      skid_valid    <= 1'b0;
      recon_valid     <= 1'b0;
      recon_block     <= '0;
      recon_pic_start <= 1'b0;
      recon_mb_end    <= 1'b0;
      recon_pic_end   <= 1'b0;
      out_taken     <= 1'b0;
      mb_done       <= 1'b0;
    end else begin
      if (forward && queued) begin
        head <= head == POINT_W'(DEPTH - 1) ? '0 : head + 1'b1;
      end
      if (store) begin
        tail <= tail == POINT_W'(DEPTH - 1) ? '0 : tail + 1'b1;
      end
      count <= count + COUNT_W'(store) - COUNT_W'(forward && queued);

      skid_valid  <= recon_valid && !recon_ready && (skid_valid || forward);
      recon_valid <= skid_valid || forward || recon_valid && !recon_ready;
      if (port_load) begin
        recon_block     <= port_next.block;
        recon_pic_start <= port_next.pic_start;
        recon_mb_end    <= port_next.mb_end;
        recon_pic_end   <= port_next.pic_end;
      end

      out_taken <= recon_valid && recon_ready;
      mb_done   <= recon_valid && recon_ready && recon_mb_end;
    end
  end

endmodule
