// ============================================================================
// ipr_gated_bank.sv : register bank behind clock gates
// ============================================================================

module ipr_gated_bank #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // One gate drives at most 64 flops
  localparam int GROUPS = (WIDTH + 63) / 64;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int LOW  = 64 * group;
    localparam int HIGH = (WIDTH < LOW + 64 ? WIDTH : LOW + 64) - 1;

    logic                gated_clk;
    logic [HIGH:LOW]     stored;

    ipr_clock_gate u_gate (
      .clk     (clk),
      .en      (en),
      .test_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= d[HIGH:LOW];
    end

    assign q[HIGH:LOW] = stored;
  end

endmodule
