# ============================================================================
# sim.mk : top-level testbench builds and runs in Verilator
# ============================================================================

SIM_BUILD    ?= $(BUILD)/tb
SIM_THREADS  := 4
SIM_TIMEOUT  := 300
SIM_DESIGN   := design.json
SIM_LIST      = $(shell python3 -c 'import json, sys; d = json.load(open("$(SIM_DESIGN)")); print(" ".join(d[sys.argv[1]]["files"] if sys.argv[1] else d["files"]))' '$(1)' 2>/dev/null)
SIM_RTL       = $(call SIM_LIST,)
SIM_BENCH     = $(call SIM_LIST,bench)
SIM_MODELS   := $(wildcard rtl/cells/*.sv rtl/macros/*.sv)
SIM_RUNNER   := tb/run_bench.py

# Switches of the sign-off bench build
SIM_FLAGS    := --binary --timing --timescale 1ns/1ps --top-module ipr_tb -o bench \
                -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY \
                --x-initial unique --x-assign unique -j $(SIM_THREADS) \
                -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

.PHONY: sim sim-files sim-lanes4 sim-lanes16 sim-rate sim-rate-lanes4 sim-starts sim-inter-framing

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

sim-files:
	@command -v verilator >/dev/null || { echo "sim: verilator is not installed" >&2; exit 1; }
	@test -f $(SIM_DESIGN) || { echo "sim: $(SIM_DESIGN) is missing" >&2; exit 1; }
	@test -n "$(SIM_RTL)" || { echo "sim: $(SIM_DESIGN) lists no RTL files" >&2; exit 1; }
	@test -n "$(SIM_BENCH)" || { echo "sim: $(SIM_DESIGN) lists no bench files" >&2; exit 1; }
	@for file in $(SIM_RTL) $(SIM_BENCH) $(SIM_MODELS) $(SIM_RUNNER); do \
	  test -f $$file || { echo "sim: $$file is missing" >&2; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Bench builds, one folder per lane count
# ----------------------------------------------------------------------------

# Verilator's -G reaches only the top module, which is the bench, so the
# lane builds also define IPR_TB_LANES for the bench to pass the count on.
# The 8-lane build passes nothing, as sign-off does.
$(SIM_BUILD)/lanes%/bench: $(SIM_RTL) $(SIM_BENCH) $(SIM_MODELS) | sim-files
	rm -rf $(SIM_BUILD)/lanes$*
	mkdir -p $(SIM_BUILD)/lanes$*
	timeout 1800 verilator $(SIM_FLAGS) --Mdir $(SIM_BUILD)/lanes$*/obj \
	  $(if $(filter 8,$*),,-DIPR_TB_LANES -GIQ_LANES=$*) \
	  $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_BUILD)/lanes$*/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(SIM_BUILD)/lanes$*/build.log; echo "sim: build failed, see $(SIM_BUILD)/lanes$*/build.log" >&2; exit 1; }
	cp $(SIM_BUILD)/lanes$*/obj/bench $@

.PRECIOUS: $(SIM_BUILD)/lanes%/bench

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

sim: $(SIM_BUILD)/lanes8/bench
	python3 $(SIM_RUNNER) --bench $< --design $(SIM_DESIGN) --logs $(SIM_BUILD)/lanes8/runs \
	  --jobs $(SIM_THREADS) --timeout $(SIM_TIMEOUT) --label "(8 lanes)"

sim-lanes4: $(SIM_BUILD)/lanes4/bench
	python3 $(SIM_RUNNER) --bench $< --design $(SIM_DESIGN) --logs $(SIM_BUILD)/lanes4/runs \
	  --jobs $(SIM_THREADS) --timeout $(SIM_TIMEOUT) --label "(4 lanes)"

sim-lanes16: $(SIM_BUILD)/lanes16/bench
	python3 $(SIM_RUNNER) --bench $< --design $(SIM_DESIGN) --logs $(SIM_BUILD)/lanes16/runs \
	  --jobs $(SIM_THREADS) --timeout $(SIM_TIMEOUT) --label "(16 lanes)"

# Required rate on each macroblock kind alone, at 8 lanes only
sim-rate: $(SIM_BUILD)/lanes8/bench
	python3 $(SIM_RUNNER) --bench $< --design $(SIM_DESIGN) --logs $(SIM_BUILD)/lanes8/runs \
	  --jobs 1 --timeout $(SIM_TIMEOUT) --label "(8 lanes)" --run "+test=rate"

# Rate of each kind at 4 lanes, held to that build's own figures. It fails
# while five kinds miss the 96 cycles required at 4 lanes.
sim-rate-lanes4: $(SIM_BUILD)/lanes4/bench
	python3 $(SIM_RUNNER) --bench $< --design $(SIM_DESIGN) --logs $(SIM_BUILD)/lanes4/runs \
	  --jobs 1 --timeout $(SIM_TIMEOUT) --label "(4 lanes)" --run "+test=rate"

# Inter stream with broken framing alone, which the inter run ends with
sim-inter-framing: $(SIM_BUILD)/lanes8/bench
	python3 $(SIM_RUNNER) --bench $< --design $(SIM_DESIGN) --logs $(SIM_BUILD)/lanes8/runs \
	  --jobs 1 --timeout $(SIM_TIMEOUT) --label "(8 lanes)" --run "+test=inter_framing"

# Every run from eight random initial states, at 8 lanes. The bench's own
# runs start from zeros, which hid a select bank read before its first
# load after reset.
sim-starts: $(SIM_BUILD)/lanes8/bench
	python3 $(SIM_RUNNER) --bench $< --design $(SIM_DESIGN) --logs $(SIM_BUILD)/lanes8/starts \
	  --jobs $(SIM_THREADS) --timeout $(SIM_TIMEOUT) --label "(8 lanes, random starts)" --starts 8

sim-%: $(SIM_BUILD)/lanes8/bench
	python3 $(SIM_RUNNER) --bench $< --design $(SIM_DESIGN) --logs $(SIM_BUILD)/lanes8/runs \
	  --jobs $(SIM_THREADS) --timeout $(SIM_TIMEOUT) --label "(8 lanes)" $*
