.. ============================================================================
.. integration.rst : notes for integrating ipr into the chip
.. ============================================================================

=======================
IPR integration notes
=======================

1 Block
=======

``ipr`` is delivered as one flat hardened block with its own power grid up
to M9. The chip instantiates it twice. Each copy needs its own clock and
reset connections, and nothing is shared between the copies. Ports, stream
formats and registers are specified in ``doc/interface.rst``.

2 Hand-off views
================

The views below are made from the final database. ``make finish`` streams
the GDS. The abstract, the timing views and the parasitics are not built
yet, because the block has not been routed at its current RTL, so the
``make`` target that builds them is still to come.

=====================  ==========================================
View                   Content
=====================  ==========================================
Layout                 GDS streamed with the platform's layer map
Abstract               LEF with every third M7 track left open
Timing                 Liberty, one file a corner, each written in
                       a session with that corner alone
Netlist                Verilog with scan flops, chains and lockup
                       latch
Parasitics             SPEF, one file a corner
Constraints            ``constraints/ipr_func.sdc`` and
                       ``constraints/ipr_shift.sdc``
=====================  ==========================================

3 Clocks and resets
===================

``clk`` must reach the pin in the middle of the south edge as a 864 MHz
clock. The block's tree starts at that pin, so the chip balances to the pin
and adds the block's insertion delay from the timing view. ``cfg_clk`` is the
register-port clock at up to 50 MHz, asynchronous to ``clk``. The resets are
asynchronous and active low, and each is synchronized inside the block.
Holding ``rst_n`` low for at least three ``clk`` cycles and ``cfg_rst_n`` for
three ``cfg_clk`` cycles clears every register of that domain.

In the ``shift`` mode both clock pins must carry the same 100 MHz tester
clock, ``scan_en`` must be 1 and both resets must be held high.

4 Port budgets
==============

Every port is registered inside the block. The chip must meet the
following budgets, counted from the mean clock arrival at the block's
registers.

==============================  ===========  ===============  ============
Interface                       Clock        Outside delay    Edge
==============================  ===========  ===============  ============
Coefficients in                 ``clk``      465 ps           West
Inter samples in                ``clk``      580 ps           North
Reconstructed blocks out        ``clk``      465 ps           East
Register port                   ``cfg_clk``  9 ns             South
Scan                            scan clock   3 ns             South
==============================  ===========  ===============  ============

The inputs are characterized with a ``BUFx2_ASAP7_75t_R`` driver and the
outputs with a 4 fF load.

5 Routing and power
===================

The block routes signals on M1 to M7. Every third M7 track, index 0, 3, 6
and so on from the block's origin on the 0.064 um pitch, is free for the
chip's memory buses across the block. M8 and M9 carry the block's supply
straps only. The supply pins ``VDD`` and ``VSS`` are the M9 straps, 1.6 um
wide on a 10.8 um pitch, and the chip's M9 or bumps must join them along
their length.

The block's static IR drop is limited to 3% of the supply on each rail,
with 3 mW assumed for each macro. The chip's own grid adds its drop to the
block's, so the chip's share must be budgeted separately.

6 Scan
======

The 16 chains start at ``scan_in[15:0]`` and end at ``scan_out[15:0]``.
Chains 0 to 14 hold core flops. Chain 15 starts with the register-port
flops on ``cfg_clk`` and crosses into core flops through a lockup latch.
The scan flops have only an inverted output, so a chain inverts the data
at every stage; the chain order and inversions are listed in
``build/flow/3_place.chains``. The synchronizer flops are not on any chain.
