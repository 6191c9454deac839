# ============================================================================
# views.tcl : hand-off views of the final block
# ============================================================================

set flow_root [file dirname [file dirname [file normalize [info script]]]]
source $flow_root/lib/common.tcl
source $flow_root/lib/openroad.tcl
source $flow_root/ipr/setup.tcl
source [file dirname $flow_root]/scripts/abstract_lef.tcl
source [file dirname $flow_root]/scripts/pin_order.tcl
set_thread_count $threads

# A session writes either the timing view of one corner (FLOW_CORNER) or
# the constraints of one mode (FLOW_MODE), with one corner loaded. With
# both, the fast timing view takes the slow clock-to-output, and the
# written SDC names the flow's own copies of the macros' libraries. A mode
# is written at the slow corner.
set corner [expr {[info exists env(FLOW_CORNER)] ? $env(FLOW_CORNER) : ""}]
set mode   [expr {[info exists env(FLOW_MODE)] ? $env(FLOW_MODE) : ""}]
if {($corner eq "") == ($mode eq "")} {
    error "flow: set exactly one of FLOW_CORNER and FLOW_MODE"
}
set timing_view [expr {$corner ne ""}]
if {!$timing_view} {
    set corner [lindex $corners 0]
}
if {$corner ni $corners} {
    error "flow: unknown corner $corner, expected one of $corners"
}
set corners [list $corner]

set views [file join $build views]
file mkdir $views
set ::clock_tree_built 1
load_libraries
read_db [require_file $build/6_final.odb]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The constraints are read on extracted wires, as at sign-off, so that
# each port budget refers to the register nearest the mean arrival there.
if {$timing_view} {
    extract_routed $views/${design}_$corner.spef
} else {
    read_spef [require_file $views/${design}_$corner.spef]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The timing model counts a clock port's driving cell into every arc, 55 ps
# at SS on this block, so the clock ports are left undriven while its
# constraints are read. The other inputs keep the driver of their budget.
set clock_ports [list $main_clock $register_clock]
if {$timing_view} {
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {
        set ports {}
        foreach port [lindex $args end] {
            if {[get_full_name $port] ni $::clock_ports} {
                lappend ports $port
            }
        }
        sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
    }
}
read_constraints [require_env FLOW_SDC]
if {$timing_view} {
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

if {$timing_view} {
    write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
} else {
    write_sdc -no_timestamp $views/${design}_$mode.sdc
}

if {$mode eq "func"} {
    write_block_abstract $views/$design.lef M7 {M1 M2 M3 M4 M5 M6 M7 M8} $clock_ports
    write_pin_order $views/${design}_pins.txt "make pin-order (scripts/pin_order.tcl)"
}
