# ============================================================================
# scan.tcl : scan flop swap and placement-driven chain stitching
# ============================================================================

proc in_scopes {name paths} {
    set name [string map {\\ {}} $name]
    foreach path $paths {
        if {[string first $path. $name] == 0} {
            return 1
        }
    }
    return 0
}

# DFFHQN and SDFH share D, CLK and QN, so the swap keeps every net. OpenROAD's
# scan_replace crashes on this kit, hence the plain odb edit.
proc swap_scan_flops {excluded_paths enable_port} {
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set swapped 0
    set kept 0
    set faults {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(DFF|SDF)} $master]} continue
        set name [$inst getName]
        if {[in_scopes $name $excluded_paths]} {
            incr kept
            continue
        }
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
            lappend faults "$name ($master)"
            continue
        }
        set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $enable_net
        incr swapped
    }
    if {[llength $faults]} {
        error "flow: [llength $faults] flops have no scan twin: [lrange $faults 0 19]"
    }
    puts "flow: $swapped flops swapped to scan flops, $kept synchronizer flops kept"
    return $swapped
}

# The port that a clock pin hangs from, through buffers, inverters and
# clock gates.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Removes a net that drives nothing, with the gates that fed only it.
proc remove_dangling {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        if {[regexp {^(DFF|SDF|DLL|DHL|ICG)} [[$inst getMaster] getName]]} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dangling $input
        }
    }
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "flow: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Flops in a serpentine over bands of the die, so neighbours in a chain
# are neighbours on the die.
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc stitch_scan_chains {count in_port out_port register_clock lockup_master report} {
    set block [ord::get_db_block]
    set core_flops {}
    set config_flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[[$inst findITerm SI] getNet] ne "NULL"} {
            error "flow: [$inst getName] is already stitched"
        }
        set root [clock_port [$inst findITerm CLK]]
        if {$root eq $register_clock} {
            lappend config_flops $inst
        } elseif {$root ne ""} {
            lappend core_flops $inst
        } else {
            error "flow: cannot trace the clock of [$inst getName]"
        }
    }

    # Chain 15 starts with the register-port flops, so it takes fewer core
    # flops and every chain ends up nearly as long as the others.
    set band 10000
    set core_flops [serpentine $core_flops $band]
    set config_flops [serpentine $config_flops $band]
    set total [expr {[llength $core_flops] + [llength $config_flops]}]
    set length [expr {double($total) / $count}]
    set last_share [expr {max(0, round($length - [llength $config_flops]))}]
    set chains [dict create [expr {$count - 1}] [lrange $core_flops 0 [expr {$last_share - 1}]]]
    set rest [lrange $core_flops $last_share end]
    set start 0
    for {set chain 0} {$chain < $count - 1} {incr chain} {
        set end [expr {round(double([llength $rest]) * ($chain + 1) / ($count - 1))}]
        dict set chains $chain [lrange $rest $start [expr {$end - 1}]]
        set start $end
    }

    set text ""
    for {set chain 0} {$chain < $count} {incr chain} {
        set members [dict get $chains $chain]
        set previous [port_net "$in_port\[$chain\]"]
        set order {}
        if {$chain == $count - 1 && [llength $config_flops]} {
            foreach flop $config_flops {
                [$flop findITerm SI] connect $previous
                set previous [[$flop findITerm QN] getNet]
                lappend order [$flop getName]
            }
            set last [lindex $config_flops end]
            set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] scan_lockup_$chain]
            [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            set previous [odb::dbNet_create $block scan_lockup_$chain]
            [$latch findITerm Q] connect $previous
            $latch setLocation {*}[$last getLocation]
            $latch setPlacementStatus PLACED
            lappend order [$latch getName]
        }
        foreach flop $members {
            [$flop findITerm SI] connect $previous
            set previous [[$flop findITerm QN] getNet]
            lappend order [$flop getName]
        }
        set out_bterm [$block findBTerm "$out_port\[$chain\]"]
        set old [$out_bterm getNet]
        $out_bterm disconnect
        $out_bterm connect $previous
        if {$old ne "NULL"} {
            remove_dangling $old
        }
        append text "chain $chain [llength $order] $in_port\[$chain\] $out_port\[$chain\]\n"
        foreach name $order {
            append text "  $name\n"
        }
    }
    write_text $report $text
    puts "flow: $total scan flops in $count chains of about [format %.0f $length]"
}
