# ============================================================================
# route.tcl : detailed route and antenna check
# ============================================================================

set flow_root [file dirname [file dirname [file normalize [info script]]]]
source $flow_root/lib/common.tcl
source $flow_root/lib/openroad.tcl
source $flow_root/ipr/setup.tcl
source $flow_root/ipr/route.tcl
set_thread_count $threads

set ::clock_tree_built 1
load_stage $build/5_1_grt.odb
apply_dont_use
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router's rounds are bounded, so that a layout that does not converge
# still reaches fill, GDS and sign-off in bounded time, with its remaining
# violations counted. A report is written after every round.
set_thread_count $route_threads
detailed_route -output_drc $build/reports/5_2_route.drc -save_guide_updates -verbose 1 \
    -droute_end_iter $route_rounds -drc_report_iter_step 1

# Antenna faults that the diodes on the guides did not clear get another
# round of diodes and a route of the nets they touch.
if {[check_antennas -report_file $build/reports/5_2_route.antenna]} {
    repair_antennas -iterations 5 -ratio_margin 30
    legalize 5_2_route
    global_connect
    detailed_route -output_drc $build/reports/5_2_route.drc -verbose 1 -droute_end_iter $route_rounds
    check_antennas -report_file $build/reports/5_2_route.antenna
}

set_thread_count $threads

# Extraction drops the router's patches, so the database is written first.
set violations [count_route_violations $build/reports/5_2_route.drc]
puts "flow: $violations routing violations"
save_stage 5_2_route

extract_routed $build/5_2_route.spef
report_stage 5_2_route
