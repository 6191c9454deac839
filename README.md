# ipr: H.264 intra prediction and reconstruction unit

`ipr` reconstructs H.264 High-profile macroblocks (8-bit, 4:2:0, MBAFF
frames, plain frames and field pictures) for one half of a broadcast
transcoder. Coefficient levels arrive from the entropy decoder and inter
samples from motion compensation on 128-bit valid/ready streams, and
reconstructed 4x4 blocks leave to deblocking. It is one flat hardened block
on ASAP7 at 864 MHz with twelve SRAM macros. The specification is
[doc/specification.rst](doc/specification.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the reviews of the plan are in
[doc/design_review.rst](doc/design_review.rst).

<img src="runs/layout_pass15_final.png" width="640" alt="ipr routed, pass 15: macros and the units' cells by colour">

The picture shows the final block of pass 15, routed again in full after
its repair round (`make flow-image FLOW_IMAGE=6_final`, flow of commit
9ee42e4): the above-row macros (navy) in two rows along the south edge
with their two pin channels, the residual and inter buffers (dark red)
in the west corners and at the north edge, each unit's cells in its own
colour (legend in the picture) and the clock tree in dark grey. Other
cells are light grey.

## Status

The block is **not signed off**. The last sign-off run is that of pass
15 ([runs/pass15.rst](runs/pass15.rst)), main's RTL with the flow of
commit 9ee42e4, run at that commit with pass 14's pending rows:
**SIGNOFF OPEN**, 25 checks passed; slack, clocks and electrical open.
The figures below come from that run and from the own checks on the
same database unless a row says otherwise.

Pass 15 ran the repair round on pass 14's first route and then, since
pass 14's incremental route after the round had stopped on DRT-1231 (a
pin without access point), routed the whole repaired block again on its
guides: 0 violations after 9 rounds, 41.6 GB, 84 minutes. The round
closed setup (+16.1 ps) and hold (+10.0 ps) on its estimate, with 10 ps
of margin, but the full route gave the scaling lists' clock nets new,
longer wires in their crowded band, their groups came 32 to 69 ps later
than on the first route, and the block ended at setup -30.3 ps and hold
-84.2 ps at FF (pass 14's first route: -39.7 and -22.0 ps). Clock slew
fell to 278.3 ps on 27 pins (341.0 ps on 66) and slew pins at SS to 275
(689). A first try that also repaired slew with a 20% margin put 233
buffers into the lists' band and its route did not converge (44,037
violations after round 1); it was stopped. Earlier passes are in
[runs/README.rst](runs/README.rst).

Closed:
- RTL of every unit, with a bit-exact reference model and a self-checking
  bench of twelve runs at 4, 8 and 16 lanes, the inter framing case, the
  exact per-kind rate run and runs from eight random starts.
- Coverage (100% of lines and branches) and mutants (29 of 30, 19 of 20 in
  control logic with the rate run), run in CI.
- In pass 15's sign-off run: size, structure (`inter_mb_start` read),
  design, placement, crossings, bench, coverage, grid, equiv, rtl and
  gatesim on the layout netlist, routing, LVS, DRC, parasitics, corners,
  macros, power, IR, mutants, exceptions, constrained and sdc pass.
- Own checks on pass 15: cell list (no removed cell, hold and repair
  buffers included), Vt mix (SLVT 11.6%), 16 scan chains and their shift on the
  final netlist, reserved M7 tracks, abstract, four-state reset on the
  RTL and the netlist.
- Pins clear of the macros (floorplan check `pins_clear`), the register
  port in the south-west.
- Shift-mode crossings (sign-off `crossings`, pass 15; `cfg_clk` at
  404.9 ps against `clk` at 380.2 ps mean at SS, routed).
- Hand-off views (`make views`) and the abstract check, built from pass 15.
- Both detailed routes of the full block fit in memory at 8 threads: the
  first route 40.6 GB (pass 14), the full route after the repair round
  41.6 GB (pass 15), and the repair round runs as a stage of `make`.

Open (with their figures in [signoff/pending](signoff/pending)):
- Timing: setup -30.3 ps at SS over 5 endpoints (worst a register list
  clock gate enable from the register port's address); hold -64.7 ps at
  SS, -75.3 ps at TT and -84.2 ps at FF over up to 87 endpoints
  (register list scan inputs), in both modes.
- Clock tree: skew 144.8 ps at SS and 119.4 ps at FF against 57.9 ps, 3
  and 8 macro leads outside 20 to 60 ps, clock slew 278.3 ps at TT on 27
  pins against 60 ps (register list groups). Mean insertion 380.2 ps
  meets its bound.
- Electrical: 275 pins over the slew limit at SS (70 at TT, 55 at FF).
- The next changes: a route after the repair round that keeps the
  wires of the clock nets and of the nets that the round did not touch
  (clearing first the kept wires that end on a pin away from the
  router's new access points), slew repaired with margin before the
  first route rather than in the round, and the scaling lists kept west
  of the above-row macros (runs/pass15.rst, section 7).
- Release 1.0 has not been made, because the block is not signed off.

## Targets and results

The following table compares the specification's targets with the
measured figures. Pass 15 (repair round on pass 14's first route, then
the whole block routed again) is the layout described above; its figures
come from its sign-off run (`signoff run signoff/ipr.toml --record`,
`runs/signoff.csv`) and its own checks.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, routed | WNS >= 0 | -30.3 ps, 5 endpoints, TNS -0.06 ns (pass 14's first route: -39.7 ps) | `signoff`, pass 15, 9ee42e4 |
| Hold at SS, TT and FF, routed | WNS >= 0 | -64.7, -75.3 and -84.2 ps in both modes (pass 14's first route: met, -9.5, -22.0 ps) | `signoff`, pass 15 |
| Global-route overflow | 0 | 0 | pass 14 (global route taken into pass 15) |
| Routing violations | 0 | 0 after the full route of the repaired block (9 rounds) | `make views` and `signoff`, pass 15 |
| DRC of the GDS | clean | pass (80 of 400 windows, as the deck runs) | `signoff`, pass 15 |
| LVS | clean | pass (the kit has no LVS deck, metal and vias are traced to the cells' pins) | `signoff`, pass 15 |
| Static IR drop | <= 3% per rail | 2.15% worst rail, 15.1 mV (estimate) | `signoff`, pass 15 |
| Power | reported | 93.4 mW on the workload (estimate) | `signoff`, pass 15 |
| Throughput at 8 lanes | <= 64 cycles a macroblock | 55 (`bench_mb_cycles`), 29 to 60 by kind | `signoff` bench, pass 15; `make sim-rate`, 838caf5 |
| Throughput at 4 lanes | <= 96 cycles a macroblock | 94 on the workload | `make sim-lanes4`, 456a62c |
| Cells | planned 100,000 at 8 lanes (first estimate about 50,000) | 101,702 synthesized, 104,891 placed, 114,141 after the tree, 127,325 after the global route (12,433 hold buffers), 127,727 final (218 hold, 108 repair, 33 split and 75 trim buffers added in the repair round, 32 trim buffers taken out); taps and macros apart | `signoff` size, pass 14 and 15 flow reports |
| SLVT share of cells | <= 35% | 11.6% | `make checks`, pass 15 |
| Removed cells, SLVT on clock nets | none | none | `make checks`, pass 15 |
| Die area | <= 36,391 um2 | 36,391 um2 (241 x 151 um), 61.1% utilization | `signoff`, pass 15 |
| Clock skew, SS and FF | <= 57.9 ps | 144.8 ps and 119.4 ps (pass 14's first route: 130.3 and 118.1 ps) | `make check-clock`, pass 15 |
| Mean insertion delay at SS | <= 385.8 ps | 380.2 ps, met | `make check-clock`, pass 15 |
| Macro clock lead | 20 to 60 ps | 12.5 to 55.7 ps at SS, 3 of 16 pins outside (8 at FF) | `make check-clock`, pass 15 |
| Clock slew at TT | <= 60 ps | 278.3 ps on 27 of 16,604 pins (pass 14's first route: 341.0 ps on 66) | `signoff`, pass 15 |
| Reserved M7 tracks | empty | empty, abstract leaves them open | `make check-m7`, `make check-abstract`, pass 15 |
| Scan | 16 chains | 16 chains (16,595 flops), shifted through on the final netlist | `make check-scan`, `make scan-check`, pass 15 |
| No control output unknown after reset | passes | passes on the RTL and the final netlist | `make four-state`, `make four-state-netlist`, pass 15 |
| Coverage | >= 90% lines and branches | 100% and 100% | `signoff`, pass 15 |
| Mutants | >= 85% of 30, >= 70% of 20 control | 29 of 30, 19 of 20 | `signoff`, pass 15 |
| Sign-off | SIGNOFF PASS, both modes, both corners | SIGNOFF OPEN: 25 passed; slack, clocks, electrical open (pass 14: SIGNOFF OPEN, 25 passed) | `signoff run --record`, pass 15, 9ee42e4 |

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys
with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3.11 and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, and GNU time (`/usr/bin/time`) for the
routes' memory figures. CI also installs pytest. The detailed router needs
about 41 GB at 128,000 cells, so it cannot share a 48 GB machine with a
sign-off run. On the 15-core machine of passes 14 and 15 the tree took
15 minutes, the global route 17 minutes, the first detailed route 80
minutes, the repair round 13 minutes and the full route after it 84
minutes, so a pass from placement with a sign-off run takes about 4.3 hours.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: `signoff run --only lock,design,bench,coverage,mutants`, the script tests, `make sim-rate` and `make sim-starts`, the model check, the flow through placement, `signoff run --early` and the floorplan check |
| `make model` | Regenerates the cases in `tests/cases` from the reference model and runs its self-checks |
| `make sim` | Builds the testbench in Verilator and runs every case; `make sim-lanes4` and `make sim-lanes16` run the other lane counts, `make sim-rate` the rate of each kind, `make sim-starts` every run from eight random starts |
| `make lint` | Verilator lint of the RTL |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `droute`, `route`, `finish` | The flow stages; each saves its database in `build/flow`. `grt` repairs slew, setup and hold on the global route. `route` is the repair round on the routed database (skew trim on the extracted arrivals, clock-net split, slew, setup, hold) and the route of the whole repaired block again on its guides; `FLOW_ECO=0` switches the round off, `FLOW_ECO_TRIM=0` leaves the trim out and `FLOW_ECO_ROUTE=incremental` routes only the nets that the round changed or whose wires lie over a changed cell |
| `make views` | Hand-off views in `build/flow/views`: LEF abstract, Liberty at SS and FF (one session each), SDC of each mode, netlist, SPEF, GDS, DEF, database, pin order, cell-list and Vt-mix reports |
| `make checks` | The project's own checks: cell list, Vt mix, scan chains, scan shift on the final netlist, four-state reset, M7 tracks, abstract, clock skew and insertion delay |
| `make pin-order` | Copies the pin order of the views to `doc/ipr_pins.txt` |
| `make flow-image FLOW_IMAGE=6_final` | Layout picture of a stage, macros and units by colour |
| `make signoff` | Rebuilds everything to the views, runs the own checks and `signoff run signoff/ipr.toml` |

`build/` may be a link to a cache folder. Every stage reruns when the
content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros` and `rtl/cells` hold simulation models of the macros and the clock-gate cell |
| `tb/` | Self-checking top-level testbench |
| `model/` | Bit-exact Python reference model and case generator |
| `tests/` | Generated cases (`tests/cases`) and tests of the check scripts |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Tcl flow library, stage scripts and the block's setup, floorplan, clock, route and ECO files |
| `scripts/` | Cell list, reports and checks |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, reviews and integration notes |
| `runs/` | Run table, run records, sign-off figures and layout pictures |
