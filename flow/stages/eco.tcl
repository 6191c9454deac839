# ============================================================================
# eco.tcl : timing repair round on the routed database
# ============================================================================

set flow_root [file dirname [file dirname [file normalize [info script]]]]
source $flow_root/lib/common.tcl
source $flow_root/lib/openroad.tcl
source $flow_root/ipr/setup.tcl
source $flow_root/ipr/route.tcl
source $flow_root/ipr/clock_repair.tcl
source $flow_root/ipr/route_clear.tcl
source $flow_root/ipr/clock_trim.tcl
set_thread_count $threads

set ::clock_tree_built 1
load_stage $build/5_2_route.odb
apply_dont_use
set_propagated_clock [all_clocks]
free_scan_enable

# The repaired database keeps its global-route guides for the detailed
# route of the next stage, which runs in a session of its own. Routed in
# this session, beside two corners of parasitics, the resizer and the
# global router, the repair round's route was stopped by the kernel at
# 48.9 GB in pass 5.
if {![require_env FLOW_ECO]} {
    puts "flow: repair round switched off, routed database passed through"
    set repaired 0
} else {
    # The route stage's SPEF is read, not extracted again: extraction
    # rewrites every net's wires without the router's patches (on a small
    # routed block, 507 patches and 17,416 wire codes before, none and
    # 8,505 after), and the route after the round then met a violation on
    # every net. That, not the new cells, grew the router by about 1.5 GB
    # for each percent of its first round in passes 6, 11 and 13 (marker
    # bloat), until the kernel or the run stopped it.
    foreach corner $corners {
        read_spef -corner $corner [require_file $build/5_2_route.spef]
    }
    set slow_clock_nets [clock_nets_over_limit]
    puts "flow: $slow_clock_nets clock nets over $clock_split_limit_ps ps of slew"
    set slew_pins [sta::max_slew_violation_count]
    puts "flow: $slew_pins pins over the slew limit"
    set repaired [expr {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0 || $slow_clock_nets > 0 || $slew_pins > 0}]
    if {!$repaired} {
        puts "flow: no timing, slew or clock slew miss on the routed database, no repair round"
    }
}
set eco_instances 0
if {$repaired} {
    source $flow_root/ipr/eco.tcl
    save_stage 5_3_repair
} else {
    file copy -force $build/5_2_route.odb $build/5_3_repair.odb
    # A copy keeps its source's date, older than the stage stamp, so make
    # would run the stage again.
    file mtime $build/5_3_repair.odb [clock seconds]
}
write_text $build/5_3_repair.state "repaired $repaired\ninstances $eco_instances\n"
