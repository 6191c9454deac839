# ============================================================================
# sim_models.py : kit cell models for Icarus, in every Vt
# ============================================================================

import re
from pathlib import Path

from cell_list import PHYSICAL_CLASSES, read_lef_classes
from check_common import fail, kit_platform

MODEL_FILES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\s*$", re.S | re.M)
MODULE = re.compile(r"^module\s+(\w+).*?^endmodule\s*$", re.S | re.M)
INPUTS = re.compile(r"^\s*input\s+([^;]*);", re.M)
DELAYED = re.compile(r"\bdelayed_(\w+)")
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\b", re.S | re.M)


def without_timing(module):
    """A cell model without its specify block, delayed inputs tied to the pins."""
    body = SPECIFY.sub("", module)
    inputs = {name for group in INPUTS.findall(body) for name in re.findall(r"\w+", group)}
    delayed = sorted(set(DELAYED.findall(body)) & inputs)
    if not delayed:
        return body
    ties = "".join(f"\tassign delayed_{name} = {name};\n" for name in delayed)
    return re.sub(r"^endmodule", ties + "endmodule", body, count=1, flags=re.M)


def build_models(out_dir):
    """One Verilog file with the kit's RVT models copied for LVT and SLVT."""
    stdcell = kit_platform() / "verilog" / "stdcell"
    sources = []
    for family in MODEL_FILES:
        found = sorted(stdcell.glob(f"asap7sc7p5t_{family}_RVT_TT_*.v"))
        if not found:
            fail(f"no {family} cell models in {stdcell}")
        sources.append(found[-1])

    primitives = {}
    modules = []
    for path in sources:
        try:
            text = path.read_text()
        except (OSError, UnicodeDecodeError) as error:
            fail(f"unreadable cell models {path}: {error}")
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        found = [match.group(0) for match in MODULE.finditer(text)]
        if not found:
            fail(f"no module in {path}")
        modules += found

    # Specify blocks hold only timing, and Icarus rejects their ifnone
    # paths on edges, so they are left out. Their timing checks also drove
    # the delayed copies of the inputs, which are tied to the inputs here.
    modules = [without_timing(module) for module in modules]

    # The flavours share function and differ only in name.
    lines = ["`timescale 1ns/10ps", "`celldefine"]
    lines += list(primitives.values())
    for suffix in ("_R", "_L", "_SL"):
        for module in modules:
            lines.append(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t" + suffix, module))

    # Physical-only cells have no function and no ports in a netlist
    lefs = sorted((kit_platform() / "lef").glob("asap7sc7p5t_28_*_1x_*.lef"))
    if not lefs:
        fail("no standard-cell LEF in the kit")
    for lef in lefs:
        for name, words in read_lef_classes(lef).items():
            if len(words) > 1 and words[1] in PHYSICAL_CLASSES and not name.endswith("_SRAM"):
                lines.append(f"module {name};\nendmodule")
    lines.append("`endcelldefine")
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    path = out_dir / "cell_models.v"
    path.write_text("\n".join(lines) + "\n")
    return path
