.. ============================================================================
.. pass9.rst : record of layout pass 9
.. ============================================================================

==============
Layout pass 9
==============

1 Run
=====

Pass 9 lays out the RTL of main (the same as pass 8's) with the flow of
commits 1a92b38 (density limit over the register port's pocket) to
4c3b3bd. It ran in a snapshot tree on a pinned 8 threads, from the
synthesis and floorplan of pass 8 (same inputs, so their content stamps
matched). Three stages were started more than once, each stopped by hand
after its log or reports showed the fault that the next commit fixes:

- The tree on the kit's clock wire estimate with every slow clock net
  split (dabfec4 before its last edit): copies of the macros' clock
  buffers, which are off the tree while it is built, came out without an
  input, and upsized fixed macro clock buffers overlapped the row-end
  cells (``DPL-0033``). Stopped at legalization.
- The tree on M5 with every slow net split before the trim and after the
  macro taps (dabfec4), run as a trial on 4 threads: 7,969 hold buffers
  (section 3). Its global route was started and stopped during its hold
  repair.
- The tree with the leaf nets alone split (1fe53e9), run as a trial on 4
  threads from pass 9's placement with the scripts of 1fe53e9 (they
  differ from the committed ones in comments only); its database was
  taken into the snapshot as the stage's result.
- Global route on that tree with hold repaired on the guides' estimate
  (1fe53e9): stopped during its hold repair, which had found 13,427
  endpoints (section 4). The stage that went on is that of 4c3b3bd.

=================  ==========  =========  ========  ========  ========
Stage              Time, s     WNS, ps    TNS, ns   Hold, ps  Cells
=================  ==========  =========  ========  ========  ========
Placement          473         -87.5      -0.30     -15.7     104,835
Clock tree         about 1,430 +0.5       0.0       +9.0      113,843
Global route       1,532       +24.3      0.0       -114.7    128,084
=================  ==========  =========  ========  ========  ========

WNS and TNS are setup at SS, hold the worst of SS and FF, each on the
parasitics of its stage's report: the placement estimate up to the tree,
the guides' estimate at global route (whose hold figure is that of the
guides, section 4), extraction after routing. The tree's time is that
of the trial on 4 threads. The cell counts leave out the tap cells and
the macros.

2 Placement
===========

The placement held the register port's pocket (14.5 to 72.5 um by 2.2 to
35.8 um) to 55% in global placement and reproduced the trial of pass 8's
record: setup -87.5 ps at SS (pass 8: -95.9 ps). Cell area in 10 um bins
over the pocket (x = 20 to 60 um, y = 0 to 30 um) was 17 to 46% at
placement and 20 to 67% after the global route's repairs, whose hold
buffers filled the pocket's northern row to 66%.

3 Clock tree
============

Pass 8's routed database and SPEF were read at TT with three estimates of
the clock wires, each in a session of its own, and compared pin by pin
with the extracted values:

=======================  ===============  ===============  =================
Estimate                 Slew at tree     Slew at          Register arrival,
                         buffers, median  registers,       routed minus
                         (10th pct.)      median           estimate
=======================  ===============  ===============  =================
M5 (flow until pass 8)   0.95 (0.77)      0.95             -12.4 ps, sd 19.6
Kit's clock estimate     0.97 (0.82)      0.96             -39.6 ps, sd 16.7
=======================  ===============  ===============  =================

(Slew as estimate over extracted.) Routed, 106 tree-buffer inputs and
114 register clock pins were over 55 ps; the worst register nets were
the same on every estimate (a BUFx12 on 10 remap-bank registers over
117 um, 147 ps estimated, 125 ps routed), so the tree builder had left
them so. The tree stage now splits such nets before its skew trim.

Four trees were built from pass 9's placement:

====================================  ===============  ===============  ==========  ==========
Tree                                  Before trim, ps  After trim, ps   Trim bufs   Hold bufs
====================================  ===============  ===============  ==========  ==========
Pass 8 (M5, no split)                 393.5 to 477.3   446.8 to 494.9   624         3,465
Kit's estimate, every net split       438.1 to 755.3   619.1 to 755.3   3,163       stopped
M5, every net split, again after taps 406.2 to 541.5   490.3 to 534.2   1,411       7,969
M5, leaf nets split (taken)           394.5 to 541.5   448.2 to 531.3   1,080       3,689
====================================  ===============  ===============  ==========  ==========

Arrivals are the registers' at SS on the flow's M5 estimate. Splitting
every net climbed the tree: each split leaf added a load to the net
above it, which then split in turn, and each copy, placed at one of its
loads, drove loads up to 70 um away. In the third tree the 320
registers of ``u_above_bank.g_group[4]`` arrived 130 ps after the rest
(624 ps against 494 ps on the walk of their clock path), and the own
clock check on the placement estimate gave 468.4 to 794.5 ps at SS
(skew 326.0 ps). With the leaf nets alone (9 splits in 3 rounds; 61
slow nets above the leaves left to the repair round), the own check gave:

.. code-block:: text

   Corner  Clock      Sinks      Min     Mean      Max     Skew  ps
   fast    clk        16524    273.7    299.7    362.0     88.2
   slow    clk        16524    461.6    489.1    567.5    105.8
                     macros 16, lead 28.5 to 52.9

The own check reads the kit's clock wire estimate, not the flow's M5,
so its figures run later than the flow's. The ``cfg_clk`` chain took 17
BUFx4 (81.5 ps to 482.4 ps against a ``clk`` mean of 475.7 ps).

4 Global route
==============

The global route took 5.3 minutes and ended with no overflow after 12
extra rounds. Repair on its parasitics then inserted 911 buffers and
resized 242 cells for slew, and repaired 364 setup endpoints against a
50 ps margin (23 buffers, 867 cells resized, 780 of them Vt swaps), to
+24.3 ps at SS on the guides' estimate.

Hold was first repaired on the guides' estimate. It found 13,427
endpoints under its 20 ps margin, down to -113.9 ps at FF, where the
tree stage had left none on the placement estimate (+9.0 ps): on the worst, ``u_regs.g_list[38].word_q[31]``,
the guides read the capture clock's last leaf wire at 64.8 ps (placement
estimate 4.8 ps) and the stage before it at 93.1 ps (36.8 ps), 117.6 ps
of hold miss against 19.8 ps of slack. That repair was stopped, and hold
is now repaired on the placement estimate (4c3b3bd), whose clock
arrivals had matched pass 8's routed ones within 19.6 ps (section 3).
On it, 13,523 endpoints were under the 20 ps margin (worst -43.9 ps,
TNS -2.06 ns; the setup repair's Vt swaps had taken hold slack since the tree), and 13,307 hold buffers were inserted,
which brought the cells to 128,084 and the utilization to 61.1%. The
stage's closing report reads the guides' estimate again (hold -114.7 ps
at FF), which section 5 weighs against extraction.

5 Detailed route
================

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 57225.     (round 0, 25.5 min)
   [INFO DRT-0199]   Number of violations = 16323.     (round 1, 27.7 min)
   [INFO DRT-0199]   Number of violations = 15556.     (round 2, 23.8 min)
   [INFO DRT-0199]   Number of violations = 1582.      (round 3)
   [INFO DRT-0199]   Number of violations = 27.        (last round)
   flow: 5_2_route done in 6954 s

The route ended with 27 violations (pass 8: 231): 14 shorts (9 on M2,
5 on M3), 8 metal spacings on M3, 3 end-of-line keep-outs on M2 and 2
cut spacings on V3. None lies in the pocket itself; 26 lie in the band
above it, between x = 19 and 65 um and y = 44 and 52 um, where the
global route's repairs had filled 10 um bins to 59 to 73% (section 2).
The process peaked at 41.2 GB (pass 8: 39.6 GB). On the extracted
parasitics:

=================  ==========  ==========
Figure             Pass 8      Pass 9
=================  ==========  ==========
Setup at SS        -102.1 ps   -52.4 ps
TNS at SS          -1.92 ns    -0.33 ns
Hold at SS         -          -91.8 ps
Hold at FF         -31.5 ps    -125.9 ps
Violations         231         27
Cells              115,355     128,084
=================  ==========  ==========

The worst hold path is the one that the guides had read (section 4):
``u_regs.access_wdata[31]`` to ``u_regs.g_list[38].word_q[31]``, launch
clock 235.5 ps, capture clock 421.9 ps at FF. Walked at SS on the SPEF,
the capture clock spends 115 ps in the stage into ``clkbuf_leaf_6_clk``
(40 ps on the placement estimate), whose input net ``clknet_3_1__leaf_clk``
drives 13 tree buffers over the pocket and was also pass 8's slowest
routed tree net, and 66 ps in the last leaf wire of ``g_list[38]``
(4.5 ps estimated), whose driver sits at (57.8, 45.4) um in the crowded
band.

6 Clock nets after routing
==========================

The own clock check on the routed database and its SPEF:

.. code-block:: text

   Corner  Clock      Sinks      Min     Mean      Max     Skew  ps
   fast    cfg_clk       80    277.4    278.4    289.0     11.5
   fast    clk        16524    228.3    264.0    395.9    167.6
   slow    cfg_clk       80    476.7    478.8    561.8     85.0
   slow    clk        16524    381.7    443.9    584.4    202.7
                     macros 16, lead -27.1 to 69.3

against pass 6's 178.2 ps (SS) and 131.2 ps (FF) of skew and 424.6 ps
of mean insertion. Read at TT with the kit's Liberty and the SPEF, 177 clock pins are over
60 ps (pass 6: 75), the worst 209.2 ps at
``u_regs.g_list[38].word_q[31]_reg/CLK`` (pass 6: 143.6 ps in the remap
bank). Splitting the leaf nets on the tree did not hold after routing:
the slow nets are now those of the register port's list words and of
the tree nets over the pocket, which the placement estimate reads at a
third of their routed slew.

7 Repair round
==============

The repair round on the extracted parasitics (``5_3_repair``) found 119
clock nets over 55 ps at SS, split 100 and raised 11 single-load drivers
(worst ``clknet_2_3__leaf`` of ``g_list[38]`` at 213.8 ps and
``clknet_3_1__leaf_clk`` at 205.9 ps), inserted 211 buffers and resized
31 cells for slew, repaired 33 setup endpoints (-113.1 ps at the enable
of ``u_regs.g_list[22]``'s clock gate, to +0.1 ps by 16 resizes) and
528 hold endpoints (-77.1 ps after the split) with 760 hold buffers. With
legalization it changed 3,962 instances and 5,666 nets, so the route of
the repaired block is a full one. That route (about two hours in pass
8's measure) could not end within the session and was not started: pass
9 has no final database, no views and no sign-off run.

8 Findings
==========

- The pocket's density limit works where it acts: no violation is left
  in the pocket, and the route ends with 27 violations against 231. The
  crowding moved to the band above the pocket (y = 44 to 52 um), where
  the global route's repairs, most of them hold buffers, filled the
  bins to 73%.
- Hold repair on the placement estimate was wrong for this tree. The
  guides' estimate read the tree nets over the pocket as the router
  built them, and the placement estimate did not. The flow goes back to
  repairing hold on the guides' estimate (the commit after 4c3b3bd).
- Clock nets over the pocket and the register port's leaf nets are the
  slowest routed nets in passes 6, 8 and 9. The tree splits on the
  placement estimate reach the remap and above banks' leaves but not
  these, whose estimate is a third of the routed slew. Next: their
  drivers placed outside the crowded band, and tree nets over the
  pocket given an estimate or a layer that matches their route.
- The repair round changes about 4,000 instances, mostly by moving
  cells in legalization around its buffers, so its route is a full one.

9 Cells
=======

=========================  ========  ===========================================
Stage                      Cells     Of which added at the stage
=========================  ========  ===========================================
Synthesis (floorplan)      101,714   -
Placement                  104,835   513 port buffers, repair buffers
Clock tree                 113,843   tree, 1,080 trim buffers, 3,689 hold buffers
Global route               128,084   911 slew buffers, 23 setup buffers,
                                     13,307 hold buffers
Detailed route             128,084   none
Repair round (not routed)  129,155   100 clock-net copies, 211 slew buffers,
                                     760 hold buffers
=========================  ========  ===========================================

Counts leave out the tap cells and the macros. The repair round's count
is the routed count plus the cells its log gives as inserted. None of these cells
is on the removed list; the cell-list report runs on the final netlist,
which pass 9 does not have.

10 The neighbor network's region
================================

The layout pictures of passes 8 and 9 show an empty rectangle above the
eastern above-row macros: the neighbor network's region (120.5 to 198.5
um by 47.9 to 89.9 um, 3,276.8 um2), which the floorplan creates with
2,340 members. The scan flop swap that follows in the same stage
destroys each flop and creates its scan flop anew, outside the group, so
48 members are left, all of them combinational. Global placement then
reads the region as follows (``3_place.log`` of pass 9):

.. code-block:: text

   [INFO GPL-0014] Region name: top-level.
   [INFO GPL-0019] Utilization:                    77.363 %
   [INFO GPL-0014] Region name: neighbor_group.
   [INFO GPL-0017] Fixed instances area:         2935.260 um^2
   [INFO GPL-0018] Movable instances area:         13.222 um^2
   [INFO GPL-0019] Utilization:                     3.871 %

The region is closed to every other cell, and the neighbor registers,
whose path the region was made to shorten, lie outside it. The top level
counted 10,434 um2 of fixed area and a utilization of 77.4%, against
6,255 um2 and 66.1% in pass 6, which had neither the region nor the
pocket limit; the region's share of the difference is about 3,277 um2,
the pocket limit's (45% of its 1,949 um2) about 880 um2. Pass 8 was the first
pass with the region and the first with routing violations since the
macro gap of pass 6 (231, then 27 in pass 9). The placement trial of
section 11 measures the block without the region.

11 Placement trial without the region
=====================================

Pass 9's synthesis was placed again, floorplan and placement stages of
commit 4c3b3bd in a session of their own on 6 threads, with the region's
creation taken out of ``flow/ipr/floorplan.tcl`` (the trial's copy only):

=======================  ===============  ===============
Figure                   With the region  Without
=======================  ===============  ===============
Top-level utilization    77.4%            68.1%
Setup at SS              -87.5 ps         -115.4 ps
TNS at SS                -0.30 ns         -1.00 ns
Hold at FF               -15.7 ps         -16.0 ps
Cells                    104,835          104,861
Band above the pocket    50 to 64%        42 to 59%
=======================  ===============  ===============

(Band: cell area of 10 um bins at y = 40 to 50 um, x = 20 to 60 um.)
Without the region the worst setup path is in the inter buffer
(``tag_count`` to ``skip_count``). The closed region shortens wires by
packing the rest of the block, at the cost of the crowding that the
routes of passes 8 and 9 met. The trial was not taken further than
placement; the flow keeps the region until a pass weighs both.

12 Layout picture
=================

``layout_pass9_route.png`` is the first detailed route of pass 9
(``make flow-image FLOW_IMAGE=5_2_route`` in the pass's snapshot): the
above-row macros (navy) along the south edge, the residual and inter
buffers (dark red) in the west corners and at the north edge, each unit's
registers in its colour, and the empty neighbor region above the eastern
above-row macros (section 10).
