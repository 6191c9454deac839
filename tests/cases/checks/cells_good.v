// ============================================================================
// cells_good.v : approved cells with an LVT clock tree
// ============================================================================

module ipr (clk, cfg_clk, a, b, y);
  input clk;
  input cfg_clk;
  input a;
  input b;
  output y;
  wire clk_buffered;
  wire cfg_buffered;
  wire n1;
  wire q1;
  BUFx4_ASAP7_75t_L clock_buffer (.A(clk), .Y(clk_buffered));
  INVx2_ASAP7_75t_L cfg_inverter (.A(cfg_clk), .Y(cfg_buffered));
  NAND2x1_ASAP7_75t_SL logic_gate (.A(a), .B(b), .Y(n1));
  DFFHQNx1_ASAP7_75t_L data_flop (.CLK(clk_buffered), .D(n1), .QN(q1));
  DFFHQNx1_ASAP7_75t_L port_flop (.CLK(cfg_buffered), .D(q1), .QN(y));
endmodule
