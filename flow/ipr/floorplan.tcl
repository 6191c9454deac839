# ============================================================================
# floorplan.tcl : outline, macros, pins, taps and power grid of ipr
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# (13,050 um2 of cells + 1,080 um2 for scan flops + 4,013 um2 of macros)
# / 0.52 at about 1.6:1, with the core margin on every side
set die_width   241.0
set die_height  151.0
set core_margin 2.16

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064

# Vertical M7 tracks 0, 3, 6 and so on from the die origin carry the chip's
# memory buses, so only tracks 1 and 2 of every three are made.
set m7_offset 0.016
set m7_pitch  0.064
foreach track {1 2} {
    make_tracks M7 -x_offset [expr {$m7_offset + $track * $m7_pitch}] -x_pitch [expr {3 * $m7_pitch}] \
        -y_offset $m7_offset -y_pitch $m7_pitch
}
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set scopes [read_scopes [require_env FLOW_SCOPES]]
set above_macros [macros_under $scopes ipr_above_mem fakeram7_128x64 8]
set resid_macros [macros_under $scopes ipr_resid_buf fakeregfile_128x64 2]
set inter_macros [macros_under $scopes ipr_inter_buf fakeregfile_128x64 2]

# Rows in a pin channel must stay 14 um long after the tap command's cut.
# Channels of 14.108 and 14.256 um gave rows of 13.93 and 14.09 um, which
# the command removed, leaving the channels empty and the macros' clock
# and hold buffers outside them. At 14.58 um (270 sites) the rows are
# 14.42 um long and stay.
set channel     14.58
set ram_width   16.72
set ram_height  21.6
set file_width  8.36
set file_height 33.6

# Macro origins on the M4 track pitch keep their pins on track.
set north_y [expr {floor(($core_y1 - $file_height) / 0.048) * 0.048}]

# Above-row memory: four face-to-face pairs, two by two, flush with the
# south edge of the core. Each pair's pins face its own channel. The two
# rows stand 0.576 um (12 M4 tracks) apart: abutting, the upper macro's
# lowest pins broke M4 spacing to the macro below.
set pair_width  [expr {2 * $ram_width + $channel}]
set above_x0    [snap_to_site [expr {($core_x0 + $core_x1 - 2 * $pair_width) / 2}]]
set stack_gap   0.576
set slot 0
foreach row {0 1} {
    foreach pair {0 1} {
        set x [expr {$above_x0 + $pair * $pair_width}]
        set y [expr {$core_y0 + $row * ($ram_height + $stack_gap)}]
        place_macro -macro_name [lindex $above_macros $slot] -location [list $x $y] -orientation MY
        place_macro -macro_name [lindex $above_macros [expr {$slot + 1}]] \
            -location [list [expr {$x + $ram_width + $channel}] $y] -orientation R0
        incr slot 2
    }
}
set channel_spans {}
foreach pair {0 1} {
    set x [expr {$above_x0 + $pair * $pair_width + $ram_width}]
    soft_blockage $x $core_y0 [expr {$x + $channel}] [expr {$core_y0 + 2 * $ram_height + $stack_gap}]
    lappend channel_spans $x [expr {$x + $channel}]
}

# Residual buffer: the two west corners, pins facing east, with the
# coefficient pins between them.
place_macro -macro_name [lindex $resid_macros 0] -location [list $core_x0 $core_y0] -orientation MY
place_macro -macro_name [lindex $resid_macros 1] -location [list $core_x0 $north_y] -orientation MY
set resid_keepout 4.0
foreach y [list $core_y0 $north_y] {
    soft_blockage [expr {$core_x0 + $file_width}] $y \
        [expr {$core_x0 + $file_width + $resid_keepout}] [expr {$y + $file_height}]
}

# Inter buffer: one face-to-face pair flush with the north edge, east of
# centre, between the inter pins and reconstruction.
set inter_x0 [snap_to_site [expr {$core_x0 + 0.64 * ($core_x1 - $core_x0)}]]
set inter_y0 $north_y
place_macro -macro_name [lindex $inter_macros 0] -location [list $inter_x0 $inter_y0] -orientation MY
place_macro -macro_name [lindex $inter_macros 1] \
    -location [list [expr {$inter_x0 + $file_width + $channel}] $inter_y0] -orientation R0
soft_blockage [expr {$inter_x0 + $file_width}] $inter_y0 \
    [expr {$inter_x0 + $file_width + $channel}] $core_y1
lappend channel_spans [expr {$inter_x0 + $file_width}] [expr {$inter_x0 + $file_width + $channel}]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------------
# Neighbor network placement
# ----------------------------------------------------------------------------

# The neighbor network is placed freely, without a region. Its remap and
# sample banks spread over 160 um when placed so, and the path between
# them missed setup by 144 ps at placement in pass 6, which a region of
# 75 x 42 um above the eastern above-row macros cut to 17.5 ps. Held in
# full in such a region (78 x 52 um, pass 10), the network's 2,340 cells
# drew the above-row macros' read data and the right bank's nets through
# the eastern pin channel and over the eastern macros, where only M5 to
# M7 are free:
#
#   Figure (pass 10 synthesis)           Region      No region
#   Setup at SS, placement               +23.8 ps    -115.4 ps
#   Tree arrivals at SS before trim      383-541 ps  376-448 ps
#   Global route                         37 min      8 min
#   Setup at SS on the guides            -446 ps     -271 ps
#   Hold at FF on the guides             -414 ps     -91 ps
#
# The region's route ran on 8 threads and needed 30 extra rounds
# (928 overflows after three, mostly at x = 140 to 200 um, y = 0 to
# 60 um); the other ran on 4 threads and needed 13. The region's slacks
# are those that the stage's repair found after its slew repair, the
# other's those of the bare route. Without the region the worst setup
# path at placement is the inter buffer's count logic, which the
# repairs of the later stages reach (pass 9, +24.3 ps at global
# route). A region is weighed again only at global route.

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# Rows beside a macro that would be shorter than 14 um get no tap, so
# they are removed. The tap command cuts rows itself, with a 2 um halo
# when given none or 0, which left 10 um rows in the pin channels; it is
# given one site. Above and below a macro one row is cut, because the
# rails of a row that starts at a macro's edge lie on the macro's M2
# obstruction (4 shorts of the VSS rail over the upper above-row macros).
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x 0.054 -halo_width_y 0.27 -row_min_width 14

# Every pin channel holds rows, for the clock and hold buffers of its
# macros.
foreach {x0 x1} $channel_spans {
    set rows 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= round($x0 * $dbu) && [$box xMax] <= round($x1 * $dbu)} {
            incr rows
        }
    }
    if {$rows == 0} {
        error "flow: no row in the pin channel from $x0 to $x1 um"
    }
}

# Macro clock buffers beside the clock pins, after the taps, so that they
# take a free site
insert_macro_clock_buffers $macro_clock_buffer {clk rclk wclk}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set die_mid_x [expr {$die_width / 2}]
set die_mid_y [expr {$die_height / 2}]
set pin_step  0.192

set west [ports_matching {coef_valid coef_ready coef_header coef_data*}]
place_pin_row $west west $pin_layer(west) [expr {$die_mid_y - [llength $west] * $pin_step / 2}] $pin_step

set east [ports_matching {recon_valid recon_ready recon_block* recon_pic_start recon_mb_end recon_pic_end recon_data*}]
place_pin_row $east east $pin_layer(east) [expr {$die_mid_y - [llength $east] * $pin_step / 2}] $pin_step

set north [ports_matching {inter_valid inter_ready inter_mb_start inter_pic_start inter_pic_id* inter_data*}]
place_pin_row $north north $pin_layer(north) [expr {$die_mid_x - [llength $north] * $pin_step / 2}] $pin_step

# South: the register port in the south-west beside its logic, resets
# and scan east of the above-row macros, and clk at the south end of the
# eastern pin channel, so that no south net crosses a macro on M1 to M4.
set south_west [ports_matching {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata* cfg_rst_n cfg_clk}]
set south_east [ports_matching {rst_n scan_en scan_in* scan_out*}]
set register_port_x 45.0
set above_x1 [expr {$above_x0 + 2 * $pair_width}]
set clock_x [expr {[lindex $channel_spans 2] + $channel / 2}]
place_pin_row $south_west south $pin_layer(south) \
    [expr {$register_port_x - [llength $south_west] * $pin_step / 2}] $pin_step
place_pin_row clk south $pin_layer(south) [snap_to_site $clock_x] $pin_step
place_pin_row $south_east south $pin_layer(south) [expr {$above_x1 + 4.0}] $pin_step

check_all_pins_placed

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps of the minimum width sit on tracks 1 and 2 of a group of
# three, so the memory-bus tracks stay free. The offset places a strap's
# centre.
set m7_start [expr {$m7_offset + $m7_pitch}]
set m7_group [expr {ceil(($core_x0 + 1.0 - $m7_start) / (3 * $m7_pitch))}]
set m7_first [expr {$m7_start + $m7_group * 3 * $m7_pitch}]
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch [expr {28 * 3 * $m7_pitch}] \
    -offset [format %.3f [expr {$m7_first - $core_x0}]]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The macros' M4 supply pins join the M5 straps that cross them.
define_pdn_grid -name macros -macro -cells $macro_masters -orient {R0 MY} -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
