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

<img src="runs/clock_tree_8fdaebd.png" width="360" alt="ipr after the clock tree, commit 8fdaebd">

## Status

The block is **not signed off**. The RTL is frozen at commit 8fdaebd; the
commits after it change the flow, the check scripts and the documents. The
figures below come from four runs of the flow and the function checks,
recorded in [runs/full_pass.rst](runs/full_pass.rst):

- function checks (`signoff run --only design,bench,coverage,mutants`) and
  placement and clock tree (pass 3) on commit 8fdaebd;
- global route on pass 3 (commit 8fdaebd) and pass 2 (RTL of 3dfb730);
- a detailed route on pass 2 (RTL of 3dfb730, flow of 3e7d149), which was
  stopped in its second pass;
- clock tree and a global route with the lower layers held back on pass 4
  (commit 0b4e631), which had not converged when these figures were taken.

Closed:
- RTL of every unit, frozen at commit 8fdaebd, with a bit-exact reference
  model and a self-checking bench of twelve runs that pass at 4, 8 and 16
  lanes, including the thirteen cases of the two reviews of the plan.
- Coverage (100% of lines and branches, four reasoned exclusions) and
  mutants (28 of 30, 17 of 20 in control logic), run in CI.
- Constraints for both modes, the yield-approved cell list, floorplan, power
  grid to M9 with every third M7 track free, scan swap and 16 stitched
  chains, placement with setup met (+27.2 ps at SS), clock tree with setup
  and hold met on placement parasitics, and a global route without overflow.
- Outline derived at the freeze from 52% utilization (241 x 151 um stays,
  specification section 7).

Open (each stands in [signoff/pending](signoff/pending) or in the run
record):
- Timing after routing. On global-route parasitics setup misses by 290 ps
  (pass 3) to 461 ps (pass 2), where placement parasitics read none; long
  nets stay on M2 to M4. Repair there stalled and was taken out of the
  global-route stage; the repair round on the routed database is bounded
  and has not run on a routed database yet.
- Detailed routing, GDS and the whole sign-off. The detailed route of
  pass 2 left 59,015 violations after its first pass (62.5 minutes) and
  was stopped in the second, which was heading for three hours. Pass 4
  holds M2 to M4 back in global route to leave room for pin access; its
  global route had not removed its overflow after 50 extra rounds. No GDS
  exists, and `signoff run` has run only its function and early checks.
- Clock tree: skew 79.8 ps at FF and 107.5 ps at SS against 57.9 ps, mean
  insertion 423.3 ps at SS against 385.8 ps (passes 3 and 4).
- The block holds about 110,000 cells after the tree, twice the planned
  50,000 and above the ceiling of 100,000 (`cell-count`).
- Static IR drop, power and the hand-off views have no figures yet. The
  scan-shift and four-state netlist simulations have run only on the
  clock-tree netlist of pass 3, whose clashing net names were renamed
  for the purpose; both pass there.
- Five surviving mutants, listed in the specification's section 11.

## Targets and results

The following table compares the specification's targets with the
measured figures.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Placed setup WNS at SS | >= -58 ps | +27.2 ps, TNS 0 | pass 3, 8fdaebd |
| Setup at SS after the tree | WNS >= 0 | +7.6 ps (placement parasitics) | pass 3, 8fdaebd |
| Hold at SS and FF after the tree | WNS >= 0 | +17.3 ps and +9.9 ps (placement parasitics) | pass 3, 8fdaebd |
| Setup at SS on global-route parasitics | WNS >= 0 | -290.3 ps, TNS -14.0 ns | pass 3, 8fdaebd |
| Global-route overflow | 0 | 0 | passes 2 and 3 |
| Routed setup and hold, both modes and corners | WNS >= 0 | not reached | |
| Routing violations | 0 | 59,015 after the first pass of the detailed router, stopped | pass 2 |
| Throughput at 8 lanes | <= 64 cycles a macroblock | 62 (`bench_mb_cycles`) | bench, 8fdaebd |
| Throughput at 4 lanes | <= 96 cycles a macroblock | 94 | `make sim-lanes4`, 8fdaebd |
| Cells | about 50,000, at most 100,000 | 100,580 synthesized, 103,315 placed, 110,380 after the tree | pass 3, 8fdaebd |
| SLVT share of cells | <= 35% | 15.7% placed, 14.7% after the tree | `make check-vt`, passes 3 and 4 |
| Removed cells | none | none (placed and after the tree) | `make check-cells`, pass 3 |
| SLVT buffers or inverters on clock nets | none | none (544 dummy loads in pass 3 before the swap) | `make check-cells`, pass 4 tree |
| Utilization at the outline | 52% | 53.8% placed, 56.5% after the tree, die 241 x 151 um | pass 3, 8fdaebd |
| Clock skew, SS and FF | <= 57.9 ps | 107.5 ps and 79.8 ps | `make check-clock`, pass 3 tree |
| Mean insertion delay at SS | <= 385.8 ps | 423.3 ps | `make check-clock`, pass 3 tree |
| Scan | 16 chains | 16 chains, 16,199 scan flops and one lockup latch | pass 3, 8fdaebd |
| Scan shift through every chain | passes | passes, 16 chains, 16,199 flops (clock-tree netlist, nets renamed) | `make scan-check`, pass 3 tree |
| No control output unknown after reset | passes | passes on the RTL and on the clock-tree netlist | `make four-state`, `make four-state-netlist`, pass 3 tree |
| Static IR drop | <= 3% per rail | not run | |
| Coverage | >= 90% lines and branches | 100% and 100% | `signoff --only coverage`, 8fdaebd |
| Mutants | >= 85% of 30, >= 70% of 20 control | 28 of 30, 17 of 20 | `signoff --only mutants`, 8fdaebd |
| Sign-off | SIGNOFF PASS, both modes, both corners | not run past `--early` (placement: sdc, constrained, exceptions pass in CI) | |

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys
with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3.11 and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`. CI also installs pytest.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: `signoff run --only lock,design,bench,coverage,mutants`, the script tests, the model check, the flow through placement, `signoff run --early` and the floorplan check |
| `make model` | Regenerates the cases in `tests/cases` from the reference model and runs its self-checks |
| `make sim` | Builds the testbench in Verilator and runs every case; `make sim-lanes4` and `make sim-lanes16` run the other lane counts |
| `make lint` | Verilator lint of the RTL |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `droute`, `route`, `finish` | The flow stages; each saves its database in `build/flow`. `route` is the repair round on the routed database |
| `make views` | Hand-off views in `build/flow/views`: LEF abstract, Liberty at SS and FF (one session each), netlist, SPEF, SDC and GDS |
| `make checks` | The project's own checks: cell list, Vt mix, scan chains, scan shift on the final netlist, four-state reset, M7 tracks, clock skew and insertion delay |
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
| `flow/` | Tcl flow library, stage scripts and the block's setup, floorplan, clock and ECO files |
| `scripts/` | Cell list, reports and checks |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, reviews and integration notes |
| `runs/` | Run table, run records and layout pictures |
