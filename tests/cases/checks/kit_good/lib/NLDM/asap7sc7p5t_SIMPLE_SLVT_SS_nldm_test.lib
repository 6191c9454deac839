library (asap7sc7p5t_SIMPLE_SLVT_SS_nldm_test) {
  time_unit : "1ps";
  cell (BUFx2_ASAP7_75t_SL) {
    pin (A) { direction : input; }
    pin (Y) {
      direction : output;
      function : "A";
    }
  }
  cell (NAND2xp5_ASAP7_75t_SL) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) {
      direction : output;
      function : "!(A * B)";
    }
  }
  cell (NAND2x1_ASAP7_75t_SL) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) {
      direction : output;
      function : "!(A * B)";
    }
  }
  cell (DFFHQNx1_ASAP7_75t_SL) {
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
  }
}
