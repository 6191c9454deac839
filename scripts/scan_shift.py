#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift simulation through every scan chain
# ============================================================================

import argparse
import json
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import fail, need_file, run_main, run_tool  # noqa: E402
from netlist import read_design  # noqa: E402
from sim_models import build_models  # noqa: E402

MACRO_MODELS = ["rtl/macros/fakeram7_128x64.sv", "rtl/macros/fakeregfile_128x64.sv"]


def port_widths(design):
    widths = {}
    for bit, direction in design.ports.items():
        base = bit.split("[")[0]
        index = int(bit.split("[")[1].rstrip("]")) if "[" in bit else None
        low, high, _ = widths.get(base, (index, index, direction))
        if index is not None:
            low, high = min(low, index), max(high, index)
        widths[base] = (low, high, direction)
    return widths


def bench(design, chains, args):
    """A testbench that shifts a pseudo-random stream through each chain."""
    widths = port_widths(design)
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + 16
    connections = []
    declarations = []
    for name, (low, high, direction) in sorted(widths.items()):
        vector = f"[{high}:{low}] " if low is not None else ""
        if name in args.clocks:
            connections.append(f"    .{name}(scan_clock)")
        elif name == args.scan_enable:
            connections.append(f"    .{name}(1'b1)")
        elif name in args.resets:
            connections.append(f"    .{name}(1'b1)")
        elif name == args.scan_in:
            connections.append(f"    .{name}(chain_in)")
        elif name == args.scan_out:
            connections.append(f"    .{name}(chain_out)")
        elif direction == "input":
            zero = f"{high - low + 1}'d0" if low is not None else "1'b0"
            connections.append(f"    .{name}({zero})")
        else:
            declarations.append(f"  wire {vector}{name}_unused;")
            connections.append(f"    .{name}({name}_unused)")
    count = len(chains)
    lines = [
        "`timescale 1ns/10ps",
        "module scan_shift_tb;",
        "  reg scan_clock = 1'b0;",
        f"  reg [{count - 1}:0] chain_in = {count}'d0;",
        f"  wire [{count - 1}:0] chain_out;",
        f"  reg history [0:{count - 1}][0:{cycles - 1}];",
        f"  integer length [0:{count - 1}];",
        f"  reg inverted [0:{count - 1}];",
        "  integer cycle, chain, errors, checked;",
        "  reg [31:0] seed;",
        "  reg expected;",
        *declarations,
        f"  {design.top} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  always #5 scan_clock = ~scan_clock;",
        "",
        "  initial begin",
        *[f"    length[{index}] = {chain['length']};" for index, chain in enumerate(chains)],
        *[f"    inverted[{index}] = 1'b{1 if chain['inverted'] else 0};" for index, chain in enumerate(chains)],
        "    errors = 0;",
        "    checked = 0;",
        "    seed = 32'h1d872b41;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(negedge scan_clock);",
        f"      for (chain = 0; chain < {count}; chain = chain + 1) begin",
        "        if (cycle >= length[chain]) begin",
        "          expected = history[chain][cycle - length[chain]] ^ inverted[chain];",
        "          checked = checked + 1;",
        "          if (chain_out[chain] !== expected) begin",
        "            errors = errors + 1;",
        "            if (errors <= 20)",
        "              $display(\"MISMATCH chain %0d cycle %0d: %b, expected %b\", chain, cycle, chain_out[chain], expected);",
        "          end",
        "        end",
        "        seed = seed ^ (seed << 13);",
        "        seed = seed ^ (seed >> 17);",
        "        seed = seed ^ (seed << 5);",
        "        history[chain][cycle] = seed[7];",
        "        chain_in[chain] = seed[7];",
        "      end",
        "    end",
        "    $display(\"CHECKED %0d ERRORS %0d\", checked, errors);",
        "    if (errors == 0 && checked > 0) $display(\"SCAN SHIFT PASS\");",
        "    else $display(\"SCAN SHIFT FAIL\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Shift a stream through every scan chain of a netlist")
    parser.add_argument("design", type=Path, help="Verilog netlist (.v) or database (.odb)")
    parser.add_argument("--chains-json", type=Path, help="chains traced by scan_chains.py (default: trace now)")
    parser.add_argument("--cells", type=Path, default=Path("build/cells/cells.json"))
    parser.add_argument("--macro-model", type=Path, action="append")
    parser.add_argument("--clocks", nargs="+", default=["clk", "cfg_clk"])
    parser.add_argument("--resets", nargs="+", default=["rst_n", "cfg_rst_n"])
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--top")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", type=Path, default=Path("build/checks/scan_shift"))
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    design = read_design(args.design, args.top, args.work)
    netlist = args.design
    if args.design.suffix == ".odb":
        netlist = args.work / (args.design.stem + ".v")

    # Chain lengths and inversions
    chains_json = args.chains_json
    if chains_json is None:
        chains_json = args.work / f"{args.design.stem}.chains.json"
        command = [sys.executable, str(Path(__file__).with_name("scan_chains.py")), str(netlist),
                   "--cells", str(args.cells), "--work", str(args.work), "--json", str(chains_json)]
        traced = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        (args.work / "trace.log").write_text(traced.stdout)
        if traced.returncode not in (0, 1):
            fail(f"chain trace failed:\n{traced.stdout[-2000:]}")
    chains = json.loads(need_file(chains_json, "chain description").read_text())["chains"]
    if not chains or any(chain["length"] == 0 for chain in chains):
        fail("a chain has no flop to shift through")

    # Simulation
    models = build_models(args.work)
    macro_models = args.macro_model or [Path(path) for path in MACRO_MODELS]
    for path in macro_models:
        need_file(path, "macro model")
    tb_path = args.work / "scan_shift_tb.v"
    tb_path.write_text(bench(design, chains, args))
    binary = args.work / "scan_shift.vvp"
    run_tool(["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb", str(tb_path), str(netlist),
              str(models), *map(str, macro_models)], args.work / "compile.log", args.timeout)
    output = run_tool(["vvp", "-n", str(binary)], args.work / "simulate.log", args.timeout)
    lines = [line for line in output.splitlines() if line.startswith(("MISMATCH", "CHECKED", "SCAN SHIFT"))]
    print("\n".join(lines))
    if "SCAN SHIFT PASS" in output:
        print(f"RESULT: PASS ({len(chains)} chains, {sum(chain['length'] for chain in chains)} flops)")
        return 0
    if "SCAN SHIFT FAIL" in output:
        print("RESULT: FAIL")
        return 1
    fail(f"the simulation ended without a verdict (log {args.work / 'simulate.log'})")


if __name__ == "__main__":
    sys.exit(run_main(main))
