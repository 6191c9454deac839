# ============================================================================
# place.tcl : placement settings of ipr, read by the placement stage
# ============================================================================

# Density limit over the register port's pocket in global placement, in
# percent. A trial at 45% took the pocket from 50-71% to 22-45% of its
# area at placement, pushed the rows above it to 60-64%, and moved setup
# at placement from -95.9 to -70.7 ps; 55% stands between.
set pocket_density_pct 55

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
