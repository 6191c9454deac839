# ============================================================================
# ipr_common.tcl : derates, drivers and loads of every mode
# ============================================================================

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The fakeram Liberty is a typical view only, so its delays get twice the
# variation of the kit's cells. Its setup and hold checks are both scaled up,
# because the timer applies the early derate to hold checks.
foreach macro {fakeram7_128x64 fakeregfile_128x64} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$macro]
    set_timing_derate -cell_check -early 1.10 [get_lib_cells */$macro]
    set_timing_derate -cell_check -late  1.10 [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
