# ============================================================================
# layout.py : LEF and DEF reading for the layout checks
# ============================================================================

import math
import re
from pathlib import Path

from check_common import fail, need_file

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def lef_tokens(path):
    path = need_file(path, "LEF")
    try:
        text = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"unreadable LEF {path}: {error}")
    text = re.sub(r"#[^\n]*", " ", text)
    return text.split()


class Lef:
    """Layers, vias and macros of one or more LEF files."""

    def __init__(self):
        self.layers = {}      # name to {"type", "direction", "width", "pitch"}
        self.vias = {}        # name to {layer: [rects]}
        self.macros = {}      # name to {"class", "size", "pins": {pin: direction}}

    def read(self, path):
        words = lef_tokens(path)
        index = 0
        count = len(words)
        while index < count:
            word = words[index]
            if word == "LAYER" and index + 1 < count:
                index = self._layer(words, index + 1)
            elif word == "VIA" and index + 1 < count:
                index = self._via(words, index + 1)
            elif word == "MACRO" and index + 1 < count:
                index = self._macro(words, index + 1, path)
            elif word in ("VIARULE", "SITE", "NONDEFAULTRULE", "PROPERTYDEFINITIONS") and index + 1 < count:
                name = words[index] if word == "PROPERTYDEFINITIONS" else words[index + 1]
                index += 1
                while index + 1 < count and not (words[index] == "END" and words[index + 1] == name):
                    index += 1
                index += 2
            else:
                index += 1
        return self

    def _layer(self, words, index):
        name = words[index]
        layer = self.layers.setdefault(name, {"type": None, "direction": None, "width": None, "pitch": None,
                                              "spacing": None})
        index += 1
        while index < len(words) and not (words[index] == "END" and words[index + 1] == name):
            word = words[index]
            if word == "TYPE":
                layer["type"] = words[index + 1]
            elif word == "DIRECTION":
                layer["direction"] = words[index + 1]
            elif word == "WIDTH" and layer["width"] is None and index + 2 < len(words) and words[index + 2] == ";":
                layer["width"] = float(words[index + 1])
            elif word == "SPACING" and layer["spacing"] is None and index + 2 < len(words) and words[index + 2] == ";":
                layer["spacing"] = float(words[index + 1])
            elif word == "PITCH" and layer["pitch"] is None:
                layer["pitch"] = float(words[index + 1])
            index += 1
        return index + 2

    def _via(self, words, index):
        name = words[index]
        via = self.vias.setdefault(name, {})
        layer = None
        index += 1
        while index < len(words) and not (words[index] == "END" and words[index + 1] == name):
            if words[index] == "LAYER":
                layer = words[index + 1]
                via.setdefault(layer, [])
            elif words[index] == "RECT" and layer:
                via[layer].append(tuple(float(value) for value in words[index + 1:index + 5]))
            index += 1
        return index + 2

    def _macro(self, words, index, path):
        name = words[index]
        macro = {"class": None, "size": None, "pins": {}, "pin_rects": {}, "file": str(path)}
        self.macros[name] = macro
        index += 1
        pin = None
        in_obs = False
        layer = None
        while index < len(words):
            word = words[index]
            if word == "END" and index + 1 < len(words) and words[index + 1] == name:
                return index + 2
            if word == "CLASS" and macro["class"] is None:
                end = words.index(";", index)
                macro["class"] = " ".join(words[index + 1:end])
            elif word == "SIZE":
                macro["size"] = (float(words[index + 1]), float(words[index + 3]))
            elif word == "PIN" and not in_obs:
                pin = words[index + 1]
                macro["pins"][pin] = None
                macro["pin_rects"][pin] = []
            elif word == "OBS":
                in_obs = True
            elif word == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[index + 1].lower()
            elif word == "LAYER" and pin is not None:
                layer = words[index + 1]
            elif word == "RECT" and pin is not None and layer is not None:
                values = [value for value in words[index + 1:index + 6] if value not in (";", "MASK")]
                macro["pin_rects"][pin].append((layer, tuple(float(value) for value in values[:4])))
            elif word == "END" and pin is not None and index + 1 < len(words) and words[index + 1] == pin:
                pin = None
                layer = None
            index += 1
        fail(f"{path}: MACRO {name} has no END")


def read_lefs(paths):
    lef = Lef()
    for path in paths:
        lef.read(path)
    return lef


class Def:
    """The parts of a DEF that the layout checks read."""

    def __init__(self):
        self.units = None
        self.design = None
        self.die = None
        self.rows = []          # {"name", "site", "x", "y", "orient", "count_x", "count_y", "step_x", "step_y"}
        self.tracks = []        # {"axis", "start", "count", "step", "layers"}
        self.components = {}    # name to {"master", "status", "x", "y", "orient", "halo"}
        self.pins = {}          # name to {"net", "direction", "use", "shapes": [(layer, box)], "status", "x", "y", "orient"}
        self.blockages = []     # {"kind": "placement"|"routing", "layer", "box", "soft"}
        self.vias = {}          # via name to {layer: [rects]} defined in the DEF
        self.wires = []         # (net, special, layer, box) of M-layer shapes, vias placed as rects too
        self.via_uses = []      # (net, special, via name, x, y)
        self.nets = {}          # name to [(component or PIN, pin)]
        self.layer_widths = {}  # routing layer to its default width, from the LEF

    def scale(self, value):
        return float(value) / self.units


def def_tokens(path):
    path = need_file(path, "DEF")
    try:
        text = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"unreadable DEF {path}: {error}")
    text = re.sub(r"(?m)^\s*#[^\n]*", " ", text)
    return re.findall(r'"[^"]*"|\(|\)|;|[^\s();]+', text)


def read_def(path, keep_wires=True, layer_widths=None):
    words = def_tokens(path)
    data = Def()
    data.layer_widths = layer_widths or {}
    index = 0
    count = len(words)

    def statement(start):
        end = start
        while end < count and words[end] != ";":
            end += 1
        if end >= count:
            fail(f"{path}: statement without ';' near {' '.join(words[start:start + 8])}")
        return words[start:end], end + 1

    def points(tokens):
        values = []
        position = 0
        while position < len(tokens):
            if tokens[position] == "(":
                close = tokens.index(")", position)
                values.append(tokens[position + 1:close])
                position = close + 1
            else:
                position += 1
        return values

    def section_end(index, name):
        return words[index] == "END" and index + 1 < count and words[index + 1] == name

    while index < count:
        word = words[index]
        if word == "UNITS":
            tokens, index = statement(index)
            data.units = float(tokens[3])
        elif word == "DESIGN" and data.design is None:
            tokens, index = statement(index)
            data.design = tokens[1]
        elif word == "DIEAREA":
            tokens, index = statement(index)
            corners = [(data.scale(x), data.scale(y)) for x, y in points(tokens)]
            if len(corners) == 2:
                (x1, y1), (x2, y2) = corners
            elif len(corners) >= 4:
                x1 = min(x for x, _ in corners)
                y1 = min(y for _, y in corners)
                x2 = max(x for x, _ in corners)
                y2 = max(y for _, y in corners)
            else:
                fail(f"{path}: DIEAREA has {len(corners)} points")
            data.die = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        elif word == "ROW":
            tokens, index = statement(index)
            row = {"name": tokens[1], "site": tokens[2], "x": data.scale(tokens[3]), "y": data.scale(tokens[4]),
                   "orient": tokens[5], "count_x": 1, "count_y": 1, "step_x": 0.0, "step_y": 0.0}
            if "DO" in tokens:
                at = tokens.index("DO")
                row["count_x"] = int(tokens[at + 1])
                row["count_y"] = int(tokens[at + 3])
            if "STEP" in tokens:
                at = tokens.index("STEP")
                row["step_x"] = data.scale(tokens[at + 1])
                row["step_y"] = data.scale(tokens[at + 2])
            data.rows.append(row)
        elif word == "TRACKS":
            tokens, index = statement(index)
            at = tokens.index("LAYER")
            data.tracks.append({"axis": tokens[1], "start": data.scale(tokens[2]), "count": int(tokens[4]),
                                "step": data.scale(tokens[6]), "layers": tokens[at + 1:]})
        elif word == "VIAS" and words[index + 1] != "END":
            index = _vias(data, words, index, path)
        elif word == "COMPONENTS":
            tokens, index = statement(index)
            while not section_end(index, "COMPONENTS"):
                tokens, index = statement(index)
                _component(data, tokens, path)
            index += 2
        elif word == "PINS":
            tokens, index = statement(index)
            while not section_end(index, "PINS"):
                tokens, index = statement(index)
                _pin(data, tokens, path)
            index += 2
        elif word == "BLOCKAGES":
            tokens, index = statement(index)
            while not section_end(index, "BLOCKAGES"):
                tokens, index = statement(index)
                _blockage(data, tokens)
            index += 2
        elif word in ("NETS", "SPECIALNETS"):
            special = word == "SPECIALNETS"
            tokens, index = statement(index)
            while not section_end(index, word):
                tokens, index = statement(index)
                _net(data, tokens, special, keep_wires, path)
            index += 2
        elif word in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "PROPERTYDEFINITIONS", "GCELLGRID",
                      "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS", "STYLES", "TECHNOLOGY", "HISTORY",
                      "SCANCHAINS", "COMPONENTMASKSHIFT"):
            if word in ("PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS", "STYLES",
                        "SCANCHAINS"):
                while index < count and not section_end(index, word):
                    index += 1
                index += 2
            else:
                _, index = statement(index)
        elif word == "END" and index + 1 < count and words[index + 1] == "DESIGN":
            break
        else:
            fail(f"{path}: unexpected DEF statement {word!r}")
    if data.units is None or data.die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    return data


def _vias(data, words, index, path):
    index += 3
    while not (words[index] == "END" and words[index + 1] == "VIAS"):
        start = index
        while words[index] != ";":
            index += 1
        tokens = words[start:index]
        index += 1
        name = tokens[1]
        via = data.vias.setdefault(name, {"rects": {}, "rule": None})
        position = 2
        while position < len(tokens):
            if tokens[position] == "+" and tokens[position + 1] == "RECT":
                layer = tokens[position + 2]
                values = [value for value in tokens[position + 3:position + 11] if value not in "()"]
                via["rects"].setdefault(layer, []).append(tuple(data.scale(value) for value in values[:4]))
                position += 11
            elif tokens[position] == "+" and tokens[position + 1] == "VIARULE":
                via["rule"] = {}
                position += 3
            elif tokens[position] == "+" and via["rule"] is not None:
                key = tokens[position + 1]
                values = []
                position += 2
                while position < len(tokens) and tokens[position] != "+":
                    values.append(tokens[position])
                    position += 1
                via["rule"][key] = values
            else:
                position += 1
        if via["rule"] is not None:
            via["rects"] = _rule_via_rects(data, via["rule"], name, path)
    return index + 2


def _rule_via_rects(data, rule, name, path):
    try:
        cut_x, cut_y = (data.scale(value) for value in rule["CUTSIZE"])
        bottom, _, top = rule["LAYERS"]
        space_x, space_y = (data.scale(value) for value in rule["CUTSPACING"])
        enclosure = [data.scale(value) for value in rule["ENCLOSURE"]]
        rows, columns = (int(value) for value in rule.get("ROWCOL", ["1", "1"]))
    except (KeyError, ValueError) as error:
        fail(f"{path}: via {name} has an unreadable rule: {error}")
    origin = [data.scale(value) for value in rule.get("ORIGIN", ["0", "0"])]
    offset = [data.scale(value) for value in rule.get("OFFSET", ["0", "0", "0", "0"])]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    rects = {}
    for layer, (x_enclosure, y_enclosure), (x_shift, y_shift) in ((bottom, enclosure[0:2], offset[0:2]),
                                                                  (top, enclosure[2:4], offset[2:4])):
        x0 = origin[0] + x_shift
        y0 = origin[1] + y_shift
        rects[layer] = [(x0 - width / 2 - x_enclosure, y0 - height / 2 - y_enclosure,
                         x0 + width / 2 + x_enclosure, y0 + height / 2 + y_enclosure)]
    return rects


def _component(data, tokens, path):
    if tokens[0] != "-":
        fail(f"{path}: component statement without '-': {' '.join(tokens[:6])}")
    component = {"master": tokens[2], "status": "UNPLACED", "x": None, "y": None, "orient": None, "halo": None}
    position = 3
    while position < len(tokens):
        if tokens[position] == "+":
            key = tokens[position + 1]
            if key in ("PLACED", "FIXED", "COVER"):
                component["status"] = key
                component["x"] = data.scale(tokens[position + 3])
                component["y"] = data.scale(tokens[position + 4])
                component["orient"] = tokens[position + 6]
                position += 7
                continue
            if key == "UNPLACED":
                component["status"] = key
            if key == "HALO":
                offset = position + 2
                soft = tokens[offset] == "SOFT"
                if soft:
                    offset += 1
                component["halo"] = [data.scale(value) for value in tokens[offset:offset + 4]] + [soft]
        position += 1
    data.components[tokens[1]] = component


def _pin(data, tokens, path):
    pin = {"net": None, "direction": None, "use": None, "shapes": [], "status": None, "x": 0.0, "y": 0.0, "orient": "N"}
    name = tokens[1]
    layer_shapes = []
    position = 2
    while position < len(tokens):
        if tokens[position] != "+":
            position += 1
            continue
        key = tokens[position + 1]
        if key == "NET":
            pin["net"] = tokens[position + 2]
        elif key == "DIRECTION":
            pin["direction"] = tokens[position + 2].lower()
        elif key == "USE":
            pin["use"] = tokens[position + 2]
        elif key == "LAYER":
            layer = tokens[position + 2]
            values = [value for value in tokens[position + 3:] if value not in "()"]
            if values and values[0] == "MASK":
                values = values[2:]
            if values and values[0] in ("SPACING", "DESIGNRULEWIDTH"):
                values = values[2:]
            layer_shapes.append((layer, tuple(data.scale(value) for value in values[:4])))
        elif key in ("PLACED", "FIXED", "COVER"):
            pin["status"] = key
            pin["x"] = data.scale(tokens[position + 3])
            pin["y"] = data.scale(tokens[position + 4])
            pin["orient"] = tokens[position + 6]
        position += 2
    for layer, (x1, y1, x2, y2) in layer_shapes:
        pin["shapes"].append((layer, _orient_box((x1, y1, x2, y2), pin["orient"], pin["x"], pin["y"])))
    data.pins[name] = pin


def _orient_box(box, orient, x, y):
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    turned = []
    for px, py in corners:
        if orient == "N":
            qx, qy = px, py
        elif orient == "S":
            qx, qy = -px, -py
        elif orient == "E":
            qx, qy = py, -px
        elif orient == "W":
            qx, qy = -py, px
        elif orient == "FN":
            qx, qy = -px, py
        elif orient == "FS":
            qx, qy = px, -py
        elif orient == "FE":
            qx, qy = py, px
        else:
            qx, qy = -py, -px
        turned.append((qx + x, qy + y))
    (ax, ay), (bx, by) = turned
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def _blockage(data, tokens):
    kind = tokens[1]
    blockage = {"kind": "routing" if kind == "LAYER" else "placement", "layer": None, "boxes": [], "soft": False}
    if kind == "LAYER":
        blockage["layer"] = tokens[2]
    if "SOFT" in tokens or "PARTIAL" in tokens:
        blockage["soft"] = True
    position = 0
    while position < len(tokens):
        if tokens[position] == "RECT":
            values = [value for value in tokens[position + 1:position + 9] if value not in "()"]
            if len(values) != 4:
                fail(f"blockage with an unreadable RECT: {' '.join(tokens[:12])}")
            x1, y1, x2, y2 = (data.scale(value) for value in values)
            blockage["boxes"].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            position += 9
        else:
            position += 1
    data.blockages.append(blockage)


def _net(data, tokens, special, keep_wires, path):
    name = tokens[1]
    connections = data.nets.setdefault(name, [])
    position = 2
    while position < len(tokens) and tokens[position] == "(":
        connections.append((tokens[position + 1], tokens[position + 2]))
        position += 4
    if not keep_wires:
        return
    while position < len(tokens):
        if tokens[position] == "+" and tokens[position + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            position = _route(data, name, special, tokens, position + 2, path)
        elif tokens[position] == "+" and tokens[position + 1] == "RECT" and special:
            layer = tokens[position + 2]
            values = [value for value in tokens[position + 3:position + 11] if value not in "()"]
            x1, y1, x2, y2 = (data.scale(value) for value in values[:4])
            data.wires.append((name, special, layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            position += 9
        elif tokens[position] == "+" and tokens[position + 1] == "POLYGON" and special:
            layer = tokens[position + 2]
            position += 3
            corners = []
            while position < len(tokens) and tokens[position] == "(":
                corners.append((data.scale(tokens[position + 1]), data.scale(tokens[position + 2])))
                position += 4
            xs = [x for x, _ in corners]
            ys = [y for _, y in corners]
            data.wires.append((name, special, layer, (min(xs), min(ys), max(xs), max(ys))))
        else:
            position += 1


def _route(data, net, special, tokens, position, path):
    """Read one routing statement with its NEW parts; return the position after it."""
    layer_widths = data.layer_widths
    while True:
        layer = tokens[position]
        position += 1
        width = None
        if special:
            width = data.scale(tokens[position])
            position += 1
        if width is None:
            width = layer_widths.get(layer)
            if width is None:
                fail(f"{path}: net {net} routes on {layer}, whose width is not known from the LEF")
        last = None
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                x = last[0] if values[0] == "*" else data.scale(values[0])
                y = last[1] if values[1] == "*" else data.scale(values[1])
                extension = width / 2
                if len(values) > 2:
                    extension = data.scale(values[2])
                if last is not None and (x, y) != (last[0], last[1]):
                    half = width / 2
                    if x == last[0]:
                        box = (x - half, min(y, last[1]) - max(extension, last[2]), x + half, max(y, last[1]) + max(extension, last[2]))
                    elif y == last[1]:
                        box = (min(x, last[0]) - max(extension, last[2]), y - half, max(x, last[0]) + max(extension, last[2]), y + half)
                    else:
                        fail(f"{path}: net {net} has a diagonal segment")
                    data.wires.append((net, special, layer, box))
                last = (x, y, extension)
                position = close + 1
            elif token == "RECT":
                values = [value for value in tokens[position + 1:position + 7] if value not in "()"]
                if last is None:
                    fail(f"{path}: net {net} has a RECT before any point")
                x1, y1, x2, y2 = (data.scale(value) for value in values[:4])
                data.wires.append((net, special, layer, (last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2)))
                position += 7
            elif token == "VIRTUAL":
                close = tokens.index(")", position)
                values = tokens[position + 2:close]
                x = last[0] if values[0] == "*" else data.scale(values[0])
                y = last[1] if values[1] == "*" else data.scale(values[1])
                last = (x, y, width / 2)
                position = close + 1
            elif token == "MASK":
                position += 2
            elif token in ("TAPER",):
                position += 1
            elif token in ("TAPERRULE", "STYLE"):
                position += 2
            elif token == "+" and position + 1 < len(tokens) and tokens[position + 1] in ("SHAPE", "MASK", "STYLE"):
                position += 3
            elif token in ("NEW", "+", ";"):
                break
            else:
                if last is None:
                    fail(f"{path}: net {net} places via {token} before any point")
                data.via_uses.append((net, special, token, last[0], last[1]))
                position += 1
                if position < len(tokens) and tokens[position] in ORIENTS:
                    position += 1
                if position < len(tokens) and tokens[position] == "DO":
                    fail(f"{path}: via arrays (DO) in net {net} are not read")
        if position < len(tokens) and tokens[position] == "NEW":
            position += 1
            continue
        return position


def via_rects(data, lef, name, layer):
    """Rectangles of a via on one layer, relative to its origin."""
    if name in data.vias:
        return data.vias[name]["rects"].get(layer, [])
    if name in lef.vias:
        return lef.vias[name].get(layer, [])
    fail(f"via {name} is defined neither in the DEF nor in the LEF")


def load(def_path, lef_paths, keep_wires=True):
    lef = read_lefs(lef_paths)
    routing = {name: layer["width"] for name, layer in lef.layers.items() if layer["type"] == "ROUTING"}
    if not routing:
        fail("the LEF files define no routing layer (give the technology LEF)")
    data = read_def(def_path, keep_wires, routing)
    return data, lef


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def box_area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def placed_box(component, macro):
    """The footprint of a placed component."""
    width, height = macro["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def export_database(odb, out_dir, log_dir, timeout=900):
    """Write a DEF and a Verilog netlist of an odb through openroad."""
    from check_common import run_tool
    odb = need_file(odb, "database")
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    def_path = out_dir / (odb.stem + ".def")
    verilog_path = out_dir / (odb.stem + ".v")
    for stale in (def_path, verilog_path):
        if stale.exists():
            stale.unlink()
    script = out_dir / (odb.stem + "_export.tcl")
    script.write_text(f"read_db {{{odb}}}\nwrite_def {{{def_path}}}\nwrite_verilog {{{verilog_path}}}\n")
    run_tool(["openroad", "-threads", "4", "-no_init", "-no_splash", "-exit", str(script)],
             Path(log_dir) / (odb.stem + "_export.log"), timeout)
    for made in (def_path, verilog_path):
        if not made.is_file():
            fail(f"openroad wrote no {made}")
    return def_path, verilog_path


def reserved_tracks(data, layer="M7", offset=0.016, spacing=0.192):
    """x positions of the reserved vertical tracks across the die."""
    x0, _, x1, _ = data.die
    first = x0 + offset
    count = int((x1 - first) / spacing) + 1
    return [first + index * spacing for index in range(count) if first + index * spacing <= x1]


def reserved_track_hits(data, lef, layer="M7", offset=0.016, spacing=0.192):
    """Shapes on the layer too close to a wire on a reserved track, and track-grid entries on one.

    A wire of the minimum width on the reserved track must keep the minimum
    spacing to every shape of the block, so the band is that wide each side.
    """
    if layer not in lef.layers or lef.layers[layer]["width"] is None or lef.layers[layer]["spacing"] is None:
        fail(f"layer {layer} or its width and spacing are not in the LEF")
    if (lef.layers[layer]["direction"] or "").upper() != "VERTICAL":
        fail(f"{layer} is not vertical in the LEF; the reserved tracks are vertical")
    half = lef.layers[layer]["width"] / 2 + lef.layers[layer]["spacing"]
    x0 = data.die[0] + offset

    def touches(left, right):
        # The nearest reserved centre to the shape, and whether its band overlaps the shape
        first = math.floor((left - half - x0) / spacing)
        last = math.ceil((right + half - x0) / spacing)
        for index in range(max(first, 0), last + 1):
            centre = x0 + index * spacing
            if centre - half < right - 1e-6 and left + 1e-6 < centre + half:
                return centre
        return None

    hits = []
    for net, special, shape_layer, box in data.wires:
        if shape_layer == layer:
            centre = touches(box[0], box[2])
            if centre is not None:
                hits.append((net, special, "wire", box, centre))
    for net, special, name, x, y in data.via_uses:
        for rect in via_rects(data, lef, name, layer):
            box = (x + rect[0], y + rect[1], x + rect[2], y + rect[3])
            centre = touches(box[0], box[2])
            if centre is not None:
                hits.append((net, special, f"via {name}", box, centre))
    for name, pin in data.pins.items():
        for shape_layer, box in pin["shapes"]:
            if shape_layer == layer:
                centre = touches(box[0], box[2])
                if centre is not None:
                    hits.append((name, True, "pin", box, centre))
    grid = []
    for track in data.tracks:
        if track["axis"] == "X" and layer in track["layers"]:
            for index in range(track["count"]):
                x = track["start"] + index * track["step"]
                if abs(((x - x0) / spacing) - round((x - x0) / spacing)) * spacing < 1e-4:
                    grid.append(x)
                    break
    return hits, grid
