#!/usr/bin/env python3
# ============================================================================
# cell_report.py : removed and clock-net cells in a netlist
# ============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import kit_platform, load_cells, run_main  # noqa: E402
from netlist import CellKinds, read_design, trace_clock_nets  # noqa: E402

MACROS = ("fakeram7_128x64", "fakeregfile_128x64")


def main():
    parser = argparse.ArgumentParser(description="Report removed cells and SLVT clock-net cells")
    parser.add_argument("design", type=Path, help="Verilog netlist (.v) or database (.odb)")
    parser.add_argument("--cells", type=Path, default=Path("build/cells/cells.json"))
    parser.add_argument("--macro-lef", type=Path, action="append", help="LEF of each macro (default: the kit's fakerams)")
    parser.add_argument("--clock-ports", nargs="+", default=["clk", "cfg_clk"])
    parser.add_argument("--top", help="top module (default: the one that no other instantiates)")
    parser.add_argument("--work", type=Path, default=Path("build/checks/cells"))
    parser.add_argument("--report", type=Path, help="report file (default: WORK/NAME.cells.rpt)")
    args = parser.parse_args()

    table = load_cells(args.cells)
    macro_lefs = args.macro_lef or [kit_platform() / "lef" / f"{name}.lef" for name in MACROS]
    kinds = CellKinds(table, macro_lefs)
    design = read_design(args.design, args.top, args.work)
    cells = table["cells"]

    # Cells by their standing in the approved set
    counts = design.cells_used()
    removed, unknown, untimed = {}, {}, {}
    for cell, count in counts.items():
        if cell in kinds.macros:
            continue
        entry = cells.get(cell)
        if entry is None:
            unknown[cell] = count
        elif entry["removed"]:
            removed[cell] = count
        elif entry["kind"] == "no_timing":
            untimed[cell] = count

    # Cells that drive the clock trees
    clock_nets, tree_cells = trace_clock_nets(design, kinds, args.clock_ports)
    slvt_clock = sorted(name for name in tree_cells
                        if cells.get(design.instances[name]["cell"], {}).get("vt") == "SLVT"
                        and kinds.kind(design.instances[name]["cell"]) in ("buffer", "inverter"))
    other_clock = sorted(name for name in tree_cells
                         if cells.get(design.instances[name]["cell"], {}).get("vt") == "RVT")

    lines = [f"Cell report of {args.design}", ""]
    lines.append(f"Instances:            {len(design.instances)}")
    lines.append(f"Distinct cells:       {len(counts)}")
    lines.append(f"Clock nets:           {len(clock_nets)}")
    lines.append(f"Clock-tree cells:     {len(tree_cells)}")
    lines.append("")
    for title, found in (("Removed cells used", removed), ("Cells outside the kit's list", unknown),
                         ("Cells without a timing view", untimed)):
        lines.append(f"{title}: {sum(found.values())}")
        for cell in sorted(found):
            lines.append(f"  {cell:<32} {found[cell]:>6}  {cells.get(cell, {}).get('removed') or ''}")
    lines.append(f"SLVT buffers and inverters on clock nets: {len(slvt_clock)}")
    for name in slvt_clock:
        lines.append(f"  {name:<48} {design.instances[name]['cell']}")
    if other_clock:
        lines.append(f"RVT cells on clock nets (allowed, LVT planned): {len(other_clock)}")

    bad = sum(removed.values()) + sum(unknown.values()) + sum(untimed.values()) + len(slvt_clock)
    lines += ["", "RESULT: " + ("FAIL" if bad else "PASS")]
    report = args.report or args.work / f"{args.design.stem}.cells.rpt"
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(run_main(main))
