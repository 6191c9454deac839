# ============================================================================
# route.tcl : detailed-route settings of ipr, read by the route and repair
#             stages
# ============================================================================

# At 110,000 cells the router's first round left 45,692 violations in
# 21.5 minutes on 8 threads, and the next round ran at about the same
# pace, so the rounds are bounded.
set route_rounds 8

# The router runs on a pinned thread count, whatever the make call gives,
# so that its result repeats. The full route peaked at 39.4 GB on 10
# threads in pass 5.
set route_threads 8

# A repair round that changes more instances than this is followed by a
# detailed route of the whole block, a smaller one by an incremental
# route of the nets it touched (see stages/eco_route.tcl). The
# incremental route ran out of memory at 2,440 changed instances in
# pass 6 and at 367 in pass 11 (46.7 GB at 20% of its first round, 134
# marker-bloat warnings), while the full route of pass 11's 367-instance
# round kept pace with the first route (52,561 / 13,729 / 12,016
# violations in rounds 0-2, 39.8 GB), so every repaired block is routed
# in full.
set eco_full_route_instances 0
