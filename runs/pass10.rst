.. ============================================================================
.. pass10.rst : record of layout pass 10
.. ============================================================================

===============
Layout pass 10
===============

1 Run
=====

Pass 10 lays out the RTL of main (the same as passes 8 and 9) from an
empty build folder on a new machine, with a pinned 8 threads unless a
stage says otherwise. Two floorplans were taken from the same synthesis:

- Commit e70ebba: the neighbor network held in full in a region of 78 x
  52 um above the eastern above-row macros (section 2). Synthesis,
  floorplan, placement and tree ran as stages of ``make``; its global
  route stage was stopped during its hold repair (section 3).
- Commit e2335c5: no region. Floorplan, placement and tree ran as a
  trial on 4 threads with the scripts of e2335c5 (they differ from the
  committed ones in comments only), followed by a bare global route
  without repair. The global route stage of e2335c5 then ran on 8
  threads from that tree and was stopped during its hold repair
  (section 5); the stage of c359811 ran as a trial on 4 threads, and the
  detailed route ran from its database as a stage of ``make``.

The trials' databases were taken into the pass's build folder as the
stages' results.

=========================  ==========  =========  ========  ========  ========
Stage                      Time, s     WNS, ps    TNS, ns   Hold, ps  Cells
=========================  ==========  =========  ========  ========  ========
Synthesis                  163         -          -         -         101,714
Placement, region          532         +23.8      0.0       -15.3     104,939
Clock tree, region         1,323       +4.1       0.0       +9.8      113,536
Placement, no region       trial       -115.4     -1.00     -16.0     104,861
Clock tree, no region      trial       +0.4       0.0       +8.7      112,783
Global route               1,325       -40.2      -1.27     -58.2     126,890
Detailed route             5,791       -79.5      -4.71     -71.2     126,890
=========================  ==========  =========  ========  ========  ========

WNS and TNS are setup at SS and hold the worst of SS and FF, each on the
placement estimate up to the tree and on the guides' estimate at global
route, whose time is that of the 4-thread trial, and on extracted
parasitics after the detailed route. Cells leave out the tap cells and the macros; the
synthesis count is the floorplan's, after the scan flop swap.

2 The region kept through the scan flop swap
============================================

Pass 9 found the neighbor region nearly empty: the scan flop swap
destroyed each flop and created its scan flop outside the group. The swap
now adds the new flop to the old one's group (``flow/lib/scan.tcl``), and
the floorplan stage compares each group's size before and after the swap
and stops if it changed. With the old swap the stage stopped as it
should::

   Error: floorplan.tcl, 45 flow: group neighbor_group held 2340 cells before the scan flop swap and 48 after

With the fix it printed ``flow: group neighbor_group keeps its 2340
cells through the scan flop swap``. Global placement counts every
placement blockage of the core as fixed area inside a region (2,935 um2
with the register port's pocket), so the 78 x 42 um box of passes 8 and
9 failed at 242% (``GPL-0301``) once it held its 2,340 cells (825 um2);
the box became 78 x 52 um (73.6% at the start of global placement).

3 The region weighed at global route
====================================

With its cells inside, the region behaved as its pass-6 trial had
foretold at placement, and then failed at global route:

====================================  ==============  ==============
Figure (same synthesis)               Region          No region
====================================  ==============  ==============
Setup at SS, placement                +23.8 ps        -115.4 ps
Tree arrivals at SS before the trim   382.9-540.9 ps  376.2-447.5 ps
Trim buffers                          1,222           562
Own clock check, SS (kit estimate)    111.8 ps skew,  82.4 ps skew,
                                      mean 496.2 ps   mean 454.1 ps
Own clock check, FF                   96.7 ps         77.6 ps
Global route                          37 min, 8 thr.  8 min, 4 thr.
Extra rounds to clear overflow        30              13
Setup at SS on the guides             -446.0 ps       -271.3 ps
Hold at FF on the guides              -414.0 ps       -91.3 ps
====================================  ==============  ==============

The region's setup and hold on the guides are those of its stage's
repair, after the slew repair (1,753 buffers); the other's are those of
the bare route. A global route of the region's tree on 4 threads,
stopped after three extra rounds, left 928 overflows; 466 of the 555
congested gcells that it reported lay at x = 140 to 200 um and y = 0 to
60 um: the eastern pin
channel, the eastern above-row macros and the strip between them and the
region, on the macros' read data (``u_above_mem.g_ram[*].u_ram.rdata``),
the row-31 buses and the right bank's nets, which over a macro have only
M5 to M7. The region's hold repair found 12,722 endpoints down to
-414.0 ps (``u_above_mem.u_right_bank.g_group[6].stored[426]``), and had
printed no first round 45 minutes later, when the stage was stopped. In
the region's tree the latest registers (582.9 ps on the own check) were
the remap bank's and the luma edge columns', inside the region.

The floorplan therefore drops the region (e2335c5). Without it the
worst setup path at placement is the inter buffer's count logic
(``tag_count`` to ``skip_count``), as in pass 9's trial without the
region; a second trial with the region raised by 10 um, to leave the
strip above the macros free, placed at -284.8 ps on the same path and
was stopped after placement.

4 Clock tree
============

The tree of the pass (no region) on the own check, placement parasitics
with the kit's clock wire estimate:

.. code-block:: text

   Corner  Clock      Sinks      Min     Mean      Max     Skew  ps
   fast    cfg_clk       80    250.8    252.2    261.6     10.7
   fast    clk        16524    256.6    275.8    334.3     77.6
                     macros 16, lead 14.6 to 47.5
   slow    cfg_clk       80    430.8    432.9    506.3     75.5
   slow    clk        16524    432.5    454.1    514.8     82.4
                     macros 16, lead 23.1 to 68.9

against pass 9's 105.8 ps (SS) and 88.2 ps (FF) at the same point, and
a mean insertion of 489.1 ps. The skew trim lifted the registers from
376.2 to 447.5 ps (mean 421.0) to 428.8 to 489.6 ps (mean 443.1) with
562 buffers on the flow's M5 estimate; the ``cfg_clk`` chain took 15
BUFx4 (433.5 ps against a ``clk`` mean of 443.1 ps). Hold repair on the
placement estimate inserted 3,161 buffers (2,345 endpoints).

5 Global route
==============

The global route stage of e2335c5 ran on 8 threads from the tree of
section 4. The route took 6.5 minutes and cleared its overflow in 13
extra rounds. On its parasitics the slew repair inserted 830 buffers
and resized 243 cells (477 slew and 2 capacitance misses), and the setup
repair took 321 endpoints from -147.4 ps to +50.2 ps at SS (147 cells
resized, 111 of them Vt swaps, and 6 buffers), so setup met its 50 ps
margin on the guides' estimate.

The hold repair then found 13,273 endpoints under its 20 ps margin,
worst -92.9 ps at FF (``u_above_mem.u_right_bank.g_group[1].stored[120]``).
It printed no round in 83 minutes and was stopped, like the region's repair
(section 3) and pass 9's first one. A stack sample of the running
process (gdb) showed why: each hold buffer that
``RepairHold::makeHoldDelay`` inserts updates the parasitics through
``EstimateParasitics::updateParasitics``, which with the guides'
estimate runs ``GlobalRouter::updateDirtyRoutes`` and a whole
``FastRouteCore::run``, whose overflow count walks every edge of the
grid. With some 13,000 buffers to insert, the repair runs for hours on
one core. A repair on the same estimate with its values written out and
read back as SPEF, but the estimate still live, sat in the same call.

The stage now writes the guides' parasitics as SPEF once the setup
repair is done and reads them back over a placement estimate (c359811),
so that only the nets that the repair changes take the placement
estimate. Run as a trial on 4 threads from the same tree, with the
scripts of c359811 (they differ in a message and comments only), the
stage's slew and setup repair gave the same figures as the stopped
stage, and then:

.. code-block:: text

   [INFO RSZ-0046] Found 13787 endpoints with hold violations.
       0 |  0 |     0 | 0 | +0.0% | -90.975 | -5185.690 | ...u_right_bank.g_group[1].stored[120]_reg/D
   final |  0 | 12784 | 0 | +4.8% | -65.991 |  -568.145 | ...u_above_bank.g_group[1].stored[73]_reg/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 12784 hold buffers.
   flow: hold repair took 350 s

The whole stage took 22 minutes on 4 threads. Its closing report, on the
guides' estimate again: setup -40.2 ps at SS (TNS -1.27 ns), hold
-52.0 ps at SS and -58.2 ps at FF, 126,890 cells, utilization 60.8%,
SLVT 11.6%, with no overflow (the router stops on any). Its database
was taken into the pass as
the stage's result; setup on the guides lies within 5% of the period
(57.9 ps), so the detailed route was started.

The own clock check, read on this database with the guides' parasitics
of the trial (written before the hold buffers, which touch no clock
net):

.. code-block:: text

   Corner  Clock      Sinks      Min     Mean      Max     Skew  ps
   fast    cfg_clk       80    254.7    256.1    264.8     10.1
   fast    clk        16524    250.6    272.9    408.4    157.9
                     macros 16, lead -13.8 to 38.2
   slow    cfg_clk       80    438.1    440.1    512.3     74.2
   slow    clk        16524    439.4    473.3    631.2    191.7
                     macros 16, lead -18.0 to 52.2

98% of the registers lie within 443.4 to 525.6 ps at SS (82 ps). The 132
registers after 530 ps all belong to seven gated groups of the above
memory's row banks, each of 64 registers, whose own spread reaches
158 ps (``u_above_bank.g_group[1]``: 472.8 to 631.2 ps,
``u_right_bank.g_group[1]``: 462.2 to 612.1 ps,
``u_right_bank.g_group[7]``: 549.4 to 580.2 ps). The worst hold
endpoints before and after the repair are in the same groups.

6 Detailed route
================

The detailed route (``make droute``, 8 threads) ran from the global
route's database:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 51180.   (round 0, 20.7 min)
   [INFO DRT-0199]   Number of violations = 13051.   (round 1, 26.9 min)
   [INFO DRT-0199]   Number of violations = 12115.   (round 2)
   [INFO DRT-0199]   Number of violations = 829.     (round 3)
   [INFO DRT-0199]   Number of violations = 1.       (last round)
   flow: 1 routing violations
   flow: peak memory 41033924 kB, 5791.02 s

The route took 96.5 minutes (pass 9: 115.9) and peaked at 41.0 GB. Its
one marker is a ``Recheck`` on M2 at (160.1, 62.6) um, net ``net2285``.
On the extracted parasitics (the stage's report):

=================  ==========  ==========
Figure             Pass 9      Pass 10
=================  ==========  ==========
Setup at SS        -52.4 ps    -79.5 ps
TNS at SS          -0.33 ns    -4.71 ns
Hold at SS         -91.8 ps    -20.6 ps
Hold at FF         -125.9 ps   -71.2 ps
Violations         27          1
Cells              128,084     126,890
=================  ==========  ==========

The worst setup path runs from the core reset synchronizer
(``u_core_reset_sync.reset_stage2``) to the register port's list words
(``u_regs.g_list[1].word_q[4]``). The own clock check on the routed
database and its SPEF:

.. code-block:: text

   Corner  Clock      Sinks      Min     Mean      Max     Skew  ps
   fast    cfg_clk       80    249.8    251.2    260.3     10.5
   fast    clk        16524    227.4    255.8    386.0    158.7
                     macros 16, lead -17.1 to 51.1
   slow    cfg_clk       80    429.3    431.3    504.7     75.4
   slow    clk        16524    394.9    438.0    589.7    194.7
                     macros 16, lead -25.7 to 69.0

against pass 9's 202.7 ps and 167.6 ps and a mean insertion of
443.9 ps. 98% of the registers lie within 401.0 to 502.3 ps at SS; the
98 registers after 520 ps all belong to the above memory's row banks
(76 of the right bank, 22 of the above bank), as the guides had read.

7 Repair round and its route
============================

In a second session the repair round (``make route``, 8 threads) ran on
the routed database. The round (``5_3_repair``, 29.5 minutes) read 101
clock nets over 55 ps of slew at SS on the extracted parasitics, split
92 of them and raised one driver (the worst ``clknet_3_3_0`` of
``u_above_bank.g_group[1]`` at 212.6 ps, then 40 leaf nets of the
register port's list words at 55 to 124 ps); it then repaired 171 slew
violations (137 buffers, 19 resizes), setup at 115 endpoints from
-71.2 ps to +6.2 ps with 12 resizes, and hold at 312 endpoints from
-54.4 ps to +5.0 ps with 498 buffers. With legalization it changed
2,140 instances (727 new, 1,393 moved, 20 resized) and 2,982 nets, over
the 400 instances that an incremental route takes, so the stage removed
every wire for a route of the whole block on its guides.

That route (``5_4_eco_route``) did not converge:

=====  ==========================  ==========================
Round  First route                 Route of the repaired block
=====  ==========================  ==========================
0      51,180 in 20.7 min          102,756 in 25.7 min
1      13,051 in 26.9 min          59,698 in 22.7 min
2      12,115                      57,559 in 18.5 min
3      829                         55,180 at half, 14 min
=====  ==========================  ==========================

It peaked at 41.6 GB and was stopped 82 minutes in, in its fourth round.
The violations listed after round 1 (the report lists at most 10,000 of
a type) lie in the band of the register port's list words, x = 0 to 90
um and y = 30 to 60 um: 31,357 there against 3,644 in the first route's
list at the same round. The round had put 195 of its 727 new cells and
507 of its 1,393 moved ones into that band, which the first route had
already found the most crowded. Pass 8's repaired block behaved the
same way (142,271 violations in its first round).

Pass 10 therefore has no final database, no views and no sign-off run;
pass 11 (``pass11.rst``) took over from its placement with the clock
gates at their registers. The repair round's data comes from its log.

8 Cells
=======

==========================  ========  =============================================
Stage (no region)           Cells     Of which added at the stage
==========================  ========  =============================================
Synthesis (floorplan)       101,714   -
Placement                   104,861   262 tie cells, 513 port buffers,
                                      2,373 repair buffers
Clock tree                  112,783   tree, 562 trim buffers, 3,161 hold buffers
Global route                126,890   830 slew buffers, 6 setup buffers,
                                      12,784 hold buffers
Repair round (not routed)   127,617   92 clock-net copies, 137 slew buffers,
                                      498 hold buffers
==========================  ========  =============================================

Counts leave out the tap cells and the macros. The hold buffers are
15,945 of the 126,890 cells (12.6%); pass 9 had 16,996 (3,689 and
13,307) at the same point. None of the cells inserted is on the removed
list (the flow reads the don't-use list before each repair); the
cell-list report runs on a final netlist, which pass 10 does not have.

9 Findings
==========

- The neighbor region, held in full, shortens the neighbor paths at
  placement but congests the eastern pin channel and the macros below
  it, and the guides then read setup and hold far worse than without
  it. The flow places the network freely again (e2335c5).
- Hold repair on the guides' estimate never ended at this size, because
  each hold buffer reran the global router over the whole grid. With the
  guides' parasitics read back as SPEF it takes 6 minutes (c359811), and
  the global route stage ends in about 20 minutes.
- The tree of this pass is the tightest so far at placement (82.4 ps
  at SS on the own check), but on the guides seven gated groups of the
  above memory's row banks spread by up to 158 ps inside themselves and
  hold the latest 132 registers. Their registers lie on both sides of
  the above-row macros or around the eastern ones (read from the global
  route's database):

  ============================  ===============  ==============  =========
  Group (64 registers each)     x, um            y, um           Leaf nets
  ============================  ===============  ==============  =========
  ``u_above_bank.g_group[1]``   24.0 to 216.8    3.0 to 30.5     11
  ``u_right_bank.g_group[1]``   22.6 to 201.4    2.7 to 34.0     8
  ``u_right_bank.g_group[6]``   123.6 to 188.5   22.9 to 51.8    8
  ``u_right_bank.g_group[7]``   140.0 to 176.4   24.6 to 51.8    8
  ``u_above_bank.g_group[6]``   124.5 to 189.8   22.4 to 52.4    8
  ``u_right_bank.g_group[0]``   169.6 to 198.0   2.2 to 12.2     8
  ``u_right_bank.g_group[2]``   169.4 to 197.5   2.2 to 11.6     8
  ============================  ===============  ==============  =========

  The last two, on one side, arrive within 3 ps. Next: keep each such
  group's registers on one side of the macros in placement, or give the
  gate a copy for each side, and judge the tree again on the guides.
- 12,784 hold buffers at global route (15,945 in all) follow from that
  skew; they are an eighth of the cells.
- The route of a repaired block does not converge while the round
  adds cells to the register port's band: 727 new cells and the 1,393
  that legalization moved around them took the router from 13,051 to
  59,698 violations after its second round. Next: legalize only the new
  and resized cells (the others locked), so that the round stays small
  enough for an incremental route, and split the slow clock nets before
  the first route.

10 Layout picture
=================

``layout_pass10_grt.png`` is pass 10's database after the global route
stage (``make flow-image FLOW_IMAGE=5_1_grt``): the above-row macros
(navy) in two rows along the south edge with their pin channels, the
residual and inter buffers (dark red) in the west corners and at the
north edge, each unit's cells in its colour, the clock tree in dark
grey and the hold and repair buffers among the unnamed cells in light
grey. The neighbor network (green) lies in a band across the middle of
the block and along the eastern macros, and the above memory's banks
(blue) lie on both sides of the above-row macros.
