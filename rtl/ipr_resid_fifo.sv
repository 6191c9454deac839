// ============================================================================
// ipr_resid_fifo.sv : residual blocks, allocated in processing order
// ============================================================================

module ipr_resid_fifo
  import ipr_pkg::*;
  import ipr_iq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Allocation at issue, in processing order
  input  logic                  alloc_valid,
  input  logic                  alloc_four,
  input  logic                  alloc_zero,
  input  logic [4:0]            alloc_block,
  output logic [RF_ENTRY_W-1:0] tail,
  output logic [RF_ENTRY_W:0]   free,

  // Transformed blocks, in any order
  input  logic                  wr_valid,
  input  logic [RF_ENTRY_W-1:0] wr_entry,
  input  logic [16*RES_W-1:0]   wr_data,

  output logic                  rf_valid,
  input  logic                  rf_ready,
  output logic [4:0]            rf_block,
  output logic [16*RES_W-1:0]   rf_data
);

  logic [RF_ENTRY_W-1:0] head;
  logic [RF_ENTRY_W:0]   count;
  logic [RF_DEPTH-1:0]   filled;
  logic [RF_DEPTH-1:0]   zero;
  logic [4:0]            block [RF_DEPTH];
  logic [16*RES_W-1:0]   data  [RF_DEPTH];
  logic                  pop;
  logic [RF_ENTRY_W:0]   added;

  assign pop   = rf_valid & rf_ready;
  assign added = alloc_valid ? (alloc_four ? (RF_ENTRY_W+1)'(4) : (RF_ENTRY_W+1)'(1)) : '0;
  assign free  = (RF_ENTRY_W+1)'(RF_DEPTH) - count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head   <= '0;
      tail   <= '0;
      count  <= '0;
      filled <= '0;
      zero   <= '0;
    end else begin
      count <= count + added - (RF_ENTRY_W+1)'(pop);
      tail  <= tail + RF_ENTRY_W'(added);
      if (pop) begin
        head         <= head + 1'b1;
        filled[head] <= 1'b0;
      end
      if (alloc_valid && alloc_zero) begin
        filled[tail] <= 1'b1;
        zero[tail]   <= 1'b1;
      end else if (alloc_valid) begin
        zero[tail] <= 1'b0;
        if (alloc_four) begin
          for (int q = 1; q < 4; q++) zero[tail + RF_ENTRY_W'(q)] <= 1'b0;
        end
      end
      if (wr_valid) filled[wr_entry] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      block[tail] <= alloc_block;
      if (alloc_four) begin
        for (int q = 1; q < 4; q++) block[tail + RF_ENTRY_W'(q)] <= alloc_block + 5'(q);
      end
    end
  end

  // Block data, one gated bank per entry
  for (genvar e = 0; e < RF_DEPTH; e++) begin : g_entry
    ipr_gated_bank #(
      .WIDTH (16 * RES_W)
    ) u_data (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (wr_valid && wr_entry == RF_ENTRY_W'(e)),
      .d       (wr_data),
      .q       (data[e])
    );
  end

  assign rf_valid = filled[head];
  assign rf_block = block[head];
  assign rf_data  = zero[head] ? '0 : data[head];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(alloc_valid && free < (alloc_four ? (RF_ENTRY_W+1)'(4) : (RF_ENTRY_W+1)'(1))))
        else $error("residual FIFO allocated beyond its depth");
      assert (!(wr_valid && filled[wr_entry]))
        else $error("residual FIFO entry written twice");
    end
  end

endmodule
