# ============================================================================
# check_common.py : shared helpers of the project's check scripts
# ============================================================================

import json
import os
import subprocess
import sys
from pathlib import Path

class CheckError(Exception):
    """A check could not read or judge its input."""


def fail(message):
    raise CheckError(message)


def run_main(main):
    """Run a check's main function and map its outcome to an exit code."""
    try:
        code = main()
    except CheckError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 2
    except Exception as error:  # a crash must never read as a pass
        print(f"ERROR: crashed: {type(error).__name__}: {error}", file=sys.stderr)
        return 2
    return code


def need_file(path, what="file"):
    path = Path(path)
    if not path.is_file():
        fail(f"missing {what}: {path}")
    if not os.access(path, os.R_OK):
        fail(f"unreadable {what}: {path}")
    return path


def need_tool(name):
    from shutil import which
    found = which(name)
    if not found:
        fail(f"tool not found on PATH: {name}")
    return found


def kit_platform():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    platform = Path(flow_home) / "platforms" / "asap7"
    if not platform.is_dir():
        fail(f"ASAP7 platform not found: {platform}")
    return platform


def load_cells(path):
    """The cell classes written by cell_list.py."""
    path = need_file(path, "cell table (run make cells)")
    try:
        table = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: not JSON: {error}")
    if not isinstance(table, dict) or "cells" not in table or not table["cells"]:
        fail(f"{path}: holds no cells")
    return table


def vt_of(cell):
    for suffix, vt in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if cell.endswith("_ASAP7_75t" + suffix):
            return vt
    return None


def run_tool(command, log_path, timeout, cwd=None):
    """Run a tool with a time-out, keep its log, and fail on a bad exit."""
    need_tool(command[0])
    log_path = Path(log_path)
    log_path.parent.mkdir(parents=True, exist_ok=True)
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=timeout, cwd=cwd, text=True, stdin=subprocess.DEVNULL)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        log_path.write_text(output)
        fail(f"{command[0]} timed out after {timeout} s (log {log_path})")
    log_path.write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-15:])
        fail(f"{command[0]} exited with {result.returncode} (log {log_path}):\n{tail}")
    return result.stdout
