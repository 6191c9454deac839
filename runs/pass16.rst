.. ============================================================================
.. pass16.rst : record of layout pass 16
.. ============================================================================

===============
Layout pass 16
===============

1 Run
=====

Pass 16 is the first layout of the RTL with the register port's gated
request (commit 569906b): the request into the core is held at 0 while
the register-port reset is asserted, so that a request that the reset
clears, or the power-up state of ``request_q``, never reaches the core
as a request held across a core reset. The change adds one gate ahead of
the request synchronizer's first stage, a bounded path from the port's
reset synchronizer to it in ``constraints/ipr_func.sdc`` and a reset
crossing in ``signoff/ipr.toml``. The flow is that of pass 15 (commit
9ee42e4): first route, repair round on it, and the whole repaired block
routed again on its guides (``FLOW_ECO_ROUTE=full``).

The machine was new, so every stage ran from synthesis in an empty
build folder (``make views THREADS=4``, one run, 4 threads pinned; the
passes before it ran at 8). No ECO script or metal-only change was
needed, since the RTL change went through a whole layout run.

Sign-off's crossing check was run on the placed database first
(``--only crossings`` with the placement as ``odb``). It failed once
with the gate listed only as ``gated_by`` of the request's synchronizer
entry (``u_cfg_reset_sync.reset_stage2_reg`` to
``u_reg_port.u_req_sync.sync_stage1_reg`` unlisted) and passed, 8 of 8
items, once the path was listed as a reset crossing. ``signoff run
--early`` on the placement passed (19 exceptions, 69,186 timed
endpoints).

2 Flow to the first route
=========================

The following table gives each stage's time and figures against pass 14,
whose first route pass 15 continued from.

=========================  ==========  =========  ========  ========  ========  ===============
Stage                      Time, s     WNS, ps    TNS, ns   Hold, ps  Cells     Pass 14 WNS/hold
=========================  ==========  =========  ========  ========  ========  ===============
Synthesis                  98          -          -         -         102,226   -
Placement                  372         -94.9      -2.48     -15.6     105,397   -91.0 / -16.4
Clock tree                 895         +1.8       0.0       +7.1      114,485   +0.6 / +7.4
Global route               973         -3.5       -0.004    -12.3     127,671   +46.8 / -21.7
Detailed route             4,766       -71.4      -0.85     -22.8     127,671   -39.7 / -22.0
=========================  ==========  =========  ========  ========  ========  ===============

The figures are those of the stage reports (``build/flow/reports/*.figures``),
with WNS and TNS at SS and hold the worst of SS and FF. Synthesis mapped 524
cells more than for pass 14 from the same RTL but one gate, and the
placement and every later stage differ from pass 14's accordingly. The
detailed route ended with no violation after 8 rounds (48,604 / 11,633 /
10,193 / 503 / 43 / 9 / 8 / 8 / 0) in 79.4 minutes at a peak of 40.8 GB,
against 80.2 minutes and 40.6 GB at 8 threads in pass 14.

3 Repair round
==============

The round (``stages/eco.tcl``, 777 s) read the route stage's SPEF at both
corners and found 44 clock nets over 55 ps at SS and 757 pins over the
slew limit.

- Routed skew trim: 15 tree-stage buffers taken out, 25 leaf buffers
  added (registers at SS 352.4 to 434.3 ps, median 375.8 ps); two macros
  lead by less than 20 ps and were left.
- Clock-net split: 28 nets split, among them the gate-copy leaf of group
  49 (153.0 ps at SS, 3 of its 6 loads to a copy).
- ``repair_design``: 148 slew violations, 132 buffers, 20 cells resized.
- Setup: -31.8 ps at 26 endpoints (``u_regs.rdata[31]``) to +10.1 ps on
  the round's estimate, 16 cells resized (1 up, 15 Vt swaps).
- Hold: -22.8 ps at 38 endpoints (an above-row macro's write data) to
  +10.1 ps with 57 hold buffers.
- 277 changed instances, legalized with the 127,608 unchanged cells
  locked.

4 Route after the repair round
==============================

The route after the round (``stages/eco_route.tcl``) removed every wire
and routed the repaired block again on its guides: 5,081 s, peak 41.0 GB,
no violation after 9 rounds (48,951 / 11,868 / 9,879 / 628 / 90 / 19 /
10 / 10 / 0, pass 15: 39,882 / 10,977 / 9,604 / 493 / 65 / 13 / 12 / 12
/ 0).

Its own figures (``5_route.figures``, extracted): setup -66.4 ps at SS
(TNS -0.26 ns), hold -139.0 ps at SS and -138.6 ps at FF, against +10.1
and +10.1 ps on the round's estimate, 127,897 cells, 61.1%.

As in pass 15, the full route undoes the round where the scaling lists
lie. The worst hold path ends at ``u_regs.g_list[0].word_q[22]``, whose
clock arrives at 603.5 ps at SS against a register mean of 376.2 ps. Its
leaf is driven by ``rtrim_18_0``, a BUFx4 that the round's trim put ahead
of an early leaf net of group 0 for about +28 ps. The net's seven
registers lie between y = 26.2 and 63.2 um (a 54 um box), and routed in
the lists' band the buffer delays them by about 190 ps, not 28. Groups 6,
12 and 15 have registers over 450 ps too. The setup miss (-66.4 ps,
``u_regs.access_addr[0]`` to ``u_regs.rdata[10]``) runs through the
register port's read decode, where a BUFx2 drives 54.8 fF at a slew of
454.8 ps, over the 320 ps limit, and the following AO22 takes 396 ps.

5 Final database and own checks
===============================

Final stage (338 s) and views from the repaired route (``make views``),
picture ``runs/layout_pass16_final.png`` (``make flow-image
FLOW_IMAGE=6_final``). The pin file of the views equals
``doc/ipr_pins.txt``.

``make checks THREADS=4`` on ``6_final.odb`` (beside the sign-off run):
cell list (no removed cell, 118 RVT cells on clock nets, allowed), Vt
mix (SLVT 11.9% of 127,897 cells), scan chains (16 chains, 16,596 flops
with the lockup latch, 8 synchronizer flops kept off) and their shift on
the final netlist (16,877 cycles checked, no error), reserved M7 tracks
(0 shapes near a reserved track), abstract (518 pins, 0 tracks covered)
and four-state reset on the RTL and on the netlist pass. The clock check
fails:

=======  =======  =========  ========  ========  ========  ========
Corner   Clock    Registers  Min, ps   Mean, ps  Max, ps   Skew, ps
=======  =======  =========  ========  ========  ========  ========
SS       clk      16,524     355.2     376.2     567.3     212.1
FF       clk      16,524     201.2     217.0     374.8     173.6
SS       cfg_clk  80         401.9     404.1     473.9     71.9
=======  =======  =========  ========  ========  ========  ========

Macro leads are -25.5 to 76.4 ps at SS (5 of 16 outside 20 to 60 ps)
and -28.2 to 42.2 ps at FF (11 outside). The 41 registers over 450 ps at
SS belong to the scaling lists' groups 6 (16), 15 (14), 12 (7) and 0 (4).

Cells: 127,671 on the first route (12,610 hold buffers from the global
route), 127,897 final: the round added 57 hold buffers, 132 repair
buffers, 28 split copies and 25 trim buffers and took out 15 trim
buffers.

6 Sign-off run
==============

``signoff run signoff/ipr.toml --record --out build/signoff/pass16 -j 8``
on the final database (about 1,830 s, beside ``make checks``), with pass
15's pending rows and the ``rate-lanes4`` row:

.. code-block:: text

   SIGNOFF OPEN ipr (not signed off): 25 passed; open: slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
   record
   fail setup/func/SS: -0.066417 ns, u_regs.access_addr[0]_reg/QN to
        u_regs.rdata[10]_reg/D; 7 of 34454 endpoints miss, by 0.2552 ns
   fail hold/func/SS -0.13898 ns (8 endpoints), TT -0.13667 ns (19),
        FF -0.13857 ns (39), shift within 0.6 ps of these,
        u_regs.access_wdata[22]_reg/QN to u_regs.g_list[0].word_q[22]_reg/D
   fail slew/func/TT (clocks): 467.05 ps (at most 60),
        u_regs.g_list[0].word_q[24]_reg/CLK; 10 of 16604 pins over
   fail slew (electrical): 320 pins at SS, 117 at TT, 92 at FF; worst
        _169671_/A2 0.8054 ns at SS (at most 0.32)
   PASS routing, drc, lvs, ir, power, crossings, gatesim, rtl, structure,
        equiv, corners, parasitics, sdc, constrained, exceptions, bench,
        coverage, mutants and the rest

The following table compares the run with pass 15's.

=================================  ======================  ======================
Figure                             Pass 15                 Pass 16
=================================  ======================  ======================
Setup WNS, SS                      -30.3 ps (5)            -66.4 ps (7)
Hold WNS, SS / TT / FF             -64.7 / -75.3 / -84.2   -139.0 / -136.7 / -138.6
Hold endpoints at FF               87                      39
Clock slew at TT                   278.3 ps, 27 pins       467.1 ps, 10 pins
Slew pins at SS / TT / FF          275 / 70 / 55           320 / 117 / 92
Power, IR drop                     93.4 mW, 2.15%          93.5 mW, 2.15%
Cells                              127,727                 127,897
=================================  ======================  ======================

``crossings`` passes with the reset crossing of the gated request
(``u_cfg_reset_sync.reset_stage2_reg`` to the request synchronizer's
first stage). ``bench`` runs the ``core_reset`` and ``cfg_reset`` runs
with their new power-up and reset tries, ``gatesim`` runs them on the
synthesized and final netlists from three random starts and all ones,
and mutants keep 29 of 30 and 19 of 20 (survivors 9 and 106, as before).
``runs/signoff.csv`` holds the run's figures (power 93.5 mW, wire 1.029
m, cell area 17,169 um2).

7 Findings
==========

- The RTL change passes every function, logic and layout check of
  sign-off; the layout's misses are those of the flow, not of the
  change.
- From synthesis, the same flow gave a first route 31.7 ps worse in
  setup than pass 14's (-71.4 against -39.7 ps on the flow's figures),
  from 524 more synthesized cells and a different placement. The round
  repaired it on its estimate, and the full route after it again moved
  the scaling lists' clock: a trim buffer that the round placed for +28
  ps delays a seven-register leaf of group 0 by about 190 ps, which sets
  the hold miss and the worst clock slew. A trim buffer on a leaf of
  widely spread registers is therefore not safe ahead of a full route.
- The full route after the round has now twice undone the round's clock
  and hold repair in the lists' band. The next step stays a route that
  keeps the clock nets' wires, with the DRT-1231 pins' nets cleared
  first; in pass 13 an incremental route took as long as a full one
  (92 minutes, 16 rounds), so it does not save time here.

8 Not run
=========

A route after the round that keeps the clock nets' wires, a round
without trim buffers on leaves of spread registers, slew repair with
margin at the global route, and a placement with the lists held west of
the above-row macros were not run, since each needs a detailed route of
about 85 minutes after this pass's own. The first route was not signed
off on its own (``FLOW_ECO=0``), so its slew, clock slew and hold at TT
are not known from sign-off.
