// ============================================================================
// vt_bad.v : half of the cells in SLVT
// ============================================================================

module ipr (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  NAND2x1_ASAP7_75t_SL first (.A(a), .B(b), .Y(n1));
  NAND2x1_ASAP7_75t_SL second (.A(n1), .B(b), .Y(n2));
  NAND2x1_ASAP7_75t_R third (.A(n2), .B(a), .Y(n3));
  DFFHQNx1_ASAP7_75t_L flop (.CLK(clk), .D(n3), .QN(y));
  TAPCELL_ASAP7_75t_L tap ();
endmodule
