# ============================================================================
# eco_route.tcl : detailed route of the repaired nets
# ============================================================================

set flow_root [file dirname [file dirname [file normalize [info script]]]]
source $flow_root/lib/common.tcl
source $flow_root/lib/openroad.tcl
source $flow_root/ipr/setup.tcl
source $flow_root/ipr/route.tcl

set state [read [set handle [open [require_file $build/5_3_repair.state]]]][close $handle]
if {![regexp {^repaired ([01])} $state -> repaired]} {
    error "flow: cannot read $build/5_3_repair.state"
}

set ::clock_tree_built 1
load_stage $build/5_3_repair.odb
set_propagated_clock [all_clocks]

# Extraction drops the router's patches, so a database that passes
# through is copied as it was written, and a repaired one gets them back
# from its own detailed route.
if {$repaired} {
    set_thread_count $route_threads
    detailed_route -output_drc $build/reports/5_route.drc -verbose 1 -droute_end_iter $route_rounds
    set_thread_count $threads
    save_stage 5_route
} else {
    file copy -force $build/reports/5_2_route.drc $build/reports/5_route.drc
    file copy -force $build/5_2_route.odb $build/5_route.odb
}

set violations [count_route_violations $build/reports/5_route.drc]
puts "flow: $violations routing violations"

extract_routed $build/5_route.spef
report_stage 5_route
