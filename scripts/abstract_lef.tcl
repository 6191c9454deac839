# ============================================================================
# abstract_lef.tcl : LEF abstract with the reserved M7 tracks open
# ============================================================================

# write_abstract_lef obstructs all of M7, and every layer over the pins, so
# the abstract is written here from the database.

# Centres of the reserved tracks, in dbu. The block's own tracks on the
# layer are patterns of one step, each on the layer's pitch, and the one
# phase of that step that no pattern takes is reserved for the chip.
proc reserved_track_centres {layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL" || [$grid getNumGridPatternsX] == 0} {
        error "abstract: no vertical tracks on $layer_name"
    }
    set pitch [$layer getPitch]
    set steps {}
    set phases {}
    for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
        lassign [$grid getGridPatternX $index] origin count step
        lappend steps $step
        lappend phases $origin
    }
    set step [lindex $steps 0]
    if {[llength [lsort -unique $steps]] != 1 || $step % $pitch} {
        error "abstract: $layer_name track patterns of steps $steps, expected one multiple of the pitch $pitch"
    }
    set base [expr {[lindex $phases 0] % $pitch}]
    set free {}
    for {set phase $base} {$phase < $step} {incr phase $pitch} {
        set taken 0
        foreach origin $phases {
            if {($origin - $phase) % $step == 0} {
                set taken 1
            }
        }
        if {!$taken} {
            lappend free $phase
        }
    }
    if {[llength $free] != 1} {
        error "abstract: expected one free $layer_name track phase of step $step, found [llength $free]"
    }
    set die [$block getDieArea]
    set centres {}
    for {set x [expr {[$die xMin] + $free}]} {$x <= [$die xMax]} {incr x $step} {
        lappend centres $x
    }
    return $centres
}

# The die less a set of boxes, as rectangles {x0 y0 x1 y1}. The die is cut
# into slabs at every box edge, and equal neighbouring slabs are merged.
proc die_minus {die boxes} {
    lassign $die x0 y0 x1 y1
    set edges [list $x0 $x1]
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        lappend edges [expr {max($x0, min($x1, $bx0))}] [expr {max($x0, min($x1, $bx1))}]
    }
    set edges [lsort -integer -unique $edges]
    set rects {}
    set open {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set cuts {}
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$bx0 <= $left && $bx1 >= $right && $by1 > $y0 && $by0 < $y1} {
                lappend cuts [list [expr {max($y0, $by0)}] [expr {min($y1, $by1)}]]
            }
        }
        set spans {}
        set y $y0
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut cy0 cy1
            if {$cy0 > $y} {
                lappend spans [list $y $cy0]
            }
            set y [expr {max($y, $cy1)}]
        }
        if {$y < $y1} {
            lappend spans [list $y $y1]
        }
        if {[llength $open] && [lindex $open 0] eq $spans} {
            lset open 2 $right
            continue
        }
        if {[llength $open]} {
            lassign $open previous start end
            foreach span $previous {
                lappend rects [list $start [lindex $span 0] $end [lindex $span 1]]
            }
        }
        set open [list $spans $left $right]
    }
    lassign $open previous start end
    foreach span $previous {
        lappend rects [list $start [lindex $span 0] $end [lindex $span 1]]
    }
    return $rects
}

proc lef_rect {box dbu} {
    return [format "RECT %s %s %s %s ;" {*}[lmap value $box {format %.3f [expr {double($value) / $dbu}]}]]
}

# Every pin as placed, and the obstructed layers covered over the whole
# die. Each obstruction keeps the layer's spacing off every pin of its
# layer, so that the chip can reach the pin along its track, and off every
# reserved track of the reserved layer.
proc write_block_abstract {path reserved_layer obstructed_layers clock_ports} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set name [$block getName]

    set lines {}
    lappend lines "VERSION 5.8 ;" "BUSBITCHARS \"\[\]\" ;" "DIVIDERCHAR \"/\" ;" ""
    lappend lines "UNITS" "    DATABASE MICRONS $dbu ;" "END UNITS" ""
    lappend lines "MACRO $name"
    lappend lines "    CLASS BLOCK ;"
    lappend lines "    FOREIGN $name 0 0 ;"
    lappend lines "    ORIGIN 0 0 ;"
    lappend lines [format "    SIZE %.3f BY %.3f ;" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
    # Mirrored about the y axis, the reserved tracks would leave the chip's grid.
    lappend lines "    SYMMETRY X ;"

    # Pins
    set pin_boxes [dict create]
    foreach bterm [lsort -dictionary -index 0 [lmap bterm [$block getBTerms] {list [$bterm getName] $bterm}]] {
        lassign $bterm pin_name bterm
        set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT FEEDTHRU INOUT} [$bterm getIoType]]
        set use [$bterm getSigType]
        if {$pin_name in $clock_ports} {
            set use CLOCK
        }
        lappend lines "    PIN $pin_name" "        DIRECTION $direction ;" "        USE $use ;"
        set shapes 0
        foreach bpin [$bterm getBPins] {
            if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
                error "abstract: pin $pin_name is not placed"
            }
            lappend lines "        PORT"
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                lappend lines "            LAYER $layer ;" "                [lef_rect $rect $dbu]"
                dict lappend pin_boxes $layer $rect
                incr shapes
            }
            lappend lines "        END"
        }
        if {!$shapes} {
            error "abstract: pin $pin_name has no shape"
        }
        lappend lines "    END $pin_name"
    }

    # Obstructions
    lappend lines "    OBS"
    foreach layer_name $obstructed_layers {
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "abstract: no layer $layer_name"
        }
        set clearance [$layer getSpacing]
        set keepouts {}
        if {[dict exists $pin_boxes $layer_name]} {
            foreach rect [dict get $pin_boxes $layer_name] {
                lassign $rect x0 y0 x1 y1
                lappend keepouts [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
                                      [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
            }
        }
        # A chip wire of the layer's width on a reserved track keeps the
        # layer's spacing to the block on either side.
        if {$layer_name eq $reserved_layer} {
            set half [expr {[$layer getWidth] / 2 + $clearance}]
            foreach centre [reserved_track_centres $layer_name] {
                lappend keepouts [list [expr {$centre - $half}] [$die yMin] [expr {$centre + $half}] [$die yMax]]
            }
        }
        lappend lines "        LAYER $layer_name ;"
        foreach rect [die_minus $die_box $keepouts] {
            lappend lines "            [lef_rect $rect $dbu]"
        }
    }
    lappend lines "    END"
    lappend lines "END $name" "" "END LIBRARY"
    write_text $path "[join $lines \n]\n"
    puts "abstract: [dict size $pin_boxes] pin layers, [llength $obstructed_layers] obstructed layers, $path"
}
