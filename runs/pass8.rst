.. ============================================================================
.. pass8.rst : record of layout pass 8
.. ============================================================================

==============
Layout pass 8
==============

1 Run
=====

Pass 8 lays out the RTL of main (``inter_mb_start`` framing, 456a62c)
with the flow of commits 26b29b3 to 13f3432: the region for the neighbor
network, the skew trim ahead of the clock gates and before the macro
taps, the gate trim chains named after their gates, scan port buffers
kept behind repair buffers, setup and hold repair at global route, the
split of slow clock nets in the repair round, and a repair round routed
incrementally when it is small and in full otherwise. It ran under
``make views`` in a snapshot tree, on a pinned 8 threads, from the
synthesis of pass 7 (same RTL and synthesis inputs, so its content stamp
matched) to the route of the repaired block, which was stopped (section
7). The flow files of 94bdadd and 13f3432 were copied into the snapshot
while it ran, before the stages that read them. The global-route stage was first
started with three rounds of clock-net splitting on the guides' estimate
(26b29b3) and stopped (section 4); the stage that went on is that of
6df2bb4.

The following table gives the stages and their figures. WNS and TNS are
setup at SS, hold the worst of SS and FF, each on the parasitics of its
stage (placement estimate, global-route estimate, extraction).

=================  ==========  =========  ========  ========  ========
Stage              Time, s     WNS, ps    TNS, ns   Hold, ps  Cells
=================  ==========  =========  ========  ========  ========
Synthesis          144         -          -         -         101,714
Placement          492         -95.9      -0.41     -15.6     104,852
Clock tree         1,232       +0.9       0.0       +8.1      113,168
Global route       1,565       +0.1       0.0       -23.6     115,355
Detailed route     5,979       -102.1     -1.92     -31.5     115,355
=================  ==========  =========  ========  ========  ========

The cell counts leave out the tap cells and the macros; the synthesis
count is the floorplan's, with the port buffers.

2 Clock tree
============

The skew trim on the placement estimate with M5 wires
(``4_cts.skew_trim``), the ``cfg_clk`` chain (``4_cts.register_clock``)
and the macro taps:

.. code-block:: text

   registers of clk at slow before trim: 393.5 to 477.3 ps, mean 448.4
   target 470.1 ps, tolerance 10.0 ps, 624 buffers added
   after trim: 446.8 to 494.9 ps, mean 471.7
   cfg_clk mean arrival 74.0 ps before, 478.4 ps after 17 BUFx4_ASAP7_75t_L, clk mean 471.7 ps

Ten of the twelve macros lead the registers by 38.9 to 61.3 ps; the two
above-row macros on ``delaynet_27_clk`` lead by 72.9 ps.

3 Clock nets after routing in pass 6
====================================

Pass 6's routed database and SPEF were read again at TT and SS with the
kit's Liberty. The clock slew at TT reproduces the sign-off's figure
(143.616 ps at ``u_recon_half.u_neighbor.u_remap_bank.g_group[1].stored[126]_reg/CLK``);
at SS the same pin reads 147.6 ps, so the slew is set by the wire. Its
net, ``clknet_2_2__leaf`` of that group, has 4.9 kOhm and 23 fF in the
SPEF. The late end of the tree (563 ps at SS against a mean of 424.6 ps)
is one such net: the stage into ``clknet_3_1_0`` of
``u_above_bank.g_group[6]`` took 121 ps routed against 34 ps on the
tree's estimate. Such nets carry 0.59 fF/um of their bounding box
against a median of 0.21 fF/um over all clock nets.

Drive strength does not mend them: a trial on pass 6's guides raised
drivers to BUFx24 in three rounds and left 21 nets over 75 ps. The repair
round therefore splits each clock net over 55 ps at SS: a copy of the
driver takes the loads on the far side of a cut across their box. On
pass 6's routed database and SPEF this split 60 nets and raised 8
single-load drivers.

4 Global route
==============

The first global-route stage split clock nets on the guides' estimate in
three rounds. It split 70, 37 and 36 nets and still left new nets at up
to 296 ps: the estimate reads some clock nets at about five times their
routed slew (pass 6's ``clknet_3_7_0`` of ``u_above_bank.g_group[6]`` at
371.7 ps on the guides against 75.7 ps extracted). The stage was stopped
and the split kept for extracted wires only.

The global route took 5.1 minutes with no overflow. Repair on its
parasitics then inserted 712 buffers and resized 198 cells for slew,
repaired 185 setup endpoints (22 buffers, 82 cells resized) and hold,
which left -23.6 ps at FF after legalization, on paths from the right
bank to the above bank. Setup at SS was +0.1 ps, against -129.3 ps at
pass 6's global route.

5 Detailed route
================

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 54589.     (round 0, 22.2 min)
   [INFO DRT-0199]   Number of violations = 18645.     (round 1)
   [INFO DRT-0199]   Number of violations = 386.       (round 6)
   flow: peak memory 39584460 kB, 5978.49 s

The route ended after its 8 rounds with 231 violations (64 shorts, 102
end-of-line keep-outs, 26 end-of-line spacings, 23 metal spacings, 13
cut spacings, 3 cut shorts), 230 of them between x = 20 and 60 um and
y = 0 and 40 um, the register port's corner. Pass 6 had none. On the
extracted parasitics setup missed by 102.1 ps at SS (TNS -1.92 ns), on
paths from the register port's address registers to the enables of its
clock gates through BUFx2 cells with 257 ps of slew; hold missed by
31.5 ps at FF.

6 Repair round
==============

The repair round on the extracted parasitics (``5_3_repair``, 34.3
minutes) split 73 clock nets, the worst at 137.2 ps of slew at SS, and
raised 22 single-load drivers (``5_3_repair.clock_split``); it then
repaired slew, 47 setup endpoints and 559 hold endpoints with 1,303 hold
buffers. With legalization it changed 3,525 instances and 4,209 nets,
more than the 400 instances that an incremental route takes, so every
wire was removed for a route of the whole block on its guides. The
round's own log was overwritten by a second start of the stage, which
was stopped at once (the stage's stamp had been written before a flow
file was copied in); the figures above are from its live output and its
report.

7 Route of the repaired block
=============================

The route of the repaired block ran far behind the first route:

=====================  ================  =====================
Round                  First route       Repaired block
=====================  ================  =====================
0                      54,589 in 22.2 m  142,271 in 30.7 m
1                      18,645 in 3.8 m   124,338 at half, 18.8 m
=====================  ================  =====================

At 38.1 GB and half way through its second round it could not end within
the session, and it was stopped. Pass 8 therefore has no final database,
no sign-off run and no views; the figures of the last sign-off run stay
those of pass 6.

8 Findings
==========

- Setup and hold repair at global route work: setup went from -129.3 ps
  (pass 6) to +0.1 ps at global route and -102.1 ps routed, against
  -186.8 ps; the routed misses are on slow nets (BUFx2 with 257 ps of
  slew) between the register port's address registers and its clock
  gates' enables.
- The first route's 231 violations lie in the pocket between the
  western residual-buffer macro and the above-row macros (x = 20 to 70
  um, y = 0 to 35 um), where cells fill 60 to 76% of the area in 10 um
  bins against 58% over the core; 366 um2 of it is unnamed logic of the
  register port and its read path, which the padding of the scaling-list
  registers does not reach.
- The repair round after the route adds too much: 1,303 hold buffers for
  a hold miss of 31.5 ps. Its hold repair runs after the clock split, on
  the global router's estimate of the split nets, which reads clock nets
  several times slower than routed (section 4), so the split groups look
  later than they are. A repaired block of that size needs a second full
  route, which took 30.7 minutes for its first round with 2.6 times the
  first route's violations.
- Next: the clock split before the detailed route on a wire estimate
  that matches the routed nets, and hold repair in the round only on
  extracted wires.

9 Placement trials for the register port's pocket
=================================================

Two placements of pass 8's floorplan, each in a session of its own on 8
threads, held the pocket (14.5 to 72.5 um by 2.2 to 35.8 um, between the
south-west macro's keep-out and the first above-row macro) to a limited
density in global placement. The first left the blockage in place for
legalization, which took it for a hard blockage: 123 taps off their rows
(``DPL-0033``) and 107,851 um of displacement. With the blockage removed
after global placement, the pocket's cell area in 10 um bins was as
follows (columns x = 20 to 60 um, rows y = 0 to 30 um):

=====================  ================  ============  ===========
Placement              Pocket bins       Rows above    Setup, ps
=====================  ================  ============  ===========
Pass 8, no limit       50 to 71%         53 to 65%     -95.9
Limit 45%              22 to 45%         60 to 64%     -70.7
Limit 55%              17 to 46%         50 to 64%     -87.5
=====================  ================  ============  ===========

The limit does not act in proportion: at 55% the pocket came out no
denser than at 45%. The placement stage now holds the pocket to 55%
(``flow/ipr/place.tcl``), found by query from the macros and the pin
keep-out; the trial with it ran the stage script of the commit that adds
it. It has not been through the tree, the repairs or a route, which add
about 8 points of density.
