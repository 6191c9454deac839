#!/usr/bin/env python3
# ============================================================================
# figures.py : table of the stage figures of one flow run
# ============================================================================

import re
import sys
from pathlib import Path

COLUMNS = [
    ("stage", "stage"),
    ("wns_slow", "WNS SS ps"),
    ("tns_slow", "TNS SS ps"),
    ("hold_slow", "hold SS ps"),
    ("hold_fast", "hold FF ps"),
    ("cells", "cells"),
    ("cell_area_um2", "area um2"),
    ("utilization_pct", "util %"),
    ("slvt_pct", "SLVT %"),
    ("route_violations", "DRC"),
]
LINE = re.compile(r"^(\w+)\s+(-?[\d.]+)$")


def read_figures(path):
    figures = {"stage": path.stem}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = LINE.match(line.strip())
        if not match:
            sys.exit(f"figures: {path}:{number}: cannot parse '{line}'")
        figures[match.group(1)] = match.group(2)
    return figures


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: figures.py REPORT_DIR")
    folder = Path(sys.argv[1])
    if not folder.is_dir():
        sys.exit(f"figures: missing {folder}")
    files = sorted(folder.glob("*.figures"))
    if not files:
        sys.exit(f"figures: no stage figures in {folder}")
    rows = [read_figures(path) for path in files]
    widths = [max(len(title), *(len(row.get(key, "-")) for row in rows)) for key, title in COLUMNS]
    print("  ".join(title.ljust(width) for (_, title), width in zip(COLUMNS, widths)))
    for row in rows:
        print("  ".join(row.get(key, "-").ljust(width) for (key, _), width in zip(COLUMNS, widths)))


if __name__ == "__main__":
    main()
