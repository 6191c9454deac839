.. ============================================================================
.. integration.rst : notes for integrating ipr into the chip
.. ============================================================================

=======================
IPR integration notes
=======================

1 Block
=======

``ipr`` is delivered as one flat hardened block of 241 x 151 um on ASAP7,
with twelve SRAM macros inside and its own power grid up to M9. The chip
instantiates it twice. Each copy needs its own clock, reset and register-port
connections, and nothing is shared between the copies. Ports, stream
formats, registers and the behaviour of each reset are specified in
``doc/interface.rst``, and the floorplan and power grid in sections 7 and 8
of ``doc/specification.rst``.

The block is not signed off. The figures of its last layout, and what still
fails, are listed in section 8. Every view below is written from that
layout and carries its timing misses.

2 Hand-off views
================

``make views`` writes the views from the final database into the folder
``views`` of the flow's build folder (``build/flow/views`` by default,
``$(BUILD)/flow/views`` otherwise). None of them is committed. A build
folder that the flow has built is brought up to date first. A final
database copied into an empty build folder, without the flow's stage
stamps, is taken as it stands, so ``make views BUILD=DIR`` runs only the
views rules there.

The views are written in four OpenROAD sessions, one after the other. Each
timing view is written in a session with its own corner alone, on the SPEF
that the session extracts, because a session with both corners gives the
fast view the slow corner's clock-to-output. The constraints of each mode
are read on the slow corner's SPEF and written back as the timer holds
them. The following table lists the files.

=========================  =================================================================
File                       Content
=========================  =================================================================
``ipr.lef``                Abstract: outline, every pin as placed, obstructions (section 6)
``ipr_slow.lib``           Timing view at SS, 0.63 V, 100 C, ``func`` mode
``ipr_fast.lib``           Timing view at FF, 0.77 V, 0 C, ``func`` mode
``ipr_slow.spef``          Parasitics extracted for the SS session
``ipr_fast.spef``          Parasitics extracted for the FF session
``ipr_func.sdc``           Constraints of the ``func`` mode, as written by the timer
``ipr_shift.sdc``          Constraints of the ``shift`` mode, as written by the timer
``ipr.v``                  Netlist with scan flops, chains and lockup latch, without taps
                           and fill
``ipr.gds``                Layout; the SRAM macros are empty cells
``ipr.def``                Placed and routed design
``ipr.odb``                OpenROAD database of the final layout
``ipr_pins.txt``           Pin order (section 3)
``ipr.cells.rpt``          Cell-list report of the netlist against the yield-approved list
``ipr.vt.rpt``             Vt-mix report of the netlist
``ipr.sha256``             Checksum of every file above
=========================  =================================================================

The folder also holds run-time copies of kit Liberty files that earlier
stages of the flow write there. They are not part of the hand-off, and
``ipr.sha256`` names exactly the files that are.

ASAP7 has a single set of extraction rules, so both SPEF files contain the
same parasitics. The timing views are of the ``func`` mode. Their port arcs
are against ``clk`` and ``cfg_clk``, and ``scan_en`` is held at 0, so scan
shift is not modelled. Timing of the chip in ``shift`` mode needs the
netlist, a SPEF and ``ipr_shift.sdc``. The written SDC files name
registers inside the block as the reference of each port budget (section
5), so they are read with the block's netlist, flat.

The following targets build and check the views.

=========================  =================================================================
Target                     Action
=========================  =================================================================
``make views``             Every file above, the two reports included
``make reports``           The cell-list and Vt-mix reports of ``ipr.v`` alone, run every
                           time
``make pin-order``         Copies ``ipr_pins.txt`` to ``doc/ipr_pins.txt``, which is
                           committed
``make check-abstract``    Holds ``ipr.lef`` to the final DEF (section 6.3)
=========================  =================================================================

3 Pins
======

Every signal pin is a 0.024 x 0.384 um rectangle on its layer's track at
the die edge, and the pins of an interface are 0.192 um apart. Each
interface lies on the edge that faces the unit it connects to, as listed in
the following table.

=====  ======  =====  =======================================================================
Edge   Layer   Pins   Ports
=====  ======  =====  =======================================================================
West   M4      131    ``coef_*``
North  M5      135    ``inter_*``
East   M4      138    ``recon_*``
South  M5      112    ``reg_*``, ``cfg_clk``, ``cfg_rst_n``, ``clk``, ``rst_n``,
                      ``scan_en``, ``scan_in``, ``scan_out``
Over   M9      2      ``VDD`` and ``VSS``, 22 straps each (section 6.2)
=====  ======  =====  =======================================================================

The position of every pin is listed in ``doc/ipr_pins.txt``, generated from
the final database by ``make pin-order`` (``scripts/pin_order.tcl``). It has
one row for each pin shape with the pin's name, edge, layer, order along the
edge and centre in um. Pins on the west and east edges are counted from
south to north, the others from west to east. The committed file is that
of the layout named in section 8, and the next layout replaces it.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

``clk`` is the core clock of 864 MHz. The block's clock tree starts at the
``clk`` pin, so the chip balances its own tree to that pin and counts the
block's insertion delay from the timing view (``max_clock_tree_path`` and
``min_clock_tree_path`` of ``clk``). ``cfg_clk`` is the register-port clock
at up to 50 MHz, asynchronous to ``clk``. ``cfg_clk`` may stop between
accesses, and the core runs on. The timing views are written with
the clock pins driven ideally, so the delay of the chip's clock driver is
the chip's own and is not counted twice.

4.2 Resets
----------

``rst_n`` and ``cfg_rst_n`` are asynchronous and active low, and each is
released through a two-stage synchronizer in its own domain. Each reset can
be asserted and released on its own, as specified in section 5 of
``doc/interface.rst``. Every reset, also of one domain alone, is held low
for at least three cycles of its own clock while that clock runs. At
power-up the chip must:

1. Start both clocks and hold both resets low.
2. Keep each reset low for those three cycles of its clock.
3. Release the two resets in either order.
4. Keep ``reg_req`` at 0 until both resets are released, then write the
   settings and start the first picture.

4.3 Modes
---------

The block is timed in two modes. The following table lists what the chip
must drive in each.

=============  ====================================  ========================================
Pin            ``func``                              ``shift``
=============  ====================================  ========================================
``clk``        864 MHz core clock                    100 MHz tester clock
``cfg_clk``    Up to 50 MHz, asynchronous            The same tester clock as ``clk``, from
                                                     the same source
``scan_en``    0                                     1
``rst_n``      As in section 4.2                     1
``cfg_rst_n``  As in section 4.2                     1
``scan_in``    Not used                              Tester data, 16 chains
=============  ====================================  ========================================

In ``shift`` mode the two clock pins must be driven from one source,
because the block is timed with one clock on both, and chain 15 crosses
from the ``cfg_clk`` tree into the ``clk`` tree through its lockup latch.
Capture from functional paths with the tester clock is not a signed-off
mode.

5 Port budgets
==============

Every data port is registered inside the block. The budgets below give
the longest and shortest time that the chip may take outside the block,
from the constraints in ``constraints/``. They count from the mean clock
arrival at the block's registers, not from the clock pin, so the chip adds
the block's insertion delay (section 4.1) when it times a port against its
own clock. The following table lists them.

==================================  ============  ==========  ==========  ===========
Ports                               Clock         Longest     Shortest    Mode
==================================  ============  ==========  ==========  ===========
``coef_*`` (west)                   ``clk``       465 ps      0 ps        ``func``
``inter_*`` (north)                 ``clk``       580 ps      0 ps        ``func``
``recon_*`` (east)                  ``clk``       465 ps      0 ps        ``func``
``reg_*`` (south)                   ``cfg_clk``   9 ns        0 ps        ``func``
``scan_in[14:0]``, ``scan_out``     ``clk``       465 ps      0 ps        ``func``
``scan_in[15]``                     ``cfg_clk``   465 ps      0 ps        ``func``
``scan_in``, ``scan_out`` and the   tester clock  3 ns        0 ps        ``shift``
data ports
==================================  ============  ==========  ==========  ===========

The budgets assume that each input is driven by a ``BUFx2_ASAP7_75t_R``
and that each output drives 4 fF. A chip net that is longer or more heavily
loaded takes its extra delay out of the budget. The clock ports are
characterized without a driver (section 4.1). ``rst_n`` and ``cfg_rst_n``
are bounded to 1157.4 ps into their synchronizers and have no hold
requirement.

6 Routing and power over the block
==================================

6.1 Reserved M7 tracks
----------------------

The block routes signals on M1 to M7. Every third vertical M7 track, at
x = 0.016 + 0.192 k um from the block's origin (k = 0 to 1,255), is left
free for the chip's memory buses across the block. The abstract keeps a
0.096 um opening on each such track, which is an M7 wire of the minimum
0.032 um width with the 0.032 um spacing on both sides, and obstructs the
rest of M7 over the whole block.

The chip must place the block so that its reserved tracks fall on the
chip's M7 grid, that is with its x origin at a reserved track's position
less 0.016 um, modulo 0.192 um. The block may be placed unmirrored (R0) or
mirrored about the x axis (MX), as its ``SYMMETRY X`` states. A copy
mirrored about the y axis would move the reserved tracks off the grid.

6.2 Other layers and supply
---------------------------

M1 to M6 and M8 are obstructed over the whole block, except for a clearance
of the layer's spacing round each signal pin. The supply pins are the M9
straps ``VDD`` and ``VSS``, 1.6 um wide, which run nearly the full height of
the block. The straps of each net are 10.8 um apart, and each ``VDD`` strap
lies 3.6 um east of a ``VSS`` strap. M9 carries nothing else of the block.
The chip's M9 grid or bumps must join every strap along its length,
because the static IR drop of section 8 was computed with each strap held
at the supply over its whole length.

6.3 Abstract check
------------------

``make check-abstract`` (``scripts/check_abstract.py``) reads the abstract
and the pins of the final DEF. It fails if an obstruction or pin shape on
M7 reaches into the opening of a reserved track, if M7 is left open
anywhere else, if a layer from M1 to M7 has no obstruction, if a pin is
missing or differs in layer, position or direction from the layout, or if
either file has a statement that it cannot read.

7 Scan
======

The 16 chains start at ``scan_in[15:0]`` and end at ``scan_out[15:0]``.
Chains 0 to 14 hold core flops. Chain 15 starts with the register-port
flops on ``cfg_clk`` and crosses into core flops through a lockup latch.
The scan flops have only an inverted output, so a chain inverts the data
at every stage. The chain order and inversions are listed in
``3_place.chains`` in the flow's build folder. The synchronizer flops are
on no chain.

8 Figures of the last layout
============================

The figures below are those of pass 16 (RTL of commit 569906b, flow of
commit 9ee42e4 from synthesis: first route, repair round, then the whole
repaired block routed again) and its sign-off run, as recorded in
``runs/pass16.rst`` and ``runs/signoff.csv``. Power and IR drop are
estimates, because the SRAM macros have typical-only abstract timing and
power models and the drop assumes 3 mW for each macro. The following
table lists them.

===================================  ===============================================
Figure                               Pass 16
===================================  ===============================================
Die, core                            241 x 151 um, 34,692 um2
Cells, SLVT share                    127,897, 11.9%
Setup WNS / TNS, ``func``, SS        -66.4 ps / -0.26 ns, 7 endpoints
Hold WNS, ``func``, SS / TT / FF     -139.0 / -136.7 / -138.6 ps
Hold WNS, ``shift``, SS / TT / FF    -138.8 / -136.1 / -138.6 ps (the same
                                     paths as ``func``)
Mean insertion delay of ``clk``, SS  376.2 ps; ``cfg_clk`` 404.1 ps
Skew of ``clk``, SS / FF             212.1 / 173.6 ps
Power, workload at 864 MHz           93.5 mW (estimate)
Static IR drop, worst rail           2.15% (15.1 mV) (estimate)
Route                                no violation; routing, LVS and DRC pass
===================================  ===============================================

9 Open items
============

- The block is not signed off. The last layout misses setup at SS, hold
  at TT and FF in both modes, clock slew, clock skew and macro lead, and
  the electrical slew limit (section 8).
  Every view above carries these misses until the next layout.
- The SRAM timing and power views are typical only, so the figures that
  rest on them are estimates, and the GDS holds no layout of the macros.
- The kit gives no antenna rules, so the abstract has no antenna figures.
- ``shift`` mode has no timing view (section 2).
