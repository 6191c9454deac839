// ============================================================================
// fakeregfile_128x64.sv : behavioral model of the two-port register file
// ============================================================================

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [128];

  // Write port
  always_ff @(posedge wclk) begin
    if ($isunknown(wen_in) || wen_in && $isunknown(waddr_in)) begin
      for (int word = 0; word < 128; word++) begin
        mem[word] <= 'x;
      end
    end else if (wen_in) begin
      mem[waddr_in] <= mem[waddr_in] & ~wmask_in | wdata_in & wmask_in;
    end
  end

  // Read port
  // Read data changes only after an edge with ren_in high and holds
  // otherwise. A read of the word that is written at the same edge is not
  // defined and gives X. The check compares the write port's inputs at the
  // read edge, so it holds only with wclk and rclk on one clock.
  always_ff @(posedge rclk) begin
    if ($isunknown(ren_in) || ren_in && $isunknown(raddr_in)) begin
      rdata_out <= 'x;
    end else if (ren_in && wen_in !== 1'b0 && (waddr_in == raddr_in || $isunknown(waddr_in))) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
