# ============================================================================
# rtl.mk : RTL lint and generic synthesis
# ============================================================================

RTL_BUILD    ?= $(BUILD)/rtl
RTL_THREADS  := 4
RTL_TOP      := ipr
RTL_LANES    ?= 8
RTL_FILES     = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
RTL_MODELS   := rtl/cells/ICGx2_ASAP7_75t_L.sv \
                rtl/macros/fakeram7_128x64.sv \
                rtl/macros/fakeregfile_128x64.sv
RTL_BLACKBOX := ICGx2_ASAP7_75t_L fakeram7_128x64 fakeregfile_128x64

.PHONY: lint rtl-synth rtl-files

# File list
rtl-files:
	@test -f design.json || { echo "rtl: design.json is missing" >&2; exit 1; }
	@test -n "$(RTL_FILES)" || { echo "rtl: design.json lists no files" >&2; exit 1; }
	@for file in $(RTL_FILES) $(RTL_MODELS); do \
	  test -f $$file || { echo "rtl: $$file is missing" >&2; exit 1; }; \
	done

# Lint
# Every Verilator warning fails the target.
lint: rtl-files
	@command -v verilator >/dev/null || { echo "lint: verilator is not installed" >&2; exit 1; }
	mkdir -p $(RTL_BUILD)/lint
	timeout 600 verilator --lint-only -Wall -j $(RTL_THREADS) --top-module $(RTL_TOP) -GIQ_LANES=$(RTL_LANES) \
	  $(RTL_FILES) $(RTL_MODELS) 2>&1 | tee $(RTL_BUILD)/lint/lint.log
	@echo "lint: $(RTL_TOP) is clean"

# Generic synthesis
# The kit cell and the macros stay black boxes. The target fails on an
# unsynthesizable construct, a latch, an undriven or multiply driven net,
# or a module that synthesis removed. ABC runs a short script because its
# default one took about 30 minutes on the whole design, for cell counts
# within a few percent of these.
rtl-synth: rtl-files
	@command -v yosys >/dev/null || { echo "rtl-synth: yosys is not installed" >&2; exit 1; }
	mkdir -p $(RTL_BUILD)/synth
	rm -f $(RTL_BUILD)/synth/stat.json $(RTL_BUILD)/synth/cells.txt
	timeout 900 yosys -m slang -q -l $(RTL_BUILD)/synth/synth.log -p " \
	  read_slang -j $(RTL_THREADS) --best-effort-hierarchy --top $(RTL_TOP) -G IQ_LANES=$(RTL_LANES) \
	    $(addprefix --blackboxed-module ,$(RTL_BLACKBOX)) $(RTL_FILES) $(RTL_MODELS); \
	  hierarchy -check -top $(RTL_TOP); \
	  synth -top $(RTL_TOP) -noabc; \
	  abc -script +strash;dc2;map; \
	  opt -fast; \
	  check -assert; \
	  select -assert-none t:\$$dlatch t:\$$adlatch t:\$$dlatchsr t:\$$_DLATCH_* t:\$$_DLATCHSR_*; \
	  tee -q -o $(RTL_BUILD)/synth/stat.json stat -json"
	python3 -c "$$RTL_CELL_TABLE" $(RTL_BUILD)/synth/stat.json $(RTL_FILES) > $(RTL_BUILD)/synth/cells.txt
	cat $(RTL_BUILD)/synth/cells.txt

# Cells per module, summed over the copies that synthesis made of each
define RTL_CELL_TABLE
import json, re, sys
modules = json.load(open(sys.argv[1]))["modules"]
declared = set()
for path in sys.argv[2:]:
    declared |= set(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
table = {}
for name, stats in modules.items():
    base = re.match(r"\\?(\w+)", name)[1]
    entry = table.setdefault(base, [0, 0])
    entry[0] += 1
    entry[1] += stats["num_cells"]
missing = sorted(declared - set(table))
if missing:
    sys.exit("rtl-synth: no cells reported for " + " ".join(missing))
print(f"{'Module':<24} {'Copies':>7} {'Cells':>9}")
for base, (copies, cells) in sorted(table.items(), key=lambda item: -item[1][1]):
    print(f"{base:<24} {copies:>7} {cells:>9}")
print(f"{'Total':<24} {'':>7} {sum(cells for _, cells in table.values()):>9}")
endef
export RTL_CELL_TABLE
