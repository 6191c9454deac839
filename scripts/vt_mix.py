#!/usr/bin/env python3
# ============================================================================
# vt_mix.py : threshold-voltage mix of the placed cells
# ============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import fail, load_cells, run_main, vt_of  # noqa: E402
from netlist import read_design  # noqa: E402

# The card's leakage budget caps SLVT at this share of the cells.
SLVT_LIMIT_PCT = 35.0


def main():
    parser = argparse.ArgumentParser(description="Report the share of SLVT cells")
    parser.add_argument("design", type=Path, help="Verilog netlist (.v) or database (.odb)")
    parser.add_argument("--cells", type=Path, default=Path("build/cells/cells.json"))
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT, help="highest SLVT share in percent")
    parser.add_argument("--top")
    parser.add_argument("--work", type=Path, default=Path("build/checks/vt"))
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    cells = load_cells(args.cells)["cells"]
    design = read_design(args.design, args.top, args.work)

    # Physical-only cells and macros have no Vt share
    table = {}
    for instance in design.instances.values():
        cell = instance["cell"]
        entry = cells.get(cell)
        if entry is None:
            if vt_of(cell):
                fail(f"cell {cell} looks like a kit cell but is not in the cell table")
            continue
        if entry["kind"] == "physical":
            continue
        row = table.setdefault(entry["kind"], {"LVT": 0, "RVT": 0, "SLVT": 0})
        row[entry["vt"]] += 1
    total = sum(sum(row.values()) for row in table.values())
    if total == 0:
        fail(f"{args.design}: no standard cell found")
    by_vt = {vt: sum(row[vt] for row in table.values()) for vt in ("LVT", "RVT", "SLVT")}
    share = 100.0 * by_vt["SLVT"] / total

    lines = [f"Vt mix of {args.design}", ""]
    lines.append(f"{'Class':<12} {'LVT':>8} {'RVT':>8} {'SLVT':>8}")
    for kind in sorted(table):
        row = table[kind]
        lines.append(f"{kind:<12} {row['LVT']:>8} {row['RVT']:>8} {row['SLVT']:>8}")
    lines.append(f"{'all':<12} {by_vt['LVT']:>8} {by_vt['RVT']:>8} {by_vt['SLVT']:>8}")
    lines.append("")
    lines.append(f"SLVT share: {share:.1f}% of {total} cells (limit {args.limit:g}%)")
    lines.append(f"FIGURE slvt_pct {share:.2f}")
    failed = share > args.limit
    lines += ["", "RESULT: " + ("FAIL" if failed else "PASS")]
    report = args.report or args.work / f"{args.design.stem}.vt.rpt"
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(run_main(main))
