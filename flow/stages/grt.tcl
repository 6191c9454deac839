# ============================================================================
# grt.tcl : global route on M2 to M7, repair on its parasitics, antennas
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

# global_route stops with an error on any overflow, so a stage that ends
# has none. The guides are kept in the database for the detailed router.
# With 0.25 on every layer, M2 to M4 took 46 to 61% of their capacity and
# most long nets, and the detailed router left 59,015 violations after its
# first pass, so the lower layers are held back to keep room for pin access
# and to move long nets to the thicker layers.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-$max_layer 0.15
global_route -congestion_report_file $build/reports/5_1_grt.congestion -verbose

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Setup repair on global-route parasitics found 1,590 misses down to
# -461 ps and made no progress in 5 minutes, so timing is repaired on the
# extracted routed database instead. Hold was repaired after the tree.

# Diodes go in on the guides, before the detailed router takes them. The
# kit's LEF gives no antenna rules, so none is expected.
repair_antennas -iterations 5 -ratio_margin 30
global_connect
check_placement -verbose

estimate_parasitics -global_routing
save_stage 5_1_grt
report_stage 5_1_grt
