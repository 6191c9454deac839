# ============================================================================
# cts.tcl : clock tree, then setup and hold repair at both corners
# ============================================================================

set flow_root [file dirname [file dirname [file normalize [info script]]]]
source $flow_root/lib/common.tcl
source $flow_root/lib/openroad.tcl
source $flow_root/lib/scan.tcl
source $flow_root/ipr/setup.tcl
source $flow_root/ipr/clock_repair.tcl
set_thread_count $threads

load_stage $build/3_place.odb
apply_dont_use

source $flow_root/ipr/clock.tcl
global_connect
legalize 4_cts

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which only
# exists once the tree is built, so the SDC is read again.
set ::clock_tree_built 1
read_constraints [require_env FLOW_SDC]
set_propagated_clock [all_clocks]
check_constraints $build/reports/4_cts.check_setup
free_scan_enable

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps
legalize 4_cts
global_connect

check_placement -verbose
check_macros
check_supplies

estimate_parasitics -placement
save_stage 4_cts
report_stage 4_cts
report_clock_skew -digits 1 > $build/reports/4_cts.skew
