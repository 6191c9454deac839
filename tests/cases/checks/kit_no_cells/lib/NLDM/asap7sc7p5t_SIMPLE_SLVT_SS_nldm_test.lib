library (asap7sc7p5t_SIMPLE_SLVT_SS_nldm_test) {
  time_unit : "1ps";
}
