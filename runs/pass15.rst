.. ============================================================================
.. pass15.rst : record of layout pass 15
.. ============================================================================

===============
Layout pass 15
===============

1 Run
=====

Pass 15 continues from pass 14's first route (same machine and build
folder; synthesis, floorplan, placement, tree, global route and first
route were not run again, since their inputs did not change). It runs
the repair round and the route after it with the flow of commits
4a39c75 and 9ee42e4, which change three things against pass 14
(405095d):

- The route after the repair round removes every wire and routes the
  whole repaired block again on its guides (``FLOW_ECO_ROUTE=full``, now
  the default). Pass 14's incremental route, which kept the wires of
  the nets that the round did not touch, stopped in its round 2 on
  DRT-1231 for the scan-enable pin of an unchanged register
  (``u_resid_half.u_itx8.g_beat[1].g_group[0].stored[0][6]_reg/SE``).
  That register, the cells within 2 um of it and its scan-enable net's
  wire (the same 207 decoded points, layers and vias) are the same in
  the first route and in the repaired database; the wire ends on the pin's M2 strap at its west end (x =
  72.960 um). The router raises DRT-1231 when a routing window holds a
  kept wire's end on a pin but none of the access points that it
  computed for that pin in this run, so its access points for the
  repaired block differ from those that the first route used. Its
  access points themselves could not be read back (the database's
  access-point lists are not reachable from Tcl or Python).
- The round repairs setup and hold with a margin of 10 ps (pass 14: 0
  and 5 ps), since the full route moves every net's wires.
- The round also runs when only slew misses are left.

A first try of this pass (flow 4a39c75, section 4) also repaired slew
and capacitance with margins of 20% and 10%; it was stopped in the
route's round 2 and the margins taken out (9ee42e4).

2 Repair round
==============

``make views`` continued from the first route (8 threads, 798 s).
The round read the route stage's SPEF at both corners and found 49 clock
nets over 55 ps at SS and 689 pins over the slew limit.

- Routed skew trim (``build/flow/reports/5_3_repair.skew_trim``), the
  same as in pass 14: 32 tree-stage trim buffers taken out ahead of
  late gates and leaf nets, 75 buffers added ahead of early leaf nets;
  5 macros lead by 15.4 to 19.6 ps and were left.
- Clock-net split: 33 nets split (among them group 27's gate-copy leaf,
  347.5 ps at SS on the first route: 3 of its 7 loads to a copy).
- ``repair_design``: 138 slew violations, 108 buffers, 13 cells resized.
- Setup: -32.2 ps at 25 endpoints (``u_regs.rdata[31]``) to +16.1 ps on
  the round's estimate, 16 cells resized (4 up, 12 Vt swaps).
- Hold: -22.0 ps at 198 endpoints (``u_regs.g_list[16].word_q[7]`` scan
  input) to +10.0 ps with 218 hold buffers (pass 14's round: 57).
- 463 changed instances, legalized with the 127,252 unchanged cells
  locked (largest move 15.8 um).

3 Route after the repair round
=============================

The route after the round (``stages/eco_route.tcl``, 8 threads) removed
the wires of all 111,774 routed nets and routed the block again on its
guides: 5,028 s, peak 41.6 GB, no violation after 9 rounds.

=====  ==========  =====================
Round  Violations  First route (pass 14)
=====  ==========  =====================
0          39,882                 48,657
1          10,977                 11,933
2           9,604                 10,648
3             493                    562
4              65                     73
5              13                     17
6              12                     17
7              12                      0
8               0
=====  ==========  =====================

Its own figures (``5_route.figures``, extracted): setup -30.3 ps at SS
(TNS -0.065 ns), hold -64.7 ps at SS and -84.2 ps at FF, against +16.1
and +10.0 ps on the round's estimate, 127,727 cells, 61.1%.

The hold miss comes from the clock. The worst path at FF launches from
``u_regs.g_list[50].word_q[12]`` at 200.9 ps and captures at
``u_regs.g_list[37].word_q[20]`` (scan input) at 336.0 ps. With the own
clock check on both routes, the scaling lists' gated groups arrive 32 to
69 ps later at SS than on the first route (group 41: 380.1 to 448.8 ps
mean, group 17: 389.8 to 454.8 ps, its latest register at 502.5 ps),
while other groups moved by -43 to +27 ps. The root nets of those groups
were not changed by the round, but their routed capacitance grew with
the new route: ``clknet_0_u_regs.g_list[17].u_gate.gclk`` from 20.2 to
54.3 fF and the one of group 37 from 17.4 to 50.2 fF (both SPEFs). The
full route thus gives the lists' clock nets, which lie in the band
where the router works hardest, other and longer wires than the first
route did, and the round's repairs, made on the first route's wires,
no longer hold for them. The setup miss (-30.3 ps,
``u_regs.access_addr[1]`` to the clock gate of group 29) runs through
the register port's address decode, whose buffer nets were routed
longer too (a 290 ps wire delay into ``_174255_`` on the second path).

4 First try with slew margins
=============================

The first try of the round (flow 4a39c75) repaired slew by 20% and
capacitance by 10% under their limits. It ran 2,035 s: 610 slew
violations, 537 buffers on 496 nets and 220 cells resized; setup from
-32.2 ps at 17 endpoints to +30.7 ps with 7 cells resized; hold from
-22.0 ps at 214 endpoints to +10.0 ps with 237 hold buffers; 1,109
changed instances. 233 of the 537 buffers (126 slew and 107 wire
buffers) and 61 resized cells lay in the scaling lists' band (x 20 to 80
um, y 40 to 60 um). Its full route had 82,383 violations after round 0
(21.4 minutes) and 44,037 after round 1 (23.6 minutes); of the 32,829
that the round-1 report lists (it lists at most 10,000 of a kind),
24,404 lay in that band, against 2,868 of 11,933 in the first route's.
It was stopped in round 2 at 44,888, and the margins were taken out.

5 Final database and own checks
===============================

Final stage and views from the repaired route (``make views``), picture
``runs/layout_pass15_final.png`` (``make flow-image FLOW_IMAGE=6_final``).
Own clock check on the route (``scripts/clock_report.py`` on
``5_route.odb`` with its SPEF): skew 144.8 ps at SS and 119.4 ps at FF
against 57.9 ps (first route: 130.3 / 118.1 ps), mean insertion 380.2 ps
(bound 385.8 ps, met), macro leads 12.5 to 55.7 ps at SS (3 outside 20
to 60 ps) and 3.7 to 34.6 ps at FF (8 outside). Registers at SS: 1% at
359.5 ps, median 379.8 ps, 99% at 433.1 ps. Clock-pin slew at SS on the
flow's SPEF: 31 register clock pins over 60 ps, worst 285.7 ps at
``u_regs.g_list[14].word_q[29]_reg/CLK`` (first route: 66 pins at TT,
341.0 ps). Pins over the slew limit at SS on the flow's SPEF: 275 (first
route: 689).

``make checks THREADS=4`` on ``6_final.odb`` (beside the sign-off run):
cell list (no removed cell, hold and repair buffers included; 106 RVT
cells on clock nets, allowed), Vt mix (SLVT 11.6% of 127,727 cells),
scan chains (16) and their shift on the final netlist (16 chains,
16,595 flops, 16,877 cycles checked, no error), reserved M7 tracks (0
shapes near a reserved track), abstract (518 pins, 0 tracks covered)
and four-state reset on the RTL and on the netlist pass. The clock check
fails with the figures above (the final database has the route's
clock).

Cells of this pass: 127,325 on the first route (12,433 hold buffers
from the global route), 127,727 final: the round added 218 hold
buffers, 108 repair buffers, 33 split copies and 75 trim buffers and
took out 32 trim buffers.

6 Sign-off run
==============

``signoff run signoff/ipr.toml --record --out build/signoff/pass15 -j 8``
on the final database (about 1,830 s, beside ``make checks``), at commit
9ee42e4 with pass 14's pending rows:

.. code-block:: text

   SIGNOFF OPEN ipr (not signed off): 25 passed; open: slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
   record
   fail setup/func/SS: -0.030274 ns, u_regs.access_addr[1]_reg/QN to
        u_regs.g_list[29].u_gate.u_icg/ENA; 5 of 34446 endpoints miss,
        by 0.06474 ns in all
   fail hold/func/SS -0.064727 ns (9 endpoints), TT -0.075281 ns (36),
        FF -0.084171 ns (87), the same in shift,
        u_regs.g_list[50].word_q[12]_reg/QN to
        u_regs.g_list[37].word_q[20]_reg/SI
   fail slew/func/TT (clocks): 278.3 ps (at most 60),
        u_regs.g_list[14].word_q[29]_reg/CLK; 27 of 16604 pins over
   fail slew (electrical): 275 pins at SS, 70 at TT, 55 at FF; worst
        _140480_/B1 0.7559 ns at SS (at most 0.32)
   PASS routing, drc, lvs, ir, power, gatesim, rtl, structure, equiv,
        corners, parasitics, sdc, constrained, exceptions, goals and
        the rest

Against pass 14's run (first route, no round): setup -39.7 to -30.3 ps
(12 to 5 endpoints), clock slew 341.0 ps on 66 pins to 278.3 ps on 27,
slew pins at SS 689 to 275 (but at TT 5 to 70, at FF 4 to 55, worst
0.449 to 0.756 ns); hold worse, -22.0 to -84.2 ps at FF (9 to 87
endpoints), from the lists' later clock (section 3). Routing, DRC and
LVS pass. ``runs/signoff.csv`` holds the run's figures (power 93.4 mW,
wire 1.038 m, cell area 17,183 um2).

7 Findings
==========

- Routing the repaired block again in full converges like the first
  route (0 violations after 9 rounds, 41.6 GB, 84 minutes) and avoids
  DRT-1231, but it gives the scaling lists' clock nets new wires: their
  groups arrived 32 to 69 ps later, and hold at FF went from +10.0 ps on
  the round's estimate to -84.2 ps. A full route after a repair round
  made on the first route's wires therefore undoes the round where the
  router is crowded. The next step is a route that keeps the wires of
  the clock nets (and of every net that the round did not touch) and
  clears, before it starts, the kept wires that end on a pin away from
  the access points that the router will compute, or the incremental
  route with the nets of a DRT-1231 pin cleared and run again.
- Slew margins in the round buffer the lists' band (233 buffers there)
  and leave the route after the round far from converging. Slew at SS
  is better fixed before the first route, where the band's buffers can
  be placed with the rest.
- The lists' band stays the crowded part of the block: its registers,
  read multiplexers and gated groups set the clock slew, the skew
  tails and the hold misses of passes 14 and 15.

8 Not run
=========

A route after the round that keeps the clock nets' wires, the
incremental route with the DRT-1231 pin's nets cleared, slew repair
with margin at the global route, and a placement with the lists held
west of the above-row macros were not run: each needs a detailed route
of about 85 minutes, which did not fit in the session after this one.
Synthesis, floorplan, placement, tree, global route and the first route
were not run again (taken from pass 14, inputs unchanged).
