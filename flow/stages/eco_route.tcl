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
# Routed incrementally, with only the touched nets' wires removed, the
# repaired blocks of passes 6 and 11 made the router grow by about 1.5 GB
# for each percent of its first round (marker-bloat warnings) until the
# kernel stopped it, so passes 11 and 12 removed every wire and routed
# the whole block again on its guides. The cause was the repair round's
# own extraction, which had rewritten every wire without the router's
# patches; the round now reads the route stage's SPEF instead, and also
# removes the wires of every net that lies over a changed cell
# (ipr/eco.tcl). In pass 13 the route of the nets without wires then
# peaked at 41.6 GB and took 92 minutes for 16 rounds, as long as a full
# route. In pass 14 that route stopped in its third round on DRT-1231 (a
# pin without access point): the router computes the cells' access points
# again for the repaired block, and a kept wire of an unchanged register's
# SE net ends on the pin's M2 strap (the first route's access point there)
# inside a routing window that held none of the access points computed
# for the pin in this run, which is the condition that raises the error.
# The whole repaired block is therefore routed again on its guides by
# default (FLOW_ECO_ROUTE=full); FLOW_ECO_ROUTE=incremental keeps the
# wires of the nets that the round did not touch.
set eco_route_full [expr {[info exists env(FLOW_ECO_ROUTE)] && $env(FLOW_ECO_ROUTE) eq "full"}]
if {$repaired} {
    if {$eco_route_full} {
        set removed 0
        foreach net [[ord::get_db_block] getNets] {
            if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
        puts "flow: $instances instances changed, wires of $removed nets removed for a full route"
    } else {
        set open 0
        foreach net [[ord::get_db_block] getNets] {
            if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                incr open
            }
        }
        puts "flow: $instances instances changed, $open nets without wires routed again"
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
