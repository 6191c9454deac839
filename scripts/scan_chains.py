#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : trace and judge the scan chains of a netlist
# ============================================================================

import argparse
import fnmatch
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import fail, kit_platform, load_cells, run_main  # noqa: E402
from netlist import CellKinds, read_design, trace_clock_nets  # noqa: E402

MACROS = ("fakeram7_128x64", "fakeregfile_128x64")
SYNCHRONIZERS = ["*u_*sync*"]


def evaluate(expression, values):
    """Value of a Liberty boolean expression for the given pin and state values."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return not primary()
        if token == "(":
            value = disjunction()
            if take() != ")":
                fail(f"unbalanced expression {expression!r}")
        elif token in ("0", "1"):
            value = token == "1"
        elif token in values:
            value = values[token]
        else:
            fail(f"expression {expression!r} names {token}, which has no value")
        while peek() == "'":
            take()
            value = not value
        return value

    def conjunction():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = value != conjunction()
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() or value
        return value

    result = disjunction()
    if position != len(tokens):
        fail(f"cannot parse expression {expression!r}")
    return result


def scan_path(entry):
    """(input pin, output pin, inverts) of a scan flop or a latch in shift mode."""
    groups = entry.get("sequential", [])
    state = groups[0] if groups else None
    if state is None:
        fail("sequential cell without a state group")
    names = [name.strip() for name in state.get("names", "").split(",") if name.strip()]
    pins = entry["pins"]
    outputs = [pin for pin, info in pins.items() if info["direction"] == "output"]
    if not outputs:
        fail("sequential cell without an output")
    output = outputs[0]
    function = pins[output].get("function", "")
    if entry["kind"] == "scan_flop":
        data_pin, expression = "SI", state.get("next_state")
        base = {pin: False for pin in pins}
        base["SE"] = True
    else:
        data_pin, expression = "D", state.get("data_in")
        base = {pin: False for pin in pins}
    if not expression or not names:
        fail("sequential cell without its state names or next state")

    def output_for(bit):
        values = dict(base)
        values[data_pin] = bit
        stored = evaluate(expression, values)
        state_values = {names[0]: stored}
        if len(names) > 1:
            state_values[names[1]] = not stored
        return evaluate(function, state_values)

    low, high = output_for(False), output_for(True)
    if low == high:
        fail("the scan input does not reach the output")
    return data_pin, output, high is False


def main():
    parser = argparse.ArgumentParser(description="Trace and judge the scan chains")
    parser.add_argument("design", type=Path, help="Verilog netlist (.v) or database (.odb)")
    parser.add_argument("--cells", type=Path, default=Path("build/cells/cells.json"))
    parser.add_argument("--macro-lef", type=Path, action="append")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--core-clock", default="clk")
    parser.add_argument("--port-clock", default="cfg_clk")
    parser.add_argument("--synchronizers", nargs="+", default=SYNCHRONIZERS, help="instance patterns kept off the chains")
    parser.add_argument("--spread-pct", type=float, default=1.0,
                        help="longest chain may exceed the shortest by this share of the longest, or one flop")
    parser.add_argument("--top")
    parser.add_argument("--work", type=Path, default=Path("build/checks/scan"))
    parser.add_argument("--json", type=Path, help="chain description for the shift simulation")
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    table = load_cells(args.cells)
    cells = table["cells"]
    macro_lefs = args.macro_lef or [kit_platform() / "lef" / f"{name}.lef" for name in MACROS]
    kinds = CellKinds(table, macro_lefs)
    design = read_design(args.design, args.top, args.work)
    clock_nets, _ = trace_clock_nets(design, kinds, [args.core_clock, args.port_clock])
    problems = []

    def domain(instance_name):
        net = design.instances[instance_name]["pins"].get("CLK")
        return clock_nets.get(net)

    paths = {}

    def path_of(cell):
        if cell not in paths:
            paths[cell] = scan_path(cells[cell])
        return paths[cell]

    # Scan enable reach, through buffers only
    enable_nets = {design.port_nets.get(args.scan_enable)}
    if None in enable_nets:
        fail(f"port {args.scan_enable} not found")
    frontier = list(enable_nets)
    while frontier:
        net = frontier.pop()
        for name, pin in design.net_pins.get(net, []):
            instance = design.instances[name]
            if kinds.kind(instance["cell"]) == "buffer" and kinds.direction(instance["cell"], pin) == "input":
                for output in kinds.output_pins(instance["cell"]):
                    out_net = instance["pins"].get(output)
                    if out_net and out_net not in enable_nets:
                        enable_nets.add(out_net)
                        frontier.append(out_net)

    # Walk each chain from its input port
    chains = []
    on_chain = {}
    for chain in range(args.chains):
        port_in = f"{args.scan_in}[{chain}]"
        port_out = f"{args.scan_out}[{chain}]"
        if port_in not in design.ports or port_out not in design.ports:
            fail(f"port {port_in} or {port_out} not found")
        net = design.port_nets[port_in]
        elements = []
        inverted = False
        while True:
            found = []
            seen = set()
            frontier = [(net, inverted)]
            while frontier:
                current, parity = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                for port in design.net_ports.get(current, []):
                    if port == port_out:
                        found.append(("port", port, parity))
                for name, pin in design.net_pins.get(current, []):
                    cell = design.instances[name]["cell"]
                    kind = kinds.kind(cell)
                    if kinds.direction(cell, pin) != "input":
                        continue
                    if kind in ("buffer", "inverter"):
                        out_net = design.instances[name]["pins"].get(kinds.output_pins(cell)[0])
                        frontier.append((out_net, parity != (kind == "inverter")))
                    elif kind == "scan_flop" and pin == "SI":
                        found.append(("flop", name, parity))
                    elif kind == "latch" and pin == "D":
                        found.append(("latch", name, parity))
            if len(found) != 1:
                where = elements[-1]["name"] if elements else port_in
                what = "no scan load" if not found else "several scan loads: " + ", ".join(item[1] for item in found[:4])
                problems.append(f"chain {chain}: {what} after {where}")
                break
            kind, name, parity = found[0]
            if kind == "port":
                inverted = parity
                break
            if name in on_chain:
                problems.append(f"chain {chain}: {name} is already on chain {on_chain[name]}")
                break
            on_chain[name] = chain
            cell = design.instances[name]["cell"]
            _, output, inverts = path_of(cell)
            elements.append({"name": name, "kind": kind, "cell": cell, "domain": domain(name)})
            inverted = parity != inverts
            net = design.instances[name]["pins"].get(output)
            if net is None:
                problems.append(f"chain {chain}: {name} has no output net")
                break
        flops = [element for element in elements if element["kind"] == "flop"]
        chains.append({"chain": chain, "length": len(flops), "inverted": inverted, "elements": elements})

    # Every flop but the synchronizers on a chain, scan-enabled
    registers = [name for name, instance in design.instances.items()
                 if kinds.kind(instance["cell"]) in ("flop", "scan_flop")]
    synchronizers = [name for name in registers
                     if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.synchronizers)]
    if not synchronizers:
        problems.append(f"no synchronizer flop matches {args.synchronizers}")
    for name in synchronizers:
        if name in on_chain:
            problems.append(f"synchronizer flop {name} is on chain {on_chain[name]}")
    off_chain = [name for name in registers if name not in on_chain and name not in synchronizers]
    if off_chain:
        problems.append(f"{len(off_chain)} flops are on no chain, such as {', '.join(sorted(off_chain)[:3])}")
    unenabled = [name for name in on_chain if design.instances[name]["cell"] and
                 kinds.kind(design.instances[name]["cell"]) == "scan_flop" and
                 design.instances[name]["pins"].get("SE") not in enable_nets]
    if unenabled:
        problems.append(f"{len(unenabled)} chain flops have SE off {args.scan_enable}, such as {unenabled[0]}")
    gates = [name for name, instance in design.instances.items() if kinds.kind(instance["cell"]) == "clock_gate"]
    free_gates = [name for name in gates if design.instances[name]["pins"].get("SE") not in enable_nets]
    if free_gates:
        problems.append(f"{len(free_gates)} clock gates have their test enable off {args.scan_enable}, such as {free_gates[0]}")

    # Lengths and domains
    lengths = [chain["length"] for chain in chains]
    if lengths and min(lengths) > 0:
        allowed = max(1, math.ceil(args.spread_pct / 100.0 * max(lengths)))
        if max(lengths) - min(lengths) > allowed:
            problems.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than {allowed}")
    for chain in chains:
        elements = chain["elements"]
        domains = [element["domain"] for element in elements if element["kind"] == "flop"]
        if None in domains:
            problems.append(f"chain {chain['chain']}: a flop is clocked by neither {args.core_clock} nor {args.port_clock}")
        latches = [index for index, element in enumerate(elements) if element["kind"] == "latch"]
        if chain["chain"] != args.chains - 1:
            if latches:
                problems.append(f"chain {chain['chain']}: holds a latch, {elements[latches[0]]['name']}")
            if any(value == args.port_clock for value in domains):
                problems.append(f"chain {chain['chain']}: holds {args.port_clock} flops")
            continue
        # The last chain: register-port flops, a lockup latch, then core flops
        if not elements or elements[0]["domain"] != args.port_clock:
            problems.append(f"chain {chain['chain']}: does not start with {args.port_clock} flops")
        if len(latches) != 1:
            problems.append(f"chain {chain['chain']}: has {len(latches)} latches, one lockup latch expected")
            continue
        split = latches[0]
        before = [element["domain"] for element in elements[:split]]
        after = [element["domain"] for element in elements[split + 1:]]
        if set(before) != {args.port_clock} or set(after) != {args.core_clock}:
            problems.append(f"chain {chain['chain']}: the lockup latch does not part the {args.port_clock} flops from the {args.core_clock} flops")
        latch = elements[split]
        latch_entry = cells[latch["cell"]]
        enable = (latch_entry.get("sequential") or [{}])[0].get("enable", "")
        if latch["domain"] != args.port_clock or enable.replace(" ", "") != "!CLK":
            problems.append(f"chain {chain['chain']}: lockup latch {latch['name']} is not open on the low phase of {args.port_clock}")
    port_flops = [name for name in on_chain if domain(name) == args.port_clock]
    misplaced = [name for name in port_flops if on_chain[name] != args.chains - 1]
    if misplaced:
        problems.append(f"{len(misplaced)} {args.port_clock} flops are not on chain {args.chains - 1}")

    # Report
    lines = [f"Scan chains of {args.design}", ""]
    lines.append(f"{'Chain':>5} {'Flops':>6} {'Latches':>8} {'Inverts':>8} {'First domain':>13}")
    for chain in chains:
        latch_count = sum(element["kind"] == "latch" for element in chain["elements"])
        first = chain["elements"][0]["domain"] if chain["elements"] else "-"
        lines.append(f"{chain['chain']:>5} {chain['length']:>6} {latch_count:>8} {str(chain['inverted']):>8} {first or '?':>13}")
    lines.append("")
    lines.append(f"Flops on chains:      {len(on_chain)}")
    lines.append(f"Synchronizer flops:   {len(synchronizers)} (kept off)")
    lines.append(f"Clock gates:          {len(gates)}")
    lines.append("")
    for problem in problems:
        lines.append(f"problem: {problem}")
    lines += ["", "RESULT: " + ("FAIL" if problems else "PASS")]
    report = args.report or args.work / f"{args.design.stem}.scan.rpt"
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    out_json = args.json or args.work / f"{args.design.stem}.chains.json"
    out_json.write_text(json.dumps({"design": str(args.design), "chains": chains, "problems": problems}, indent=1))
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(run_main(main))
