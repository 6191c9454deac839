#!/usr/bin/env python3
# ============================================================================
# cell_list.py : yield-approved cell set from the installed kit
# ============================================================================

import argparse
import gzip
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import fail, kit_platform, run_main  # noqa: E402

VT_OF_FILE = {"LVT": "_L", "RVT": "_R", "SLVT": "_SL"}
VT_OF_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL"}

# Drive strength in the name: x1, x12f, x2p67DC, xp33
NAME_PATTERN = re.compile(
    r"^(?P<base>[A-Z][A-Za-z0-9]*?)x(?P<drive>p\d+|\d+(?:p\d+)?)(?P<tail>[A-Za-z]*)"
    r"_ASAP7_75t_(?P<vt>SL|L|R)$")
PHYSICAL_PATTERN = re.compile(r"^(?P<base>[A-Z][A-Z_]*?)_ASAP7_75t_(?P<vt>SL|L|R)$")
LIBERTY_NAME = re.compile(r"^asap7sc7p5t_(?P<family>\w+?)_(?P<vt>LVT|RVT|SLVT)_(?P<corner>SS|TT|FF)_nldm_\w+\.lib(\.gz)?$")

GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;")


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="strict")
    return open(path, "rt", errors="strict")


def read_liberty(path):
    """Cells of one Liberty file: pins, sequential groups and flags."""
    cells = {}
    depth = 0
    cell = None
    pin = None
    group = None
    bundle = None
    cell_depth = pin_depth = group_depth = bundle_depth = None
    try:
        with open_text(path) as stream:
            text = stream.read()
        # One statement a line, also where a file puts a group on one line
        text = text.replace("{", "{\n").replace("}", "\n}\n").replace(";", ";\n")
        for line in text.splitlines():
            opened = line.count("{")
            closed = line.count("}")
            header = GROUP.match(line) if opened else None
            if header:
                kind, name = header.group(1), header.group(2).strip()
                if kind == "cell" and depth == 1:
                    cell = {"pins": {}, "sequential": [], "flags": []}
                    cells[name] = cell
                    cell_depth = depth + 1
                elif cell is not None and depth == cell_depth:
                    if kind == "pin":
                        pin = {"direction": None, "function": None}
                        cell["pins"][name] = pin
                        pin_depth = depth + 1
                    elif kind == "bundle":
                        bundle = {"direction": None, "function": None}
                        bundle_depth = depth + 1
                    elif kind in ("ff", "ff_bank", "latch", "latch_bank", "statetable", "bus"):
                        group = {"kind": kind, "names": name}
                        cell["sequential"].append(group)
                        group_depth = depth + 1
                elif bundle is not None and depth == bundle_depth and kind == "pin":
                    pin = dict(bundle)
                    cell["pins"][name] = pin
                    pin_depth = depth + 1
            elif opened == 0 and cell is not None:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip().strip('"')
                    if pin is not None and depth == pin_depth:
                        if key in ("direction", "function", "state_function", "clock_gate_out_pin"):
                            pin[key] = value
                        if key == "clock":
                            pin["clock"] = value
                    elif bundle is not None and depth == bundle_depth:
                        if key in ("direction", "function"):
                            bundle[key] = value
                    elif group is not None and depth == group_depth:
                        group[key] = value
                    elif depth == cell_depth and key in ("clock_gating_integrated_cell", "dont_use", "is_filler"):
                        cell["flags"].append(f"{key}={value}")
            depth += opened - closed
            if pin is not None and depth < pin_depth:
                pin = None
            if group is not None and depth < group_depth:
                group = None
            if bundle is not None and depth < bundle_depth:
                bundle = None
            if cell is not None and depth < cell_depth:
                cell = None
            if depth < 0:
                fail(f"{path}: unbalanced braces")
    except (OSError, EOFError, UnicodeDecodeError, gzip.BadGzipFile) as error:
        fail(f"unreadable Liberty {path}: {error}")
    if depth != 0:
        fail(f"{path}: unbalanced braces at the end of the file")
    return cells


def read_lef_classes(path):
    """MACRO name to its CLASS words, from one LEF."""
    classes = {}
    macro = None
    try:
        text = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"unreadable LEF {path}: {error}")
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) >= 2:
            macro = words[1]
            classes[macro] = []
        elif macro and words[0] == "CLASS" and not classes[macro]:
            classes[macro] = [word for word in words[1:] if word != ";"]
        elif macro and words[0] == "END" and len(words) >= 2 and words[1] == macro:
            macro = None
    return classes


def classify(name, cell):
    """flop, scan_flop, latch, clock_gate, buffer, inverter or logic."""
    flags = " ".join(cell["flags"])
    kinds = {group["kind"] for group in cell["sequential"]}
    if "clock_gating_integrated_cell" in flags:
        return "clock_gate"
    if "bus" in kinds:
        fail(f"{name}: bus pins are not expected in a standard cell")
    if "ff" in kinds or "ff_bank" in kinds:
        if "SI" in cell["pins"] and "SE" in cell["pins"]:
            return "scan_flop"
        return "flop"
    if "latch" in kinds or "latch_bank" in kinds:
        return "latch"
    if "statetable" in kinds:
        fail(f"{name}: sequential cell with a state table only, class unknown")
    inputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "input"]
    outputs = [(pin, info) for pin, info in cell["pins"].items() if info["direction"] == "output"]
    if len(inputs) == 1 and len(outputs) == 1:
        function = (outputs[0][1]["function"] or "").replace(" ", "").strip("()")
        if function == inputs[0]:
            return "buffer"
        if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'"):
            return "inverter"
    return "logic"


def drive_of(text):
    if text.startswith("p"):
        return float("0." + text[1:])
    return float(text.replace("p", "."))


def derive(platform, corner):
    library_dir = platform / "lib" / "NLDM"
    lef_dir = platform / "lef"
    if not library_dir.is_dir():
        fail(f"missing Liberty folder {library_dir}")

    # Liberty of the three flavours at the judging corner
    libraries = []
    for path in sorted(library_dir.iterdir()):
        match = LIBERTY_NAME.match(path.name)
        if match and match.group("corner") == corner:
            libraries.append((path, match.group("vt")))
    if not libraries:
        fail(f"no {corner} Liberty of LVT, RVT or SLVT in {library_dir}")
    found_vts = {vt for _, vt in libraries}
    if found_vts != set(VT_OF_FILE):
        fail(f"{corner} Liberty found only for {sorted(found_vts)}")

    cells = {}
    for path, file_vt in libraries:
        read = read_liberty(path)
        if not read:
            fail(f"no cells found in {path}")
        for name, cell in read.items():
            if not name.endswith("_ASAP7_75t" + VT_OF_FILE[file_vt]):
                fail(f"{path.name}: cell {name} does not carry the file's {file_vt} suffix")
            if name in cells and cells[name]["pins"].keys() != cell["pins"].keys():
                fail(f"{name}: pins differ between Liberty files")
            cells.setdefault(name, cell)
            cells[name].setdefault("files", []).append(path.name)

    # Layout classes of the same flavours
    lef_classes = {}
    lef_files = sorted(lef_dir.glob("asap7sc7p5t_*.lef"))
    lef_files = [path for path in lef_files if "_SRAM_" not in path.name]
    if not lef_files:
        fail(f"no standard-cell LEF in {lef_dir}")
    for path in lef_files:
        classes = read_lef_classes(path)
        if not classes:
            fail(f"no MACRO found in {path}")
        lef_classes.update(classes)

    table = {}
    for name in sorted(set(cells) | set(lef_classes)):
        entry = {"vt": None, "drive": None, "kind": None, "removed": None, "lef_class": None, "pins": {}}
        lef_class = lef_classes.get(name)
        if lef_class is not None:
            entry["lef_class"] = " ".join(lef_class)
        physical = lef_class is not None and len(lef_class) > 1 and lef_class[1] in PHYSICAL_CLASSES

        match = NAME_PATTERN.match(name)
        plain = PHYSICAL_PATTERN.match(name)
        if match:
            entry["vt"] = VT_OF_SUFFIX[match.group("vt")]
            entry["drive"] = drive_of(match.group("drive"))
            if ("xp" in name) != (entry["drive"] < 1):
                fail(f"{name}: drive {entry['drive']} disagrees with its name")
        elif plain and physical:
            entry["vt"] = VT_OF_SUFFIX[plain.group("vt")]
        else:
            fail(f"unexpected cell name pattern: {name}")

        if physical:
            if name in cells:
                fail(f"{name}: physical-only cell with a Liberty view")
            entry["kind"] = "physical"
            table[name] = entry
            continue
        if name not in cells:
            if lef_class is None or lef_class[0] != "CORE":
                fail(f"{name}: LEF class {lef_class} is not expected")
            entry["kind"] = "no_timing"
            table[name] = entry
            continue
        if lef_class is None:
            fail(f"{name}: Liberty cell without a LEF macro")

        cell = cells[name]
        entry["kind"] = classify(name, cell)
        entry["pins"] = {pin: {key: value for key, value in info.items() if value is not None}
                         for pin, info in cell["pins"].items() if info["direction"] in ("input", "output")}
        for group in cell["sequential"]:
            entry.setdefault("sequential", []).append(group)

        # The fab's rule
        if entry["drive"] < 1:
            entry["removed"] = "below 1x drive"
        elif entry["vt"] == "SLVT" and entry["kind"] in ("flop", "scan_flop", "latch", "clock_gate"):
            entry["removed"] = f"SLVT {entry['kind'].replace('_', ' ')}"
        table[name] = entry
    return table


def write_outputs(table, out_dir, corner, platform):
    out_dir.mkdir(parents=True, exist_ok=True)
    removed = sorted(name for name, entry in table.items() if entry["removed"])
    allowed = sorted(name for name, entry in table.items()
                     if not entry["removed"] and entry["kind"] not in ("physical", "no_timing"))
    untimed = sorted(name for name, entry in table.items() if entry["kind"] == "no_timing")
    physical = sorted(name for name, entry in table.items() if entry["kind"] == "physical")
    clock = sorted(name for name in allowed
                   if table[name]["vt"] == "LVT" and table[name]["kind"] in ("buffer", "inverter"))
    if not allowed or not clock:
        fail("the rule leaves no usable cell or no clock buffer")

    (out_dir / "dont_use.txt").write_text("".join(f"{name}\n" for name in removed))
    (out_dir / "allowed.txt").write_text("".join(f"{name}\n" for name in allowed))
    (out_dir / "clock_cells.txt").write_text("".join(f"{name}\n" for name in clock))
    (out_dir / "physical.txt").write_text("".join(f"{name}\n" for name in physical))
    (out_dir / "cells.json").write_text(json.dumps(
        {"platform": str(platform), "corner": corner, "cells": table}, indent=1, sort_keys=True))

    lines = ["Yield-approved cell list", "", f"Kit:     {platform}", f"Corner:  {corner}", ""]
    lines.append(f"{'Vt':<6} {'allowed':>8} {'removed':>8} {'physical':>9} {'untimed':>8}")
    for vt in ("LVT", "RVT", "SLVT"):
        count = {key: 0 for key in ("allowed", "removed", "physical", "no_timing")}
        for name, entry in table.items():
            if entry["vt"] != vt:
                continue
            if entry["kind"] in ("physical", "no_timing"):
                count[entry["kind"]] += 1
            elif entry["removed"]:
                count["removed"] += 1
            else:
                count["allowed"] += 1
        lines.append(f"{vt:<6} {count['allowed']:>8} {count['removed']:>8} {count['physical']:>9} {count['no_timing']:>8}")
    lines += ["", f"Clock-net cells: {len(clock)} (LVT buffers and inverters)"]
    lines += ["", "Layout without a Liberty view, offered to no tool:"]
    lines += [f"  {name}" for name in untimed]
    lines += ["", "Removed cells:"]
    for name in removed:
        lines.append(f"  {name:<32} {table[name]['removed']}")
    (out_dir / "cell_list.rpt").write_text("\n".join(lines) + "\n")
    return len(allowed), len(removed), len(clock)


def main():
    parser = argparse.ArgumentParser(description="Derive the yield-approved cell set")
    parser.add_argument("--platform", type=Path, help="ASAP7 platform folder (default: $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--corner", default="SS", choices=("SS", "TT", "FF"))
    parser.add_argument("--out", type=Path, default=Path("build/cells"))
    args = parser.parse_args()
    platform = args.platform or kit_platform()
    if not platform.is_dir():
        fail(f"missing platform folder {platform}")
    table = derive(platform, args.corner)
    allowed, removed, clock = write_outputs(table, args.out, args.corner, platform)
    print(f"cells: {allowed} allowed, {removed} removed, {clock} for clock nets; lists in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(run_main(main))
