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

<img src="runs/layout_pass16_final.png" width="640" alt="ipr routed, pass 16: macros and the units' cells by colour">

The picture shows the final block of pass 16, routed again in full after
its repair round (`make flow-image FLOW_IMAGE=6_final`, RTL of commit
569906b, flow of commit 9ee42e4): the above-row macros (navy) in two rows
along the south edge with their two pin channels, the residual and inter
buffers (dark red) in the west corners and at the north edge, each unit's
cells in its own colour (legend in the picture) and the clock tree in dark
grey. Other cells are light grey.

## Status

The block is **not signed off**. The last sign-off run is that of pass
16 ([runs/pass16.rst](runs/pass16.rst)), the RTL of commit 569906b laid
out from synthesis with the flow of commit 9ee42e4, and run at commit
29e4d9e with pass 15's pending rows: **SIGNOFF OPEN**,
25 checks passed; slack, clocks and electrical open. The figures below
come from that run and from the own checks on the same database unless a
row says otherwise. No ECO or metal-only script belongs to this layout:
the register port's change went through the whole flow.

Pass 16 lays out the register port's fix: the request into the core is
held at 0 while the register-port reset is asserted, so `STATUS` no
longer reads `ABORTED` after a power-up whose core reset ends before
`cfg_clk` has an edge, or after both resets fall on a captured request.
The `core_reset` and `cfg_reset` runs of the bench hold both cases and
fail on the register port of commit af1c242. Sign-off's function, logic
and layout checks pass on the new layout. Its timing is worse than pass
15's: the first route read -71.4 ps of setup and -22.8 ps of hold, the
repair round closed both on its estimate, and the full route after it
again gave the scaling lists' clock new wires, so that a trim buffer
planned at +28 ps delays a leaf of group 0 by about 190 ps. The block
ended at setup -66.4 ps and hold -139.0 ps, with clock slew of 467.1 ps on
10 pins and 320 slew pins at SS. Earlier passes are in
[runs/README.rst](runs/README.rst).

Closed:
- RTL of every unit, with a bit-exact reference model and a self-checking
  bench of twelve runs at 4, 8 and 16 lanes, the inter framing case, the
  exact per-kind rate run and runs from eight random starts.
- Coverage (100% of lines and branches) and mutants (29 of 30, 19 of 20 in
  control logic with the rate run), run in CI.
- In pass 16's sign-off run: size, structure, design, placement,
  crossings (with the register-port reset's crossing into the request
  synchronizer), bench, coverage, grid, equiv, rtl and gatesim on the
  layout netlist, routing, LVS, DRC, parasitics, corners, macros, power,
  IR, mutants, exceptions, constrained and sdc pass.
- Own checks on pass 16: cell list (no removed cell, hold and repair
  buffers included), Vt mix (SLVT 11.9%), 16 scan chains and their shift
  on the final netlist, reserved M7 tracks, abstract, four-state reset on
  the RTL and the netlist.
- Pins clear of the macros (floorplan check `pins_clear`), the register
  port in the south-west.
- Hand-off views (`make views`) and the abstract check, built from pass 16.
- Both detailed routes of the full block fit in memory: the first route
  40.8 GB and the full route after the repair round 41.0 GB (pass 16, 4
  threads), and the repair round runs as a stage of `make`.

Open (with their figures in [signoff/pending](signoff/pending)):
- Timing: setup -66.4 ps at SS over 7 endpoints (the register port's read
  decode); hold -139.0 ps at SS, -136.7 ps at TT and -138.6 ps at FF over
  up to 39 endpoints (scaling-list registers of group 0), in both modes.
- Clock tree: skew 212.1 ps at SS and 173.6 ps at FF against 57.9 ps, 5
  and 11 macro leads outside 20 to 60 ps, clock slew 467.1 ps at TT on 10
  pins against 60 ps (the leaf of a trim buffer in group 0). Mean
  insertion 376.2 ps meets its bound.
- Electrical: 320 pins over the slew limit at SS (117 at TT, 92 at FF).
- Throughput of the 4-lane build: five kinds take 97 to 102 cycles a
  macroblock against the 96 required (`make sim-rate-lanes4` fails). The
  layout is of the 8-lane build, which meets its 64 cycles.
- The next changes: a route after the repair round that keeps the wires
  of the clock nets (clearing first the kept wires that end on a pin away
  from the router's new access points), no trim buffer on a leaf of
  spread registers ahead of a full route, slew repaired with margin
  before the first route, and the scaling lists kept west of the
  above-row macros (runs/pass16.rst, section 7).
- Release 1.0 has not been made, because the block is not signed off.

## Targets and results

The following table compares the specification's targets with the
measured figures. Pass 16 (the whole flow from synthesis on the RTL of
569906b, with the repair round and the full route after it) is the
layout described above; its figures come from its sign-off run
(`signoff run signoff/ipr.toml --record`, `runs/signoff.csv`) and its own
checks.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, routed | WNS >= 0 | -66.4 ps, 7 endpoints, TNS -0.26 ns (first route: -71.4 ps on the flow's figures) | `signoff`, pass 16, 569906b |
| Hold at SS, TT and FF, routed | WNS >= 0 | -139.0, -136.7 and -138.6 ps in both modes (first route: -22.8 ps at FF on the flow's figures) | `signoff`, pass 16 |
| Global-route overflow | 0 | 0 | pass 16 |
| Routing violations | 0 | 0 after the full route of the repaired block (9 rounds) | `make views` and `signoff`, pass 16 |
| DRC of the GDS | clean | pass (80 of 400 windows, as the deck runs) | `signoff`, pass 16 |
| LVS | clean | pass (the kit has no LVS deck, metal and vias are traced to the cells' pins) | `signoff`, pass 16 |
| Static IR drop | <= 3% per rail | 2.15% worst rail, 15.1 mV (estimate) | `signoff`, pass 16 |
| Power | reported | 93.5 mW on the workload (estimate) | `signoff`, pass 16 |
| Throughput at 8 lanes | <= 64 cycles a macroblock | 55 (`bench_mb_cycles`), 29 to 60 by kind | `signoff` bench, pass 16; `make sim-rate`, 29e4d9e |
| Throughput at 4 lanes | <= 96 cycles a macroblock | **missed**: intra 16x16 102, inter 8x8 100, intra 4x4, intra 8x8 and inter 97, so 34.6 channels at 102 cycles, not 36; 94 on the mixed workload | `make sim-rate-lanes4` (fails, listed as `rate-lanes4`), 29e4d9e; `make sim-lanes4` |
| Cells | planned 100,000 at 8 lanes (first estimate about 50,000) | 102,214 synthesized, 105,397 placed, 114,485 after the tree, 127,671 after the global route (12,610 hold buffers), 127,897 final (57 hold, 132 repair, 28 split and 25 trim buffers added in the repair round, 15 trim buffers taken out); taps and macros apart | `signoff` size, pass 16 flow reports |
| SLVT share of cells | <= 35% | 11.9% | `make checks`, pass 16 |
| Removed cells, SLVT on clock nets | none | none | `make checks`, pass 16 |
| Die area | <= 36,391 um2 | 36,391 um2 (241 x 151 um), 61.1% utilization | `signoff`, pass 16 |
| Clock skew, SS and FF | <= 57.9 ps | 212.1 ps and 173.6 ps (pass 15: 144.8 and 119.4 ps) | `make check-clock`, pass 16 |
| Mean insertion delay at SS | <= 385.8 ps | 376.2 ps, met | `make check-clock`, pass 16 |
| Macro clock lead | 20 to 60 ps | -25.5 to 76.4 ps at SS, 5 of 16 pins outside (11 at FF) | `make check-clock`, pass 16 |
| Clock slew at TT | <= 60 ps | 467.1 ps on 10 of 16,604 pins (pass 15: 278.3 ps on 27) | `signoff`, pass 16 |
| Reserved M7 tracks | empty | empty, abstract leaves them open | `make check-m7`, `make check-abstract`, pass 16 |
| Scan | 16 chains | 16 chains (16,595 flops), shifted through on the final netlist | `make check-scan`, `make scan-check`, pass 16 |
| No control output unknown after reset | passes | passes on the RTL and the final netlist | `make four-state`, `make four-state-netlist`, pass 16 |
| `STATUS` 0 after both resets, in either order | passes | `core_reset` (power-up from random starts) and `cfg_reset` (16 tries) pass; both fail on the register port of af1c242 | `make sim-starts`, `signoff` bench and gatesim, pass 16 |
| Coverage | >= 90% lines and branches | 100% and 100% | `signoff`, pass 16 |
| Mutants | >= 85% of 30, >= 70% of 20 control | 29 of 30, 19 of 20 | `signoff`, pass 16 |
| Sign-off | SIGNOFF PASS, both modes, both corners | SIGNOFF OPEN: 25 passed; slack, clocks, electrical open (pass 15: SIGNOFF OPEN, 25 passed) | `signoff run --record`, pass 16 |

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys
with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3.11 and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, and GNU time (`/usr/bin/time`) for the
routes' memory figures. CI also installs pytest. The detailed router needs
about 41 GB at 128,000 cells, so it cannot share a 48 GB machine with a
sign-off run. On the 15-core machine of pass 16 (4 threads) synthesis took
2 minutes, placement 6, the tree 15, the global route 16, the first
detailed route 79, the repair round 13, the full route after it 85 and the
final stage with the views 10, and the sign-off run 30 minutes, so a pass
from synthesis with a sign-off run takes about 4.4 hours.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: `signoff run --only lock,design,bench,coverage,mutants`, the script tests, `make sim-rate` and `make sim-starts`, the model check, the flow through placement, `signoff run --early` and the floorplan check |
| `make model` | Regenerates the cases in `tests/cases` from the reference model and runs its self-checks |
| `make sim` | Builds the testbench in Verilator and runs every case; `make sim-lanes4` and `make sim-lanes16` run the other lane counts, `make sim-rate` the rate of each kind, `make sim-rate-lanes4` that of the 4-lane build (it fails on five kinds, see `signoff/pending`), `make sim-starts` every run from eight random starts |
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
