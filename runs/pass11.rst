.. ============================================================================
.. pass11.rst : record of layout pass 11
.. ============================================================================

===============
Layout pass 11
===============

1 Run
=====

Pass 11 takes pass 10's synthesis, floorplan and placement (the same
RTL and the same scripts for those stages) and builds the clock tree
again with the clock gates placed at their registers and copied across
the above-row macros (section 2). The tree stage and the global route
stage ran as trials on 4 threads in a build folder of their own, with
the scripts of the commit that records this pass (the tree script there
is byte for byte the committed one), while pass 10's repair round was
routed on 8 threads beside them; their databases were then taken into
the build folder as the stages' results. The detailed route ran as a
stage of ``make`` on 8 threads.

=========================  ==========  =========  ========  ========  ========
Stage                      Time, s     WNS, ps    TNS, ns   Hold, ps  Cells
=========================  ==========  =========  ========  ========  ========
Placement (pass 10)        trial       -115.4     -1.00     -16.0     104,861
Clock tree                 1,184       +5.7       0.0       +9.9      113,077
Global route               1,193       -81.8      -0.23     -21.7     125,903
Detailed route             4,215       -149.2     -0.75     -25.1     125,903
Repair round               trial       +3.7       0.0       +5.0      126,245
=========================  ==========  =========  ========  ========  ========

WNS and TNS are setup at SS and hold the worst of SS and FF, on the
placement estimate at the tree, on the guides' estimate at global
route and on extracted parasitics after the detailed route; the repair
round's figures are its own, on extracted parasitics. Times of the tree
and global route are those of the 4-thread trials. Cells leave out the tap
cells and the macros.

2 Clock gates at their registers
================================

Pass 10's own clock check on the guides put the 132 latest registers in
seven 64-register gated groups of the above memory's row banks. Their
clock gates sat beside their enable logic, in or next to the pin channel
of the eastern above-row macros, and their registers lay on both sides
of the macros (``u_above_bank.g_group[1]``: x = 24.0 to 216.8 um). The
routed nets of these gated trees ran two to three times their half
perimeter around and over the macros, which block M1 to M4 (read from
pass 10's routed database):

=================================================================  =========  ===========  =====================
Net (pass 10, routed)                                              Wire, um   Half per.    Layers, um
=================================================================  =========  ===========  =====================
``clknet_1_0_0`` of ``u_above_bank.g_group[1]``                     353.4      136.0        M5 177.1, M4 87.6,
                                                                                            M6 70.8
``clknet_3_3__leaf`` of ``u_right_bank.g_group[1]``                 286.0      102.5        M2 81.0, M3 80.5
``clknet_0`` of ``u_right_bank.g_group[7]``                         164.4      41.0         M5 127.6
=================================================================  =========  ===========  =====================

In the routed database the first of them took 171 ps from
``clkbuf_1_0_0`` at (89.4, 23.2) um to a split buffer at (175.0, 3.2)
um, and ``g_group[7]``'s registers arrived at 537.6 to 575.3 ps against a
median of 435.3 ps. All clock nets together routed 72.2 mm of wire for
52.8 mm of half perimeter, 39.4 mm of it on M2 and M3: the leaf nets
take the signal layers, and only the nets above the leaves get the
clock layers.

The tree script (``flow/ipr/clock.tcl``, section "Clock gates at their
registers") now, before the tree is built, splits each gate's registers
into two clusters (k-means from the two registers furthest apart in x).
Where the line between the clusters' centres crosses a macro, the gate
gets a copy with the same inputs (clock, enable, test enable) for the
second cluster. Every gate is then moved to the centre of its registers
and the block is legalized. The enable nets gain one load for each copy.
The copies are logically the gate itself: the synthesis netlist, which
the function checks read, is unchanged, and the layout netlist carries
the copies.

On pass 10's placement the script copied 15 gates (10 of the above
memory's banks, 4 of the chroma edge rows and 1 of the remap bank) and
moved 313:

.. code-block:: text

   u_recon_half.u_above_mem.u_above_bank.g_group\[1\].u_gate.u_icg copied: 14 and 50 registers
   u_recon_half.u_above_mem.u_right_bank.g_group\[1\].u_gate.u_icg copied: 56 and 8 registers
   u_recon_half.u_above_mem.u_right_bank.g_group\[7\].u_gate.u_icg copied: 29 and 35 registers
   ...
   15 clock gates copied across a macro, 313 gates placed at their registers

3 Tree and global route against pass 10
=======================================

Both trees come from the same placement. The own clock check
(``scripts/clock_report.py``) read each tree on the placement estimate
and each bare global route (no repair) on its guides' parasitics:

==========================================  ==============  ==============
Figure                                      Pass 10         Pass 11
==========================================  ==============  ==============
Registers before trim, SS (flow's estimate)  376.2 to 447.5  369.8 to 445.1
Trim buffers                                562             711
Registers after trim, SS                    428.8 to 489.6  421.4 to 475.4
Tree: skew SS / FF (own check)              82.4 / 77.6 ps  72.0 / 70.0 ps
Tree: mean insertion, SS                    454.1 ps        448.7 ps
Tree: hold buffers                          3,161           3,337
Bare global route: time (4 threads)         8 min           6.4 min
Bare global route: setup, SS                -271 ps         -246.0 ps
Bare global route: hold                     -91 ps          -41.5 ps
Guides: skew SS / FF (own check)            191.7 / 157.9   78.8 / 70.0 ps
Guides: mean insertion, SS                  473.3 ps        451.7 ps
Guides: 98% of registers within, SS         443.4 to 525.6  435.4 to 478.1
Guides: macro lead, SS                      -18.0 to 52.2   16.9 to 53.2
==========================================  ==============  ==============

The global route stage (``flow/stages/grt.tcl``) then repaired the
block on the guides: 432 slew violations (750 buffers, 225 resizes),
setup to +50.4 ps (169 resizes, 3 buffers), and hold from -39.8 ps at
12,979 endpoints with 12,073 buffers in 307 s. Its closing report:

==========================  ==============  ==============
Figure (guides' estimate)   Pass 10         Pass 11
==========================  ==============  ==============
Setup at SS                 -40.2 ps        -81.8 ps
TNS at SS                   -1.27 ns        -0.23 ns
Hold at SS / FF             -52.0 / -58.2   +19.2 / -21.7
Hold buffers                12,784          12,073
Cells                       126,890         125,903
Utilization                 60.8%           60.6%
SLVT                        11.6%           11.7%
Overflow                    0               0
==========================  ==============  ==============

The worst setup path after the hold repair runs from
``u_recon_half.u_neighbor.large_at[5]`` to the sample bank
(``u_sample_bank.g_group[1].stored[64]``) through an INVx1 driving
20.2 fF at 366.9 ps of slew; the repair round on the routed database
repairs such paths on extracted wires. The remaining late groups on the
guides are the register port's list words (``u_regs.g_list[51]``: 476.6
to 509.4 ps, registers over x = 7.6 to 85.6 um) and
``u_sample_bank.g_group[2]`` (469.0 to 511.0 ps over 96 um), neither of
them across a macro.

4 Detailed route
================

The detailed route (``make droute``, 8 threads) ran from the global
route's database:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 50429.   (round 0, 17.3 min)
   [INFO DRT-0199]   Number of violations = 13338.   (round 1, 20.0 min)
   [INFO DRT-0199]   Number of violations = 11332.
   [INFO DRT-0199]   Number of violations = 789.
   [INFO DRT-0199]   Number of violations = 118.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 6.
   flow: 6 routing violations
   flow: peak memory 40810744 kB, 4214.71 s

The route took 70.2 minutes (pass 10: 96.5) and peaked at 40.8 GB. Five
of its six markers lie at one spot on M2 at (51.3, 41.1) um (two shorts
and three end-of-line keep-outs between nets ``_028217_``, ``_028594_``
and ``_031132_``), in the register port's band; the sixth is an M3
spacing to VSS at (45.7, 49.7) um. On the extracted parasitics setup
misses by 149.2 ps at SS (TNS -0.75 ns; pass 10: -79.5 ps, -4.71 ns),
on the path from the remap bank to the sample bank through an INVx1 at
348 ps of slew (the same path as at global route); hold is +15.4 ps at
SS and -25.1 ps at FF (pass 10: -20.6 and -71.2 ps).

The own clock check on the routed database and its SPEF:

.. code-block:: text

   Corner  Clock      Sinks      Min     Mean      Max     Skew  ps
   fast    cfg_clk       80    249.6    251.3    260.2     10.5
   fast    clk        16524    224.6    240.9    306.1     81.5
                     macros 16, lead 8.9 to 47.2
   slow    cfg_clk       80    429.4    431.7    504.9     75.5
   slow    clk        16524    392.1    417.6    488.5     96.4
                     macros 16, lead 11.5 to 68.9

against pass 10's 194.7 ps and 158.7 ps of skew and 438.0 ps of mean
insertion. 98% of the registers lie within 395.5 to 451.7 ps at SS
(pass 10: 401.0 to 502.3 ps). The latest groups are now
``u_sample_bank.g_group[2]`` (440.1 to 488.5 ps, registers over x =
120.6 to 216.7 um), a chroma edge row of 26 registers (481.3 to
483.4 ps) and the register port's list words (``u_regs.g_list[3]``:
430.8 to 482.2 ps). The skew, the insertion and 8 macro leads still
miss their bounds.

5 Repair round
==============

The repair round with the unchanged cells locked through legalization
(commit 1f63f59) ran as a trial on 4 threads on the routed database
(its script differs from the committed one in a comment only), and its
database was taken into the build folder as the stage's result. On the
extracted parasitics it read 64 clock nets over 55 ps at SS and split
56; repaired 180 slew violations (151 buffers, 20 resizes); setup at 3
endpoints from -17.6 ps to +3.7 ps with 5 resizes; and hold at 168
endpoints from -18.0 ps to +5.0 ps with 135 buffers. Legalization moved
only the new cells (265 um of displacement in all):

.. code-block:: text

   flow: 125866 unchanged cells held in place through legalization
   flow: eco round changed 367 instances, rerouting 315 nets

The round stays under the 400 instances of an incremental route, which
routes only the 315 touched nets again (pass 10: 2,140 instances, so a
full route).

6 Incremental route of the repaired block
=========================================

With 367 changed instances the route stage (``5_4_eco_route``, 8
threads) kept the wires of every untouched net and routed the 315
touched ones again. The router's memory rose as it had in pass 6's
incremental route (2,440 buffers then):

.. code-block:: text

   flow: 367 instances changed, only their nets are routed again
   [INFO DRT-0194] Start detail routing.
   Warning: marker bloat 4x width but could not find two grids to add marker cost
       Completing 20% with 0 violations.
       elapsed time = 00:03:11, memory = 38271.28 (MB).
   Command terminated by signal 15
   flow: peak memory 46708116 kB, 579.89 s

134 ``marker bloat`` warnings came in the first 20% of the first
round, and the process was stopped at 46.7 GB, with 2.1 GB of the
machine left. An incremental route on this block does not fit the
machine at any size of round measured so far (2,440 and 367 changed
instances), so the repaired block needs the full route on its guides,
which after a round with locked legalization starts from nearly the
first route's placement (342 new cells, none moved). That route (about
70 minutes) did not fit in this session after the first one; the final
database of pass 11 is the routed one without the repair round
(``make finish FLOW_ECO=0``), and the repaired database waits for its
full route.

A full route of the same repaired database was then started as a trial
in a tree of its own (8 router threads), with the stage's threshold for
an incremental route set to 0 in that tree only, so that every wire was
removed and the block routed on its guides. It kept pace with the first
route:

=====  ==========================  ==========================
Round  First route                 Route of the repaired block
=====  ==========================  ==========================
0      50,429 in 17.3 min          52,561 in 20.5 min
1      13,338 in 20.0 min          13,729 in 22.8 min
2      11,332                      12,016 in 15.6 min
3      789                         9,606 at half
=====  ==========================  ==========================

It peaked at 39.8 GB in these rounds. The record was written while its
fourth round ran; its end and its timing were not read in this pass.
With legalization locked, the repaired block routes like the first one,
where pass 10's round, which had moved 1,393 cells, did not.

7 Final database, views and own checks
======================================

``make views FLOW_ECO=0`` passed the routed database through the repair
stages (34 and 186 seconds), wrote the final database and GDS
(``6_finish``, 344 s) and the views, each corner's Liberty in a session
of its own. The pin order is unchanged from ``doc/ipr_pins.txt``. The
cell-list and Vt-mix reports of the final netlist are in
``pass11_reports.rst``: no removed cell, no cell outside the kit's list,
no SLVT cell on a clock net, SLVT 11.7% of 125,903 cells.

``make checks`` on the same database: cell list, Vt mix, scan chains (16
chains, 16,596 flops), scan shift on the final netlist (16 chains,
16,595 flops), reserved M7 tracks (none of 1,256 touched), abstract (518
pins, no track covered) and four-state reset on the RTL and the netlist
pass; ``check-clock`` fails on skew (96.4 ps at SS, 81.5 ps at FF),
insertion (417.6 ps at SS) and 8 macro leads (section 4).

8 Sign-off
==========

``signoff run signoff/ipr.toml --record`` on the final database (both
modes, SS, TT and FF, 8 jobs) took 32 minutes and rewrote
``signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL ipr (not signed off): 23 passed; failed: routing, lvs; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

====================  ======================================================
Check                 Pass 11
====================  ======================================================
structure             pass (``inter_mb_start`` read; open since pass 6)
equiv, rtl, gatesim   pass, on a layout netlist with the 15 gate copies
routing               fail: the 6 markers of section 4 (2 shorts on M2)
lvs                   fail: the short between ``_028217_``, ``_028594_``
                      and ``_031132_`` at (51.3, 41.1) um
slack (open)          setup -149.2 ps at SS over 14 endpoints (TNS
                      -0.75 ns); hold -11.3 ps at TT, -25.1 ps at FF in
                      both modes, right bank into the scan input of
                      ``u_right_bank.g_group[1]``
clocks (open)         slew 150.9 ps at TT on 90 of 16,604 clock pins
electrical (open)     851 pins over the slew limit at SS (29 at TT, 9 at
                      FF), one pin over the capacitance limit
ir                    VDD 1.76%, VSS 2.15% (estimate)
power                 92.6 mW on the workload (estimate)
drc                   pass (80 of 400 windows)
====================  ======================================================

Pass 6's run had setup -186.8 ps over 395 endpoints and hold -72.1 ps.
The pending rows (``signoff/pending``) now give pass 11's figures; the
routing and LVS misses are not pending and fail the run.

9 Cells
=======

==========================  ========  =============================================
Stage                       Cells     Of which added at the stage
==========================  ========  =============================================
Synthesis (floorplan)       101,714   -
Placement (pass 10)         104,861   262 tie cells, 513 port buffers,
                                      2,373 repair buffers
Clock tree                  113,077   tree, 15 gate copies, 711 trim buffers,
                                      3,337 hold buffers
Global route                125,903   750 slew buffers, 3 setup buffers,
                                      12,073 hold buffers
Detailed route, final       125,903   none
Repair round (not routed)   126,245   56 clock-net copies, 151 slew buffers,
                                      135 hold buffers
==========================  ========  =============================================

Counts leave out the tap cells and the macros. The hold buffers of the
final database are 15,410 of its 125,903 cells (12.2%; pass 10: 15,945
at global route). The sign-off's synthesis count (``synth_cells``,
101,702) is the synthesis netlist's, before the scan flop swap.

10 A root buffer at the clock pin (tried, not taken)
====================================================

The tree's insertion misses its bound by about 60 ps, and the clock
port, driven by a BUFx2 in the constraints, spent 68 ps on the 80 um to
the tree's root and handed it a slew of 158 ps. A trial (4 threads, on
this pass's placement) put a BUFx12 beside the ``clk`` pin ahead of the
tree. The port and root then took 35 + 65 ps instead of 68 + 53 ps, but
the tree builder's latency balancing added its delay buffers back
(five on the ungated registers' root, two on the gates' path), and the
registers before the trim spread over 361.8 to 454.8 ps with a mean of
413.3 ps against 369.8 to 445.1 ps and 413.6 ps without it. The
insertion is set by the gated branches' depth (tree, trim buffer, gate,
two levels below it), to which the builder balances every other branch.
The change was not taken.

11 Findings
===========

- Clock gates at their registers cut the routed skew from 194.7 to
  96.4 ps at SS and the mean insertion from 438.0 to 417.6 ps, and the
  routed hold from -71.2 to -25.1 ps at FF, with 535 fewer hold buffers.
  What remains spreads inside groups whose registers lie far apart
  without a macro between them (the sample bank's ``g_group[2]``, the
  register port's list words) and over the macro leads.
- The remap-to-sample-bank path is the setup miss again (-149.2 ps), on
  an INVx1 driving a long net at 348 ps of slew; the repair round's slew
  repair takes it to +3.7 ps on extracted wires.
- With unchanged cells locked, the repair round changes 367 instances
  instead of 2,140, but an incremental route of them still runs out of
  memory. The full route on the guides of such a round converges like
  the first route (13,729 against 13,338 violations after round 1), so
  the stage should route every repaired block in full; the threshold is
  in ``flow/ipr/route.tcl``, whose change reruns the first route, and
  is left for the next pass.
- The first detailed route left 6 markers at two spots of the register
  port's band; LVS fails on the one short among them.

12 Layout picture
=================

``layout_pass11_route.png`` is pass 11's routed database
(``make flow-image FLOW_IMAGE=5_route``): the above-row macros (navy)
in two rows along the south edge with their pin channels, the residual
and inter buffers (dark red) in the west corners and at the north edge,
each unit's cells in its colour, the clock tree in dark grey and the
hold and repair buffers among the other cells in light grey. The above
memory's banks (blue) lie on both sides of the above-row macros, each
side now with gates of its own.
