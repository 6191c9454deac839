# ============================================================================
# checks.mk : cell list and the project's own checks
# ============================================================================

CHECK_PYTHON    ?= python3
CHECK_BUILD     := $(BUILD)/checks
CHECK_CELLS     := $(BUILD)/cells
CHECK_TABLE     := $(CHECK_CELLS)/cells.json
CHECK_PLACED    ?= $(BUILD)/flow/3_place.odb
CHECK_FINAL     ?= $(BUILD)/flow/6_final.odb
CHECK_NETLIST   ?= $(CHECK_FINAL)
CHECK_SETTINGS  ?= flow/ipr/setup.tcl
CHECK_SPEF_SLOW ?= $(BUILD)/flow/6_final.spef
CHECK_SPEF_FAST ?= $(CHECK_SPEF_SLOW)
CHECK_SPEF_ARGS =  $(if $(CHECK_SPEF_SLOW),--spef-slow $(CHECK_SPEF_SLOW) --spef-fast $(CHECK_SPEF_FAST))
CHECK_ABSTRACT  ?= $(BUILD)/flow/views/ipr.lef
CHECK_FINAL_DEF ?= $(BUILD)/flow/6_final.def

.PHONY: cells checks check-cells check-vt check-scan check-clock check-m7 check-abstract check-floorplan \
        four-state four-state-netlist scan-check check-tests

# ----------------------------------------------------------------------------
# Yield-approved cell list
# ----------------------------------------------------------------------------

cells: $(CHECK_TABLE)

$(CHECK_TABLE): scripts/cell_list.py
	$(CHECK_PYTHON) scripts/cell_list.py --out $(CHECK_CELLS)

# ----------------------------------------------------------------------------
# Checks of the routed design
# ----------------------------------------------------------------------------

# Every check runs, and the target fails after the last if any failed.
checks: cells
	@failed=""; \
	for target in check-cells check-vt check-scan check-clock check-m7 check-abstract four-state four-state-netlist \
	              scan-check; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: failed:$$failed" >&2; exit 1; fi; \
	echo "checks: all passed"

check-cells: cells
	$(CHECK_PYTHON) scripts/cell_report.py $(CHECK_FINAL) --work $(CHECK_BUILD)/cells

check-vt: cells
	$(CHECK_PYTHON) scripts/vt_mix.py $(CHECK_FINAL) --work $(CHECK_BUILD)/vt

check-scan: cells
	$(CHECK_PYTHON) scripts/scan_chains.py $(CHECK_FINAL) --work $(CHECK_BUILD)/scan

check-clock:
	$(CHECK_PYTHON) scripts/clock_report.py $(CHECK_FINAL) $(CHECK_SPEF_ARGS) --work $(CHECK_BUILD)/clock

check-m7:
	$(CHECK_PYTHON) scripts/check_m7_tracks.py $(CHECK_FINAL) --need-wires --work $(CHECK_BUILD)/m7

check-abstract:
	$(CHECK_PYTHON) scripts/check_abstract.py $(CHECK_ABSTRACT) --def $(CHECK_FINAL_DEF) --work $(CHECK_BUILD)/abstract

# ----------------------------------------------------------------------------
# Floorplan and scan check of the placed design, run in CI
# ----------------------------------------------------------------------------

check-floorplan: cells
	$(CHECK_PYTHON) scripts/check_floorplan.py $(CHECK_PLACED) --settings $(CHECK_SETTINGS) \
	  --work $(CHECK_BUILD)/floorplan

# ----------------------------------------------------------------------------
# Simulations
# ----------------------------------------------------------------------------

four-state:
	$(CHECK_PYTHON) scripts/four_state.py --work $(CHECK_BUILD)/four_state/rtl

four-state-netlist:
	$(CHECK_PYTHON) scripts/four_state.py --netlist $(CHECK_NETLIST) --work $(CHECK_BUILD)/four_state/netlist

scan-check: cells
	$(CHECK_PYTHON) scripts/scan_shift.py $(CHECK_NETLIST) --work $(CHECK_BUILD)/scan_shift

# ----------------------------------------------------------------------------
# The checks' own tests
# ----------------------------------------------------------------------------

check-tests:
	$(CHECK_PYTHON) -m pytest -q tests/test_checks.py
