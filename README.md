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

<img src="runs/layout_pass11_route.png" width="640" alt="ipr routed, pass 11: macros and the units' cells by colour">

The picture shows the routed block of pass 11: the above-row macros
(navy) in two rows along the south edge with their two pin channels, the
residual and inter buffers (dark red) in the west corners and at the
north edge, each unit's cells in its own colour (legend in the picture)
and the clock tree in dark grey. Other cells are light grey.

## Status

The block is **not signed off**. The last sign-off run is that of pass
11 ([runs/pass11.rst](runs/pass11.rst)), the routed database of main's
RTL with the flow of commit 1f63f59 (tree and global route stages of
610bca0, taken from 4-thread trials) and without the repair round
(`FLOW_ECO=0`): **SIGNOFF FAIL**, 23 checks passed; routing and LVS
failed on the first route's 6 markers (one short); slack, clocks and
electrical open. The figures below come from that run and from the own
checks on the same database, at commit 1f63f59 unless a row says
otherwise. This README is at the commit that records pass 12, which
made no sign-off run.

Pass 11 places each clock gate at the centre of its registers and gives
a gate a copy where a macro lies between two clusters of its registers
(610bca0). Routed, the skew fell from 194.7 to 96.4 ps at SS (pass 10)
and hold from -71.2 to -25.1 ps at FF. The repair round with unchanged
cells locked (1f63f59) changes 367 instances and repairs setup, hold and
slew on extracted wires, but its incremental route ran out of memory
(46.7 GB). A full route of the locked round, run as a trial, kept pace
with the first route (13,729 violations after its second round against
13,338) but was not read to its end, so the final database is
the routed one without repair (pass 10's unlocked round, 2,140
instances, did not converge). Earlier passes are in
[runs/README.rst](runs/README.rst).

Pass 12 ([runs/pass12.rst](runs/pass12.rst)) started from an empty
build folder on a slower machine; it repeated pass 11's figures through
global route, and its detailed route was stopped after the first round,
since the route, the repair round and the full route of the repaired
block would not have ended within the run. The run then took a new tree
through global and detailed route: the tree builder's delay buffers
removed and far register clusters given gate copies (f81e52e). On the
placement estimate the own check reads a mean insertion of 418.4 ps
against 448.7 ps for pass 11's tree and a skew of 65.3 / 56.4 ps at
SS / FF against 72.0 / 70.0 ps; setup on the guides is -36.8 ps against
-81.8 ps. Its detailed route ended with no violation (pass 11: 6 markers), and on
extracted parasitics setup is -89.1 ps at SS (pass 11: -149.2 ps) and
hold -22.9 ps at FF before any repair. Routed, the own clock check reads
a mean insertion of 379.0 ps (bound 385.8 ps; pass 11: 417.6 ps) and a
skew of 101.4 / 72.5 ps at SS / FF (pass 11: 96.4 / 81.5 ps), with 4
macro leads outside 20 to 60 ps at SS. The repair round and a sign-off
run were not run on it. Every repaired block is now routed in full
(b59532f), which has not run yet.

Closed:
- RTL of every unit, with a bit-exact reference model and a self-checking
  bench of twelve runs at 4, 8 and 16 lanes, the inter framing case, the
  exact per-kind rate run and runs from eight random starts.
- Coverage (100% of lines and branches) and mutants (29 of 30, 19 of 20 in
  control logic with the rate run), run in CI.
- In pass 11's sign-off run: size, structure (`inter_mb_start` read),
  design, placement, crossings, bench, coverage, grid, equiv, rtl and
  gatesim on the layout netlist, parasitics, corners, macros, power, ir,
  drc, mutants, exceptions, constrained, sdc and goals pass.
- Own checks on pass 11: cell list (no removed cell, hold and repair
  buffers included), Vt mix (SLVT 11.7%), 16 scan chains shifted through
  on the final netlist, reserved M7 tracks, abstract, four-state reset on
  the RTL and the netlist.
- Pins clear of the macros (floorplan check `pins_clear`), the register
  port in the south-west.
- Shift-mode crossings: `cfg_clk` insertion matched to `clk` (431.7 ps
  against 417.6 ps in pass 11).
- Hand-off views (`make views`) and the abstract check, built from pass 11.

Open (slack, clocks and electrical with their figures in
[signoff/pending](signoff/pending)):
- Timing: setup -149.2 ps at SS over 14 endpoints (remap bank to sample
  bank through a weak gate on a long net) and hold -25.1 ps at FF, both
  modes, routed without repair. The repair round reads +3.7 and +5.0 ps
  on extracted wires; it needs a full route of the repaired block.
- Routing and LVS: 6 markers after the first route, 5 at one spot of the
  register port's band at (51.3, 41.1) um, one of them a short.
- Clock tree: skew 96.4 ps at SS and 81.5 ps at FF against 57.9 ps, mean
  insertion 417.6 ps against 385.8 ps, 8 macro leads outside 20 to 60
  ps, clock slew 150.9 ps at TT on 90 pins against 60 ps.
- Electrical: 851 pins over the slew limit at SS and one over the
  capacitance limit, on long nets that the repair round repairs.
- Release 1.0 has not been made, because the block is not signed off.

## Targets and results

The following table compares the specification's targets with the
measured figures. Pass 11 is the layout described above; its figures
come from its sign-off run (`signoff run signoff/ipr.toml --record`,
`runs/signoff.csv`) and its own checks.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, routed | WNS >= 0 | -149.2 ps, 14 endpoints, TNS -0.75 ns (pass 6: -186.8 ps) | `signoff`, pass 11, 1f63f59 |
| Hold at SS, TT and FF, routed | WNS >= 0 | met at SS, -11.3 ps at TT and -25.1 ps at FF in both modes (pass 6: -48.2 ps at SS, -72.1 ps at FF) | `signoff`, pass 11 |
| Global-route overflow | 0 | 0 | pass 11 |
| Routing violations | 0 | 6 after the first route (2 shorts at one spot) | `make droute` and `signoff`, pass 11 |
| DRC of the GDS | clean | pass (80 of 400 windows) | `signoff`, pass 11 |
| LVS | clean | fail: 1 short (routing markers above) | `signoff`, pass 11 |
| Static IR drop | <= 3% per rail | VDD 1.76%, VSS 2.15% (estimate) | `signoff`, pass 11 |
| Power | reported | 92.6 mW on the workload (estimate) | `signoff`, pass 11 |
| Throughput at 8 lanes | <= 64 cycles a macroblock | 55 (`bench_mb_cycles`), 29 to 60 by kind | `signoff` bench, pass 11; `make sim-rate`, 838caf5 |
| Throughput at 4 lanes | <= 96 cycles a macroblock | 94 on the workload | `make sim-lanes4`, 456a62c |
| Cells | planned 100,000 at 8 lanes (first estimate about 50,000) | 101,714 synthesized, 104,861 placed, 113,077 after the tree, 125,903 routed (taps and macros apart), of which 15,410 hold buffers | pass 11 flow reports |
| SLVT share of cells | <= 35% | 11.7% | `make reports`, pass 11 |
| Removed cells, SLVT on clock nets | none | none | `make reports`, pass 11 |
| Die area | <= 36,391 um2 | 36,391 um2 (241 x 151 um), 60.6% utilization | `signoff`, pass 11 |
| Clock skew, SS and FF | <= 57.9 ps | 96.4 ps and 81.5 ps (pass 10: 194.7 and 158.7 ps) | `make check-clock`, pass 11 |
| Mean insertion delay at SS | <= 385.8 ps | 417.6 ps (pass 10: 438.0 ps) | `make check-clock`, pass 11 |
| Macro clock lead | 20 to 60 ps | 11.5 to 68.9 ps at SS, 8 of 16 pins outside | `make check-clock`, pass 11 |
| Clock slew at TT | <= 60 ps | 150.9 ps on 90 of 16,604 pins | `signoff`, pass 11 |
| Reserved M7 tracks | empty | 1,256 tracks empty, abstract leaves them open | `make check-m7`, `make check-abstract`, pass 11 |
| Scan | 16 chains | 16 chains, shifted through on the final netlist | `make check-scan`, `make scan-check`, pass 11 |
| No control output unknown after reset | passes | passes on the RTL and the final netlist | `make four-state`, `make four-state-netlist`, pass 11 |
| Coverage | >= 90% lines and branches | 100% and 100% | `signoff`, pass 11 |
| Mutants | >= 85% of 30, >= 70% of 20 control | 29 of 30, 19 of 20 | `signoff`, pass 11 |
| Sign-off | SIGNOFF PASS, both modes, both corners | SIGNOFF FAIL: routing, lvs failed; slack, clocks, electrical open | `signoff run --record`, pass 11 |

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys
with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3.11 and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, and GNU time (`/usr/bin/time`) for the
routes' memory figures. CI also installs pytest. The detailed router needs
about 41 GB at 126,000 cells, so it cannot share a 48 GB machine with a
sign-off run. On the 15-core machine of pass 12 the tree took 31 minutes,
the global route 34 to 37 minutes and the detailed route's pin access and
first round 50 minutes, so a whole pass with the repair round, its route
and a sign-off run takes about eight hours.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: `signoff run --only lock,design,bench,coverage,mutants`, the script tests, `make sim-rate` and `make sim-starts`, the model check, the flow through placement, `signoff run --early` and the floorplan check |
| `make model` | Regenerates the cases in `tests/cases` from the reference model and runs its self-checks |
| `make sim` | Builds the testbench in Verilator and runs every case; `make sim-lanes4` and `make sim-lanes16` run the other lane counts, `make sim-rate` the rate of each kind, `make sim-starts` every run from eight random starts |
| `make lint` | Verilator lint of the RTL |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `droute`, `route`, `finish` | The flow stages; each saves its database in `build/flow`. `grt` repairs slew, setup and hold on the global route. `route` is the repair round on the routed database (clock-net split, slew, setup, hold) and a full route of the repaired block (every wire removed, routed on its guides), which `FLOW_ECO=0` switches off |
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
