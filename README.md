# ipr: H.264 intra prediction and reconstruction unit

`ipr` reconstructs H.264 High-profile macroblocks (8-bit, 4:2:0, MBAFF
frames, plain frames and field pictures) for one half of a broadcast
transcoder. Coefficient levels arrive from the entropy decoder and inter
samples from motion compensation on 128-bit valid/ready streams, and
reconstructed 4x4 blocks leave to deblocking. It is one flat hardened block
on ASAP7 at 864 MHz with twelve SRAM macros. The specification is
[doc/specification.rst](doc/specification.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

<img src="runs/placement_8d3d0aa.png" width="360" alt="placed ipr, commit 8d3d0aa">

## Status

The block is **not signed off**. The figures below come from commit
8d3d0aa: `make place` and `signoff run --only design,bench,coverage,mutants`
on that commit, recorded in [runs/pipelined_placement.rst](runs/pipelined_placement.rst).

Closed:
- RTL of every unit, a bit-exact reference model and a self-checking bench
  whose eleven runs pass at 4, 8 and 16 lanes.
- Coverage (100% of lines and branches, four reasoned exclusions) and
  mutants (28 of 30, 17 of 20 in control logic).
- Constraints for both modes, which pass the early sign-off on the placed
  database, and the yield-approved cell list, which the placed netlist keeps.
- Floorplan, power grid to M9 with every third M7 track free, scan swap
  and 16 stitched chains, placement.

Open (each stands in [signoff/pending](signoff/pending)):
- Setup at placement misses by 130 ps, in the intra predictor and the 8x8
  transform.
- The block holds about 100,000 cells, twice the planned 50,000; the
  specification's section 4.4 gives the reason.
- Clock tree, routing, GDS and the whole sign-off have not been run on
  this commit. A trial clock tree on an earlier RTL is recorded in
  `runs/`; its hold repair added 11,564 buffers.
- RTL freeze has not been declared.

## Targets and results

The following table compares the specification's targets with the
measured figures of commit 8d3d0aa.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS | 864 MHz, WNS >= 0 | -129.6 ps after placement, before setup repair | runs/pipelined_placement.rst |
| Hold at SS and FF | WNS >= 0 | not measured after a tree on this commit | |
| Throughput at 8 lanes | <= 64 cycles a macroblock | 59 (`bench_mb_cycles`) | bench, run `test=workload` |
| Throughput at 4 lanes | <= 96 cycles a macroblock | 94 | `make sim-lanes4` |
| Cells | about 50,000, at most 100,000 | 98,742 synthesized, 99,778 placed | runs/pipelined_placement.rst |
| SLVT share of cells | <= 35% | 16.3% | `make check-vt` on the placed database |
| Removed cells | none | none | `make check-cells` on the placed database |
| Utilization at the outline | 52% | 52.1%, die 241 x 151 um | `make check-floorplan` |
| Scan | 16 chains | 16 chains, 15,601 scan flops | `make check-floorplan` |
| Static IR drop | <= 3% per rail | not run | |
| Coverage | >= 90% lines and branches | 100% and 100% | `signoff --only coverage` |
| Mutants | >= 26 of 30, >= 14 of 20 control | 28 of 30, 17 of 20 | `signoff --only mutants` |
| Sign-off | SIGNOFF PASS, both modes, both corners | not run | |

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys
with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3.11 and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`. CI also installs pytest.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: `signoff run --only lock,design,bench`, the script tests, the model check, the flow through placement, `signoff run --early` and the floorplan check |
| `make model` | Regenerates the cases in `tests/cases` from the reference model and runs its self-checks |
| `make sim` | Builds the testbench in Verilator and runs every case; `make sim-lanes4` and `make sim-lanes16` run the other lane counts |
| `make lint` | Verilator lint of the RTL |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | The flow stages; each saves its database in `build/flow` |
| `make checks` | The project's own checks: cell list, Vt mix, scan chains, scan shift, four-state reset, M7 tracks, clock skew and insertion delay, floorplan |
| `make signoff` | Rebuilds everything to GDS, runs the own checks and `signoff run signoff/ipr.toml` |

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
| `doc/` | Specification, interface, review and integration notes |
| `runs/` | Run table, run records and layout pictures |
