.. ============================================================================
.. first_placement.rst : first placements of the whole design
.. ============================================================================

==========================
First placements of ipr
==========================

1 Result
========

``make place`` took the synthesized netlist (100,026 cells) through the
floorplan, the power grid, the swap to scan flops, global placement,
stitching of the 16 chains, design repair and detailed placement. The
picture shows the placed block, 241 x 151 um, with the above-row macros in
the south centre, the residual buffer in the west corners and the inter
buffer in the north. The pin channels stay free for hold buffers.

.. image:: first_placement.png
   :width: 100%

The figures of the two placements are listed in the following table. The
second followed the floorplan fixes of section 3. Timing uses placement
parasitics and ideal clocks.

===================================  ================  ================
Figure                               First placement   Second placement
===================================  ================  ================
Placed cells (taps excluded)         101,158           100,202
Cell area, um2                       13,730            13,659
Utilization, cells and macros        51.1%             50.9%
SLVT share of cells                  20.4%             18.9%
Scan flops, 16 chains                14,455            14,455
Setup WNS at SS, ps                  -492.7            -512.9
Setup TNS at SS, ns                  -884.1            -844.0
Violating endpoints at SS            3,423             3,341
Hold WNS at SS / FF, ps              +30.9 / -14.3     +28.7 / -15.6
Floorplan check                      FAIL (rows, M7)   PASS
Time of ``make place``, 8 threads    14.6 min          13.3 min
===================================  ================  ================

The RTL changed a little between the two runs. Both times were taken on a
machine shared with other jobs. Synthesis took 4.4 minutes of the second,
the floorplan 0.9 and placement 8.1.

2 Worst paths
=============

The violations lie mostly in the residual half. The worst endpoint of each
unit in the second placement is listed below, from
``report_checks -format end`` over all violators.

==============================  ==========  ===============
Unit                            Endpoints   Worst slack, ps
==============================  ==========  ===============
``u_resid_half.u_iq``           213         -513.0
``u_resid_half.u_itx8``         1,523       -412.4
``u_resid_half.u_resid_fifo``   1,303       -369.0
``u_recon_half.u_intra_pred``   166         -297.2
``u_resid_half.u_itx4``         54          -270.5
``u_resid_half.u_coef_in``      5           -98.3
``u_resid_half.u_dc_xform``     62          -86.3
``u_recon_half.u_recon``        11          -63.5
``u_recon_half.u_neighbor``     2           -16.6
==============================  ==========  ===============

The worst path runs from ``u_iq.m_op[22]_reg`` to
``u_iq.u_scale.g_group[0].stored[10]_reg`` through 23 gates::

    1572.24   data arrival time
    1059.29   data required time
    -512.95   slack (VIOLATED)

In the first placement the worst path was in the 8x8 transform, from
``u_itx8.row_step[1]_reg`` through 28 gates to a result register, at
-492.7 ps. A miss of 40% of the period in 23 to 28 levels is beyond repair
by sizing. The quantizer lanes, the 8x8 transform and the residual FIFO
need another pipeline stage or a split of their adders.

Two more endpoints fail only through the scan chain: the first core flop of
chain 15 (``u_regs.g_list[5].word_q[3]_reg/SI``, -132 ps) is timed from the
lockup latch on ``cfg_clk`` although ``scan_en`` is 0 in functional mode.
That crossing needed a bound in the functional constraints, which they
have since gained.

3 Floorplan fixes
=================

The floorplan check of the first placement failed twice::

    FAIL  rows               866 rows, 23 shorter than 14 um
    FAIL  m7_reserved        1892 shapes within spacing of a reserved track, such as
                             VSS wire at x 234.480 to 234.512 (track 234.448)

The tap command cuts the rows around macros again, with a 2 um halo unless
told otherwise, and so left 10 um rows at the mouths of the pin channels.
It now gets a halo of 0 and a minimum row length of 14 um. The M7 straps
sat half a track off because the offset of ``add_pdn_stripe`` places a
strap's centre, not its edge. With both fixed, every item of the second
placement passed, and so did ``signoff run --early`` on it (lock,
placement, exceptions, constrained and sdc).

4 Decisions in the flow
=======================

A first run with timing-driven global placement spent 24 minutes in global
placement alone, against a CI budget of about 10 minutes for the whole of
``make place``. Global placement is now wirelength-driven, and setup repair
waits for the clock tree, where the port budgets are final anyway.

The same run stopped at the constraint check, which then also flagged the
two reset inputs for a missing input delay. They are bounded by
``set_max_delay`` as crossings, so the check now fails on unconstrained
endpoints, unclocked registers and loops only::

    Warning: There are 2 input ports missing set_input_delay.
      cfg_rst_n
      rst_n

One run failed in detailed placement on a single flop of the above-row
staging (``DPL-0036``). The next run, on changed RTL, passed. A failed
legalization now saves its database as ``3_place_failed.odb``, so that
the cause can be found if it recurs.

5 Not checked
=============

Routing congestion was not estimated at this stage. At 100,000 cells the
design is twice the size for which the CI budget of 10 minutes was set, and
``make place`` misses it by about a third.
