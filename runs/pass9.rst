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
