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
        # The new flop takes the old one's group, and with it its region.
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $name]
        if {$group ne "NULL"} {
            $group addInst $scan_flop
        }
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

# Removes a net that drives nothing, with the gates that fed only it. A
# net driven by a flop or latch stays, since the stitching reuses it.
proc remove_dangling {net} {
    if {[llength [$net getBTerms]] || [port_buffer_output $net]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        set inst [$iterm getInst]
        if {[regexp {^(DFF|SDF|DLL|DHL|ICG)} [[$inst getMaster] getName]]} return
        lappend drivers $inst
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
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

proc port_buffer_output {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
        set input [[$inst findITerm A] getNet]
        return [expr {$input ne "NULL" && [llength [$input getBTerms]] > 0}]
    }
    return 0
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

# Flops grouped by the net on their clock pin, each group in a serpentine
# and the groups in the serpentine of their centres. Once the tree is
# built a clock net is one leaf buffer's cluster, so neighbours in a chain
# share a leaf, their clocks barely skew, and the scan inputs need few
# hold buffers.
proc chain_order {insts band} {
    set groups [dict create]
    foreach inst $insts {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set keyed {}
    dict for {net members} $groups {
        set x 0
        set y 0
        foreach inst $members {
            lassign [$inst getLocation] inst_x inst_y
            incr x $inst_x
            incr y $inst_y
        }
        set size [llength $members]
        set row [expr {$y / $size / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x / $size : $x / $size}] [serpentine $members $band]]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order {*}[lindex $entry 2]
    }
    return $order
}

# The net that feeds a chain, behind the port's buffer where it has one.
proc chain_input {port} {
    set net [port_net $port]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

# Ties the end of a chain to its output port, through the port's buffer
# where it has one.
proc chain_output {port net} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set input [$inst findITerm A]
                set old [$input getNet]
                if {$old ne "NULL"} {
                    $input disconnect
                    remove_dangling $old
                }
                $input connect $net
                return
            }
        }
        $bterm disconnect
        remove_dangling $old
    }
    $bterm connect $net
}

# Takes the chains apart at the scan inputs and the chain ends. Lockup
# latches stay, because a clock sink destroyed after the tree corrupts the
# tree builder's memory.
proc unstitch_scan_chains {count out_port} {
    set block [ord::get_db_block]
    set loose {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm SI]
            if {[$iterm getNet] ne "NULL"} {
                lappend loose [$iterm getNet]
                $iterm disconnect
            }
        } elseif {[string match scan_lockup_* [$inst getName]]} {
            [$inst findITerm D] disconnect
        }
    }
    # A scan input's port buffer stays, with its output net, for the chain
    # to be stitched to again, also where a repair buffer behind it goes;
    # removed, five scan_in ports lost their buffer in pass 5 and two in
    # pass 6.
    foreach net [lsort -unique $loose] {
        remove_dangling $net
    }
    for {set chain 0} {$chain < $count} {incr chain} {
        set bterm [$block findBTerm "$out_port\[$chain\]"]
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set input [$inst findITerm A]
                set net [$input getNet]
                $input disconnect
                remove_dangling $net
            }
        }
    }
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
    set core_flops [chain_order $core_flops $band]
    set config_flops [chain_order $config_flops $band]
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
        set previous [chain_input "$in_port\[$chain\]"]
        set order {}
        if {$chain == $count - 1 && [llength $config_flops]} {
            foreach flop $config_flops {
                [$flop findITerm SI] connect $previous
                set previous [[$flop findITerm QN] getNet]
                lappend order [$flop getName]
            }
            set latch [$block findInst scan_lockup_$chain]
            if {$latch eq "NULL"} {
                set last [lindex $config_flops end]
                set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] scan_lockup_$chain]
                [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
                $latch setLocation {*}[$last getLocation]
                $latch setPlacementStatus PLACED
            }
            [$latch findITerm D] connect $previous
            # A net may not share its name with an instance in the netlist.
            set previous [[$latch findITerm Q] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block scan_lockup_${chain}_q]
                [$latch findITerm Q] connect $previous
            } elseif {[$previous getName] eq [$latch getName]} {
                $previous rename scan_lockup_${chain}_q
            }
            lappend order [$latch getName]
        }
        foreach flop $members {
            [$flop findITerm SI] connect $previous
            set previous [[$flop findITerm QN] getNet]
            lappend order [$flop getName]
        }
        chain_output "$out_port\[$chain\]" $previous
        append text "chain $chain [llength $order] $in_port\[$chain\] $out_port\[$chain\]\n"
        foreach name $order {
            append text "  $name\n"
        }
    }
    write_text $report $text
    puts "flow: $total scan flops in $count chains of about [format %.0f $length]"
}
