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

<img src="runs/layout_pass14_final.png" width="640" alt="ipr routed, pass 14: macros and the units' cells by colour">

The picture shows the final block of pass 14, its first route (`make flow-image FLOW_IMAGE=6_final`, flow of commit 405095d): the above-row macros
(navy) in two rows along the south edge with their two pin channels, the
residual and inter buffers (dark red) in the west corners and at the
north edge, each unit's cells in its own colour (legend in the picture)
and the clock tree in dark grey. Other cells are light grey.

## Status

The block is **not signed off**. The last sign-off run is that of pass
14 ([runs/pass14.rst](runs/pass14.rst)), main's RTL with the flow of
commit 405095d on its first route, run at commit 39b79ea with the
pending rows of the commit that records it: **SIGNOFF OPEN**, 25 checks passed; slack, clocks and electrical open. The figures
below come from that run and from the own checks on the same database
unless a row says otherwise.

Pass 14 gave the scaling lists' band room at placement (the tiles that
the lists dominate held to 70% in a second global placement): the tile
of pass 13's last violations went from 71% to 44% of its area at global
route, setup at global route from +4.9 to +46.8 ps, and the first route
ended with no violation; routing, DRC and LVS pass. The repair round now
gives the nets that it rewires a placement estimate instead of no wire
(setup -32.2 to +1.4 ps, hold -22.0 to +5.0 ps with 57 hold buffers),
but the router of the route after it stopped in its round 2 with an
internal error (DRT-1231, a pin without access point next to the
round's cells), so the first route was signed off. Its misses: setup
-39.7 ps and hold -22.0 ps at FF, both in the register list, clock slew
341.0 ps at TT on 66 pins, and 689 slew pins at SS. The clock slew comes
from register list leaf nets whose registers the placement spread
across the above-row macros (one leaf: 8 pins over x 57.7 to 97.0 um,
236 um of wire). Earlier passes are in [runs/README.rst](runs/README.rst).

Closed:
- RTL of every unit, with a bit-exact reference model and a self-checking
  bench of twelve runs at 4, 8 and 16 lanes, the inter framing case, the
  exact per-kind rate run and runs from eight random starts.
- Coverage (100% of lines and branches) and mutants (29 of 30, 19 of 20 in
  control logic with the rate run), run in CI.
- In pass 14's sign-off run: size, structure (`inter_mb_start` read),
  design, placement, crossings, bench, coverage, grid, equiv, rtl and
  gatesim on the layout netlist, routing, LVS, DRC, parasitics, corners,
  macros, power, IR, mutants, exceptions, constrained and sdc pass.
- Own checks on pass 14: cell list (no removed cell, hold buffers
  included), Vt mix (SLVT 11.7%), 16 scan chains and their shift on the
  final netlist, reserved M7 tracks, abstract, four-state reset on the
  RTL and the netlist.
- Pins clear of the macros (floorplan check `pins_clear`), the register
  port in the south-west.
- Shift-mode crossings (sign-off `crossings`, pass 14; `cfg_clk` at
  405.0 ps against `clk` at 379.0 ps mean at SS, routed).
- Hand-off views (`make views`) and the abstract check, built from pass 14.
- The first route of the full block fits in memory (40.6 GB at 8 threads).

Open (with their figures in [signoff/pending](signoff/pending)):
- Timing: setup -39.7 ps at SS over 12 endpoints (worst a register list
  clock gate enable); hold -22.0 ps at FF over 9 endpoints (register list
  scan inputs), -9.5 ps at TT, in both modes. The repair round closes
  both on its own estimate, but its route did not finish.
- Clock tree: skew 130.3 ps at SS and 118.1 ps at FF against 57.9 ps, 6
  and 9 macro leads outside 20 to 60 ps, clock slew 341.0 ps at TT on 66
  pins against 60 ps (register list leaf nets across the above-row
  macros). Mean insertion 379.0 ps meets its bound.
- Electrical: 689 pins over the slew limit at SS (5 at TT, 4 at FF).
- The route after the repair round: its router stopped in round 2 on a
  pin without access point (DRT-1231), after 34,476 and 4,010 violations
  in rounds 0 and 1.
- The next changes: keep the scaling lists' registers on the west side
  of the above-row macros while their tiles are held (a region or a
  lower share threshold), and find the router's access-point stop on the
  repaired block (runs/pass14.rst, section 8).
- Release 1.0 has not been made, because the block is not signed off.

## Targets and results

The following table compares the specification's targets with the
measured figures. Pass 14 (first route, repair round off) is the layout
described above; its figures come from its sign-off run (`signoff run
signoff/ipr.toml --record`, `runs/signoff.csv`) and its own checks.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, routed | WNS >= 0 | -39.7 ps, 12 endpoints, TNS -0.19 ns (pass 13 after its repair round: -16.4 ps) | `signoff`, pass 14, 39b79ea |
| Hold at SS, TT and FF, routed | WNS >= 0 | met, -9.5 and -22.0 ps in both modes (pass 13: -58.7, -68.4, -76.8 ps) | `signoff`, pass 14 |
| Global-route overflow | 0 | 0 | pass 14 |
| Routing violations | 0 | 0 on the first route, signed off; the repair round's route stopped in round 2 (DRT-1231) | `make droute` and `signoff`, pass 14 |
| DRC of the GDS | clean | pass (80 of 400 windows, as the deck runs) | `signoff`, pass 14 |
| LVS | clean | pass (the kit has no LVS deck, metal and vias are traced to the cells' pins) | `signoff`, pass 14 |
| Static IR drop | <= 3% per rail | 2.15% worst rail, 15.1 mV (estimate) | `signoff`, pass 14 |
| Power | reported | 93.3 mW on the workload (estimate) | `signoff`, pass 14 |
| Throughput at 8 lanes | <= 64 cycles a macroblock | 55 (`bench_mb_cycles`), 29 to 60 by kind | `signoff` bench, pass 14; `make sim-rate`, 838caf5 |
| Throughput at 4 lanes | <= 96 cycles a macroblock | 94 on the workload | `make sim-lanes4`, 456a62c |
| Cells | planned 100,000 at 8 lanes (first estimate about 50,000) | 101,702 synthesized, 104,891 placed, 114,141 after the tree, 127,325 after the global route (12,433 hold buffers) and final; taps and macros apart | `signoff` size and pass 14 flow reports |
| SLVT share of cells | <= 35% | 11.7% | `make checks`, pass 14 |
| Removed cells, SLVT on clock nets | none | none | `make checks`, pass 14 |
| Die area | <= 36,391 um2 | 36,391 um2 (241 x 151 um), 61.0% utilization | `signoff`, pass 14 |
| Clock skew, SS and FF | <= 57.9 ps | 130.3 ps and 118.1 ps (pass 13's first route: 112.4 and 88.9 ps) | `make check-clock`, pass 14 |
| Mean insertion delay at SS | <= 385.8 ps | 379.0 ps, met | `make check-clock`, pass 14 |
| Macro clock lead | 20 to 60 ps | 15.4 to 44.8 ps at SS, 6 of 16 pins outside (9 at FF) | `make check-clock`, pass 14 |
| Clock slew at TT | <= 60 ps | 341.0 ps on 66 of 16,604 pins (pass 13 after its repair round: 84.1 ps on 11) | `signoff`, pass 14 |
| Reserved M7 tracks | empty | empty, abstract leaves them open | `make check-m7`, `make check-abstract`, pass 14 |
| Scan | 16 chains | 16 chains (16,595 flops), shifted through on the final netlist | `make check-scan`, `make scan-check`, pass 14 |
| No control output unknown after reset | passes | passes on the RTL and the final netlist | `make four-state`, `make four-state-netlist`, pass 14 |
| Coverage | >= 90% lines and branches | 100% and 100% | `signoff`, pass 14 |
| Mutants | >= 85% of 30, >= 70% of 20 control | 29 of 30, 19 of 20 | `signoff`, pass 14 |
| Sign-off | SIGNOFF PASS, both modes, both corners | SIGNOFF OPEN: 25 passed; slack, clocks, electrical open (pass 13: SIGNOFF FAIL, 22 passed) | `signoff run --record`, pass 14, 39b79ea |

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys
with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3.11 and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, and GNU time (`/usr/bin/time`) for the
routes' memory figures. CI also installs pytest. The detailed router needs
about 41 GB at 128,000 cells, so it cannot share a 48 GB machine with a
sign-off run. On the 15-core machine of pass 13 the tree took 13 minutes,
the global route 17 minutes, the first detailed route 73 minutes, the
repair round 8 minutes and its route 92 minutes, so a whole pass with a
sign-off run takes about 4.2 hours.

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
