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

<img src="runs/layout_pass6.png" width="640" alt="ipr routed, pass 6: macros and the units' registers by colour">

The picture shows the routed block of pass 6: the above-row macros (navy)
in two rows along the south edge with their two pin channels, the
residual and inter buffers (dark red) in the west corners and at the
north edge, and each unit's registers in its own colour (legend in the
picture). Unnamed logic is grey.

## Status

The block is **not signed off**. The last whole sign-off run is that of
pass 6, which laid out the RTL of commit 042ea1a with the flow of commit
131d7c2 (tree stage of bd5acab): SIGNOFF FAIL with 20 checks passed, four
(routing, lvs, gatesim, rtl) failed only because their pending rows were
stale, and structure, slack, clocks and electrical open. Its record is
[runs/pass6.rst](runs/pass6.rst); its final database is the routed one
without repair.

Pass 9 ([runs/pass9.rst](runs/pass9.rst); pass 8 in
[runs/pass8.rst](runs/pass8.rst)) lays out the RTL of main
(`inter_mb_start` framing) with the flow of commits 1a92b38 to 4c3b3bd:
the register port's pocket held to 55% density in global placement, slow
leaf clock nets split on the tree before its skew trim, and setup and
hold repaired at global route with 50 ps and 20 ps margins. Its first detailed route ended with 27
violations (pass 8: 231), none in the pocket, and on extracted
parasitics setup -52.4 ps (TNS -0.33 ns, pass 8: -102.1 ps) but hold
-125.9 ps at FF: the global-route stage had repaired hold on the
placement estimate, which read the clock nets over the pocket far faster
than they routed, and its 13,307 hold buffers went elsewhere. The flow
now repairs hold on the global route's estimate again. The repair round
changed 3,962 instances, which needs a full route of the repaired block
(about two hours); it was not started, so pass 9 has no final database
and no sign-off run. The table below therefore keeps pass 6's sign-off
figures and adds pass 9's routed ones where it measured them.

Pass 10 ([runs/pass10.rst](runs/pass10.rst)) lays out the same RTL from
an empty build folder. With the neighbor network held in full in its
region (the scan flop swap now keeps each flop's group), placement met
setup, but the network's nets congested the eastern pin channel: the
global route took 37 minutes and its guides read hold at -414 ps. The
flow places the network freely again (e2335c5). Hold repair on the
guides' estimate, which had never ended at this size, now runs on the
guides' parasitics read back as SPEF and takes 6 minutes (c359811). At
global route pass 10 read setup -40.2 ps and hold -58.2 ps on the
guides, with no overflow. Its first detailed route ended with 1
violation in 96.5 minutes (41.0 GB), and on extracted parasitics setup
-79.5 ps at SS (TNS -4.71 ns) and hold -71.2 ps at FF; the repair round,
the views and a sign-off run were not reached within the session. This README is at the commit that records pass 10; each figure
names its run.

Closed:
- RTL of every unit, with a bit-exact reference model and a self-checking
  bench of twelve runs at 4, 8 and 16 lanes, the inter framing case, the
  exact per-kind rate run and runs from eight random starts.
- Coverage (100% of lines and branches) and mutants (29 of 30, 19 of 20 in
  control logic with the rate run), run in CI.
- Routing (no violation after 8 rounds in 98.5 minutes, 38.4 GB), LVS and
  DRC of pass 6, after the gap between the stacked macros and the rail cut
  at the macro edges. Pass 8's first route, with more repair buffers,
  left 231 violations and pass 9's 27 (listed under open).
- Pins clear of the macros (floorplan check `pins_clear`), the register
  port in the south-west.
- Shift-mode crossings: `cfg_clk` insertion matched to `clk` (73.7 to
  406.8 ps), which closed the -218.9 ps hold of the register port.
- In pass 6's sign-off run: size, design, bench, coverage, mutants, equiv,
  crossings, placement, macros, grid, power, ir, drc, corners, parasitics,
  sdc, constrained, exceptions and goals pass, and routing, lvs, gatesim
  and rtl with their stale rows removed.
- Own checks on pass 6: cell list, Vt mix, scan chains, scan shift,
  reserved M7 tracks, abstract, four-state reset (RTL and netlist).
- Hand-off views (`make views`) and the abstract check, built from pass 6.

Open (each with its figure in [signoff/pending](signoff/pending)):
- Timing: setup -186.8 ps and hold -72.1 ps in pass 6's sign-off run
  (no repair round); pass 9 reached -52.4 ps setup and -125.9 ps hold
  at FF routed before its repair round, whose route was not started.
- Routing: 27 violations after pass 9's first route (pass 8: 231, pass
  6: none), in the band above the register port's pocket (y = 44 to 52
  um), where the repairs filled 10 um bins to 73%.
- Clock tree: skew 178.2 ps at SS and 131.2 ps at FF routed against
  57.9 ps, mean insertion 424.6 ps against 385.8 ps, clock slew 143.6 ps
  at TT on 64 pins against 60 ps (pass 6). Pass 9 routed: skew 202.7 ps
  and 167.6 ps, insertion 443.9 ps, 177 clock pins over 60 ps at TT
  (worst 209.2 ps, the register port's list words); its repair round
  split 100 clock nets, not yet routed.
- Clock tree, pass 10 routed: skew 194.7 ps at SS and 158.7 ps at FF
  (191.7 ps and 157.9 ps on the guides), led by seven gated groups of the above memory's row banks whose
  registers lie on both sides of the above-row macros; 12,784 hold
  buffers at global route follow from it.
- Electrical: 861 slew pins at SS in pass 6 without the repair round.
- structure: pass 6's RTL does not read `inter_mb_start`; main does
  (laid out in passes 8 and 9, not yet signed off).
- Release 1.0 has not been made, because the block is not signed off.

## Targets and results

The following table compares the specification's targets with the
measured figures. Pass 6 is the layout of commit 131d7c2 described above.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, routed | WNS >= 0 | -186.8 ps, 395 endpoints, TNS -13.78 ns; before repair: pass 9 -52.4 ps (TNS -0.33 ns), pass 10 -79.5 ps (TNS -4.71 ns) | `signoff`, pass 6; `make droute` report, passes 9 and 10 |
| Hold at SS and FF, routed | WNS >= 0 | -48.2 ps and -72.1 ps in both modes; before repair: pass 9 -91.8 ps and -125.9 ps, pass 10 -20.6 ps and -71.2 ps | `signoff`, pass 6; `make droute` report, passes 9 and 10 |
| Global-route overflow | 0 | 0 | passes 6, 8, 9 and 10 |
| Routing violations | 0 | 0 in pass 6 (50,078 after the first round); 27 in pass 9's first route (pass 8: 231); 1 in pass 10's | `make droute` and `signoff`, pass 6; `make droute`, passes 8, 9 and 10 |
| DRC of the GDS | clean | pass (80 of 400 windows) | `signoff`, pass 6 |
| LVS | clean | pass | `signoff`, pass 6 |
| Static IR drop | <= 3% per rail | VDD 1.76%, VSS 2.14% | `signoff`, pass 6 |
| Power | reported | 92.0 mW on the workload (estimate) | `signoff`, pass 6 |
| Throughput at 8 lanes | <= 64 cycles a macroblock | 55 (`bench_mb_cycles`), 29 to 60 by kind | bench and `make sim-rate`, 838caf5 |
| Throughput at 4 lanes | <= 96 cycles a macroblock | 94 on the workload | `make sim-lanes4`, 456a62c |
| Cells | planned 100,000 at 8 lanes (first estimate about 50,000) | 102,141 synthesized, 105,130 placed, 113,940 routed (taps apart); pass 10: 101,714 synthesized, 104,861 placed, 126,890 at global route | pass 6; `make grt` report, pass 10 |
| SLVT share of cells | <= 35% | 13.2% | `make reports`, pass 6 |
| Removed cells, SLVT on clock nets | none | none | `make reports`, pass 6 |
| Die area | <= 36,391 um2 | 36,391 um2 (241 x 151 um), 57.9% utilization | `signoff`, pass 6 |
| Clock skew, SS and FF | <= 57.9 ps | 178.2 ps and 131.2 ps; pass 9 routed: 202.7 ps and 167.6 ps; pass 10 routed: 194.7 ps and 158.7 ps | `make check-clock`, pass 6; `scripts/clock_report.py` on the routed databases of passes 9 and 10 |
| Mean insertion delay at SS | <= 385.8 ps | 424.6 ps; routed: pass 9 443.9 ps, pass 10 438.0 ps | `make check-clock`, pass 6; same script, passes 9 and 10 |
| Clock slew at TT | <= 60 ps | 143.6 ps on 64 pins; pass 9 routed: 209.2 ps on 177 pins (own reading with the SPEF) | `signoff`, pass 6; pass 9 record |
| Reserved M7 tracks | empty | 1,256 tracks empty, abstract leaves them open | `make check-m7`, `make check-abstract`, pass 6 |
| Scan | 16 chains | 16 chains, shifted through on the final netlist | `make check-scan`, `make scan-check`, pass 6 |
| No control output unknown after reset | passes | passes on the RTL and the final netlist | `make four-state`, `make four-state-netlist`, pass 6 |
| Coverage | >= 90% lines and branches | 100% and 100% | `signoff --only coverage`, 838caf5 |
| Mutants | >= 85% of 30, >= 70% of 20 control | 29 of 30, 19 of 20 | `signoff --only mutants`, 838caf5 |
| Sign-off | SIGNOFF PASS, both modes, both corners | SIGNOFF FAIL: slack, clocks, electrical, structure open | `signoff run --record`, pass 6 |

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys
with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3.11 and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, and GNU time (`/usr/bin/time`) for the
routes' memory figures. CI also installs pytest. The detailed router needs
about 39 GB at 114,000 cells, so it cannot share a 48 GB machine with a
sign-off run.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: `signoff run --only lock,design,bench,coverage,mutants`, the script tests, `make sim-rate` and `make sim-starts`, the model check, the flow through placement, `signoff run --early` and the floorplan check |
| `make model` | Regenerates the cases in `tests/cases` from the reference model and runs its self-checks |
| `make sim` | Builds the testbench in Verilator and runs every case; `make sim-lanes4` and `make sim-lanes16` run the other lane counts, `make sim-rate` the rate of each kind, `make sim-starts` every run from eight random starts |
| `make lint` | Verilator lint of the RTL |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `droute`, `route`, `finish` | The flow stages; each saves its database in `build/flow`. `grt` repairs slew, setup and hold on the global route. `route` is the repair round on the routed database (clock-net split, slew, setup, hold) and the route of the repaired block, incremental up to 400 changed instances and in full above, which `FLOW_ECO=0` switches off |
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
