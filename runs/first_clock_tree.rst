.. ============================================================================
.. first_clock_tree.rst : first clock trees and repair of the whole design
.. ============================================================================

===============================
First clock trees of ipr
===============================

1 Result
========

``make cts`` built the tree on a third placement, of RTL that had changed
again (101,710 cells after synthesis). It hung the macros back
on it, re-read the constraints against the built tree and repaired setup
and hold at SS and FF. A second run of the same stage on the same placed
database stitched the scan chains again after the tree (section 3). The
figures are listed in the following table. Timing uses placement
parasitics.

=================================  ================  ================  ================
Figure                             After placement   First tree        Second tree
=================================  ================  ================  ================
Placed cells (taps excluded)       103,007           118,622           109,380
Cell area, um2                     14,271            15,829            15,152
Utilization, cells and macros      52.7%             57.2%             55.2%
SLVT share of cells                17.6%             15.8%             17.1%
Setup WNS / TNS at SS, ps          -179.5 / -16,805  -0.9 / -1.0       -1.0 / -1.0
Setup WNS at FF, ps                -66.2             +73.0             +345.0
Hold WNS at SS / FF, ps            +28.5 / -15.7     -239.0 / -139.7   +21.1 / +9.3
Hold endpoints before repair       -                 8,552             1,538
Hold buffers                       -                 11,564            2,338
Time of the stage, 8 threads       8.9 min           58 min            52 min
=================================  ================  ================  ================

Setup closed in both runs except for one endpoint (-1.0 ps). The register
tree has a mean insertion delay of 401.5 ps at SS.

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
connection holds.

The clock stage now takes the chains apart after the tree and stitches
them again, grouping the flops by the leaf net on their clock pin, each
group in a serpentine and the groups in the serpentine of their centres.
Neighbours then mostly share a leaf buffer. In the second run hold repair
found 1,538 endpoints and inserted 2,338 buffers, and hold was met at both
corners with the 10 ps margin. The block still holds 109,380 cells, over
the ceiling of 100,000. The re-stitch has to come before the first
parasitic estimate of the session, and the lockup latch is kept rather
than rebuilt: both deleted nets after an estimate and a deleted clock sink
after the tree crashed OpenROAD (``double free or corruption``).

A third run took the flow as it now stands, with port buffers inserted
after stitching, from a fresh placement of the same floorplan through this
stage. It met setup to -0.2 ps and hold to +13.5 ps at SS and +6.5 ps at
FF, with 2,093 hold endpoints, 2,949 hold buffers, 109,982 cells and 55.4%
utilization, in 45 minutes. Its macro clocks led the registers by 26.1 to
51.8 ps.

In the first run one hold miss was not real: the first core flop of chain
15 (``u_regs.g_list[2].word_q[21]_reg/SI``, -239 ps) is timed from the
lockup latch on ``cfg_clk`` in functional mode, where the two clocks have
no common period. In shift mode they are one clock. Before the second run
the functional constraints gained a bound for this crossing, with
``set_false_path -hold`` from the latch, so it no longer counts there.

4 Global route
==============

A global route of the first tree's database alone (M2 to M7, adjustment
0.25, with every third M7 track removed) took 57 minutes and converged
without overflow after extra iterations, in which the router took the
non-default rule off some clock nets to ease congestion::

    Layer  Resource  Demand   Usage (%)  Max H / Max V / Total Overflow
    M2      805530   438365   54.42%     0 /  0 /  0
    M3     1115979   568630   50.95%     0 /  0 /  0
    M4      858239   367208   42.79%     0 /  0 /  0
    M7      424541    23709    5.58%     0 /  0 /  0
    Total  4664662  1740645   37.32%     0 /  0 /  0

The wire length was 1.23 m. No detailed route of the whole design was run.

5 Not checked
=============

The clock skew reported by ``report_clock_skew`` (209 ps) counts the clock
gates' own pins and says little about the registers. Port skew and the
clock slew were left to sign-off.
