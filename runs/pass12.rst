.. ============================================================================
.. pass12.rst : record of layout pass 12
.. ============================================================================

===============
Layout pass 12
===============

1 Run
=====

Pass 12 starts from an empty build folder: the databases of pass 11
did not survive into this run's machine. It was meant to repeat pass 11
from synthesis with the flow of commit b59532f, which routes every
repaired block in full (section 3), and to carry the repair round and
its route to a sign-off run. On this machine every stage ran 1.6 to 2.3
times slower than in pass 11:

=====================================  =========================  ==========================
Stage (same inputs as pass 11)         Pass 11                    Pass 12
=====================================  =========================  ==========================
Clock tree                             1,184 s (4-thread trial)   1,872 s (8 threads)
Global route                           1,193 s (4-thread trial)   2,191 s (8 threads)
Detailed route, pin access + round 0   17.3 min (round 0)         11.0 + 39.2 min
=====================================  =========================  ==========================

Synthesis (182 s), floorplan (48 s), placement (590 s), the tree and
the global route repeated pass 11's figures exactly (placement -115.4
ps, tree +5.7 / +9.9 ps with 113,077 cells, global route -81.8 ps, hold
+19.2 / -21.7 ps, 12,073 hold buffers, 125,903 cells), so the thread
count (4 in pass 11's trials, 8 here) does not change them. The
detailed route did not repeat exactly: its round 0 ended at 50,787
violations against pass 11's 50,429.

At this pace the route, the repair round and the full route of the
repaired block (about 2.5 h, 1 h and 2.5 h) could not end within the
run, so the route was stopped after round 0, and the run was used to
take a change of the tree through the global and detailed route
instead (sections 2 and 4).

=========================  ==========  =========  ========  ========  ========
Stage                      Time, s     WNS, ps    TNS, ns   Hold, ps  Cells
=========================  ==========  =========  ========  ========  ========
Placement                  590         -115.4     -1.00     -16.0     104,861
Clock tree (trial 2)       1,912       +2.6       0.0       +9.8      113,698
Global route               2,051       -36.8      -0.04     -12.6     126,551
Detailed route             10,137      -89.1      -0.25     -22.9     126,551
=========================  ==========  =========  ========  ========  ========

WNS and TNS are setup at SS and hold the worst of SS and FF, on the
placement estimate at the tree, on the guides' estimate at global
route and on extracted parasitics after the detailed route. Cells
leave out the tap cells and the macros. The tree's time is that of its
4-thread trial.

2 The tree builder's delay buffers
==================================

The mean insertion of pass 11 missed its bound of 385.8 ps by 31.8 ps
routed, and the skew trim, which lifts early groups to the arrival that
97% of the registers meet, sets the mean near that arrival. A trial of
the tree stage (4 threads, on this pass's placement) wrote each
register's and each clock gate's arrival at SS before the trim, on the
flow's placement estimate. The registers then spread over 369.8 to
445.1 ps (mean 413.6 ps, 97% at 434.6 ps); the 317 gated groups' means
over 370.4 to 441.0 ps and the 3,244 ungated registers over 391.1 to
426.2 ps. A group's mean follows the clock's arrival at its gate's
input (correlation 0.85), which spreads over 268.1 to 422.0 ps, and not
the gate (15.0 to 22.8 ps) or the tree below it (0.1 to 100.5 ps).

The latest groups (``u_resid_half.u_dc_xform.g_select[*]``,
``u_resid_half.u_itx4.g_select[*].g_input[*]``, ``u_regs.g_list[*]``,
437.8 to 441.0 ps) are each reached through two of the tree builder's
latency-balancing buffers (``delaybuf_*``, 61 in the tree), which the
builder placed on its own delay estimate: on the timer's estimate these
groups were not early but late. Three trials followed, each a whole
tree stage from the same placement, judged by the flow's trim report
and the own clock check on the placement estimate
(``scripts/clock_report.py`` on the trial's database):

1. The builder's delay buffers removed right after
   ``clock_tree_synthesis`` (each buffer's loads joined to its input
   net), the rest of the stage unchanged.
2. As 1, and a clock gate whose two register clusters have centres more
   than 50 um apart is copied as well, not only where a macro lies
   between them.
3. As 1, and each gate of a group later than the trim's target plus its
   tolerance tapped from an earlier net of the tree near it, every level
   tried: none of the three late gates came closer to the target (their
   delay lies below the gate), so the trial was stopped.

====================================  ===============  ===============  ===============
Figure (placement estimate)           Pass 11 tree     Trial 1          Trial 2
====================================  ===============  ===============  ===============
Delay buffers removed                 -                61               44
Gate copies                           15               15               30
Registers before trim, SS             369.8 to 445.1   319.5 to 465.6   316.8 to 402.4
Mean before trim, SS                  413.6            373.1            373.7
Trim target (97%)                     434.6            395.7            393.9
Trim buffers                          711              1,167            1,107
Registers after trim, SS              421.4 to 475.4   381.3 to 463.5   379.2 to 423.6
Mean after trim, SS                   436.3            398.0            395.9
Own check: skew SS / FF, ps           72.0 / 70.0      95.2 / 82.9      65.3 / 56.4
Own check: mean insertion, SS         448.7            420.6            418.4
Own check: macro lead, SS             -                29.8 to 57.0     23.5 to 55.9
Hold buffers at the tree              3,337            3,261            3,589
Setup / hold after the tree, ps       +5.7 / +9.9      +4.6 / +9.6      +2.6 / +9.8
Cells                                 113,077          113,394          113,698
====================================  ===============  ===============  ===============

Without the delay buffers the mean before the trim falls by about 40
ps, and the trim target with it. In trial 1 three groups then stood
alone at the late end: ``u_remap_bank.g_group[0]`` and ``[1]`` and
``u_sample_bank.g_group[2]`` (406.9 to 434.5 ps), whose registers lie
over 96 to 158 um in x with no macro between them; their gates' trees
took up to 100 ps. With such groups split as well (trial 2) the
registers before the trim spread over 85.6 ps instead of 146.1 ps, and
the own check reads 30.3 ps less insertion and 6.7 ps less skew at SS
than pass 11's tree (14 ps less at FF). Trial 2 is committed as
f81e52e (``flow/ipr/clock.tcl``); its database was taken into the build
folder as the tree stage's result. The committed script, run again as
a trial, gave the same figures, trim, gate and timing reports (the
database files differ in some bytes); the trial's own script differed
from it only in its arrival dumps, the copy report's wording and
comments.

3 Full route of every repaired block
====================================

Commit b59532f sets ``eco_full_route_instances`` in
``flow/ipr/route.tcl`` to 0, so that the route stage after the repair
round removes every wire and routes the whole block on its guides,
since the incremental route ran out of memory at 2,440 changed instances
(pass 6) and at 367 (pass 11), while the full route of pass 11's
367-instance round kept pace with the first route. It did not run in
this pass (section 1).

4 Global and detailed route of trial 2's tree
=============================================

The global route stage (``make droute``, 8 threads) repaired 427 slew
violations and hold at 12,819 endpoints with 12,122 buffers, and ended
without overflow (37.2% of the routing resources used, 1,216 mm of
wire):

==========================  ==============  ==============
Figure (guides' estimate)   Pass 11         Pass 12
==========================  ==============  ==============
Setup at SS                 -81.8 ps        -36.8 ps
TNS at SS                   -0.23 ns        -0.04 ns
Hold at SS / FF             +19.2 / -21.7   +22.2 / -12.6
Hold buffers                12,073          12,122
Cells                       125,903         126,551
Utilization                 60.6%           60.7%
SLVT                        11.7%           11.7%
Overflow                    0               0
==========================  ==============  ==============

The worst setup path is the one of pass 11: from
``u_remap_bank.g_group[1].stored[73]`` to
``u_sample_bank.g_group[1].stored[68]`` through an AO32x1 driving
23.6 fF at 375 ps of slew, launched 46 ps after its capture
(447.1 ps against 401.2 ps of clock), which the repair round on the
routed database repairs. Setup on the guides stood within 5% of the
period (57.9 ps), so the detailed route was started.

The detailed route (``make droute``, 8 threads) ran from the global
route's database. Its rounds against pass 11's first route:

=====  ==========================  ==============================
Round  Pass 11                     Pass 12 (trial 2's tree)
=====  ==========================  ==============================
0      50,429 in 17.3 min          49,674 in 44.3 min
1      13,338 in 20.0 min          13,190 in 44.2 min
2      11,332                      11,778 in 33.3 min
3      789                         684 in 20.3 min
4-7    118 / 10 / 7 / 6            84 / 16 / 6 / 6
8      -                           0
=====  ==========================  ==============================

The route ended with no violation after 169 minutes (10,137 s, pin
access included) at a peak of 40.9 GB (pass 11: 6 markers after 70.2
minutes, 40.8 GB), and the antenna check found no violation. On its
extracted parasitics setup misses by 89.1 ps at SS (TNS -0.25 ns; pass
11: -149.2 ps, -0.75 ns), on the same path from
``u_remap_bank.g_group[1].stored[73]`` to
``u_sample_bank.g_group[1].stored[68]``; hold is +5.6 ps at SS and
-22.9 ps at FF (pass 11: +15.4 and -25.1 ps). The route's end came
after this record was first written, as the run was closing. The own
clock check on the routed database and its SPEF (one extraction read at
both corners, as in pass 11):

.. code-block:: text

   fast    clk        16524    200.2    218.4    272.7     72.5
                     macros 16, lead -37.4 to 79.9
   slow    clk        16524    351.2    379.0    452.7    101.4
                     macros 16, lead -42.5 to 133.9

The mean insertion, 379.0 ps at SS, now meets its bound of 385.8 ps
(pass 11: 417.6 ps); the skew, 101.4 ps at SS and 72.5 ps at FF (pass
11: 96.4 and 81.5 ps), and 4 macro leads at SS (9 at FF) do not; the
cause of the wider macro leads was not looked into. The repair round
and everything after it were not run.

5 Repair round and the full route of the repaired block
=======================================================

A second run continued from the routed database of section 4 (the
build folder survived) with ``make views`` at the flow of 313949d. The
repair round (``stages/eco.tcl``, 8 threads, 1,081 s) read extracted
parasitics, split 64 of the 72 clock nets over 55 ps at SS (the 8
above-row macros' single-load nets stay, at 62.6 to 64.5 ps, since
their driver is fixed), repaired 172 slew violations with 140 buffers
and 24 resized cells, took setup from -32.6 to +2.4 ps (13 Vt swaps, 1
pin swap) and hold from -32.2 ps at 285 endpoints to +5.0 ps with 346
hold buffers: 587 changed instances (550 new), legalized with the
126,502 unchanged cells locked (largest move 9.1 um).

The full route of the repaired block (b59532f, 8 threads) ran behind
the first route round by round and stopped converging:

=====  =====================  =======================
Round  First route            Route of repaired block
=====  =====================  =======================
0      49,674                 56,498
1      13,190                 19,157
2      11,778                 17,118
3      684                    5,165
4      84                     3,793
5      16                     3,095
6      6                      2,868
=====  =====================  =======================

After round 6, 2,347 of the 2,868 violations (1,267 end-of-line
keep-out, 822 shorts, 300 end-of-line spacing, 262 metal spacing) lay
in one 10 um tile, x 20 to 30 um and y 40 to 50 um, the register list's
band of the register port; the first route had 659 of its round-2
violations in the same tile and cleared them. The round put 8 new cells
in that tile, all BUFx12 copies made by the clock-net split for the
root nets of ``u_regs.g_list[23..47]``'s gated trees (55.5 to 67.3 ps
at SS, 2 of 4 loads each), among locked cells. The route was stopped
after round 6 (at about 36 GB), since ten more rounds at that pace
could not reach zero within the run; the repaired database
(``5_3_repair.odb``) and the round reports were kept outside the
repository.

6 Sign-off of the first route
=============================

The final database, the views and the sign-off were then built from
the first route without repair (``make views FLOW_ECO=0``, final
stage 0 routing violations), and
``signoff run signoff/ipr.toml --record --out build/signoff/pass12 -j 8``
ran on it (3,366 s, beside ``make checks``):

.. code-block:: text

   SIGNOFF OPEN ipr (not signed off): 25 passed; open: slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels,
   faults, record
   fail setup/func/SS: -0.089139 ns, u_remap_bank.g_group[1].stored[73]
        to u_sample_bank.g_group[1].stored[68]; 15 of 34433 endpoints
   fail hold/func/TT: -0.012719 ns; hold/func/FF: -0.022938 ns, right
        bank group 5 to the scan input of right bank group 1 (7 endpoints
        at FF in func, 33 in shift)
   fail slew/func/TT (clocks): 116.74 ps (at most 60),
        u_regs.g_list[28].word_q[28]_reg/CLK; 71 of 16604 pins over
   fail slew (electrical): 777 pins at SS, 43 at TT, 23 at FF over
        0.32 ns, worst 0.5753 ns
   PASS routing 6 of 6, lvs 7 of 7, drc 3 of 3, ir 2 of 2

Against pass 11's run (SIGNOFF FAIL, 23 passed), routing and LVS now
pass, setup improves from -149.2 to -89.1 ps and hold at FF from -25.1
to -22.9 ps; clock slew falls from 150.9 ps on 90 pins to 116.7 ps on
71. ``runs/signoff.csv`` holds the run's figures (power 93.1 mW on the
workload, wire 1.023 m, 126,551 cells, 60.7%).

``make checks`` on the same database: cell list, Vt mix (SLVT 11.7%),
scan chains (16, 16,596 flops), reserved M7 tracks, abstract,
four-state reset on the RTL and the netlist pass; the clock check
fails as read in section 4 (skew 101.4 / 72.5 ps, mean insertion 379.0
ps met, 4 and 9 macro leads outside 20 to 60 ps); the scan shift on the
final netlist (``make scan-check``) failed on its 1,800 s simulation
time-out, run beside the sign-off on this slower machine (pass 11 ran
it within the limit); it is a failed check of this run.

Cells of this pass: 101,702 synthesized, 104,861 placed, 113,698 after
the tree (3,589 hold buffers), 126,551 routed (12,122 hold buffers of
the global-route stage on top of the tree's), taps and macros apart.

7 Routed skew trim (trial, not finished)
========================================

Per register, the routed arrival at SS differs from the tree stage's
placement estimate by -72.9 to +29.6 ps (standard deviation 13.4 ps;
correlation of the two 0.33), so a tree trimmed to 44 ps on the
estimate spreads over 101.4 ps routed. The latest routed groups
(neighbour row groups, remap bank group 3, right and above bank group
3, 414 to 426 ps) each sit behind one to four trim buffers that the
estimate asked for. On the routed arrivals, lifting every register
below 370 ps to 370 ps would give a mean of 380.5 ps and leave 3
registers (right bank group 1, 429 to 453 ps, on a net the repair
round splits) above 427.9 ps; at FF the spread would be about 49 ps
without those three. A trim on the extracted wires in the repair round
(remove trim buffers ahead of late groups, add them ahead of early
ones, towards the median) was written and tried on this database at 4
threads; the register part ran, the macro part stopped on a failed
net creation, and no figure of it was read. It is not committed.

8 Findings
==========

- The tree builder's latency-balancing buffers, placed on its own delay
  estimate, made the groups behind them the latest on the timer's, and
  through the skew trim they set the mean insertion. Removed, with
  gate copies for register clusters more than 50 um apart, the tree's
  mean insertion on the placement estimate fell by 30.3 ps and its skew
  by 6.7 ps at SS and 13.6 ps at FF; setup on the guides improved from
  -81.8 to -36.8 ps with 49 more hold buffers.
- Pass 11's tree read 31.1 ps less insertion and 24.4 ps more skew
  routed than on the placement estimate. If the new tree does the same,
  its routed mean insertion lands near the bound (about 387 ps) and its
  skew stays over it (about 90 ps at SS). Routed, it read 379.0 ps and
  101.4 ps (section 4).
- The new tree's first route ended with no violation and 60 ps less
  setup miss than pass 11's on extracted parasitics; the register
  port's band, where pass 11 left 6 markers, routed clean this time.
- On this machine a whole pass (tree, global route, detailed route,
  repair round, full route of the repaired block, final, views and
  sign-off) takes about eight hours, so a pass no longer fits one run
  unless the build folder of the previous run survives.
- The route stage after the repair round now always routes in full
  (b59532f); its first run is that of section 5.
- The repair round closes setup and hold on extracted wires (+2.4 and
  +5.0 ps before the route), but the full route of its block did not
  converge: the clock-net split put 8 BUFx12 copies into the register
  list's band at (20-30, 40-50) um, which the first route only just
  cleared, and 82% of the violations after round 6 lay there.
- Routed without repair, the new tree's block passes routing, LVS and
  DRC in the sign-off for the first time; slack, clocks and electrical
  stay open.
- The routed skew is set by the placement estimate's error per group,
  not by the trim's tolerance; a trim on extracted wires is the next
  step (section 7).

9 Not run
=========

No repaired database was routed to its end, and the routed skew trim
did not finish. The sign-off run and the own checks are those of
section 6.
