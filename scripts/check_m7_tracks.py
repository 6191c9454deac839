#!/usr/bin/env python3
# ============================================================================
# check_m7_tracks.py : reserved M7 tracks free of the block's wires
# ============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import fail, kit_platform, run_main  # noqa: E402
from layout import export_database, load, reserved_track_hits, reserved_tracks  # noqa: E402

# Every third M7 track from the die origin carries the chip's memory buses.
TRACK_OFFSET = 0.016
TRACK_SPACING = 0.192


def platform_lefs():
    lef_dir = kit_platform() / "lef"
    names = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    names += ["fakeram7_128x64.lef", "fakeregfile_128x64.lef"]
    return [lef_dir / name for name in names]


def main():
    parser = argparse.ArgumentParser(description="Hold the reserved M7 tracks empty of the block's wires")
    parser.add_argument("layout", type=Path, help="routed database (.odb) or DEF")
    parser.add_argument("--lef", type=Path, action="append", help="LEF files, technology first (default: the kit's)")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--offset", type=float, default=TRACK_OFFSET)
    parser.add_argument("--spacing", type=float, default=TRACK_SPACING)
    parser.add_argument("--need-wires", action="store_true", help="fail when the layout has no signal wire at all")
    parser.add_argument("--work", type=Path, default=Path("build/checks/m7"))
    args = parser.parse_args()

    def_path = args.layout
    if args.layout.suffix == ".odb":
        def_path, _ = export_database(args.layout, args.work, args.work)
    elif args.layout.suffix != ".def":
        fail(f"{args.layout}: expected an .odb or a .def")
    data, lef = load(def_path, args.lef or platform_lefs())

    signal_wires = sum(1 for _, special, _, _ in data.wires if not special)
    if args.need_wires and signal_wires == 0:
        fail(f"{args.layout} holds no routed signal wire")
    hits, grid = reserved_track_hits(data, lef, args.layer, args.offset, args.spacing)
    tracks = reserved_tracks(data, args.layer, args.offset, args.spacing)
    on_layer = sum(1 for _, _, layer, _ in data.wires if layer == args.layer)

    lines = [f"Reserved {args.layer} tracks of {args.layout}", ""]
    lines.append(f"Reserved tracks:       {len(tracks)}, from x = {data.die[0] + args.offset:.3f} every {args.spacing} um")
    lines.append(f"Shapes on {args.layer}:          {on_layer} ({signal_wires} signal wires on all layers)")
    lines.append(f"Shapes within spacing of a reserved track: {len(hits)}")
    for net, special, kind, box, centre in hits[:50]:
        lines.append(f"  {'supply' if special else 'signal'} {net}: {kind} at x {box[0]:.3f} to {box[2]:.3f}, track {centre:.3f}")
    if grid:
        lines.append(f"{args.layer} routing grid has a track on a reserved position, such as x = {grid[0]:.3f}")
    failed = bool(hits or grid)
    lines += ["", "RESULT: " + ("FAIL" if failed else "PASS")]
    args.work.mkdir(parents=True, exist_ok=True)
    (args.work / f"{args.layout.stem}.m7.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(run_main(main))
