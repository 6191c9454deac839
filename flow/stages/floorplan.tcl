# ============================================================================
# floorplan.tcl : floorplan, power grid and scan flop swap
# ============================================================================

set flow_root [file dirname [file dirname [file normalize [info script]]]]
source $flow_root/lib/common.tcl
source $flow_root/lib/openroad.tcl
source $flow_root/lib/scan.tcl
source $flow_root/ipr/setup.tcl
set_thread_count $threads

load_views
read_verilog [require_file $build/1_synth.v]
link_design $design
read_constraints [require_env FLOW_SDC]
apply_dont_use

source $flow_root/ipr/floorplan.tcl
check_macros

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set scopes [read_scopes [require_env FLOW_SCOPES]]
set synchronizers {}
foreach module $scan_exclude_modules {
    lappend synchronizers {*}[scopes_of $scopes $module]
}
swap_scan_flops $synchronizers $scan_enable
global_connect

save_stage 2_floorplan
report_stage 2_floorplan
