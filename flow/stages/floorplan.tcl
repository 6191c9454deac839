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
# The swap recreates each flop; a region keeps its members only if the
# swap carries the group over (the neighbor region held 48 of its 2,340
# cells in passes 8 and 9, when it did not).
set block [ord::get_db_block]
set group_sizes [dict create]
foreach group [$block getGroups] {
    dict set group_sizes [$group getName] [llength [$group getInsts]]
}
swap_scan_flops $synchronizers $scan_enable
dict for {name size} $group_sizes {
    set now [llength [[$block findGroup $name] getInsts]]
    if {$now != $size} {
        error "flow: group $name held $size cells before the scan flop swap and $now after"
    }
    puts "flow: group $name keeps its $now cells through the scan flop swap"
}
global_connect

save_stage 2_floorplan
report_stage 2_floorplan
