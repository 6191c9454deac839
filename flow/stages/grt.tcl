# ============================================================================
# grt.tcl : global route on M2 to M7, repair on its parasitics, antennas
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

# global_route stops with an error on any overflow, so a stage that ends
# has none. The guides are kept in the database for the detailed router.
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
global_route -congestion_report_file $build/reports/5_1_grt.congestion -verbose

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# The route is saved ahead of repair, so repair can be redone from it.
save_stage 5_1_groute

# Repair inside one incremental round: without it every move reroutes
# its nets at once, and a first round at 100,000 cells made no progress
# in 30 minutes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps
legalize 5_1_grt
global_connect
global_route -end_incremental -congestion_report_file $build/reports/5_1_grt.congestion_eco

# Diodes go in on the guides, before the detailed router takes them.
repair_antennas -iterations 5 -ratio_margin 30
legalize 5_1_grt
global_connect

estimate_parasitics -global_routing
save_stage 5_1_grt
report_stage 5_1_grt
