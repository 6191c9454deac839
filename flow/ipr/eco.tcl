# ============================================================================
# eco.tcl : repair round on the routed ipr database
# ============================================================================

# Timing is repaired against extracted parasitics at both corners. Only
# nets whose pins changed lose their wires and are routed again.

set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Clock nets whose wires give too much slew are split first (see
# ipr/clock_repair.tcl). Slew and capacitance come next, on the extracted
# wires. Setup repair is bounded, so that a design far from closure still
# gets its hold fixed and its database in bounded time.
global_route -start_incremental
file delete -force $build/reports/5_3_repair.clock_split
split_clock_nets $build/reports/5_3_repair.clock_split
repair_design
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_iterations 200
# Hold is repaired here on extracted wires, so its margin covers less
# estimate error than the earlier stages' 10 ps: in pass 8, 559 endpoints
# at up to -31.5 ps took 1,303 hold buffers with 10 ps, and a round that
# large is routed again in full.
set eco_hold_margin_ps 5
repair_timing -hold -hold_margin $eco_hold_margin_ps

# Only new and resized cells are legalized; the others are locked where
# they are routed. In pass 10 the round's 727 new cells moved 1,393
# others in legalization, 507 of them in the register port's crowded
# band, and the full route of the repaired block then stood at 57,559
# violations after three rounds against the first route's 12,115. On
# pass 11's routed database the round then changed 367 instances.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
legalize 5_route
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "flow: [llength $locked] unchanged cells held in place through legalization"
global_connect

# A net is routed again when any instance on it is new, moved or resized.
set touched [dict create]
set eco_instances 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr eco_instances
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set changed 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr changed
    }
}
puts "flow: eco round changed $eco_instances instances, rerouting $changed nets"
global_route -end_incremental -congestion_report_file $build/reports/5_3_repair.congestion
