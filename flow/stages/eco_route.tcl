# ============================================================================
# eco_route.tcl : detailed route of the repaired nets
# ============================================================================

set flow_root [file dirname [file dirname [file normalize [info script]]]]
source $flow_root/lib/common.tcl
source $flow_root/lib/openroad.tcl
source $flow_root/ipr/setup.tcl
source $flow_root/ipr/route.tcl

set state [read [set handle [open [require_file $build/5_3_repair.state]]]][close $handle]
if {![regexp {^repaired ([01])\ninstances ([0-9]+)\n} $state -> repaired instances]} {
    error "flow: cannot read $build/5_3_repair.state"
}

set ::clock_tree_built 1
load_stage $build/5_3_repair.odb
set_propagated_clock [all_clocks]

# Extraction drops the router's patches, so a database that passes
# through is copied as it was written, and a repaired one gets them back
# from its own detailed route.
#
# The repair round's buffers land under wires of nets that it did not
# touch. Routed incrementally in pass 6, with only the touched nets'
# wires removed, 2,440 new buffers made the router grow by about 1.5 GB
# for each percent of its first round (668 marker-bloat warnings) until
# it was stopped at 46.3 GB at 20%. A round of more than
# $eco_full_route_instances changed instances therefore removes every
# wire, and the whole block is routed again on its guides, which the full
# route did in 38.4 GB; a smaller round keeps the other nets' wires.
if {$repaired} {
    if {$instances > $eco_full_route_instances} {
        set removed 0
        foreach net [[ord::get_db_block] getNets] {
            if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
        puts "flow: $instances instances changed, wires of $removed nets removed for a full route"
    } else {
        puts "flow: $instances instances changed, only their nets are routed again"
    }
    # The route of the repaired block gets more rounds than the first
    # route: in pass 8 the first route still had 231 violations after its
    # 8 rounds (386 after the 7th), all but one in the register port's
    # corner, and late rounds on few violations take about 2 minutes each.
    set_thread_count $route_threads
    detailed_route -output_drc $build/reports/5_route.drc -verbose 1 -droute_end_iter [expr {2 * $route_rounds}] \
        -drc_report_iter_step 1
    set_thread_count $threads
    save_stage 5_route
} else {
    file copy -force $build/reports/5_2_route.drc $build/reports/5_route.drc
    file copy -force $build/5_2_route.odb $build/5_route.odb
    # A copy keeps its source's date, older than the stage stamp, so make
    # would run the stage again.
    file mtime $build/5_route.odb [clock seconds]
}

set violations [count_route_violations $build/reports/5_route.drc]
puts "flow: $violations routing violations"

extract_routed $build/5_route.spef
report_stage 5_route
