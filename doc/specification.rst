.. ============================================================================
.. specification.rst : specification of the ipr block
.. ============================================================================

===================================================
IPR intra prediction and reconstruction unit
===================================================

1 Design
========

The unit ``ipr`` reconstructs H.264 High-profile macroblocks (8-bit, 4:2:0)
for one half of a broadcast transcoder. It takes coefficient levels from the
entropy decoder and inter samples from motion compensation, and sends
reconstructed 4x4 blocks to deblocking. It handles MBAFF frames, whose
macroblock pairs are coded as frame or field pairs, as well as frames and
field pictures without MBAFF, whose macroblocks are treated as single
macroblocks in raster order.

The unit is one flat hardened block on ASAP7 with twelve SRAM macros. The
core clock is 864 MHz (32 x 27 MHz), timed at SS, 0.63 V, 100 C. The number
of inverse-quantization lanes is the parameter ``IQ_LANES`` (8 built, 4 to 16
accepted). Ports, stream formats and registers are specified in
``doc/interface.rst``, and the findings of the plan's review in
``doc/design_review.rst``.

2 Performance
=============

2.1 Required rate
-----------------

One unit serves 48 interlaced 1080i channels. A 1080i frame holds 120 x 68 =
8,160 macroblocks at 30 frames a second, so the unit must reconstruct

    48 x 8,160 x 30 = 11.75 million macroblocks a second,

which is one macroblock every 864 MHz / 11.75 M = 73.5 cycles. The design
target is 64 cycles, which leaves 13% for picture and slice overhead.

2.2 Rate of each stage
----------------------

The following table gives the cycles that each stage takes for a macroblock
with every block coded.

========================  ==============================  ============
Stage                     Work                            Cycles
========================  ==============================  ============
Coefficient port          Header, 48 beats, chroma DC     50
Inverse quantization      384 levels / 8 lanes            48
Reconstruction, 4x4       10 steps x 4 cycles             40
Reconstruction, 8x8       4 steps x 7 cycles              28
Reconstruction, others    24 blocks, one a cycle          24
========================  ==============================  ============

Sustained throughput is therefore set by the coefficient port. At 4 lanes
inverse quantization alone takes 96 cycles, and five kinds take 97 to 102
cycles a macroblock (section 11.2). The 4-lane build therefore misses the
96 cycles required of it and serves 34.6 channels at 102 cycles, not 36.
Above 8 lanes the residual buffer's two read ports and the 4x4
transform's input limit quantization to 8 levels a cycle, so lanes 9 to 16
add area and no throughput. The 16-lane build is run only to show that its
results match.

3 Clocks, resets and modes
==========================

The two clock domains are asynchronous in functional mode. The following
table lists them.

===========  ===========  =======================  ===========================================
Clock        Port         Period                   Domain
===========  ===========  =======================  ===========================================
Core         ``clk``      1157.4 ps (864 MHz)      Datapath, twelve macros, settings, matrices
Register     ``cfg_clk``  20 ns (50 MHz)           Register-port capture and handshake only
===========  ===========  =======================  ===========================================

Each domain has its own active-low reset (``rst_n``, ``cfg_rst_n``),
asserted asynchronously and released through a two-stage reset synchronizer
in that domain. Every other register uses the synchronized reset
synchronously, so that every flop but the synchronizers maps to a scan flop,
because the kit's scan flops have no asynchronous reset. Datapath registers
that need no reset get none. The only signals that cross between the domains
are the register request and acknowledge, each through a two-stage
synchronizer, and the captured address, data and read data, which are
stable while the synchronized handshake qualifies them.

There are two sign-off modes. In ``func`` the clocks run as above. In
``shift`` both clock pins carry the 100 MHz scan clock from one tester source,
``scan_en`` is 1, and both resets are held inactive. Each mode is timed at SS
for setup and hold and at FF for hold, with 5% on-chip variation, 35 ps setup
and 8 ps hold uncertainty.

4 Units and pipeline
====================

4.1 Units
---------

The datapath has two decoupled halves. The residual half runs up to one
macroblock ahead of the reconstruction half, which holds the neighbor loop.
The following table lists the units.

=====================  ==================  ==============================================================
Unit                   Module              Function
=====================  ==================  ==============================================================
Register port          ``ipr_reg_port``    ``cfg_clk`` capture, request and acknowledge synchronizers
Settings               ``ipr_regs``        Register map, picture control, 224 bytes of scaling lists
Coefficient input      ``ipr_coef_in``     Skid buffer, header decode, picture control, level writes
Residual buffer        ``ipr_resid_buf``   Two macroblocks of levels in two two-port macros
Inverse quantization   ``ipr_iq``          Inverse scan and ``IQ_LANES`` lanes of 16 x 14 multipliers
DC transforms          ``ipr_dc_xform``    Intra 16x16 luma Hadamard and chroma 2x2, ahead of AC blocks
Inverse transforms     ``ipr_itx4``,       4x4 in two cycles a block; 8x8 by rows, transpose, columns
                       ``ipr_itx8``
Residual FIFO          ``ipr_resid_fifo``  Transformed 4x4 residual blocks in processing order
Inter buffer           ``ipr_inter_buf``   Five macroblocks of inter samples in two two-port macros,
                                           with the picture number and length of each macroblock
Above-row memory       ``ipr_above_mem``   Eight single-port macros, access schedule, row-30 staging
Neighbor network       ``ipr_neighbor``    Left-pair registers, MBAFF remap, edge registers, select
Intra predictor        ``ipr_intra_pred``  16 lanes, all 4x4, 8x8, 16x16 and chroma modes
Reconstruction         ``ipr_recon``       Add and clip, edge write-back, output FIFO and port
Scheduler              ``ipr_sched``       Ten-step issue order, chroma fill, output credits
=====================  ==================  ==============================================================

SRAMs, clock gates and synchronizers sit behind the wrappers
``ipr_sp_ram``, ``ipr_tp_ram``, ``ipr_clock_gate``, ``ipr_sync`` and
``ipr_reset_sync``. The halves are the modules ``ipr_resid_half`` and
``ipr_recon_half``. They exchange a header queue, with one macroblock
descriptor (``mb_info_t`` of ``ipr_pkg``) for each accepted header, and the
residual FIFO, with 24 entries for each macroblock in processing order.

The residual FIFO holds 10 transformed 4x4 blocks. An 8x8 block reserves
four entries before its last beat is quantized, and they return about 19
cycles later, after the 8x8 transform and the reconstruction of the first
quadrants. With 8 entries an intra 8x8 macroblock took 76 cycles and an
inter 8x8 macroblock 65. With 10 they take 55 and 60 at 8 lanes.

4.2 Processing order
--------------------

Intra 4x4 luma follows the ten-step order of "Data Parallelism Exploiting for
H.264 Encoder", section III.B, in which blocks (2, 4), (3, 5), (6, 8), (7, 9),
(10, 12) and (11, 13) share a step. The eight chroma blocks depend only on
neighboring macroblocks and fill free issue slots. The following table gives
the order of the 24 blocks of each macroblock kind, which both halves follow.

==============  ========================================================================
Kind            Block index in issue order
==============  ========================================================================
Intra 4x4       0 16 1 17 2 4 18 3 5 19 6 8 20 7 9 21 10 12 22 11 13 23 14 15
Intra 8x8       0 1 2 3 16 17 4 5 6 7 18 19 8 9 10 11 20 21 12 13 14 15 22 23
Other kinds     0 to 23
==============  ========================================================================

In the ten-step order block 4 is rebuilt before block 3, and block 12 before
block 11. Availability of every neighbor follows the standard's rule for the
block index in decoding order, never whether its samples already exist, so
blocks 3, 7, 11 and 13 keep their above-right samples unavailable.

4.3 Neighbor loop
-----------------

The neighbor loop has four stages. N selects the block's neighbor samples
and applies the 8x8 reference filter, P computes the prediction, R clips the
plane prediction, adds the residual and clips, and W writes the block's
right column and bottom row to the edge registers. The filter sits in N
because P, with it, missed the period by 185 ps at placement
(``runs/full_pass.rst``). A block issued in cycle t can feed the select of a
dependent block in cycle t + 4. Intra 4x4 therefore takes 10 steps of 4
cycles, intra 8x8 4 steps of 7 cycles (four quadrants issued in 4 cycles,
then 3 cycles to the last write), and other kinds 24 cycles.

To keep the select small, the 32 left rows of the left pair and the above
rows read from memory are remapped once per macroblock, at its start, into an
effective left column and above row for that macroblock. The left pair's
right column is kept in spatial (pair-row) order. A frame macroblock then
takes pair rows 0 to 15 (top) or 16 to 31 (bottom), and a field macroblock
the even (top) or odd (bottom) pair rows, whatever the left pair's kind. The
above-left sample of a bottom frame macroblock is pair row 15 of the left
pair in both cases, which is row 7 of the bottom field macroblock when the
left pair is a field pair.
Blocks are issued against credits in the output FIFO, so an issued block
always completes and the loop never stalls mid-flight.

4.4 Size
--------

The plan estimated 50,000 placed cells at 8 lanes. The first synthesis of
the whole RTL (run record ``runs/first_synthesis.rst``) mapped 100,026
cells, 14,459 of them flops, with 12,499 um2 of cell area. The following
table compares the main units, each mapped alone to ASAP7 at 8 lanes, with
their estimates.

=================================  ==========  =====================
Units                              Estimate    Mapped alone
=================================  ==========  =====================
Inverse transforms (4x4 and 8x8)   7,000       about 35,000
Quantization lanes and control     9,000       about 30,000
Intra predictor and its setup      7,000       about 16,000
Neighbor network                   8,000       about 8,900
=================================  ==========  =====================

The lane count stays at 8, because 4 lanes save about 9,000 cells but take
94 to 102 cycles a macroblock, which misses the required rate of section
2. The planned size is therefore corrected to about 100,000 cells, which
is the ceiling of the locked limits. Every function stays. The transforms
keep every intermediate of the standard at full width and hold the 8x8
transpose in flops, and the delay-driven mapping needed at 864 MHz roughly
doubles the cell count of the adder trees against an area-driven mapping.

The cell counts of the last layout, from synthesis to the routed block,
are given in the table of targets and results of the README.

5 Memories
==========

The twelve macros are listed in the following table. All are on ``clk``. The
macro models are typical-only views, so every figure that rests on them is an
estimate.

====================  ========================  =====  =========================================================
Memory                Macro                     Count  Contents
====================  ========================  =====  =========================================================
Above-row memory      ``fakeram7_128x64``       8      Pair rows 30 and 31 of every pair column (128): two macros
                                                       each for luma row 30, luma row 31, chroma row 30, chroma
                                                       row 31
Residual buffer       ``fakeregfile_128x64``    2      Two macroblocks of 384 levels, four levels a word, 96
                                                       words a macroblock split across both macros
Inter buffer          ``fakeregfile_128x64``    2      Five macroblocks of 384 samples, eight a word, 240 words
                                                       split across both macros
====================  ========================  =====  =========================================================

A frame macroblock takes its above row from pair row 31 of the pair above
(top macroblock) or from its own top macroblock (bottom macroblock). A field
pair's top macroblock takes pair row 30 and its bottom macroblock pair row
31. Pictures without MBAFF keep their last row in the row-31 macros. Pair
row 30 is row 14 of a bottom frame macroblock, which is no block's bottom
edge, so the W stage also captures luma row 14 and chroma row 6 of a bottom
frame macroblock, and the last row of a top field macroblock, into a row-30
staging register that is written with the pair's column.

Each pair reads the above-right column once, keeps the above column from the
previous pair's read, keeps the last samples of the column before that as its
above-left, and writes its own column once at its end. The first pair of a
row reads columns 0 and 1 instead, after the previous pair's write, because
no earlier pair has read them. At most three accesses fall in a pair's 128
cycles, so the single port is never contended. The two-port macros write one
word and read one word a cycle, which matches 8 levels a cycle in and out.

6 Timing budget
===============

6.1 Core clock
--------------

The period is 1157.4 ps. With 35 ps of setup uncertainty and a 5% late
derate on cells and nets, a register-to-register path has about
(1157.4 - 35) / 1.05 = 1069 ps of logic and wire delay before derating, flop
clock-to-output and setup included.

6.2 Ports
---------

Every port is registered, so each budget covers only a wire, the port
buffer and the flop's setup or clock-to-output. The budgets count from the
mean clock arrival at the registers. The following table lists them.

================================  ============  ==========  ================================
Interface                         Clock         Delay       Inside the block
================================  ============  ==========  ================================
Coefficients in (west)            ``clk``       465 ps      692 ps less uncertainty
Inter samples in (north)          ``clk``       580 ps      577 ps less uncertainty
Reconstructed blocks out (east)   ``clk``       465 ps      692 ps less uncertainty
Register port (south)             ``cfg_clk``   9 ns        11 ns less uncertainty
================================  ============  ==========  ================================

Each input is driven by ``BUFx2_ASAP7_75t_R`` and each output loads 4 fF.

6.3 Macro hold
--------------

The macros need 50 ps of hold at their typical-only view, 55 ps with its 10%
derate, and 63 ps with the 8 ps hold uncertainty. An LVT scan flop gives
about 31 ps, and the approved list has no delay cells, so without help each
of the about 900 macro inputs would need three or more buffers at FF. The
macros' clock pins therefore hang on the registers' tree and are clocked
about 40 ps ahead of the registers that drive them. Their inputs come
straight from flops, and their outputs pass at most a select and a shift
before a flop, so the read and write paths can give up the 40 ps.

6.4 Clock tree
--------------

The tree is held to the figures in the following table. The port budgets
count from the registers' mean arrival, so the skew bound of 5% of the
period keeps every port register within 29 ps of it. The insertion bound
keeps the 5% derate on the tree's own delay under 20 ps on each side.
The macro lead is that of section 6.3 with 20 ps of tolerance.

=================================  =====================  ==========
Figure                             Bound                  Value
=================================  =====================  ==========
Skew of the core registers         5% of the period,      57.9 ps
                                   at SS and at FF
Mean insertion delay at SS         A third of the period  385.8 ps
Macro clock lead on the registers  40 ps +- 20 ps         20 to 60 ps
=================================  =====================  ==========

``make check-clock`` measures them on the final database at both corners.

Each clock gate starts its own tree, so its place sets where that tree
begins. Before the tree is built, every gate is moved to the centre of
its registers, and a gate whose registers form two clusters with a macro
between them, or with centres more than 50 um apart, gets a copy, on the
same clock, enable and test enable, for the far cluster. The gated trees
then stay on their side of the above-row macros, whose obstructions
cover M1 to M4 and whose crossing wires routed at two to three times
their length, and no gated tree spans more than about 50 um.

The tree builder balances the gated trees against each other with delay
buffers placed on its own delay estimate, which the timer does not
share: the groups behind them arrived latest, and since the skew trim
lifts every early group to the arrival that 97% of the registers meet,
they set the mean insertion. The builder's delay buffers are therefore
removed once the tree is built, and the skew trim alone balances the
groups, on the timer's estimate.

The clock slew limit is the kit's 60 ps at TT, which the sign-off checks
at every clock pin. A clock net's slew after routing is set by its wire,
not its driver, so no drive strength mends it. In the repair round on the
routed database, every clock net that reaches a clock pin (a register, a
clock gate or a macro) and whose loads see more than 55 ps at SS (1.03
times TT on a wire-bound net) is split: a copy of its driver, on the same
inputs, takes the loads on the far side of a cut across their box. A net
with one load takes the next drive strength of its driver instead, unless
the driver is fixed beside a macro. A net between tree buffers is left,
since the limit stands on clock pins: split in pass 12, such nets put
BUFx12 copies into the register list's crowded band, where the route of
the repaired block did not converge. Each macro's clock pins hang on a
BUFx8 fixed beside them (a BUFx4 gave 62.6 to 64.5 ps at SS on a 25 fF
clock pin). The same split runs first on the tree's leaf nets, on the
placement estimate (which read pass 8's routed slew at the registers at
0.95 of the extracted value), before the skew trim, so that the tree is
balanced with the nets that it will be routed with. Nets above the leaves
are not split on the tree: split there, each split climbed a level and
the copies spread the registers' arrivals. The split is not made on the
global route's estimate, which reads some clock nets at five times their
routed slew.

The tree stage's skew trim works on the placement estimate, whose error
per gated group (pass 12: -72.9 to +29.6 ps against the routed arrival)
sets the routed skew. The repair round therefore trims the tree again on
the extracted arrivals before its other repairs: a trim buffer of the
tree stage ahead of a clock gate or a leaf net whose registers arrive
after a 40 ps window around the median is taken out, leaf nets that
arrive before the window get buffers ahead of their registers, and a
macro that leads the registers by more than 60 ps gets buffers ahead of
its clock buffer; each change keeps its group within the window
(``flow/ipr/clock_trim.tcl``).

The repair round reads the route stage's SPEF instead of extracting the
routed database again: extraction rewrites every net's wires without the
router's patches, and the route after the round then met a violation on
every net, which grew the router until it ran out of memory (passes 6, 11
and the first try of pass 13) and made passes 11 and 12 route every
repaired block in full. The round's cells also land under wires of nets
that it does not touch. Besides the nets whose pins changed, the round
therefore removes the wires of every net with a wire or via on M1 to M3
within 0.2 um of a new, moved or resized cell, after its incremental
global route. Routing only the nets without wires, with the others kept,
still stopped in pass 14: the router computes the cells' access points
again for the repaired block, and in its third round a kept wire of an
unchanged register's scan-enable net ended on the pin's M2 strap inside a
routing window that held none of the pin's new access points (DRT-1231).
The route after the round therefore removes every wire and routes the
whole repaired block again on its guides (``FLOW_ECO_ROUTE=full``, the
default; ``incremental`` keeps the untouched nets' routes). Since that
route moves every net's wires, the round repairs setup and hold with a
margin of 10 ps. Slew and capacitance are repaired without margin: with
20% and 10%, the round buffered 610 nets of pass 14's first route, put
233 of its 537 buffers into the scaling lists' band (x 20 to 80 um, y 40
to 60 um), and the route after it had 24,404 of the 32,829 violations
listed after its round 1 there (first route: 2,868 of 11,933).

A net whose pins the round changes (the trim's and the split's clock
nets, the repair buffers' nets) has no valid entry in the route stage's
SPEF, and without an estimate the timer gives it no wire at all (pass 13:
"no estimated parasitics, using wire load models" before each repair; a
rewired gated tree's root net that came 128 ps late at FF once routed set
the final hold miss). After the trim and after the split, the round
therefore estimates every net from its placement and reads the SPEF again
without the nets whose pins changed (``flow/lib/spef_drop.py``), so that
those keep the estimate and every other net its extracted wires; the
resizer estimates the nets that it changes later from placement as well.
Setup repair in the round does not remove buffers: the global router's
incremental mode, open through the round so that it routes the nets that
the round creates, holds routes loaded from the guides, and the first
buffer removal met them and stopped the round (GRT-0703).

7 Floorplan
===========

The outline is a rectangle of about 1.6:1 that is fixed at RTL freeze from
52% utilization (cells, taps and macros over the core) and does not grow. The
plan's estimate, from 8,100 um2 of cells and 4,000 um2 of macros, was
(8,100 + 4,000) / 0.52 = 23,270 um2, or 195 x 122 um. The first synthesis
replaced it: (13,050 um2 of cells + 1,080 um2 that the swap to scan flops
adds + 4,013 um2 of macros) / 0.52 gives a core of about 34,900 um2, and
with a 2.16 um margin at 1.6:1 the die is 241 x 151 um.

The RTL is frozen at commit 8fdaebd, and the outline is derived again from
it. Synthesis gives 12,927 um2 of cells, the swap of 16,200 flops to scan
flops adds 16,200 x 0.0729 = 1,181 um2, and the twelve macros take
4,013 um2. At 52% the core needs (12,927 + 1,181 + 4,013) / 0.52 =
34,847 um2, which at 1.6:1 is 236.1 x 147.6 um. The core of the 241 x 151 um
die is 236.68 x 146.68 um, or 34,716 um2 at 1.61:1, which is within 0.4% of
that and gives 52.2%. The outline therefore stays 241 x 151 um, and the
floorplan keeps it from now on.

The units lie along the data flow, as listed in the following table.

=====================  ===========================================================  ============================================
Region                 Contents                                                     Reason
=====================  ===========================================================  ============================================
West                   Residual-buffer macros, coefficient input, quantization,     Levels enter from the west and are read by
                       scaling lists                                                the lanes
North, centre-east     Inter-buffer macros                                          Inter samples enter from the north and feed
                                                                                    reconstruction
Centre                 Transforms, residual FIFO, neighbor network, predictor       Between the residual half and reconstruction
East                   Reconstruction and output FIFO                               Blocks leave from the east
South centre           Above-row macros as four face-to-face pairs, two by two,     Fewest pins on the south edge; the neighbor
                       each pair's pins in one 14.58 um channel opening north       network lies just north
South-west             Register port                                                Its pins and the matrix writes are near the
                                                                                    quantizer
=====================  ===========================================================  ============================================

Macros are placed by script, found by query, with orientation R0 or MY only,
so that their M4 pins face the logic or a channel, and with a halo for pin
access and hold buffers. Every row next to a macro is at least 14 um long or
blocked, because shorter rows get no taps. A pin channel is 14.58 um wide, so
that its rows stay 14.42 um long after the cut at each macro, and it holds
each macro's clock buffer, fixed beside the clock pin at the floorplan, and
the hold buffers of its inputs. Pins sit on M4 (west, east) and M5
(north, south). The west, east and north interfaces are centred on their
edges. On the south edge no pin lies under a macro, because the macros cover
M1 to M4 and a net from such a pin would cross 43 um of macro before it
reached a cell. The register port sits in the south-west beside its logic,
the resets and scan ports east of the above-row macros, and ``clk`` at the
south end of the eastern pin channel, so that its trunk reaches the tree
without crossing a macro.

The register port's logic lies in the pocket between the south-west
residual-buffer macro and the first above-row macro, below the top of the
former. Global placement holds that pocket to 55% of its area with a
blockage of limited density, which is removed before legalization, so
that the tree, repair buffers and routing find room there.

The scaling lists' registers and their read multiplexers fill a band in
the west above that pocket. Synthesis leaves the multiplexers unnamed, and
global placement does not see per-cell padding, so the band is found by
query: after a first global placement, every 10 um tile where the lists'
registers and the cells within six stages of their outputs make 80% or
more of the cell area is held to 70% of its area (clipped to lie above the
pocket), and global placement runs again. In pass 13 the band's densest
tile held 61% of its area in cells at placement and 71% at global route,
where 39 of the lists' gated groups put their leaf buffers, and the routes
after the repair round left their violations there.

Signals route on M1 to M7. Every third M7 track (index 0, 3, 6 and so on from
the die origin, 0.192 um apart on the 0.064 um M7 pitch) belongs to the
chip's memory buses and stays empty of the block's wires, and the LEF
abstract leaves it open. M8 and M9 carry power only.

8 Power grid
============

VDD and VSS run as M1 and M2 rails, M5 vertical straps, M6 horizontal straps,
and M8 and M9 straps. M7 takes only the via landings between M6 and M8, on
the block's own tracks, because between reserved tracks only the minimum
0.032 um width fits. The supply pins are on M9. Macros join the M5 and M6
straps over their M4 pins. Static IR drop is at most 3% of the supply on each
rail, with 3 mW assumed for each macro. The chip's own grid adds its drop to
the block's, so the 3% is the block's share.

9 Cells
=======

A build-time script derives the yield-approved cell set from the installed
kit. It removes every cell below 1x drive (names with ``xp``) in all three
threshold voltages, and every SLVT flop, latch and clock gate, and it keeps
SLVT buffers and inverters out of the clock tree. The list is given to
synthesis, repair, the tree builder, hold fixing and every ECO, and a report
of the routed netlist shows that none is used. Physical-only cells (taps,
fillers, decaps) have no drive and are outside the rule. Flops, clock gates
and clock-tree cells are LVT. SLVT serves combinational cells only, at most
35% of cells.

10 Scan
=======

Every flop but the synchronizers is a scan flop on one of 16 chains, stitched
by placement after the flops are swapped to scan flops. Chains 0 to 14 hold
core flops. Chain 15 holds the register-port flops followed, through a
lockup latch, by core flops, so that all chains are of nearly equal length.
``scan_en`` drives the clock gates' test enable.

11 Verification
===============

A bit-exact Python model (``model/``) comes first. It generates the cases in
``tests/cases``, and the self-checking testbench (``tb/``), written from this
specification, replays them against the RTL at the ports. The bench runs
are a sustained workload that prints ``FIGURE mb_cycles`` and gives the
activity for power, each reset alone in mid-traffic with an access in the
first cycle after it, register writes during a picture, back-pressure on
every port, and a case for each finding of the plan's review. Separate make
targets run the bench at 4 and 16 lanes against the same cases. Because
the runs start from zeros, ``make sim-starts`` repeats each of them from
eight random initial states of the registers and memories. Every run ends
with a STATUS read in which no bit may be set but those the run provokes,
so ``INTER_LOST`` stays 0 on every well-formed stream.

Two runs also reset both domains together and expect STATUS to read 0.
The ``core_reset`` run starts with a power-up in place of the bench's own
reset. Both resets fall before either clock has had an edge, ``rst_n`` rises 3 to 7 ``clk`` cycles
later and before the first ``cfg_clk`` edge, and ``cfg_rst_n`` rises 3 to 5
``cfg_clk`` cycles after the fall. This part depends on the initial state of
the port's flops, so it is a full test only from the random initial states
of ``make sim-starts`` and of the sign-off gate-level runs. The
``cfg_reset`` run ends with 16 tries in which both resets fall just after a
``cfg_clk`` edge while a read of ``ID`` is captured, copied by the core or
acknowledged, and ``reg_req`` falls with the port reset. Its core reset
lasts 3 to 6 ``clk`` cycles and ends before the next ``cfg_clk`` edge, and
its port reset lasts 3 to 5 ``cfg_clk`` cycles.

11.1 Inter framing
------------------

The ``inter`` run ends, after a core reset, with the case
``inter_framing``, whose inter stream breaks the order of the interface's
section 3. The following table lists its faults, each between well-formed
inter macroblocks.

=======  ===========================================  ===================
Picture  Inter stream                                 ``INTER_LOST``
=======  ===========================================  ===================
0        Macroblock cut after 10 blocks               Set
1        5 unflagged beats after a complete           Set
         macroblock
2        Well-formed                                  Clear
3        Macroblocks cut after 23 and after 1 block,  Set
         1 unflagged beat after a complete one
4        Nine macroblocks of 1 to 3 blocks in a row,  Set
         more than the inter buffer holds at once
=======  ===========================================  ===================

The model reconstructs each cut macroblock with inter samples of 0 and
writes the STATUS that each picture must leave to ``status.hex``. The bench
sends the inter stream line by line as the case holds it. Each picture's
inter beats wait until the picture before has drained, so that the STATUS
read after a picture closes holds that picture's ``INTER_LOST`` alone. The
bench compares it with ``status.hex`` and clears the bit. The case then
runs a second time, with the inter stream stopped for 600 cycles in front
of every beat that cuts a macroblock short. The unit cannot yet tell that
the blocks it holds will not be used, so at the end of the stop every
macroblock before the cut one must have left and none of its blocks.
``make sim-inter-framing`` runs the case alone.

11.2 Rate
---------

The run ``make sim-rate`` replays one picture of each macroblock kind with
every block coded and checks the rate of section 2 on each. At 8 lanes it
also holds the cycles from the first block of macroblock 12 to that of
macroblock 36 of each picture to the figures in the following table, which
are those of the RTL with the residual FIFO of 10 entries. ``make
sim-rate-lanes4`` runs the same picture on the 4-lane build and holds it to
the figures of the column for 4 lanes. Every figure but that of skip holds
when both sources present a beat in every cycle and ``recon_ready`` is 1,
on a picture of 48 macroblocks of one kind with every block coded. Under
these conditions a skip picture takes 672 cycles (28.0 a macroblock) in
frames, field pictures and MBAFF pictures. The 682 cycles of the table are
those of the rate run's skip picture, which follows its inter 8x8 picture.
The figures do not move with the clock period or the initial state, so a
change of the RTL that costs or saves a cycle on any kind fails the run
until the table and the bench are updated together. The column for 8
entries gives the rate at 8 lanes of the RTL of commit 8fdaebd, with 8
entries, in whole cycles.

=========================  ===========  ==============  =========  ==============
Macroblock kind            Cycles (24)  Per macroblock  4 lanes    8 entries
=========================  ===========  ==============  =========  ==============
Intra 4x4                  1,212        50.5            2,328      51
Intra 8x8                  1,320        55.0            2,328      76
Intra 16x16                1,296        54.0            2,448      54
PCM                        1,188        49.5            1,188      50
Inter, 4x4 transform       1,212        50.5            2,328      51
Inter, 8x8 transform       1,440        60.0            2,400      65
Skip                       682          28.4            682        29
=========================  ===========  ==============  =========  ==============

The mixed workload takes 55 cycles a macroblock (62 with 8 entries), which
the ``workload`` run holds only to the 64 of section 2. Sign-off runs the
rate run as an extra bench of ``signoff/ipr.toml``, so that it counts for
coverage and mutants, though not at a release. At 4 lanes intra 4x4, intra
8x8 and inter take 97 cycles a macroblock, inter 8x8 100 and intra 16x16
102, against the 96 required of that build, so ``make sim-rate-lanes4``
fails on these five kinds. The miss is listed as ``rate-lanes4`` in
``signoff/pending``.

11.3 Mutants
------------

``signoff run --only bench,coverage,mutants`` draws 30 mutants over all
modules and 20 in control logic, and replaces one that a proof shows equal.
The following table gives the result with the twelve runs on the RTL before
the inter framing of the interface's section 3, and with the rate run added
on the RTL with it. The inter buffer's new logic replaced three of the
drawn mutants and renumbered a few others, so the cool-down mutant below,
95, was 96 before.

=============================  ===========  ===========
Mutants caught                 Before       After
=============================  ===========  ===========
All modules                    29 of 30     29 of 30
Control logic                  18 of 20     19 of 20
=============================  ===========  ===========

At a release, where an extra bench does not count, control logic stays at
18 of 20.

Mutant 25 is caught by the ``cfg_reset`` run, which checks that the
register port takes its first request on the third ``cfg_clk`` edge after
its release, and mutant 100 by the ``core_reset`` run, which holds an
acknowledged read across a core reset. Mutant 95 keeps the quantizer
sequencer's 8x8 cool-down counter counting down in every cycle, through 0
to 3, so that the first beat of an 8x8 block waits up to three cycles more.
It costs one cycle an intra 8x8 macroblock and is caught by the rate run
(1,344 cycles against 1,320). The two survivors are listed in the following
table.

=====  ==============================================  ======================
No.    Mutant                                          Effect at the ports
=====  ==============================================  ======================
9      Bit 0 of ``back_pair`` stuck at 1 in the        Equal
       enable of the 8x8 transform's column pair 3
       results, first 64 flops
106    Reset of ``unit_beat`` in the coefficient        Equal
       input lost
=====  ==============================================  ======================

Mutant 9 acts on the first clock gate of ``result`` column pair 3 in
``ipr_itx8``, which holds column 6, rows 0 to 5 (the last in part). Its
flops then also load in the cycle of column pair 2, with that pair's
values, and load their own values one cycle later, at pair 3, because a
column pass always takes pairs 0 to 3 in consecutive cycles. The only read
of ``result`` is the quadrant output multiplexer, which ``choice_q`` drives.
Quadrants 1 and 3 are the only ones that read column pair 3. Their ready
bits are set by the pair 3 write, so ``choice_q`` can select them from the
cycle after it at the earliest. In the one cycle between the two loads
``choice_q`` holds quadrant 0, quadrant 2 or none, because ``result_start``
at pair 0 cleared the ready bits of the block before. No output therefore
sees the extra load. The order of the passes rests on the module's
assertions that rows never start during the previous block's columns and
that no result is overwritten before it has left, which every bench run
checks.

Mutant 106 leaves ``unit_beat`` of ``ipr_coef_in``, which tells the first
from the second beat of a two-beat level unit, following its next-state
logic during a core reset instead of clearing it. Its only reads are
``unit_word``, the residual buffer's write address, and ``unit_last_beat``,
which sets ``fill_last``. Both matter only together with ``is_level``,
which needs ``filling``. ``filling`` is reset, and only an accepted header
sets it, on the same edge that writes 0 to ``unit_beat``. Until that header
no read of ``unit_beat`` is used, and from it on the flop holds the value it
has with its reset. The write address reaches the residual macros through
``waddr_q``, which they ignore while ``we_q`` is 0.

Both were also applied to a copy of the RTL outside the repository, and
all twelve runs, the rate run and two random starts of each run passed.
