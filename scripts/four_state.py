#!/usr/bin/env python3
# ============================================================================
# four_state.py : control outputs after reset, in Icarus
# ============================================================================

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import fail, need_file, run_main, run_tool  # noqa: E402
from layout import export_database  # noqa: E402
from sim_models import build_models  # noqa: E402

MACRO_MODELS = ["rtl/macros/fakeram7_128x64.sv", "rtl/macros/fakeregfile_128x64.sv"]
CELL_MODELS = "rtl/cells/*.sv"

# Core clock 864 MHz and register-port clock 50 MHz, in ns
CORE_HALF = 0.5787
PORT_HALF = 10.0

BENCH = """`timescale 1ns/1ps
module four_state_tb;
  reg clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg rst_n = 1'b1;
  reg cfg_rst_n = 1'b1;
  reg running = 1'b0;
  wire coef_ready, inter_ready, recon_valid, recon_pic_start, recon_mb_end, recon_pic_end, reg_ack;
  wire [4:0] recon_block;
  wire [127:0] recon_data;
  wire [31:0] reg_rdata;
  wire [15:0] scan_out;
  integer core_faults = 0;
  integer port_faults = 0;
  integer core_samples = 0;
  integer port_samples = 0;
  reg judging = 1'b0;

  TOP dut (
    .clk(clk), .rst_n(rst_n), .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n),
    .coef_valid(1'b0), .coef_ready(coef_ready), .coef_header(1'b0), .coef_data(128'd0),
    .inter_valid(1'b0), .inter_ready(inter_ready), .inter_mb_start(1'b0), .inter_pic_start(1'b0),
    .inter_pic_id(3'd0), .inter_data(128'd0),
    .recon_valid(recon_valid), .recon_ready(1'b1), .recon_block(recon_block),
    .recon_pic_start(recon_pic_start), .recon_mb_end(recon_mb_end), .recon_pic_end(recon_pic_end), .recon_data(recon_data),
    .reg_req(1'b0), .reg_we(1'b0), .reg_addr(8'd0), .reg_wdata(32'd0),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  always #CORE_HALF clk = running & ~clk;
  always #PORT_HALF cfg_clk = running & ~cfg_clk;

  always @(negedge clk) if (judging) begin
    core_samples = core_samples + 1;
    if (^{coef_ready, inter_ready, recon_valid, recon_pic_start, recon_mb_end, recon_pic_end} === 1'bx) begin
      core_faults = core_faults + 1;
      if (core_faults <= 10)
        $display("UNKNOWN at %0t: coef_ready=%b inter_ready=%b recon_valid=%b recon_pic_start=%b recon_mb_end=%b recon_pic_end=%b",
                 $time, coef_ready, inter_ready, recon_valid, recon_pic_start, recon_mb_end, recon_pic_end);
    end
  end

  always @(negedge cfg_clk) if (judging) begin
    port_samples = port_samples + 1;
    if (^reg_ack === 1'bx) begin
      port_faults = port_faults + 1;
      if (port_faults <= 10) $display("UNKNOWN at %0t: reg_ack=%b", $time, reg_ack);
    end
  end

  initial begin
    // Both resets fall before the first clock edge, so that no branch sees
    // an unknown reset, and are judged once their synchronizers have acted.
    $timeformat(-9, 1, " ns", 0);
    #0.2 rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #0.2 running = 1'b1;
    repeat (4) @(posedge cfg_clk);
    judging = 1'b1;
    $display("PHASE in reset");
    repeat (2) @(posedge cfg_clk);
    @(negedge clk) rst_n = 1'b1;
    @(negedge cfg_clk) cfg_rst_n = 1'b1;
    $display("PHASE after reset");
    repeat (RUN_CYCLES) @(posedge cfg_clk);
    $display("SAMPLES core %0d port %0d", core_samples, port_samples);
    if (core_faults == 0 && port_faults == 0 && core_samples > 0 && port_samples > 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL: %0d core and %0d port samples unknown", core_faults, port_faults);
    $finish;
  end
endmodule
"""


def elaborate(design, macro_models, cell_models, work, timeout):
    """The RTL elaborated by Yosys into plain Verilog, before any mapping.

    Icarus does not read all of the SystemVerilog that the RTL uses, so the
    slang front end elaborates it first. An if becomes a multiplexer whose
    unknown select gives an unknown result, where the RTL would take the
    else branch. A case with an unknown select still takes its default.
    """
    top = design.get("top") or fail("the file list names no top")
    files = [str(need_file(path, "RTL file")) for path in design["files"]]
    boxes = [*macro_models, *cell_models]
    arguments = ["--top", top, "--ignore-assertions"]
    for path in design.get("inc") or []:
        arguments += ["-I", path]
    for path in boxes:
        arguments += ["--blackboxed-module", Path(path).stem]
    out = work / f"{top}_elaborated.v"
    if out.exists():
        out.unlink()
    script = (f"read_slang {' '.join(arguments)} {' '.join(files)} {' '.join(map(str, boxes))}; "
              f"hierarchy -top {top}; proc; bwmuxmap; opt_clean; chformal -remove; "
              f"write_verilog -noattr {out}")
    run_tool(["yosys", "-q", "-p", script], work / "elaborate.log", timeout)
    if not out.is_file():
        fail(f"yosys wrote no {out}")
    return top, out


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of ipr in Icarus")
    parser.add_argument("--design", type=Path, default=Path("design.json"), help="RTL file list (design.json form)")
    parser.add_argument("--netlist", type=Path, help="simulate this netlist (.v) or database (.odb) instead of the RTL")
    parser.add_argument("--top", default=None)
    parser.add_argument("--macro-model", type=Path, action="append")
    parser.add_argument("--cell-model", type=Path, action="append", help="the RTL's own models of kit cells")
    parser.add_argument("--cycles", type=int, default=10, help="register-port cycles judged after reset")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--work", type=Path, default=Path("build/checks/four_state"))
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    # Sources
    macro_models = args.macro_model or [Path(path) for path in MACRO_MODELS]
    for path in macro_models:
        need_file(path, "macro model")
    if args.netlist:
        netlist = args.netlist
        if netlist.suffix == ".odb":
            _, netlist = export_database(netlist, args.work, args.work)
        sources = [need_file(netlist, "netlist")]
        top = args.top or "ipr"
    else:
        design_path = need_file(args.design, "design file list")
        try:
            design = json.loads(design_path.read_text())
        except json.JSONDecodeError as error:
            fail(f"{design_path}: not JSON: {error}")
        if not design.get("files"):
            fail(f"{design_path} lists no files")
        if args.top:
            design["top"] = args.top
        cell_models = args.cell_model if args.cell_model is not None else sorted(Path().glob(CELL_MODELS))
        top, elaborated = elaborate(design, macro_models, cell_models, args.work, args.timeout)
        sources = [elaborated]
    models = build_models(args.work)

    bench = BENCH.replace("TOP dut", f"{top} dut").replace("CORE_HALF", str(CORE_HALF))
    bench = bench.replace("PORT_HALF", str(PORT_HALF)).replace("RUN_CYCLES", str(args.cycles))
    bench_path = args.work / "four_state_tb.v"
    bench_path.write_text(bench)

    # Compile and run; every state starts as X in Icarus
    binary = args.work / "four_state.vvp"
    run_tool(["iverilog", "-g2012", "-o", str(binary), "-s", "four_state_tb", str(bench_path),
              *map(str, sources), str(models), *map(str, macro_models)], args.work / "compile.log", args.timeout)
    output = run_tool(["vvp", "-n", str(binary)], args.work / "simulate.log", args.timeout)
    shown = [line for line in output.splitlines() if line.startswith(("UNKNOWN", "PHASE", "SAMPLES", "FOUR STATE"))]
    print("\n".join(shown))
    if "FOUR STATE PASS" in output:
        print("RESULT: PASS")
        return 0
    if "FOUR STATE FAIL" in output:
        print("RESULT: FAIL")
        return 1
    fail(f"the simulation ended without a verdict (log {args.work / 'simulate.log'})")


if __name__ == "__main__":
    sys.exit(run_main(main))
