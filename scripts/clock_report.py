#!/usr/bin/env python3
# ============================================================================
# clock_report.py : clock skew, insertion and macro offset
# ============================================================================

import argparse
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import fail, need_file, run_main, run_tool  # noqa: E402
from check_m7_tracks import platform_lefs  # noqa: E402

CORE_PERIOD_PS = 1157.4

# Global skew of the core registers, 5% of the period at each corner
SKEW_LIMIT_PS = 0.05 * CORE_PERIOD_PS
# Mean insertion at the slow corner. A third of the period keeps the tree's
# own 5% variation under 20 ps on each side.
INSERTION_LIMIT_PS = CORE_PERIOD_PS / 3
# The macros are clocked about 40 ps ahead of the registers that drive them.
MACRO_LEAD_PS = (20.0, 60.0)


def main():
    parser = argparse.ArgumentParser(description="Clock skew, insertion and macro lead at SS and FF")
    parser.add_argument("layout", type=Path, help="database after the tree (.odb), or a DEF")
    parser.add_argument("--lef", type=Path, action="append", help="LEF files of a DEF (default: the kit's)")
    parser.add_argument("--sdc", type=Path, default=Path("constraints/ipr_func.sdc"))
    parser.add_argument("--spef-slow", type=Path)
    parser.add_argument("--spef-fast", type=Path)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--skew-limit", type=float, default=SKEW_LIMIT_PS, help="ps")
    parser.add_argument("--insertion-limit", type=float, default=INSERTION_LIMIT_PS, help="ps, slow corner")
    parser.add_argument("--macro-lead", type=float, nargs=2, default=MACRO_LEAD_PS, help="ps, least and most")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", type=Path, default=Path("build/checks/clock"))
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    # Arrivals from openroad
    environment = {"CHECK_SDC": str(need_file(args.sdc, "SDC").resolve())}
    if args.layout.suffix == ".odb":
        environment["CHECK_ODB"] = str(need_file(args.layout, "database").resolve())
    elif args.layout.suffix == ".def":
        environment["CHECK_DEF"] = str(need_file(args.layout, "DEF").resolve())
        environment["CHECK_LEFS"] = " ".join(str(need_file(lef, "LEF")) for lef in (args.lef or platform_lefs()))
    else:
        fail(f"{args.layout}: expected an .odb or a .def")
    if bool(args.spef_slow) != bool(args.spef_fast):
        fail("give both --spef-slow and --spef-fast, or neither")
    if args.spef_slow:
        environment["CHECK_SPEF_SLOW"] = str(need_file(args.spef_slow, "SPEF").resolve())
        environment["CHECK_SPEF_FAST"] = str(need_file(args.spef_fast, "SPEF").resolve())
    os.environ.update(environment)
    script = Path(__file__).with_name("clock_latency.tcl")
    output = run_tool(["openroad", "-threads", "4", "-no_init", "-no_splash", "-exit", str(need_file(script, "script"))],
                      args.work / f"{args.layout.stem}.clock.log", args.timeout)
    if "LATENCY_END" not in output:
        fail("openroad stopped before it had listed the arrivals")

    sinks = {}
    for line in output.splitlines():
        if not line.startswith("LATENCY "):
            continue
        words = line.split()
        if len(words) != 6:
            fail(f"cannot parse: {line}")
        _, corner, clock, kind, pin, seconds = words
        sinks.setdefault((corner, clock, kind), []).append((pin, float(seconds) * 1e12))

    # Judgement
    lines = [f"Clock report of {args.layout}", ""]
    lines.append(f"{'Corner':<7} {'Clock':<9} {'Sinks':>6} {'Min':>8} {'Mean':>8} {'Max':>8} {'Skew':>8}  ps")
    problems = []
    corners = sorted({corner for corner, _, _ in sinks})
    if set(corners) != {"slow", "fast"}:
        fail(f"arrivals found for corners {corners}, not slow and fast")
    for corner in corners:
        for clock in sorted({clock for key_corner, clock, _ in sinks if key_corner == corner}):
            registers = [value for _, value in sinks.get((corner, clock, "register"), [])]
            if not registers:
                continue
            low, high = min(registers), max(registers)
            mean = sum(registers) / len(registers)
            lines.append(f"{corner:<7} {clock:<9} {len(registers):>6} {low:>8.1f} {mean:>8.1f} {high:>8.1f} {high - low:>8.1f}")
            if clock != args.clock:
                continue
            if high - low > args.skew_limit:
                problems.append(f"{clock} skew {high - low:.1f} ps at {corner}, over {args.skew_limit:.1f}")
            if corner == "slow" and mean > args.insertion_limit:
                problems.append(f"{clock} insertion {mean:.1f} ps at slow, over {args.insertion_limit:.1f}")
            if mean < 1.0:
                problems.append(f"{clock} has no built tree (mean arrival {mean:.1f} ps at {corner})")
            macros = sinks.get((corner, clock, "macro"), [])
            outside = [(pin, mean - value) for pin, value in macros
                       if not args.macro_lead[0] <= mean - value <= args.macro_lead[1]]
            if outside:
                pin, lead = outside[0]
                problems.append(f"{len(outside)} macro clock pins lead the registers by other than "
                                f"{args.macro_lead[0]:g} to {args.macro_lead[1]:g} ps at {corner}, such as {pin} by {lead:.1f}")
            if macros:
                leads = [mean - value for _, value in macros]
                lines.append(f"{'':<7} {'':<9} macros {len(macros)}, lead {min(leads):.1f} to {max(leads):.1f}")
    if not any(clock == args.clock for _, clock, _ in sinks):
        fail(f"no register is clocked by {args.clock}")
    lines.append("")
    for problem in problems:
        lines.append(f"problem: {problem}")
    lines += ["", "RESULT: " + ("FAIL" if problems else "PASS")]
    (args.work / f"{args.layout.stem}.clock.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(run_main(main))
