.. ============================================================================
.. full_pass.rst : first passes of ipr through routing and sign-off
.. ============================================================================

=============================
First full passes of ipr
=============================

1 Runs
======

Three runs of the whole flow were started on consecutive commits, each from
an empty build folder with ``make views``. The following table gives the
sources of each.

========  ==============================  ===================================================
Run       Sources                         What changed against the run before
========  ==============================  ===================================================
Pass 1    commit acf51ad                  Residual half pipelined, scan restitched after the
                                          tree
Pass 2    RTL of 3dfb730, flow of         Picture numbers and starts, ``scan_en`` buffered at
          9ead367 with the global-route   placement, global-route repair in one incremental
          stage of 8fdaebd                round
Pass 3    commit 8fdaebd                  8x8 reference filter moved into the select stage,
                                          constraints read again after stitching
Pass 4    commit 0b4e631                  SLVT clock cells swapped to LVT after the tree,
                                          M2 to M4 held back in global route, nets named
                                          apart from instances
========  ==============================  ===================================================

2 Placement and clock tree
==========================

The figures after placement and after the clock tree are listed in the
following table. Timing uses placement parasitics, with ideal clocks after
placement and the built tree after it. No setup repair runs before the
tree.

=================================  ==============  ==============  ==============
Figure                             Pass 1          Pass 2          Pass 3
=================================  ==============  ==============  ==============
Synthesized cells                  94,909          97,300          100,580
Placed cells (taps excluded)       96,063          100,088         103,315
Setup WNS / TNS at SS, placed      -185.2 / -3.2   -180.7 / -29.3  +27.2 / 0
  (ps / ns)
Hold WNS at SS / FF, placed, ps    +28.5 / -15.7   +29.2 / -15.3   +29.6 / -15.2
Utilization after placement        51.4%           53.1%           53.8%
SLVT share after placement         13.1%           14.3%           15.7%
Cells after the tree               103,240         107,537         110,380
Hold buffers                       3,135           3,391           2,973
Setup WNS at SS after the tree     +0.9 ps         0.0 ps          +7.6 ps
Hold WNS at SS / FF after the      +18.2 / +9.9    +18.5 / +5.7    +17.3 / +9.9
  tree, ps
Utilization after the tree         54.1%           55.9%           56.5%
Time of placement / tree stage     6.6 / 17.6 min  7.5 / 13.2 min  5.8 / 12.6 min
=================================  ==============  ==============  ==============

The placement misses of passes 1 and 2 were in the intra predictor, from
the select control and the 8x8 reference filter into the prediction
registers::

  Startpoint: u_recon_half.u_neighbor.blk_mode[0]_reg
  Endpoint: u_recon_half.u_intra_pred.pred[39]_reg
  -185.2   slack (VIOLATED)

In pass 2 the reset fanout into the scaling lists came out worst, from
``u_core_reset_sync.reset_stage2_reg`` through 19 buffers to
``u_regs.g_list[31].word_q[28]_reg`` (-180.7 ps). Commit 8fdaebd moves the
8x8 filter into the select stage, registers the plane sum and DC value
before their clip and builds the output select as a balanced tree. Pass 3
then met setup at placement with +27.2 ps, worst from the remap bank
through the new filter into the sample bank. The reset path did not fail
in pass 3, and no change was made to it.

Pass 4 rebuilt the placement of pass 3 from the same netlist and built the
tree again with the SLVT swap. Its figures after the tree equal those of
pass 3 within 0.1 ps (setup +7.6 ps, hold +17.3 ps and +9.8 ps, 110,375
cells, 2,968 hold buffers), and the swap took 544 SLVT clock buffers and
inverters to LVT, so ``make check-cells`` passes on its database. The SLVT
share falls from 15.2% to 14.7%. ``make check-clock`` still fails on it::

  slow    clk        16128    364.5    423.3    472.0    107.5
  problem: clk skew 79.8 ps at fast, over 57.9
  problem: clk skew 107.5 ps at slow, over 57.9
  problem: clk insertion 423.3 ps at slow, over 385.8

The tree builder's clusters and buffer distance are still the defaults, so
the skew and insertion bounds of section 6.4 of the specification are
open.

3 Global route
==============

Pass 1 routed globally with no overflow in 27.5 minutes, at an adjustment
of 0.25 on M2 to M7. Its most used layers were M2 (56%) and M3 (48%), and
the crowded cells of the intermediate rounds lay over the scaling-list
registers and their 56 clock gates. Setup on global-route parasitics was
-127.8 ps over 212 endpoints, worst at ``u_regs.rdata[25]_reg`` (the
register read select). Repair then ran 33 minutes without finishing a
round, because each move rerouted its nets at once, and the run was
stopped. The routed database of pass 1 also showed a ``scan_en`` net of
16,188 pins: repair at placement had skipped it, as the functional
constraints hold it at 0 by case analysis. Both are fixed in the flow from
pass 2 on.

Pass 2 routed globally with no overflow in 42.6 minutes, with 1,308,876 um
of wire (pass 1: 1,215,949 um). The use by layer is listed in the following
table. The router kept most wire on M2 to M4, whose resistance is far above
that of M5 to M7.

=====  ============  ============
Layer  Pass 1 use    Pass 2 use
=====  ============  ============
M2     55.8%         60.9%
M3     48.1%         55.2%
M4     43.3%         46.3%
M5     20.8%         22.1%
M6     29.3%         26.6%
M7     7.6%          4.7%
=====  ============  ============

On these parasitics pass 2 read -461.4 ps of setup over 1,590 endpoints
(TNS -133.7 ns), worst at the weights that the scaling lists give the
quantizer lanes (``u_resid_half.u_iq.g_weight[4].u_choice``), where
placement parasitics after the tree had read 0.0 ps. Repair inside one
incremental round made no progress in 5 minutes either. The global-route
stage therefore no longer repairs timing: it routes and saves the guides,
and the repair round on the extracted routed database is bounded
(commit 3e7d149). Pass 2 was continued from the global route it had saved
before repair, which is what the changed stage writes, since the kit's LEF
gives no antenna rules and the antenna step adds nothing. Pass 3 was
continued the same way.

Pass 3 routed globally with no overflow in 72.5 minutes, slower because it
shared the machine with the detailed route of pass 2, with 1,265,216 um of
wire. On global-route parasitics it read -290.3 ps over 261 endpoints (TNS
-14.0 ns), worst into ``u_neighbor.u_sample_bank`` through the 8x8 filter,
the path that led at placement with +27.2 ps. The weights path that led in
pass 2 did not lead here. A detailed route needs about 28 GB, so only one
runs at a time on this machine, and pass 3 waits at its global route.

4 Detailed route
================

Pass 2 started the detailed router on 8 threads from its global route. The
first pass took 62.5 minutes and 37.1 GB at its peak, and left 59,015
violations with 1,081,633 um of wire and 1,447,345 vias, and only
11,877 um of wire on M7. The following table gives the wire by layer.

=====  ==========
Layer  Wire, um
=====  ==========
M2     242,272
M3     365,276
M4     262,651
M5     108,631
M6     90,923
M7     11,877
=====  ==========

The second pass had reached 10% after 17 minutes, which put the whole
pass near three hours, and the run was stopped. The cause is the share of
wire and vias on M2 and M3, which also carry the cells' pin access. The
global route now holds those layers back (0.50 on M2, 0.40 on M3, 0.30 on
M4 and 0.15 above, in place of 0.25 everywhere), which should also move
the long nets that read -290 to -461 ps on global-route parasitics to the
thicker layers. Pass 4 judges that change at global route.

Pass 4 ran the global route with M2 to M4 held back. The held-back
layers leave the router a capacity of 531,013 on M2 and 854,236 on M3 (in
its own units), above the 488,770 and 615,897 that pass 2 used there, so
the route can fit. It had not removed its overflow after the first 50
extra rounds, which took 64 minutes, and it was in its second set of
rounds when this record was written, so the change is not judged yet. A
setting between the two, or held-back layers only over the crowded
register region, is the next step.

5 Netlist checks
================

The scan-shift and four-state simulations ran on the netlist of the pass-3
tree. Both first failed to compile. Icarus rejected the ifnone edge paths
in the kit's specify blocks, and the netlist named 13 nets like instances
(the lockup latch's output and the outputs of the macro clock buffers).
Without the specify blocks every scan flop then read X, because their
timing checks drove the delayed copies of the inputs. Commit 0b4e631 ties
those copies to the pins and names the nets apart in the flow. On the
pass-3 database with the 13 nets renamed, both checks pass::

  CHECKED 16473 ERRORS 0
  SCAN SHIFT PASS
  RESULT: PASS (16 chains, 16199 flops)

  SAMPLES core 207 port 12
  FOUR STATE PASS

The scan shift took about 20 minutes in Icarus at 110,000 cells, against a
time-out of 30.

6 Not run
=========

No pass has a routed database yet, so the GDS, the hand-off views, the
repair round on the routed database, the whole ``signoff run``, static IR
drop, power and the routed netlist checks have no figures. Pass 3 waits at
its global route.
