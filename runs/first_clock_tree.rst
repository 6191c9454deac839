.. ============================================================================
.. first_clock_tree.rst : first clock tree and repair of the whole design
.. ============================================================================

==============================
First clock tree of ipr
==============================

1 Result
========

``make cts`` built the tree on a third placement, of RTL that had changed
again (101,710 cells after synthesis). It hung the macros back
on it, re-read the constraints against the built tree and repaired setup
and hold at SS and FF. The figures before and after are listed in the
following table. Timing uses placement parasitics.

=================================  ================  ================
Figure                             After placement   After the tree
=================================  ================  ================
Placed cells (taps excluded)       103,007           118,622
Cell area, um2                     14,271            15,829
Utilization, cells and macros      52.7%             57.2%
SLVT share of cells                17.6%             15.8%
Setup WNS / TNS at SS, ps          -179.5 / -16,805  -0.9 / -1.0
Setup WNS at FF, ps                -66.2             +73.0
Hold WNS at SS / FF, ps            +28.5 / -15.7     -239.0 / -139.7
Time of the stage, 8 threads       8.9 min           58 min
=================================  ================  ================

Setup closed except for one endpoint in the intra predictor (-0.9 ps).
The register tree has a mean insertion delay of 401.5 ps at SS.

2 Macro clocks
==============

Each macro's clock pins were taken off the net before the tree, put behind
a ``BUFx4`` of their own (a macro clock pin loads 25 fF) and joined to the
register tree afterwards at the level whose measured lead came closest to
40 ps. The leads at SS are listed in the following table.

======================================  ============  ========
Macro clock pin                         Arrival, ps   Lead, ps
======================================  ============  ========
``u_above_mem.g_ram[0]`` to ``[7]``     352.8-371.1   30.3-48.7
``u_inter_buf.g_ram[0]``, ``[1]``       358.8-361.5   40.0-42.6
``u_resid_buf.u_ram_high``              366.1         35.4
``u_resid_buf.u_ram_low``               349.9         51.6
======================================  ============  ========

3 Hold buffers
==============

Hold repair found 8,552 endpoints and inserted 11,564 buffers, 4.4% of the
area, which took the block past the ceiling of 100,000 cells. The repair
runs with ``scan_en`` free, so that the shift paths are fixed as well. By
the pin that each buffer finally feeds, most of them sit on scan paths::

    HOLDBUFS chain 2907 A 620 data 199 A1 178 C 13 scan_in 7475 A2 23 B 81 macro 68

That is 7,475 buffers in front of scan inputs and 2,907 more in series
with them, against 68 at macro inputs and about 1,100 on functional paths.
The chains had been stitched along a serpentine over the die before the
tree existed, so neighbours in a chain often hang on different leaf
buffers, and their clock skew at FF exceeds what a direct ``QN`` to ``SI``
connection holds. The chains are now stitched again after the tree, along
the leaf clusters.

One hold miss is not real: the first core flop of chain 15
(``u_regs.g_list[2].word_q[21]_reg/SI``, -239 ps) is timed from the
lockup latch on ``cfg_clk`` in functional mode, where the two clocks have
no common period. In shift mode they are one clock. The functional
constraints need an exception for this crossing.

4 Not checked
=============

The clock skew reported by ``report_clock_skew`` (209 ps) counts the clock
gates' own pins and says little about the registers. Port skew and the
clock slew were left to sign-off.
