# ============================================================================
# setup_bad.tcl : flow settings with M8 routing and an SLVT latch
# ============================================================================

set min_layer       M2
set max_layer       M8
set min_clock_layer M4
set pin_layer(west)  M4
set pin_layer(east)  M4
set pin_layer(north) M5
set pin_layer(south) M5
set scan_chains   16
set lockup_latch DLLx1_ASAP7_75t_SL
