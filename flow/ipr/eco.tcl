# ============================================================================
# eco.tcl : repair round on the routed ipr database
# ============================================================================

# Timing is repaired against extracted parasitics at both corners. Only
# nets whose pins changed, and nets whose wires lie over a changed cell,
# lose their wires and are routed again.

set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# The pins on each net, as a count and a sum of their ids: a pin swap or
# a removed buffer changes the pins of nets whose cells stay where they
# are.
proc net_pin_signature {net} {
    set sum 0
    set pins [$net getITerms]
    foreach iterm $pins {
        incr sum [$iterm getId]
    }
    return [list [llength $pins] $sum]
}
set pins_before [dict create]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        dict set pins_before [$net getName] [net_pin_signature $net]
    }
}

# A net whose pins the round changes keeps, in the route stage's SPEF,
# the wires of its old pins. In pass 13 the trim and the split rewired
# clock nets that the timer then saw with no wire at all ("no estimated
# parasitics, using wire load models"), and a gated tree's root net that
# came 128 ps late at FF once routed looked on time to the hold repair.
# After each edit of the clock nets, every net is estimated from its
# placement, and the SPEF is read again without the edited nets (see
# lib/spef_drop.py), so those keep their estimate and all others their
# extracted wires. Nets that the resizer changes later are estimated by
# the resizer itself, from placement.
proc refresh_edited_parasitics {label} {
    set block [ord::get_db_block]
    set edited {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {[dict exists $::pins_before $name] && [dict get $::pins_before $name] ne [net_pin_signature $net]} {
            lappend edited $name
        }
    }
    set gone 0
    foreach name [dict keys $::pins_before] {
        if {[$block findNet $name] eq "NULL"} {
            lappend edited $name
            incr gone
        }
    }
    set listing $::build/5_3_repair_$label.nets
    write_text $listing "[join $edited \n]\n"
    set spef $::build/5_3_repair_$label.spef
    puts [exec python3 $::flow_root/lib/spef_drop.py [require_file $::build/5_2_route.spef] $spef $listing]
    estimate_parasitics -placement
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
    file delete $spef
    puts "flow: after the $label, [expr {[llength $edited] - $gone}] edited nets estimated from placement, $gone removed, the rest from the route stage's SPEF"
}

# Clock nets whose wires give too much slew are split first (see
# ipr/clock_repair.tcl). Slew and capacitance come next, on the extracted
# wires. Setup repair is bounded, so that a design far from closure still
# gets its hold fixed and its database in bounded time.
global_route -start_incremental

# The routed tree is trimmed first (see ipr/clock_trim.tcl), so that the
# split and the repairs below see its final arrivals.
if {[require_env FLOW_ECO_TRIM]} {
    routed_trim $main_clock $build/reports/5_3_repair.skew_trim
} else {
    write_text $build/reports/5_3_repair.skew_trim "routed trim switched off (FLOW_ECO_TRIM=0)\n"
}
refresh_edited_parasitics trim
file delete -force $build/reports/5_3_repair.clock_split

# Only nets that reach a clock pin (a register, clock gate or macro) are
# split here: the limit stands on clock pins, and a net between tree
# buffers only adds a little delay. In pass 12 the round also split the
# root nets of 8 gated trees of the register list (55.5 to 67.3 ps at SS,
# into buffers only), and their BUFx12 copies, legalized into the list's
# band at (20-30, 40-50) um, left 2,347 of the 2,868 violations of the
# repaired block's route after its round 6. The nets left are reported.
proc clock_net_reaches_clock_pin {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
rename clock_net_slews clock_net_slews_of_all
proc clock_net_slews {} {
    set slews [dict create]
    set text ""
    dict for {name entry} [clock_net_slews_of_all] {
        lassign $entry driver slew
        if {[clock_net_reaches_clock_pin [$driver getNet]]} {
            dict set slews $name $entry
        } elseif {$slew > $::clock_split_limit_ps} {
            append text [format "%-72s %6.1f ps  buffers only, left\n" $name $slew]
        }
    }
    set handle [open $::build/reports/5_3_repair.clock_split a]
    puts -nonewline $handle $text
    close $handle
    puts -nonewline $text
    return $slews
}
split_clock_nets $build/reports/5_3_repair.clock_split
refresh_edited_parasitics split
rename clock_net_slews {}
rename clock_net_slews_of_all clock_net_slews
# Slew and capacitance are repaired without margin. On pass 14's first
# route 689 pins on 133 nets stood over the slew limit at SS (57 of the
# nets driven by BUFx2 at fanout 10 over 50 to 60 um). With a margin of
# 20% (slew) and 10% (capacitance) the round found 610 nets, and 233 of
# its 537 buffers went into the scaling lists' band at x 20 to 80 um,
# y 40 to 60 um, where the route after the round then had 24,404 of the
# 32,829 violations that its round-1 report lists (44,037 in all; the
# first route: 2,868 of 11,933).
repair_design
# Buffer removal stays off: with the global router's incremental mode
# open on routes loaded from the guides, the first buffer that setup
# repair removed stopped the round on GRT-0703 (no route segment at the
# pin) once the timer used estimates for changed nets; pass 13's round
# removed none.
# Setup and hold are repaired with a margin for the full route after the
# round, which moves every net's wires: pass 14's round closed setup at
# +1.4 ps and hold at +5.0 ps on its estimates with 0 and 5 ps.
set eco_setup_margin_ps 10
repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -max_iterations 200 -skip_buffer_removal
set eco_hold_margin_ps 10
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

# A net is routed again when any instance on it is new, moved or resized,
# or when its pins changed.
set touched [dict create]
set eco_instances 0
set changed_insts {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr eco_instances
    lappend changed_insts $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net getWire] eq "NULL" || [$net isSpecial] || [dict exists $touched $name]} continue
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pin_signature $net]} {
        dict set touched $name $net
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

# Nets whose wires lie over a changed cell are routed again as well (see
# ipr/route_clear.tcl). Their pins did not change, so they keep their
# guides: their wires are removed only after the incremental global
# route, which would otherwise route them again too (in pass 13 it was
# still in its maze route of the 5,567 extra nets after 20 minutes).
set cleared 0
foreach net [nets_over_boxes [instance_boxes $changed_insts $eco_clear_margin_um] $eco_clear_level] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "flow: wires of $cleared more nets over the changed cells removed"
