// ============================================================================
// fakeram7_128x64.sv : behavioral model of the single-port SRAM macro
// ============================================================================

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [128];

  // Read data changes only after an edge with ce_in high and holds otherwise.
  // A write cycle also reads the word that it writes, and that read is not
  // defined, so rd_out goes to X. A design must never use it.
  always_ff @(posedge clk) begin
    if ($isunknown(ce_in) || ce_in && $isunknown({we_in, addr_in})) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int word = 0; word < 128; word++) begin
          mem[word] <= 'x;
        end
      end
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
