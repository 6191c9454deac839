// ============================================================================
// cells_bad.v : removed cells and an SLVT clock buffer
// ============================================================================

module ipr (clk, cfg_clk, a, b, y);
  input clk;
  input cfg_clk;
  input a;
  input b;
  output y;
  wire clk_buffered;
  wire n1;
  wire q1;
  BUFx4_ASAP7_75t_SL clock_buffer (.A(clk), .Y(clk_buffered));
  NAND2xp33_ASAP7_75t_R logic_gate (.A(a), .B(b), .Y(n1));
  DFFHQNx1_ASAP7_75t_SL data_flop (.CLK(clk_buffered), .D(n1), .QN(q1));
  DFFHQNx1_ASAP7_75t_L port_flop (.CLK(cfg_clk), .D(q1), .QN(y));
endmodule
