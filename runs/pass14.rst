.. ============================================================================
.. pass14.rst : record of layout pass 14
.. ============================================================================

===============
Layout pass 14
===============

1 Run
=====

Pass 14 starts from pass 13's floorplan (same machine, same synthesis
and floorplan stages, whose inputs did not change) with the flow of
commits 3bd1bef and 405095d, which change two things against pass 13
(41d481f):

- Placement gives the scaling lists' band room. After a first global
  placement, every 10 um tile where the lists' 1,959 registers and the
  6,139 cells within six stages of their outputs make 80% or more of the
  cell area (16 tiles here, ``build/flow/reports/3_place.list_tiles``)
  is held to 70% of its area with a density blockage, clipped to lie
  above the register port's pocket, and global placement runs again
  (``flow/stages/place.tcl``, ``flow/ipr/place.tcl``). In pass 13 the
  tile at x 20 to 30 um, y 40 to 50 um held 61% of its area in cells at
  placement and 71% at global route, and the routes after the repair
  round left their violations there. Padding the multiplexers (2 sites
  a side) was tried first on pass 13's floorplan and changed nothing:
  global placement does not see per-cell padding (movable area
  18,779.651 um2 with and without it), and the tile stayed at 61%. A
  limit of 45% in the same trial emptied the tiles to 25 to 30% and
  took setup at placement to -121.4 ps (TNS -2.00 ns); 70% gave 31% in
  the tile and -91.0 ps (TNS -1.12 ns), against pass 13's -115.2 ps
  (TNS -0.65 ns).
- The repair round gives the nets that it rewires an estimate. In pass
  13 the round printed "no estimated parasitics, using wire load models"
  before each repair: a net whose pins the trim, the split or a repair
  changed had no wire in the timer. After the trim and after the split,
  every net is now estimated from placement and the route stage's SPEF
  is read again without the nets whose pins changed
  (``flow/lib/spef_drop.py``). Setup repair in the round runs without
  buffer removal, since the first buffer removal met the global
  router's routes loaded from the guides and stopped the round
  (GRT-0703).

The round's changes were tried on pass 13's first route
(``5_2_route.odb``, 4 threads, outside the build folder) before this
pass reached its route:

=======================================  ====================================================
Try                                      Result
=======================================  ====================================================
Estimate and SPEF read again             Stopped in setup repair on GRT-0703
Same, setup repair without buffering     Stopped on GRT-0703
Global router started after the repairs  Ran through; 660 new nets left without guides (the
                                         router routes only nets created while it is open)
Setup repair without buffer removal      Ran through in 900 s: setup -109.0 to +3.3 ps, 197
                                         hold endpoints, 430 hold buffers, 706 changed cells;
                                         every net without wires has guides
=======================================  ====================================================

Setup on entry to the round reads -109.0 ps on that database against
-68.4 ps in pass 13's round: the nets that the trim and the split
rewired now carry a wire.

2 Flow to the first route
=========================

=========================  ==========  =========  ========  ========  ========
Stage                      Time, s     WNS, ps    TNS, ns   Hold, ps  Cells
=========================  ==========  =========  ========  ========  ========
Placement                  372         -91.0      -1.12     -16.4     104,891
Clock tree                 873         +0.6       0.0       +7.4      114,141
Global route               1,046       +46.8      0.0       -21.7     127,325
Detailed route             4,812       -39.7      -0.19     -22.0     127,325
=========================  ==========  =========  ========  ========  ========

WNS and TNS are setup at SS and hold the worst of SS and FF, from the
stage reports (``build/flow/reports/*.figures``): on the placement
estimate at placement and at the tree, on the guides' estimate at global
route and on extracted parasitics after the detailed route. Cells leave
out the tap cells and the macros. Pass 13 read -115.2 / +3.7 / +4.9 /
-29.1 ps of setup and -15.8 / +9.2 / -46.8 / -30.7 ps of hold at the
same four stages. The tree stage's trim added 1,127 buffers (registers
at SS on the estimate 303.6 to 404.5 ps before, 384.3 to 421.1 ps
after, mean 398.5 ps). The global-route stage read -81.6 ps of hold on
the guides' parasitics and inserted 12,433 hold buffers (pass 13:
13,570), stopping with RSZ-0064 at -21.7 ps.

Cell area in 10 um tiles (cells over the tile's area outside macros,
``5_1_grt.odb``): the tile at x 20 to 30 um, y 40 to 50 um holds 44%
(pass 13: 71%), and 882 signal nets cross it on the first route with
6,027 um of signal wire (pass 13: 1,029 nets, 6,762 um). The lists'
registers pushed out of the held tiles raise the tile at x 10 to 20 um,
y 50 to 60 um to 72% (pass 13: 55%).

The detailed route (8 threads) ended with no violation after 8 rounds
(48,657 / 11,933 / 10,648 / 562 / 73 / 17 / 17 / 0) in 80.2 minutes,
pin access included, at a peak of 40.6 GB (``/usr/bin/time``).

The own clock check on the routed database before the repair round
(``scripts/clock_report.py`` on ``5_2_route.odb`` with its SPEF):

=======  =======  =========  ========  ========  ========  ========
Corner   Clock    Registers  Min, ps   Mean, ps  Max, ps   Skew, ps
=======  =======  =========  ========  ========  ========  ========
SS       clk      16,524     350.9     379.0     481.2     130.3
FF       clk      16,524     197.8     220.0     315.9     118.1
SS       cfg_clk  80         402.9     405.0     474.8     71.9
=======  =======  =========  ========  ========  ========  ========

Macro leads 15.4 to 44.8 ps at SS (6 outside 20 to 60 ps) and 1.2 to
28.6 ps at FF (9 outside). Pass 13's first route read 112.4 / 88.9 ps of
skew and a mean of 376.7 ps.

3 Repair round
==============

``make views`` continued from the first route. The repair round
(``stages/eco.tcl``, 8 threads, 589 s) read the route stage's SPEF at
both corners and found 49 clock nets over 55 ps at SS.

- Routed skew trim (``build/flow/reports/5_3_repair.skew_trim``):
  registers of ``clk`` at SS 350.9 to 481.2 ps, median 379.0 ps, window
  359.0 to 399.0 ps; 32 tree-stage trim buffers taken out ahead of late
  gates and leaf nets, 75 buffers added ahead of early leaf nets (one
  buffer about 28.1 ps); 4 macros lead by 15.4 to 19.6 ps and were left.
  Then 98 edited nets took the placement estimate and 32 removed nets
  left the SPEF.
- Clock-net split: 33 nets split, none upsized; 157 edited nets then
  took the placement estimate.
- ``repair_design``: 138 slew violations, 108 buffers on 138 nets, 13
  cells resized.
- Setup: -32.2 ps at 12 endpoints (``u_regs.rdata[31]``) to +1.4 ps,
  with 10 cells resized (3 up, 7 Vt swaps), no buffer removed.
- Hold: -22.0 ps at 49 endpoints (``u_regs.g_list[16].word_q[7]`` scan
  input) to +5.0 ps with 57 hold buffers (pass 13: 208).
- 296 changed instances (pass 13: 494), legalized with the 127,258
  unchanged cells locked (largest move 15.8 um); 209 nets with changed
  pins and 4,496 nets with wires over a changed cell lost their wires.

4 Route after the repair round
==============================

The incremental route after the round (``stages/eco_route.tcl``, 8
threads) routed the 5,135 nets without wires (209 with changed pins,
4,496 over changed cells, and the round's new nets). Its round 0 left
34,476 violations in 15.0 minutes (pass 13: 46,101), round 1 4,010 in
13.0 minutes (pass 13: 7,046). Half-way through round 2
the router stopped with an error after 36.4 minutes at a peak of 41.5 GB:

.. code-block:: text

   [ERROR DRT-1231] Pin u_resid_half.u_itx8.g_beat\[1\].g_group\[0\].stored\[0\]\[6\]_reg/SE
   does not have access point

That register did not move and was not resized in the round
(``SDFHx1_ASAP7_75t_L`` at (72.738, 98.280) um, R0, before and after),
and its scan-enable net kept its wires, so the router lost the pin's
access while it worked on a window around cells that the round changed
next to it. The cause inside the router was not traced, and a second try
did not fit in the session. The pass was therefore signed off on its
first route, with the round switched off (``make views FLOW_ECO=0``), as
pass 12 was.

5 Final database
================

With the round switched off, the final database is the first route
(``make views FLOW_ECO=0``: the repair and route stages copy the routed
database, the route stage extracts it, 160 s; final stage 298 s; views
about 6 minutes). Its own figures (``6_final.figures``, extracted
parasitics): setup -39.7 ps at SS (TNS -0.19 ns), hold +16.7 ps at SS
and -22.0 ps at FF, 127,325 cells, 61.0%, no routing violation.

6 Own checks on the final database
==================================

``make checks`` on ``6_final.odb`` (run beside the sign-off run): cell
list (no removed cell, hold buffers included), Vt mix (SLVT 11.7% of
127,325 cells), scan chains (16), reserved M7 tracks, abstract and
four-state reset on the RTL and on the netlist pass; the scan shift on the final netlist (``make scan-check``, 16 chains, 16,595 flops) passes. The
clock check fails with the figures of section 2 (the final database is
the first route): skew 130.3 ps at SS and 118.1 ps at FF against 57.9
ps, mean insertion 379.0 ps (bound 385.8 ps, met), macro leads 15.4 to
44.8 ps at SS (6 outside 20 to 60 ps) and 1.2 to 28.6 ps at FF (9
outside). Against pass 13's first route (112.4 / 88.9 ps) the skew is
worse: the latest registers arrive at 481.2 ps against 457.5 ps; which
groups set the maximum was not looked into in this pass.

Cells of this pass: 101,714 synthesized (synthesis of pass 13, not run
again), 104,891 placed, 114,141 after the tree, 127,325 after the global
route (12,433 hold buffers there), and the same final, taps and macros
apart. The repair round, whose route stopped, would have added 57 hold
buffers, 108 repair buffers, 33 split copies and 75 trim buffers and
taken out 32 trim buffers.

7 Sign-off run
==============

``signoff run signoff/ipr.toml --record --out build/signoff/pass14 -j 8``
on the final database (1,910 s, beside ``make checks``), at commit
39b79ea with this record's pending rows (a first start with pass 13's
rows was stopped after 7 minutes, since its LVS check asked for the
stale ``ipr:lvs`` row to be removed):

.. code-block:: text

   SIGNOFF OPEN ipr (not signed off): 25 passed; open: slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
   record
   fail setup/func/SS: -0.039697 ns, u_regs.access_addr[3]_reg/QN to
        u_regs.g_list[32].u_gate.u_icg/ENA; 12 of 34446 endpoints miss,
        by 0.1872 ns in all
   fail hold/func/TT -0.009547 ns, FF -0.022019 ns (same in shift),
        u_regs.g_list[24].word_q[12]_reg/QN to
        u_regs.g_list[16].word_q[7]_reg/SI; 9 endpoints at FF
   fail slew/func/TT (clocks): 340.97 ps (at most 60),
        u_regs.g_list[27].word_q[21]_reg/CLK; 66 of 16604 pins over
   fail slew (electrical): 689 pins at SS, 5 at TT, 4 at FF; worst
        hold3863/A 0.449 ns (at most 0.32)
   PASS routing, drc, lvs, ir (2.15%, 15.1 mV), power (93.3 mW),
        gatesim, rtl, structure, equiv, corners, parasitics, sdc,
        constrained, exceptions, goals and the rest

Against pass 13's run (repair round and its route), routing, DRC and
LVS pass again and hold improves from -76.8 to -22.0 ps at FF; setup
worsens from -16.4 to -39.7 ps, clock slew from 84.1 ps on 11 pins to
341.0 ps on 66, and slew pins at SS from 299 to 689, since this
database has had no repair round. ``runs/signoff.csv`` holds the run's
figures (power 93.3 mW, wire 1.027 m, cell area 17,132 um2). The
picture ``runs/layout_pass14_final.png`` is ``make flow-image
FLOW_IMAGE=6_final`` of this final database.

8 Findings
==========

- Holding the scaling lists' tiles to 70% in a second global placement
  emptied the band of pass 13's violations (71% to 44% of its area at
  global route) and improved setup at placement (-115.2 to -91.0 ps)
  and at global route (+4.9 to +46.8 ps); the first route again ended
  with no violation, and routing, DRC and LVS pass.
- The lists' registers pushed out of the held tiles went partly east,
  across the above-row macros: a leaf net of group 27's gate copy spans
  x 57.7 to 97.0 um with 236 um of wire and gives 341.0 ps of clock slew
  at TT, and the registers' latest arrival rose from 457.5 to 481.2 ps
  (skew 112.4 to 130.3 ps at SS). The limit needs to keep the lists on
  the west side of the macros (a region for the lists, or the tiles'
  limit applied to a box that stops at the macros), so that the tree's
  gate copies stay within a tile group.
- With the rewired nets estimated, the repair round sees setup and hold
  that it can close (-32.2 to +1.4 ps, -22.0 to +5.0 ps with 57 hold
  buffers). Buffer removal must stay off while the global router's
  incremental mode holds routes loaded from guides (GRT-0703), and that
  mode must be open while the round creates nets, or they get no guides.
- The route after the round improved on pass 13's (34,476 and 4,010
  violations after rounds 0 and 1, against 46,101 and 7,046) but stopped
  on DRT-1231 for an unchanged register's scan-enable pin. Whether the
  router loses access points of cells next to the round's changed cells
  in every run, or only with these neighbours, was not found.
- On this machine the pass from placement to sign-off took about 4.7
  hours: flow to the first route 2.2 h, repair round and the stopped
  route 1.5 h, final stage and views 0.25 h, sign-off 0.55 h (with its
  stopped first start).

9 Not run
=========

A second try of the route after the repair round (with another thread
count, or with the neighbour nets of the stopped pin cleared), a repair
round on this first route with the router's pin access checked before
the route, and a placement with the lists held west of the macros were
not run: they did not fit in the session. Synthesis and the floorplan
were not run again (their inputs did not change since pass 13).
