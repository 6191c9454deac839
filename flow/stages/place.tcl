# ============================================================================
# place.tcl : placement, scan stitching and design repair
# ============================================================================

set flow_root [file dirname [file dirname [file normalize [info script]]]]
source $flow_root/lib/common.tcl
source $flow_root/lib/openroad.tcl
source $flow_root/lib/scan.tcl
source $flow_root/ipr/setup.tcl
source $flow_root/ipr/place.tcl
set_thread_count $threads

load_stage $build/2_floorplan.odb
apply_dont_use

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The scaling lists' registers crowded around (55, 25) um in pass 5, where
# 3 of the 4 signal shorts and every end-of-line marker lay, so they get
# two more sites on each side.
set list_cells [get_cells u_regs.*]
if {![llength $list_cells]} {
    error "flow: no scaling-list cell found"
}
set_placement_padding -instances $list_cells -left 3 -right 3
puts "flow: [llength $list_cells] scaling-list cells padded"

# The register port's logic fills the pocket between the south-west
# residual-buffer macro and the first above-row macro. In pass 8 cells
# took 60 to 76% of that pocket's area in 10 um bins after the tree and
# repairs, against 58% over the core, and 230 of the first route's 231
# violations lay there; 366 um2 of it was unnamed logic that the padding
# above does not reach. A blockage of limited density over the pocket
# spreads it during global placement and is removed before legalization,
# which would take it for a hard blockage (123 taps off their rows and
# 108 mm of displacement in a trial).
set pocket [register_port_pocket]
set pocket_blockage [create_blockage -region $pocket -max_density $pocket_density_pct]
puts "flow: pocket [format {%.1f %.1f %.1f %.1f} {*}$pocket] um held to $pocket_density_pct% in global placement"

set placement_args [list -density $place_density -pad_left 1 -pad_right 1]
if {$place_timing} {
    lappend placement_args -timing_driven
}
global_placement {*}$placement_args

# In pass 13 the first route only just cleared the tile at x 20 to 30 um,
# y 40 to 50 um (71% of its area in cells at global route, against 50 to
# 60% around it, and twice the signal wire of a tile elsewhere), and
# every cell that the repair round added there left routing, DRC and LVS
# misses. 292 of its 302 cells at placement lie within six stages of the
# scaling lists' register outputs: the lists' read multiplexers (AO22,
# AO221, OR5), which the padding above does not reach, since synthesis
# leaves them unnamed, and which global placement does not see padded in
# any case (its cell area is the same with and without the padding). The
# tree then puts the leaf buffers of 39 of the lists' gated groups in
# that tile (17 um2 of BUFx12), since every group spans the same rows.
# So the tiles that the lists' registers and logic dominate after a first
# global placement get a density limit, clipped to stay clear of the
# pocket, and global placement runs again.
set list_registers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_regs.*} [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend list_registers $inst
    }
}
set list_logic [register_logic_cone $list_registers $list_logic_levels $list_logic_fanout]
if {![llength $list_logic]} {
    error "flow: no logic found at the scaling lists' register outputs"
}
set list_tiles [dominated_tiles [concat $list_registers $list_logic] $list_tile_um $list_tile_share $pocket]
if {![llength $list_tiles]} {
    error "flow: no tile dominated by the scaling lists after global placement"
}
set list_blockages {}
foreach tile $list_tiles {
    lappend list_blockages [create_blockage -region $tile -max_density $list_density_pct]
}
puts "flow: [llength $list_tiles] tiles of $list_tile_um um where the scaling lists' [llength $list_registers] registers and [llength $list_logic] logic cells make [expr {round(100 * $list_tile_share)}]% or more of the cell area held to $list_density_pct%"
write_text $build/reports/3_place.list_tiles "[join [lmap tile $list_tiles {format {%.1f %.1f %.1f %.1f} {*}$tile}] \n]\n"
global_placement {*}$placement_args
foreach blockage [concat $pocket_blockage $list_blockages] {
    odb::dbBlockage_destroy $blockage
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

stitch_scan_chains $scan_chains $scan_in_port $scan_out_port $register_clock $lockup_latch \
    $build/3_place.chains

# Synthesis leaves one tie cell of each kind for the whole block. Each
# constant input now gets its own next to it: the shared TIEHI drove 574
# pins at up to 18 ns of slew in pass 5.
foreach tie [list $tie_low $tie_high] {
    lassign $tie cell pin
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 1 $library/$cell/$pin
}

# Port buffers go in after stitching, so the scan ports get theirs too.
buffer_ports -inputs -outputs
global_connect

# The lockup latch exists only now, so the constraints that bound it are
# read again.
read_constraints [require_env FLOW_SDC]
check_constraints $build/reports/3_place.check_setup

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# The functional SDC holds scan_en at 0, and repair skips a constant net,
# so the enable is freed here to get its buffer tree.
free_scan_enable
estimate_parasitics -placement
repair_design
legalize 3_place
optimize_mirroring
global_connect

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

check_placement -verbose
check_macros
check_supplies

estimate_parasitics -placement
save_stage 3_place
report_stage 3_place
