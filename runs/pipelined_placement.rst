.. ============================================================================
.. pipelined_placement.rst : placement after the RTL pipeline fixes
.. ============================================================================

====================================
Placement after the pipeline fixes
====================================

1 Cause
=======

The first placement (``first_placement.rst``) missed setup at SS by 493 ps,
with 3,423 violating endpoints. The worst paths were register-to-register
paths of 28 to 36 cells in the residual half: a select flop of the 8x8
transform fanning out through a buffer tree to the butterfly inputs, the
quantizer and coefficient-input control (a decision over the whole FIFO
state in one cycle), and the residual FIFO's head pointer feeding the
reconstruction issue logic through the FIFO's read multiplexer. The
reconstruction units added paths from ``recon_ready`` into the output
register's enable and select.

2 Fix
=====

The RTL was changed, with the function and the bench unchanged:

- The 8x8 transform and the quantizer control take another register stage,
  and high-fanout selects are duplicated next to their loads.
- The residual FIFO drives ``rf_valid``, ``rf_block`` and ``rf_data`` from
  flops.
- The scheduler settles every issue condition but the residual's valid one
  cycle early, so that issue is one gate after the FIFO's flops.
- The reconstruction port has a skid stage, so that ``recon_ready`` drives
  only the port register's load and the handshake flops.
- Legalization searches a window of 1,000 sites by 250 rows, because a
  flop packed deep into a 43 um macro pin channel was out of reach of the
  default window (DPL-0036 in a clean run of the previous commit).

3 Result
========

``make place`` on commit 8d3d0aa, 8 threads, gave the figures below.
Timing uses placement parasitics and ideal clocks, and no setup repair
runs before the clock tree.

===================================  ===================  ====================
Figure                               First placement      This run
===================================  ===================  ====================
Synthesized cells                    100,026              98,742
Placed cells (taps excluded)         101,158              99,778
Cell area, um2                       13,730               14,054
Utilization, cells and macros        51.1%                52.1%
SLVT share of cells                  20.4%                16.3%
Setup WNS / TNS at SS                -492.7 ps / -884 ns  -129.6 ps / -8.55 ns
Setup WNS at FF, ps                  -62.9                -66.1
Hold WNS at SS / FF, ps              +30.9 / -14.3        +28.9 / -15.5
Time of ``make place``               14.6 min             14.0 min
===================================  ===================  ====================

The violating endpoints that remained are listed in the following table.

=============================  ==========  ===============
Unit                           Endpoints   Worst slack, ps
=============================  ==========  ===============
``u_regs.g_list[1]``           1           -129.6
``u_recon_half.u_intra_pred``  117         -113.5
``u_resid_half.u_itx8``        139         -89.5
=============================  ==========  ===============

The ``u_regs`` endpoint is the scan input after chain 15's lockup latch,
timed from ``cfg_clk`` to ``clk`` in functional mode::

    Startpoint: scan_lockup_15 (negative level-sensitive latch clocked by cfg_clk)
    Endpoint: u_regs.g_list[1].word_q[17]_reg
     -129.6   slack (VIOLATED)

It carries only shift data, so ``constraints/ipr_func.sdc`` now bounds it
by one core period like the other crossings, which gives +1022.2 ps on the
same database. ``signoff run --early`` on this database passes sdc,
constrained and exceptions with that constraint (17 exceptions).

The other two units still miss by about 100 ps at placement. The predictor
is the P stage of the neighbor loop and cannot take another register; its
adders and control decode are being restructured. The fast corner's -66 ps
is a setup figure of the FF libraries before the tree and repair.

The cell-list report of the placed netlist finds no removed cell and no
SLVT buffer or inverter on a clock net, and the floorplan check passes
(outline 241 x 151 um, 16 chains of 15,601 scan flops, no row beside a
macro shorter than 14 um).

.. image:: placement_8d3d0aa.png
   :width: 100%
