#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed database against the floorplan and scan plan
# ============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import fail, load_cells, need_file, run_main  # noqa: E402
from check_m7_tracks import TRACK_OFFSET, TRACK_SPACING, platform_lefs  # noqa: E402
from layout import box_area, export_database, load, overlaps, placed_box, reserved_track_hits  # noqa: E402

# ----------------------------------------------------------------------------
# Targets of the floorplan
# ----------------------------------------------------------------------------

UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 4.0
ASPECT_RATIO = 1.6
ASPECT_TOLERANCE = 0.1
MACRO_COUNTS = {"fakeram7_128x64": 8, "fakeregfile_128x64": 4}
MACRO_ORIENTS = {"N", "FN"}                    # R0 and MY
PIN_KEEPOUT_UM = 4.0
MIN_ROW_UM = 14.0
CENTRE_TOLERANCE = 0.10                        # of the edge length
CENTRED_EDGES = ("west", "east", "north")
MACRO_EDGE_UM = 10.0                           # a macro this near an edge shadows its pins
CHANNEL_MIN_UM = 10.0

# Interface ports, their edge and pin layer
EDGES = [
    ("west", "M4", [r"coef_.*"]),
    ("east", "M4", [r"recon_.*"]),
    ("north", "M5", [r"inter_.*"]),
    ("south", "M5", [r"reg_.*", r"clk", r"cfg_clk", r"rst_n", r"cfg_rst_n", r"scan_.*"]),
]
SUPPLY_LAYER = "M9"

# Flow settings, as the setup file sets them
SETTINGS = {"max_layer": "M7", "scan_chains": "16"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Verdicts:
    def __init__(self):
        self.lines = []
        self.failed = []

    def item(self, name, passed, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {name:<18} {detail}")
        if not passed:
            self.failed.append(name)


def read_settings(path):
    """Plain 'set NAME VALUE' lines of a Tcl setup file."""
    path = need_file(path, "flow settings")
    values = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*set\s+([\w()]+)\s+(\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}\"")
    if not values:
        fail(f"{path}: no settings read")
    return values


def edge_of(box, die):
    """The die edge that a pin box touches, or None."""
    x0, y0, x1, y1 = die
    touching = []
    if abs(box[0] - x0) < 1e-3:
        touching.append("west")
    if abs(box[2] - x1) < 1e-3:
        touching.append("east")
    if abs(box[1] - y0) < 1e-3:
        touching.append("south")
    if abs(box[3] - y1) < 1e-3:
        touching.append("north")
    return touching[0] if len(touching) == 1 else None


def pin_side(macro, orient):
    """The macro edge that holds its signal pins, after orientation."""
    rects = [box for pin, shapes in macro["pin_rects"].items()
             if macro["pins"].get(pin) in ("input", "output", "inout") and pin not in ("VDD", "VSS")
             for _, box in shapes]
    if not rects:
        fail("macro without signal pin shapes")
    width, height = macro["size"]
    left = min(box[0] for box in rects)
    right = width - max(box[2] for box in rects)
    bottom = min(box[1] for box in rects)
    top = height - max(box[3] for box in rects)
    side = min((left, "west"), (right, "east"), (bottom, "south"), (top, "north"))[1]
    if orient in ("FN", "S"):
        side = {"west": "east", "east": "west"}.get(side, side)
    if orient in ("FS", "S"):
        side = {"south": "north", "north": "south"}.get(side, side)
    if orient not in ("N", "FN", "S", "FS"):
        fail(f"macro orientation {orient} is not read")
    return side


def covered_share(strip, boxes):
    """Share of a strip's area under the union of boxes, on a fine grid."""
    x0, y0, x1, y1 = strip
    steps = 40
    inside = 0
    for i in range(steps):
        for j in range(steps):
            x = x0 + (i + 0.5) * (x1 - x0) / steps
            y = y0 + (j + 0.5) * (y1 - y0) / steps
            if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                inside += 1
    return inside / (steps * steps)


def main():
    parser = argparse.ArgumentParser(description="Hold the placed database and the flow's settings to the floorplan targets")
    parser.add_argument("layout", type=Path, nargs="?", default=Path("build/flow/3_place.odb"),
                        help="placed database (.odb), or a DEF with --netlist")
    parser.add_argument("--netlist", type=Path, help="netlist of a DEF, for the chain trace")
    parser.add_argument("--settings", type=Path, default=Path("flow/ipr/setup.tcl"))
    parser.add_argument("--cells", type=Path, default=Path("build/cells/cells.json"))
    parser.add_argument("--lef", type=Path, action="append", help="LEF files, technology first (default: the kit's)")
    parser.add_argument("--no-chains", action="store_true", help="leave the scan chains out (before stitching)")
    parser.add_argument("--work", type=Path, default=Path("build/checks/floorplan"))
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    # Inputs
    settings = read_settings(args.settings)
    cells = load_cells(args.cells)["cells"]
    if args.layout.suffix == ".odb":
        def_path, netlist = export_database(args.layout, args.work, args.work)
    elif args.layout.suffix == ".def":
        def_path, netlist = args.layout, args.netlist
    else:
        fail(f"{args.layout}: expected an .odb or a .def")
    data, lef = load(def_path, args.lef or platform_lefs())
    verdicts = Verdicts()

    # Outline and utilization
    x0, y0, x1, y1 = data.die
    width, height = x1 - x0, y1 - y0
    ratio = width / height
    verdicts.item("outline", abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE,
                  f"{width:.1f} x {height:.1f} um, {ratio:.2f}:1 (target {ASPECT_RATIO}:1 within {ASPECT_TOLERANCE})")
    if not data.rows:
        fail(f"{def_path} has no rows")
    core = (min(row["x"] for row in data.rows), min(row["y"] for row in data.rows),
            max(row["x"] + row["count_x"] * row["step_x"] for row in data.rows),
            max(row["y"] for row in data.rows) + lef_site_height(lef, data))
    used = 0.0
    macros = {}
    unknown = set()
    for name, component in data.components.items():
        master = lef.macros.get(component["master"])
        if master is None or master["size"] is None:
            unknown.add(component["master"])
            continue
        kind = (cells.get(component["master"]) or {}).get("kind")
        if master["class"] and master["class"].startswith("BLOCK"):
            macros[name] = component
        elif kind == "physical":
            continue
        used += master["size"][0] * master["size"][1]
    if unknown:
        fail(f"components of unknown size: {', '.join(sorted(unknown)[:5])}")
    utilization = 100.0 * used / box_area(core)
    verdicts.item("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                  f"{utilization:.1f}% of the {box_area(core):.0f} um2 core, cells and macros "
                  f"(target {UTILIZATION_PCT:g} within {UTILIZATION_TOLERANCE_PCT:g})")

    # Macros: count, orientation, place, keep-outs
    counts = {}
    for component in macros.values():
        counts[component["master"]] = counts.get(component["master"], 0) + 1
    verdicts.item("macro_count", counts == MACRO_COUNTS, f"{counts} (expected {MACRO_COUNTS})")
    bad_orient = sorted(f"{name} {component['orient']}" for name, component in macros.items()
                        if component["orient"] not in MACRO_ORIENTS)
    verdicts.item("macro_orient", not bad_orient and bool(macros),
                  "all R0 or MY" if not bad_orient else f"{len(bad_orient)} others: {', '.join(bad_orient[:4])}")
    unplaced = sorted(name for name, component in macros.items()
                      if component["status"] not in ("FIXED", "FIRM", "PLACED") or component["x"] is None)
    outside = []
    boxes = {}
    for name, component in macros.items():
        if name in unplaced:
            continue
        boxes[name] = placed_box(component, lef.macros[component["master"]])
        box = boxes[name]
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            outside.append(name)
    overlapping = sorted({first for first in boxes for second in boxes if first < second and overlaps(boxes[first], boxes[second])})
    verdicts.item("macro_place", not (unplaced or outside or overlapping),
                  f"{len(unplaced)} unplaced, {len(outside)} outside the core, {len(overlapping)} overlapping")
    keepouts = [box for blockage in data.blockages if blockage["kind"] == "placement" for box in blockage["boxes"]]
    bare = []
    for name, component in macros.items():
        if name not in boxes:
            continue
        box = boxes[name]
        side = pin_side(lef.macros[component["master"]], component["orient"])
        halo = component["halo"]
        if side == "west":
            strip = (box[0] - PIN_KEEPOUT_UM, box[1], box[0], box[3])
        elif side == "east":
            strip = (box[2], box[1], box[2] + PIN_KEEPOUT_UM, box[3])
        elif side == "south":
            strip = (box[0], box[1] - PIN_KEEPOUT_UM, box[2], box[1])
        else:
            strip = (box[0], box[3], box[2], box[3] + PIN_KEEPOUT_UM)
        guards = list(keepouts)
        if halo:
            guards.append((box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3]))
        guards += [other for other_name, other in boxes.items() if other_name != name]
        if covered_share(strip, guards) < 0.95:
            bare.append(f"{name} ({side})")
    verdicts.item("keepouts", not bare and bool(macros),
                  f"every macro's pin edge has {PIN_KEEPOUT_UM:g} um kept out" if not bare
                  else f"{len(bare)} pin edges without a keep-out: {', '.join(bare[:3])}")
    short = [row["name"] for row in data.rows if row["count_x"] * row["step_x"] < MIN_ROW_UM - 1e-3]
    verdicts.item("rows", not short, f"{len(data.rows)} rows, {len(short)} shorter than {MIN_ROW_UM:g} um")

    # Pins on their edges and layers
    misplaced = []
    centres = {}
    for port, pin in data.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            layers = {layer for layer, _ in pin["shapes"]}
            if layers != {SUPPLY_LAYER}:
                misplaced.append(f"{port} on {sorted(layers)}")
            continue
        plain = port.replace("\\", "")
        group = next(((edge, layer) for edge, layer, patterns in EDGES
                      if any(re.fullmatch(pattern, plain.split("[")[0]) for pattern in patterns)), None)
        if group is None:
            misplaced.append(f"{plain} belongs to no interface")
            continue
        if not pin["shapes"] or pin["status"] is None:
            misplaced.append(f"{plain} is not placed")
            continue
        for layer, box in pin["shapes"]:
            if layer != group[1] or edge_of(box, data.die) != group[0]:
                misplaced.append(f"{plain} on {layer} at the {edge_of(box, data.die) or 'inside'}, wants {group[1]} {group[0]}")
        layer, box = pin["shapes"][0]
        centres.setdefault(group[0], []).append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    verdicts.item("pin_sides", not misplaced,
                  f"{len(data.pins)} pins on their edges and layers" if not misplaced
                  else f"{len(misplaced)} misplaced: {'; '.join(misplaced[:3])}")
    off_centre = []
    for edge, points in centres.items():
        if edge not in CENTRED_EDGES:
            continue
        along = [x for x, _ in points] if edge in ("north", "south") else [y for _, y in points]
        length = width if edge in ("north", "south") else height
        middle = (x0 + x1) / 2 if edge in ("north", "south") else (y0 + y1) / 2
        centre = (min(along) + max(along)) / 2
        if abs(centre - middle) > CENTRE_TOLERANCE * length:
            off_centre.append(f"{edge} {centre - middle:+.1f} um")
    register_x = [(box[0] + box[2]) / 2 for port, pin in data.pins.items()
                  if port.replace("\\", "").startswith("reg_") and pin["shapes"] for _, box in pin["shapes"][:1]]
    if not register_x:
        off_centre.append("no register-port pin")
    elif max(register_x) > (x0 + x1) / 2:
        off_centre.append(f"register port reaches x {max(register_x):.1f} um, east of the middle")
    verdicts.item("pin_centres", not off_centre,
                  "west, east and north centred, register port south-west" if not off_centre else "; ".join(off_centre))

    # Pins clear of the macros along their edge, clk in a pin channel
    shadows = {"west": [], "east": [], "north": [], "south": []}
    for name, box in boxes.items():
        if box[0] - x0 <= MACRO_EDGE_UM:
            shadows["west"].append((box[1], box[3], name))
        if x1 - box[2] <= MACRO_EDGE_UM:
            shadows["east"].append((box[1], box[3], name))
        if box[1] - y0 <= MACRO_EDGE_UM:
            shadows["south"].append((box[0], box[2], name))
        if y1 - box[3] <= MACRO_EDGE_UM:
            shadows["north"].append((box[0], box[2], name))
    shadowed = []
    for port, pin in data.pins.items():
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        box = pin["shapes"][0][1]
        edge = edge_of(box, data.die)
        if edge is None:
            continue
        low, high = (box[0], box[2]) if edge in ("north", "south") else (box[1], box[3])
        for start, end, name in shadows[edge]:
            if high > start and low < end:
                shadowed.append(f"{port.replace(chr(92), '')} under {name}")
                break
    clock_pin = data.pins.get("clk")
    channel = None
    if clock_pin and clock_pin["shapes"]:
        box = clock_pin["shapes"][0][1]
        centre = (box[0] + box[2]) / 2
        spans = sorted(shadows["south"])
        for (_, west_end, _), (east_start, _, _) in zip(spans, spans[1:]):
            if east_start - west_end >= CHANNEL_MIN_UM and west_end < centre < east_start:
                channel = (west_end, east_start)
        if channel is None:
            shadowed.append(f"clk at x {centre:.1f} um is not in a pin channel of the south macros")
    else:
        shadowed.append("clk has no pin")
    verdicts.item("pins_clear", not shadowed,
                  f"no pin under a macro within {MACRO_EDGE_UM:g} um of its edge, clk in the channel "
                  f"{channel[0]:.1f} to {channel[1]:.1f} um" if not shadowed
                  else f"{len(shadowed)}: {'; '.join(shadowed[:4])}")

    # Routing layers and the reserved M7 tracks
    wrong = []
    for key, wanted in SETTINGS.items():
        if settings.get(key) != wanted:
            wrong.append(f"{key} = {settings.get(key)} (wants {wanted})")
    for key in ("min_layer", "min_clock_layer"):
        if settings.get(key) not in LAYER_ORDER[:7]:
            wrong.append(f"{key} = {settings.get(key)} (wants M1 to M7)")
    for edge, layer, _ in EDGES:
        if settings.get(f"pin_layer({edge})") != layer:
            wrong.append(f"pin_layer({edge}) = {settings.get(f'pin_layer({edge})')} (wants {layer})")
    lockup = settings.get("lockup_latch")
    if not lockup or (cells.get(lockup) or {}).get("kind") != "latch" or cells[lockup]["removed"]:
        wrong.append(f"lockup_latch = {lockup} is not an approved latch")
    verdicts.item("settings", not wrong, "routing on M1 to M7, pin layers, 16 chains, lockup latch" if not wrong
                  else "; ".join(wrong))
    high = [f"{net} on {layer}" for net, special, layer, _ in data.wires
            if not special and layer in ("M8", "M9")]
    verdicts.item("supply_layers", not high, "M8 and M9 hold supplies only" if not high else f"{len(high)} signal wires: {high[0]}")
    hits, grid = reserved_track_hits(data, lef, "M7", TRACK_OFFSET, TRACK_SPACING)
    m7_tracks = [track for track in data.tracks if track["axis"] == "X" and "M7" in track["layers"]]
    detail = f"{len(m7_tracks)} M7 track patterns, none on a reserved track; no shape within spacing of one"
    if grid or not m7_tracks:
        detail = f"M7 routing grid has a track on a reserved position (x = {grid[0]:.3f})" if grid else "no M7 tracks"
    elif hits:
        net, special, kind, box, centre = hits[0]
        detail = f"{len(hits)} shapes within spacing of a reserved track, such as {net} {kind} at x {box[0]:.3f} to {box[2]:.3f} (track {centre:.3f})"
    verdicts.item("m7_reserved", not (hits or grid) and bool(m7_tracks), detail)

    # Scan chains
    if args.no_chains:
        verdicts.lines.append("SKIP  chains             left out on request (before stitching)")
    else:
        if netlist is None:
            fail("a DEF needs --netlist for the chain trace, or --no-chains")
        command = [sys.executable, str(Path(__file__).with_name("scan_chains.py")), str(netlist),
                   "--cells", str(args.cells), "--work", str(args.work)]
        traced = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1800)
        (args.work / "chains.log").write_text(traced.stdout)
        if traced.returncode not in (0, 1):
            fail(f"chain trace failed:\n{traced.stdout[-2000:]}")
        problems = [line[len("problem: "):] for line in traced.stdout.splitlines() if line.startswith("problem: ")]
        verdicts.item("chains", traced.returncode == 0,
                      "16 chains, nearly equal, synchronizers off, chain 15 with its lockup latch" if traced.returncode == 0
                      else f"{len(problems)} problems: {'; '.join(problems[:2])}")

    lines = [f"Floorplan check of {args.layout}", ""] + verdicts.lines
    lines += ["", "RESULT: " + ("FAIL (" + ", ".join(verdicts.failed) + ")" if verdicts.failed else "PASS")]
    (args.work / f"{args.layout.stem}.floorplan.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if verdicts.failed else 0


def lef_site_height(lef, data):
    """Height of the rows' site, from the standard cells of the LEF."""
    heights = {round(macro["size"][1], 4) for macro in lef.macros.values()
               if macro["size"] and macro["class"] == "CORE"}
    if len(heights) != 1:
        fail(f"cannot tell the row height from the LEF: {sorted(heights)[:4]}")
    return heights.pop()


if __name__ == "__main__":
    sys.exit(run_main(main))
