# ============================================================================
# grt.tcl : global route on M2 to M7, design repair on its parasitics, antennas
# ============================================================================

set flow_root [file dirname [file dirname [file normalize [info script]]]]
source $flow_root/lib/common.tcl
source $flow_root/lib/openroad.tcl
source $flow_root/ipr/setup.tcl
set_thread_count $threads

set ::clock_tree_built 1
load_stage $build/4_cts.odb
apply_dont_use
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

release_gated_clock_rules [list $main_clock $register_clock]

# global_route stops with an error on any overflow, so a stage that ends
# has none. The guides are kept in the database for the detailed router.
# Holding M2 to M4 back (0.50, 0.40, 0.30) left overflow after 50 extra
# rounds; with the gated clocks' spacing rules released, the kit's usual
# 0.25 on every layer routes with none.
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
global_route -congestion_report_file $build/reports/5_1_grt.congestion -verbose

# ----------------------------------------------------------------------------
# Design repair on global-route parasitics
# ----------------------------------------------------------------------------

# Long nets that placement estimated short show up only now, such as an
# INVx1 with 510 ps of slew into the sample bank. Slew, capacitance and
# long wires are repaired here. Clock nets are not: on the guides' estimate
# some read five times the slew that their routed wires give (a net of
# pass 6 at 371.7 ps against 75.7 ps extracted, both at SS), and three
# rounds of splitting on that estimate in pass 8 still left new nets at
# up to 296 ps, so they are split on extracted wires in the repair round.
#
# Setup and hold are repaired here too. In pass 6 they were left to the
# routed database, where 2,440 repair buffers cost a second detailed route
# of the whole block (about 100 minutes); repaired here, on the guides'
# parasitics, the routed database needs only a small round. The guides'
# estimate foretold pass 6's routed hold (-72.2 against -72.1 ps at FF)
# and read setup 57 ps better than routed (-129.3 against -186.8 ps).
#
# The guides' estimate is also optimistic by more than the stage margins:
# in pass 8 setup met here (+0.1 ps) and missed by 102.1 ps routed, and
# hold went from -23.6 to -31.5 ps at FF. Setup and hold are therefore
# repaired here with margins of their own, so that the routed round has
# less to do; every repair buffer added here is routed by the first
# detailed route rather than by a second one.
#
# Hold is repaired on the guides' estimate too. Pass 9 repaired it on the
# placement estimate instead, where the guides read 13,427 misses down to
# -113.9 ps at FF that the placement estimate did not see; routed, the
# worst of them came out as the guides had read it: the capture clock of
# u_regs.g_list[38].word_q[31] at 421.9 ps extracted, 432.4 ps on the
# guides and 320.8 ps on the placement estimate, a hold miss of 125.9 ps,
# while 13,307 hold buffers had gone where the placement estimate put
# its misses.
set grt_setup_margin_ps 50
set grt_hold_margin_ps  20
free_scan_enable
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $grt_setup_margin_ps -repair_tns 100 -max_iterations 200
legalize 5_1_grt
global_connect
global_route -end_incremental -congestion_report_file $build/reports/5_1_grt.congestion_setup

# Hold is repaired on the guides' parasitics, frozen. With the guides'
# estimate live, each hold buffer ran the global router over the whole
# grid again (FastRouteCore::run from EstimateParasitics::updateParasitics
# in RepairHold::makeHoldDelay), and in pass 10 a repair of 13,273
# endpoints had printed no round after 80 minutes. The guides'
# parasitics are now written as SPEF and read back over a placement
# estimate, so that only the nets that the repair changes take the
# placement estimate: the repair of 13,787 endpoints then took 6 minutes.
# Setup repair, which inserts few buffers, keeps the live estimate.
set hold_start [clock seconds]
estimate_parasitics -global_routing -spef_file $build/5_1_grt_guides.spef
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner [require_file $build/5_1_grt_guides_$corner.spef]
}
puts "flow: hold on the guides' parasitics read back: [format %.1f [sta::worst_slack -min]] ps"
global_route -start_incremental
repair_timing -hold -hold_margin $grt_hold_margin_ps
puts "flow: hold repair took [expr {[clock seconds] - $hold_start}] s"
legalize 5_1_grt
global_connect
global_route -end_incremental -congestion_report_file $build/reports/5_1_grt.congestion_repair

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Diodes go in on the guides, before the detailed router takes them. The
# kit's LEF gives no antenna rules, so none is expected.
repair_antennas -iterations 5 -ratio_margin 30
global_connect
check_placement -verbose

estimate_parasitics -global_routing
save_stage 5_1_grt
report_stage 5_1_grt
