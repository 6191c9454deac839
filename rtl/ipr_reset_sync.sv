// ============================================================================
// ipr_reset_sync.sv : reset synchronizer, asynchronous assert
// ============================================================================

module ipr_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst_n
);

  (* keep *) logic reset_stage1;
  (* keep *) logic reset_stage2;

  // The only asynchronous clear in the design. These two flops stay off the
  // scan chains, because the kit's scan flops have no asynchronous reset.
  always_ff @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= 1'b0;
    end else begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= reset_stage1;
    end
  end

  assign rst_n = reset_stage2;

endmodule
