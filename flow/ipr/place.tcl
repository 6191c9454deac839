# ============================================================================
# place.tcl : placement settings of ipr, read by the placement stage
# ============================================================================

# Density limit over the register port's pocket in global placement, in
# percent. A trial at 45% took the pocket from 50-71% to 22-45% of its
# area at placement, pushed the rows above it to 60-64%, and moved setup
# at placement from -95.9 to -70.7 ps; 55% stands between.
set pocket_density_pct 55

# The logic around the scaling lists' registers: the cells within
# list_logic_levels combinational stages of their outputs, through nets of
# at most list_logic_fanout loads (the lists' read multiplexers and
# load-enable feedback). Tiles of list_tile_um where these cells and the
# registers make list_tile_share or more of the cell area after a first
# global placement are held to list_density_pct percent in the second.
# In pass 13 the tile of the first route's last violations held 61% at
# placement and 71% at global route, of which 17 points were the tree's
# leaf buffers; 45% leaves room for those and the hold buffers.
set list_logic_levels 6
set list_logic_fanout 40
set list_tile_um 10.0
set list_tile_share 0.8
set list_density_pct 70

# The pocket lies between the south-west macro and the next macro on the
# core's south edge, from the core's edge up to the top of the south-west
# macro, and east of the soft blockage that keeps cells off that macro's
# pins. Returns {x0 y0 x1 y1} in um.
proc register_port_pocket {} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set boxes {}
    set lowest ""
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$lowest eq "" || [$box yMin] < $lowest} {
            set lowest [$box yMin]
        }
    }
    set row {}
    foreach box $boxes {
        if {[lindex $box 1] == $lowest} {
            lappend row $box
        }
    }
    set row [lsort -integer -index 0 $row]
    if {[llength $row] < 2} {
        error "flow: fewer than two macros on the core's south edge"
    }
    lassign [lindex $row 0] west_x0 west_y0 west_x1 west_y1
    set east_x0 [lindex [lindex $row 1] 0]
    set pocket_x0 $west_x1
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] && abs([$box xMin] - $west_x1) <= 5 && abs([$box yMin] - $west_y0) <= 5} {
            set pocket_x0 [expr {max($pocket_x0, [$box xMax])}]
        }
    }
    if {$pocket_x0 == $west_x1} {
        error "flow: no soft blockage found east of the south-west macro"
    }
    return [list [expr {$pocket_x0 / $dbu}] [expr {$west_y0 / $dbu}] [expr {$east_x0 / $dbu}] [expr {$west_y1 / $dbu}]]
}

# The cells within `levels` combinational stages of the outputs of the
# given registers, found through signal nets of at most `fanout` loads.
# Returns instances.
proc register_logic_cone {registers levels fanout} {
    set seen [dict create]
    set found {}
    set frontier $registers
    for {set level 1} {$level <= $levels && [llength $frontier]} {incr level} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                set loads [$net getITerms]
                if {[llength $loads] > $fanout + 1} continue
                foreach load $loads {
                    if {![$load isInputSignal]} continue
                    set cell [$load getInst]
                    set master [$cell getMaster]
                    if {[$master isSequential] || [$master isBlock]} continue
                    set name [$cell getName]
                    if {[dict exists $seen $name]} continue
                    dict set seen $name 1
                    lappend next $cell
                    lappend found $cell
                }
            }
        }
        set frontier $next
    }
    return $found
}

# Tiles of the core, tile_um on a side, where the given instances make
# share or more of the placed cell area (macros left out), each as
# {x0 y0 x1 y1} in um. A tile that overlaps the box `avoid` in x is
# clipped to lie above it; a tile left under a micron high is dropped.
proc dominated_tiles {insts tile_um share avoid} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set cx0 [expr {[$core xMin] / $dbu}]
    set cy0 [expr {[$core yMin] / $dbu}]
    set cx1 [expr {[$core xMax] / $dbu}]
    set cy1 [expr {[$core yMax] / $dbu}]
    set member [dict create]
    foreach inst $insts {
        dict set member [$inst getName] 1
    }
    set total [dict create]
    set part [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set key [expr {int(($x - $cx0) / $tile_um)}],[expr {int(($y - $cy0) / $tile_um)}]
        set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        dict set total $key [expr {[dict exists $total $key] ? [dict get $total $key] + $area : $area}]
        if {[dict exists $member [$inst getName]]} {
            dict set part $key [expr {[dict exists $part $key] ? [dict get $part $key] + $area : $area}]
        }
    }
    lassign $avoid ax0 ay0 ax1 ay1
    set tiles {}
    foreach key [lsort -dictionary [dict keys $part]] {
        if {[dict get $part $key] < $share * [dict get $total $key]} continue
        lassign [split $key ,] i j
        set x0 [expr {$cx0 + $i * $tile_um}]
        set y0 [expr {$cy0 + $j * $tile_um}]
        set x1 [expr {min($x0 + $tile_um, $cx1)}]
        set y1 [expr {min($y0 + $tile_um, $cy1)}]
        if {$x0 < $ax1 && $x1 > $ax0 && $y0 < $ay1} {
            set y0 [expr {max($y0, $ay1)}]
        }
        if {$y1 - $y0 < 1.0} continue
        lappend tiles [list $x0 $y0 $x1 $y1]
    }
    return $tiles
}
