# ============================================================================
# route.tcl : global and detailed routing on M2 to M7
# ============================================================================

set flow_root [file dirname [file dirname [file normalize [info script]]]]
source $flow_root/lib/common.tcl
source $flow_root/lib/openroad.tcl
source $flow_root/ipr/setup.tcl
set_thread_count $threads

set ::clock_tree_built 1
load_stage $build/4_cts.odb
apply_dont_use
set_propagated_clock [all_clocks]
free_scan_enable

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
global_route -congestion_report_file $build/reports/5_route.congestion -verbose

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps
legalize 5_route
global_connect
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/reports/5_route.congestion_eco

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $build/reports/5_route.drc -save_guide_updates -verbose 1

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
    source $flow_root/ipr/eco.tcl
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set violations [count_route_violations $build/reports/5_route.drc]
puts "flow: $violations routing violations"
save_stage 5_route
report_stage 5_route
