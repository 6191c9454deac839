#!/usr/bin/env python3
# ============================================================================
# check_abstract.py : LEF abstract against the layout's pins and M7 tracks
# ============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import fail, kit_platform, need_file, run_main  # noqa: E402
from check_m7_tracks import TRACK_OFFSET, TRACK_SPACING  # noqa: E402
from layout import read_lefs  # noqa: E402

OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
TOLERANCE = 1e-4

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------


class Abstract:
    def __init__(self):
        self.name = None
        self.size = None
        self.pins = {}          # name to {"direction", "use", "shapes": [(layer, box)]}
        self.obstructions = {}  # layer to [box]


BLOCK_WORDS = {"MACRO", "PIN", "PORT", "OBS", "UNITS", "END"}


def lef_statements(path):
    """(line, words) of each statement. Block openers and closers stand alone on their line."""
    text = need_file(path, "LEF").read_text()
    statements = []
    words = []
    start = None
    for line_number, line in enumerate(text.splitlines(), 1):
        tokens = re.findall(r'"[^"]*"|;|[^\s;]+', line.split("#", 1)[0])
        if not tokens:
            continue
        if not words and tokens[0] in BLOCK_WORDS and ";" not in tokens:
            statements.append((line_number, tokens))
            continue
        for token in tokens:
            if start is None:
                start = line_number
            if token == ";":
                statements.append((start, words))
                words, start = [], None
            else:
                words.append(token)
    if words:
        fail(f"{path}:{start}: statement without ';': {' '.join(words)}")
    return statements


def number(value, path, line):
    try:
        return float(value)
    except ValueError:
        fail(f"{path}:{line}: expected a number, found {value!r}")


def rect(words, path, line):
    values = words[1:]
    if values[:1] == ["MASK"]:
        values = values[2:]
    if len(values) != 4:
        fail(f"{path}:{line}: cannot parse RECT {' '.join(words[1:])}")
    x0, y0, x1, y1 = (number(value, path, line) for value in values)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def read_abstract(path):
    """Every statement must be understood; anything else fails the check."""
    abstract = Abstract()
    context = ["top"]
    pin = None
    layer = None
    for line, words in lef_statements(path):
        key = words[0]
        where = context[-1]
        if key == "END":
            if where == "top" and words[1:] == ["LIBRARY"]:
                context.append("done")
                continue
            if len(words) == 1 and where in ("port", "obs"):
                context.pop()
                layer = None
                continue
            if len(words) == 2 and where == "units" and words[1] == "UNITS":
                context.pop()
                continue
            if len(words) == 2 and where == "pin" and words[1] == pin:
                context.pop()
                pin = None
                continue
            if len(words) == 2 and where == "macro" and words[1] == abstract.name:
                context.pop()
                continue
            fail(f"{path}:{line}: unexpected {' '.join(words)} in {where}")
        elif where == "top" and key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            continue
        elif where == "top" and key == "UNITS" and len(words) == 1:
            context.append("units")
        elif where == "units" and key == "DATABASE":
            continue
        elif where == "top" and key == "MACRO" and len(words) == 2:
            if abstract.name is not None:
                fail(f"{path}:{line}: a second MACRO {words[1]}")
            abstract.name = words[1]
            context.append("macro")
        elif where == "macro" and key in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
            continue
        elif where == "macro" and key == "ORIGIN":
            if [number(value, path, line) for value in words[1:3]] != [0.0, 0.0]:
                fail(f"{path}:{line}: ORIGIN {' '.join(words[1:])}, expected 0 0")
        elif where == "macro" and key == "SIZE" and len(words) == 4 and words[2] == "BY":
            abstract.size = (number(words[1], path, line), number(words[3], path, line))
        elif where == "macro" and key == "PIN" and len(words) == 2:
            pin = words[1]
            if pin in abstract.pins:
                fail(f"{path}:{line}: pin {pin} defined twice")
            abstract.pins[pin] = {"direction": None, "use": None, "shapes": []}
            context.append("pin")
        elif where == "pin" and key == "DIRECTION" and len(words) == 2:
            abstract.pins[pin]["direction"] = words[1]
        elif where == "pin" and key == "USE" and len(words) == 2:
            abstract.pins[pin]["use"] = words[1]
        elif where == "pin" and key == "SHAPE":
            continue
        elif where == "pin" and key == "PORT" and len(words) == 1:
            context.append("port")
        elif where == "macro" and key == "OBS" and len(words) == 1:
            context.append("obs")
        elif where in ("port", "obs") and key == "LAYER" and len(words) == 2:
            layer = words[1]
        elif where in ("port", "obs") and key == "RECT":
            if layer is None:
                fail(f"{path}:{line}: RECT before any LAYER")
            box = rect(words, path, line)
            if where == "port":
                abstract.pins[pin]["shapes"].append((layer, box))
            else:
                abstract.obstructions.setdefault(layer, []).append(box)
        else:
            fail(f"{path}:{line}: cannot parse '{' '.join(words)}' in {where}")
    if context != ["top", "done"]:
        fail(f"{path}: ends inside {context[-1]}, without END LIBRARY")
    if abstract.name is None or abstract.size is None:
        fail(f"{path}: no MACRO with a SIZE")
    if not abstract.pins:
        fail(f"{path}: no PIN")
    if not abstract.obstructions:
        fail(f"{path}: no OBS")
    return abstract


# ----------------------------------------------------------------------------
# DEF pins
# ----------------------------------------------------------------------------


def turn(box, orient, x, y):
    """A pin shape given against its placement point, in die coordinates."""
    maps = {
        "N": lambda px, py: (px, py), "S": lambda px, py: (-px, -py),
        "W": lambda px, py: (-py, px), "E": lambda px, py: (py, -px),
        "FN": lambda px, py: (-px, py), "FS": lambda px, py: (px, -py),
        "FW": lambda px, py: (py, px), "FE": lambda px, py: (-py, -px),
    }
    if orient not in maps:
        fail(f"unknown pin orientation {orient}")
    (ax, ay), (bx, by) = (maps[orient](box[0], box[1]), maps[orient](box[2], box[3]))
    return (min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)


def read_def_pins(path):
    """Die and pins of a DEF; the file is read only up to the end of its PINS section."""
    path = need_file(path, "DEF")
    units = die = declared = None
    pins = {}
    in_pins = False
    done = False
    statement = []
    start = None
    with path.open() as handle:
        for line_number, line in enumerate(handle, 1):
            if not in_pins:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    values = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                    if len(values) != 4:
                        fail(f"{path}:{line_number}: DIEAREA is not a rectangle")
                    die = values
                elif words[:1] == ["PINS"]:
                    declared = int(words[1])
                    in_pins = True
                continue
            if line.strip() == "END PINS":
                done = True
                break
            tokens = re.findall(r"\(|\)|;|[^\s();]+", line)
            if tokens and start is None:
                start = line_number
            statement += tokens
            if statement and statement[-1] == ";":
                name, pin = def_pin(statement[:-1], path, start)
                pins[name] = pin
                statement, start = [], None
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA before the pins")
    if not done:
        fail(f"{path}: no complete PINS section")
    if statement:
        fail(f"{path}:{start}: pin statement without ';'")
    if len(pins) != declared:
        fail(f"{path}: PINS declares {declared} pins, {len(pins)} read")
    scale = 1.0 / units
    die = tuple(value * scale for value in die)
    for pin in pins.values():
        shapes = []
        for layer, box, place in pin["shapes"]:
            if place is None:
                fail(f"{path}: pin {pin['name']} has a port without placement")
            x, y, orient = place
            shapes.append((layer, tuple(value * scale for value in turn(box, orient, x, y))))
        pin["shapes"] = shapes
    return die, pins


def def_pin(tokens, path, line):
    if len(tokens) < 2 or tokens[0] != "-":
        fail(f"{path}:{line}: cannot parse pin statement {' '.join(tokens[:6])}")
    name = tokens[1]
    pin = {"name": name, "direction": None, "use": None, "shapes": []}
    port = []
    index = 2

    def points(at, count):
        values = []
        for _ in range(count):
            if tokens[at:at + 1] != ["("] or tokens[at + 3:at + 4] != [")"]:
                fail(f"{path}:{line}: pin {name}: expected a point at {' '.join(tokens[at:at + 4])}")
            values += [number(tokens[at + 1], path, line), number(tokens[at + 2], path, line)]
            at += 4
        return values, at

    def close_port():
        placed = [item for item in port if item[0] == "place"]
        if len(placed) != 1:
            fail(f"{path}:{line}: pin {name}: a port needs one placement, has {len(placed)}")
        for kind, *item in port:
            if kind == "layer":
                pin["shapes"].append((item[0], item[1], placed[0][1]))

    while index < len(tokens):
        if tokens[index] != "+":
            fail(f"{path}:{line}: pin {name}: cannot parse at {' '.join(tokens[index:index + 4])}")
        key = tokens[index + 1] if index + 1 < len(tokens) else None
        index += 2
        if key in ("NET", "DIRECTION", "USE"):
            if key != "NET":
                pin[key.lower()] = tokens[index]
            index += 1
        elif key == "SPECIAL":
            continue
        elif key == "PORT":
            if port:
                close_port()
            port = []
        elif key == "LAYER":
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            (x0, y0, x1, y1), index = points(index, 2)
            port.append(("layer", layer, (x0, y0, x1, y1)))
        elif key in ("PLACED", "FIXED", "COVER"):
            (x, y), index = points(index, 1)
            port.append(("place", (x, y, tokens[index])))
            index += 1
        else:
            fail(f"{path}:{line}: pin {name}: cannot judge '+ {key}'")
    if not port:
        fail(f"{path}:{line}: pin {name} has no shape")
    close_port()
    return name, pin


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------


def reserved_centres(die, offset, spacing):
    first = die[0] + offset
    count = int(math.floor((die[2] - first) / spacing + TOLERANCE)) + 1
    return [first + index * spacing for index in range(count)]


def band_hits(box, centres, half):
    return [centre for centre in centres if centre - half < box[2] - TOLERANCE and box[0] + TOLERANCE < centre + half]


def open_spans(boxes, die):
    """x spans of the die that no full-height box covers."""
    covering = sorted((box[0], box[2]) for box in boxes
                      if box[1] <= die[1] + TOLERANCE and box[3] >= die[3] - TOLERANCE)
    spans = []
    x = die[0]
    for left, right in covering:
        if left > x + TOLERANCE:
            spans.append((x, left))
        x = max(x, right)
    if x < die[2] - TOLERANCE:
        spans.append((x, die[2]))
    return spans


def same_box(first, second):
    return all(abs(a - b) < TOLERANCE for a, b in zip(first, second))


def main():
    parser = argparse.ArgumentParser(description="Check a LEF abstract against the layout's pins and reserved tracks")
    parser.add_argument("lef", type=Path, help="abstract of the block")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="DEF of the final database")
    parser.add_argument("--tech-lef", type=Path, help="technology LEF (default: the kit's)")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--offset", type=float, default=TRACK_OFFSET)
    parser.add_argument("--spacing", type=float, default=TRACK_SPACING)
    parser.add_argument("--work", type=Path, default=Path("build/checks/abstract"))
    args = parser.parse_args()

    tech = read_lefs([args.tech_lef or kit_platform() / "lef" / "asap7_tech_1x_201209.lef"])
    layer = tech.layers.get(args.layer)
    if not layer or layer["width"] is None or layer["spacing"] is None:
        fail(f"layer {args.layer} or its width and spacing are not in the technology LEF")
    half = layer["width"] / 2 + layer["spacing"]

    abstract = read_abstract(args.lef)
    die, pins = read_def_pins(args.def_path)
    faults = []

    # Outline
    size = (die[2] - die[0], die[3] - die[1])
    if not same_box(abstract.size, size):
        faults.append(f"SIZE {abstract.size[0]:g} x {abstract.size[1]:g}, the die is {size[0]:g} x {size[1]:g}")

    # Reserved tracks
    centres = reserved_centres(die, args.offset, args.spacing)
    covered = set()
    for obstruction_layer in OBSTRUCTED:
        if obstruction_layer not in abstract.obstructions:
            faults.append(f"no obstruction on {obstruction_layer}")
    for box in abstract.obstructions.get(args.layer, []):
        for centre in band_hits(box, centres, half):
            covered.add(centre)
            faults.append(f"OBS on {args.layer} {box[0]:.3f} to {box[2]:.3f} covers the track at x = {centre:.3f}")
    for name, pin in sorted(abstract.pins.items()):
        for shape_layer, box in pin["shapes"]:
            if shape_layer == args.layer:
                for centre in band_hits(box, centres, half):
                    covered.add(centre)
                    faults.append(f"pin {name} on {args.layer} covers the track at x = {centre:.3f}")
    for left, right in open_spans(abstract.obstructions.get(args.layer, []), die):
        if not any(centre - half - TOLERANCE <= left and right <= centre + half + TOLERANCE for centre in centres):
            faults.append(f"{args.layer} open from x = {left:.3f} to {right:.3f}, off the reserved tracks")

    # Pins
    missing = sorted(set(pins) - set(abstract.pins))
    extra = sorted(set(abstract.pins) - set(pins))
    faults += [f"pin {name} is missing from the abstract" for name in missing]
    faults += [f"pin {name} is not in the layout" for name in extra]
    for name in sorted(set(pins) & set(abstract.pins)):
        placed = pins[name]
        written = abstract.pins[name]
        if placed["direction"] and written["direction"] != placed["direction"]:
            faults.append(f"pin {name} is {written['direction']} in the abstract, {placed['direction']} in the layout")
        remaining = list(written["shapes"])
        for shape_layer, box in placed["shapes"]:
            match = next((shape for shape in remaining if shape[0] == shape_layer and same_box(shape[1], box)), None)
            if match is None:
                faults.append(f"pin {name} on {shape_layer} at {' '.join(f'{value:.3f}' for value in box)}"
                              " is not in the abstract")
            else:
                remaining.remove(match)
        for shape_layer, box in remaining:
            faults.append(f"pin {name} has a shape on {shape_layer} at {' '.join(f'{value:.3f}' for value in box)}"
                          " that the layout lacks")

    lines = [f"Abstract {args.lef} against {args.def_path}", ""]
    lines.append(f"Pins:              {len(abstract.pins)} in the abstract, {len(pins)} in the layout")
    lines.append(f"Obstructed layers: {' '.join(sorted(abstract.obstructions))}")
    lines.append(f"Reserved tracks:   {len(centres)} on {args.layer}, x = {centres[0]:.3f} every {args.spacing} um,"
                 f" open {2 * half:.3f} um wide")
    lines.append(f"Tracks covered:    {len(covered)}")
    lines.append(f"Faults:            {len(faults)}")
    lines += [f"  {fault}" for fault in faults[:100]]
    if len(faults) > 100:
        lines.append(f"  and {len(faults) - 100} more")
    lines += ["", "RESULT: " + ("FAIL" if faults else "PASS")]
    args.work.mkdir(parents=True, exist_ok=True)
    (args.work / f"{args.lef.stem}.abstract.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(run_main(main))
