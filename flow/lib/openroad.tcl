# ============================================================================
# openroad.tcl : procs shared by the OpenROAD stages
# ============================================================================

# ----------------------------------------------------------------------------
# Views, netlist and constraints
# ----------------------------------------------------------------------------

proc load_views {} {
    read_lef [require_file $::tech_lef]
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef [require_file $lef]
    }
    load_libraries
}

proc load_libraries {} {
    source $::platform/liberty_suppressions.tcl
    # The FF RVT file of the SIMPLE cells is a later release whose XOR and
    # half-adder arcs are grouped differently, which OpenSTA reports per arc.
    suppress_message STA 1111
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach lib $::libs($corner) {
            read_liberty -corner $corner [corner_copy [require_file $lib] $corner]
        }
    }
}

# OpenSTA keeps one library of a name, so a typical-only macro view read
# for a second corner is given a copy under its own library name.
proc corner_copy {lib corner} {
    if {[file extension $lib] ne ".lib" || $corner eq [lindex $::corners 0]} {
        return $lib
    }
    set text [read [set handle [open $lib]]][close $handle]
    if {![regsub {library\s*\(\s*(\w+)\s*\)} $text "library(\\1_$corner)" text]} {
        error "flow: no library name in $lib"
    }
    set copy [file join $::build views [file rootname [file tail $lib]]_$corner.lib]
    file mkdir [file dirname $copy]
    write_text $copy $text
    return $copy
}

proc apply_dont_use {} {
    set names [concat [read_cell_list [require_env FLOW_DONT_USE]] $::flow_dont_use]
    set_dont_use [get_lib_cells $names]
    return $names
}

# Every SDC object that matches nothing is an error, so a renamed port or
# register cannot drop a constraint unnoticed.
proc read_constraints {path} {
    tee -variable captured -quiet [list read_sdc [require_file $path]]
    puts -nonewline $captured
    set missing [regexp -all -line {^\[WARNING STA-\d+\] .* not found\.$} $captured]
    if {$missing} {
        error "flow: $path names $missing objects that match nothing"
    }
}

proc check_constraints {report} {
    tee -file $report -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
    set text [read [set handle [open $report]]][close $handle]
    if {[string trim $text] ne ""} {
        puts $text
        error "flow: check_setup reports unconstrained endpoints, unclocked registers or loops, see $report"
    }
}

# The functional SDC holds scan_en at 0, which leaves the scan inputs
# without hold repair. Repair runs with it free, so shift paths are fixed
# together with functional ones.
proc free_scan_enable {} {
    unset_case_analysis [get_ports $::scan_enable]
}

proc load_stage {db} {
    load_libraries
    read_db [require_file $db]
    read_constraints [require_env FLOW_SDC]
    source $::platform/setRC.tcl
    set_routing_layers -signal $::min_layer-$::max_layer -clock $::min_clock_layer-$::max_layer
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            lappend faults "$name has orientation [$inst getOrient]"
        }
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {$x0 % $grid || $y0 % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }
    if {![llength $boxes]} {
        lappend faults "no macro found"
    }
    if {[llength $faults]} {
        error "flow: illegal macros:\n  [join $faults "\n  "]"
    }
    puts "flow: [expr {[llength $boxes] / 5}] macros legal"
}

# Every supply pin of every instance must sit on its net.
proc check_supplies {} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "flow: [llength $faults] supply pins unconnected, first [lrange $faults 0 9]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

# ----------------------------------------------------------------------------
# Reports and results
# ----------------------------------------------------------------------------

# One line a figure, read by the run table script.
proc report_stage {stage} {
    set reports [file join $::build reports]
    file mkdir $reports
    set figures {}
    foreach corner $::corners {
        dict set figures wns_$corner [format %.1f [sta::worst_slack -corner $corner -max]]
        dict set figures tns_$corner [format %.1f [sta::total_negative_slack -corner $corner -max]]
        dict set figures hold_$corner [format %.1f [sta::worst_slack -corner $corner -min]]
    }
    set cells 0
    set slvt 0
    set area 0.0
    set macro_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $size}]
        } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
            incr cells
            set area [expr {$area + $size}]
            if {[string match *_SL [$master getName]]} {
                incr slvt
            }
        }
    }
    set core [[ord::get_db_block] getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]
    dict set figures cells $cells
    dict set figures cell_area_um2 [format %.1f $area]
    dict set figures utilization_pct [format %.1f [expr {100 * ($area + $macro_area) / $core_area}]]
    dict set figures slvt_pct [format %.1f [expr {100.0 * $slvt / max(1, $cells)}]]
    set violations [file join $::build reports $stage.drc.count]
    if {[file exists $violations]} {
        dict set figures route_violations [string trim [read [set handle [open $violations]]][close $handle]]
    }
    set text ""
    dict for {key value} $figures {
        append text [format "%-16s %s\n" $key $value]
    }
    write_text $reports/$stage.figures $text
    puts -nonewline $text

    set timing $reports/$stage.timing
    tee -file $timing -quiet {report_tns -digits 1}
    tee -file $timing -append -quiet {report_wns -digits 1}
    tee -file $timing -append -quiet {report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout slew capacitance} -digits 1}
    tee -file $timing -append -quiet {report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1}
    tee -file $reports/$stage.cells -quiet {report_cell_usage -verbose}
}

# A failed legalization leaves its database behind for a look.
# The pin channels between face-to-face macros are 43 um tall and narrow,
# so a flop that global placement packs deep into one can be more than the
# default search window away from a free site. The window is widened to
# reach past the channel's end.
proc legalize {stage} {
    if {[catch {detailed_placement -max_displacement {1000 250}} message]} {
        write_db [file join $::build ${stage}_failed.odb]
        error "flow: detailed placement failed, state in ${stage}_failed.odb: $message"
    }
}

proc save_stage {name} {
    write_db [file join $::build $name.odb]
}

# ----------------------------------------------------------------------------
# Floorplan helpers
# ----------------------------------------------------------------------------

# Macros of one master inside the scopes of one RTL module, by name.
proc macros_under {scopes module master count} {
    set paths [scopes_of $scopes $module]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set name [string map {\\ {}} [$inst getName]]
        foreach path $paths {
            if {[string first $path. $name] == 0} {
                lappend found [$inst getName]
                break
            }
        }
    }
    if {[llength $found] != $count} {
        error "flow: expected $count $master under $module, found [llength $found]"
    }
    return [lsort -dictionary $found]
}

proc snap_to_site {x} {
    set site_width 0.054
    set core_x0 [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / 1000}]
    return [format %.3f [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]]
}

# Each macro's clock pins get a buffer of their own, fixed on the first
# free site of the row beside the pin edge, so that the pin net stays a
# micron long. Placed by the legalizer after the tree, such buffers landed
# on the far side of their macro or 25 um up the channel, and the pin net
# then took 86 ps at FF on global-route parasitics.
proc insert_macro_clock_buffers {master pins} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster $master]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set iterms {}
        foreach pin $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend iterms $iterm
            }
        }
        if {![llength $iterms]} continue
        set root [[lindex $iterms 0] getNet]
        set name [string map {. _ \\ {} [ _ ] _} [$inst getName]]
        set buffer [odb::dbInst_create $block $buffer_master macro_clock_$name]
        set net [odb::dbNet_create $block macro_clock_${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $root
        [$buffer findITerm Y] connect $net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        lassign [[lindex $iterms 0] getAvgXY] found x y
        place_beside_macro $buffer $inst $x $y
        incr count
    }
    puts "flow: $count macro clock buffers fixed beside their pins"
}

# A chain of buffers between a net and its loads, all of them or those
# given, placed on the line from the net's driver to the loads' centre.
# Returns the chain's last net.
proc delay_net_loads {net master count prefix {only {}}} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster $master]
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[llength $only] && $iterm ni $only} continue
        lappend loads $iterm
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    if {![llength $loads]} {
        error "flow: [$net getName] drives no load"
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] found start_x start_y
    } else {
        lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found start_x start_y
    }
    set load_x [expr {$sum_x / [llength $loads]}]
    set load_y [expr {$sum_y / [llength $loads]}]
    set current $net
    for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $block $buffer_master ${prefix}_$index]
        set output [odb::dbNet_create $block ${prefix}_${index}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $current
        [$buffer findITerm Y] connect $output
        set share [expr {($index + 1.0) / ($count + 1)}]
        $buffer setLocation [expr {round($start_x + $share * ($load_x - $start_x))}] \
            [expr {round($start_y + $share * ($load_y - $start_y))}]
        $buffer setPlacementStatus PLACED
        set current $output
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $current
    }
    return $current
}

proc delay_clock_port {port master count} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    return [delay_net_loads $net $master $count ${port}_delay]
}

proc remove_clock_port_delay {port} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $port] getNet]
    set index 0
    while {[set buffer [$block findInst ${port}_delay_$index]] ne "NULL"} {
        lappend chain $buffer
        incr index
    }
    if {!$index} {
        error "flow: clock port $port has no delay chain"
    }
    set last [[[lindex $chain end] findITerm Y] getNet]
    foreach iterm [$last getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $root
        }
    }
    foreach buffer $chain {
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
}

# The first free site outside the macro's edge nearest to a point, in
# the row that holds the point.
proc place_beside_macro {buffer macro x y} {
    set block [ord::get_db_block]
    set box [$macro getBBox]
    set west [expr {$x - [$box xMin] < [$box xMax] - $x}]
    set width [[$buffer getMaster] getWidth]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {$y < [$row_box yMin] || $y >= [$row_box yMax]} continue
        # Rows end on the site grid, within a site or two of the macro.
        if {$west && abs([$row_box xMax] - [$box xMin]) > 500} continue
        if {!$west && abs([$row_box xMin] - [$box xMax]) > 500} continue
        set site [[$row getSite] getWidth]
        set taken {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
            set inst_box [$inst getBBox]
            if {[$inst_box yMin] < [$row_box yMax] && [$inst_box yMax] > [$row_box yMin]} {
                lappend taken [$inst_box xMin] [$inst_box xMax]
            }
        }
        for {set step 0} {$step < 40} {incr step} {
            set x0 [expr {$west ? [$row_box xMax] - $width - $step * $site : [$row_box xMin] + $step * $site}]
            set free 1
            foreach {t0 t1} $taken {
                if {$x0 < $t1 && $t0 < $x0 + $width} {
                    set free 0
                    break
                }
            }
            if {$free} {
                $buffer setOrient [$row getOrient]
                $buffer setLocation $x0 [$row_box yMin]
                $buffer setPlacementStatus FIRM
                return
            }
        }
    }
    error "flow: no free site beside [$macro getName] for [$buffer getName]"
}

# Global placement keeps ordinary cells out; repair and hold buffers may
# still be legalized into it.
proc soft_blockage {x0 y0 x1 y1} {
    set dbu 1000
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}

# Ports in the order of the patterns, buses by ascending bit.
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend group [$bterm getName]
            }
        }
        if {![llength $group]} {
            error "flow: no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

# One pin a step along an edge, each centred on a track of the layer.
proc place_pin_row {names edge layer start step} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set vertical [expr {$edge in {west east}}]
    set tracks [expr {$vertical ? [$grid getGridY] : [$grid getGridX]}]
    set length 0.384
    set width  0.024
    set position $start
    foreach name $names {
        set target [expr {round($position * 1000)}]
        set best [lindex $tracks 0]
        foreach track $tracks {
            if {abs($track - $target) < abs($best - $target)} {
                set best $track
            }
        }
        set along [expr {$best / 1000.0}]
        switch $edge {
            west  { set location [list [expr {[$die xMin] / 1000.0}] $along]; set size [list $length $width] }
            east  { set location [list [expr {[$die xMax] / 1000.0}] $along]; set size [list $length $width] }
            south { set location [list $along [expr {[$die yMin] / 1000.0}]]; set size [list $width $length] }
            north { set location [list $along [expr {[$die yMax] / 1000.0}]]; set size [list $width $length] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
        set position [expr {$position + $step}]
    }
}

proc check_all_pins_placed {} {
    set loose {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
            lappend loose [$bterm getName]
        }
    }
    if {[llength $loose]} {
        error "flow: ports without a pin: $loose"
    }
}

# The tree builder gives the root net of every gated clock a rule of
# double spacing. Some 590 short gated roots, many of them among the
# scaling lists' 64 gates, then crowded the same gcells: global route
# spent 72 minutes on extra rounds, and 5.6 minutes without those rules.
# Only the nets of the two ungated trees keep theirs.
proc release_gated_clock_rules {clocks} {
    set released 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] eq "NULL"} continue
        set name [$net getName]
        set kept 0
        foreach clock $clocks {
            if {[regexp "^(clknet_(leaf_)?\[0-9_\]+(f_|leaf_)?)?${clock}(_regs)?\$" $name]} {
                set kept 1
            }
        }
        if {!$kept} {
            $net setNonDefaultRule NULL
            incr released
        }
    }
    puts "flow: spacing rule released on $released gated clock nets"
    return $released
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Mean of early and late arrival at one corner, in ps, by the same rule
# as the port budgets of the SDC.
proc pin_arrival_ps {pin corner} {
    # Arrivals are searched lazily, so timing is brought up to date first.
    sta::worst_slack -max
    set vertex [lindex [$pin vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    dict for {clock corners} $times {
        if {[dict exists $corners $corner]} {
            return [expr {[dict get $corners $corner] * 1e12}]
        }
    }
    error "flow: no clock arrives at [sta::get_full_name $pin] at $corner"
}

proc register_mean_arrival {clock corner} {
    return [expr {[mean_clock_arrival $clock $corner]}]
}

# The nets of a clock tree below a root net, through its buffers, each
# with its level, the root net being level 0.
proc tree_levels {root} {
    set found [list $root 0]
    set queue [list $root 0]
    while {[llength $queue]} {
        set queue [lassign $queue net level]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found [$output getNet] [expr {$level + 1}]
                    lappend queue [$output getNet] [expr {$level + 1}]
                }
            }
        }
    }
    return $found
}

# Buffers, inverters and clock gates on the clock trees below some ports,
# dummy loads included.
proc clock_tree_instances {ports} {
    set block [ord::get_db_block]
    set queue {}
    foreach port $ports {
        lappend queue [[$block findBTerm $port] getNet]
    }
    set seen [dict create]
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} continue
            lappend found $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [lsort -unique $found]
}

# For each level of a tree, the net whose driver lies nearest to a point
# given in dbu.
proc nearest_at_levels {levels x y} {
    set best [dict create]
    foreach {net level} $levels {
        set distance Inf
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] found dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            }
        }
        if {![dict exists $best $level] || $distance < [lindex [dict get $best $level] 1]} {
            dict set best $level [list $net $distance]
        }
    }
    return [dict map {level entry} $best {lindex $entry 0}]
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# extract_parasitics alone leaves the timing corners without wires: every
# net read 0 fF of wire, and the routed block +270.5 ps of setup where it
# reads -221.8 ps from its SPEF. The SPEF is therefore read back for each
# corner.
proc extract_routed {spef} {
    if {![info exists ::extraction_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::extraction_corner 1
    }
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}

# ----------------------------------------------------------------------------
# Routing checks
# ----------------------------------------------------------------------------

proc count_route_violations {report} {
    set text [read [set handle [open [require_file $report]]]][close $handle]
    set count [regexp -all -line {^\s*violation type:} $text]
    write_text $report.count "$count\n"
    return $count
}
