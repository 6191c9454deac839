# ============================================================================
# flow.mk : physical flow targets, synthesis to GDS
# ============================================================================

FLOW_BUILD       := $(or $(BUILD),build)
FLOW_DIR         ?= $(FLOW_BUILD)/flow
FLOW_THREADS     ?= $(or $(THREADS),8)
FLOW_TIMEOUT     ?= 14400
FLOW_DESIGN      ?= design.json
FLOW_SDC         ?= constraints/ipr_func.sdc
FLOW_CONSTRAINTS ?= $(FLOW_SDC) $(wildcard constraints/*.tcl)
FLOW_DONT_USE    ?= $(FLOW_BUILD)/cells/dont_use.txt
FLOW_CLOCK_CELLS ?= $(FLOW_BUILD)/cells/clock_cells.txt
FLOW_PARAMS      ?=
FLOW_ECO         ?= 1
FLOW_ECO_ROUTE   ?= full
FLOW_ECO_TRIM    ?= 1

# RTL from design.json, read once
FLOW_READ_DESIGN = $(shell python3 -c "import json; print(' '.join(json.load(open('$(FLOW_DESIGN)')).get('$(1)') or []))")
ifeq ($(origin FLOW_RTL_FILES),undefined)
FLOW_RTL_FILES    := $(call FLOW_READ_DESIGN,files)
FLOW_RTL_INCLUDES := $(call FLOW_READ_DESIGN,inc)
FLOW_RTL_DEFINES  := $(call FLOW_READ_DESIGN,defines)
endif

FLOW_LIBRARY = flow/lib/common.tcl flow/lib/openroad.tcl flow/lib/scan.tcl flow/ipr/setup.tcl

export FLOW_DIR FLOW_THREADS FLOW_SDC FLOW_DONT_USE FLOW_CLOCK_CELLS FLOW_PARAMS FLOW_ECO FLOW_ECO_ROUTE FLOW_ECO_TRIM
export FLOW_RTL_FILES FLOW_RTL_INCLUDES FLOW_RTL_DEFINES
export FLOW_SCOPES = $(FLOW_DIR)/1_synth.scopes

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes. A fresh checkout
# gives every file a new date, so dates alone would rerun everything.
# $(1): stamp, $(2): input files, $(3): settings that matter
define flow_stamp
	@mkdir -p $(FLOW_DIR)/stamps
	@for input in $(2); do test -f $$input || { echo "flow: missing input $$input"; exit 1; }; done
	@sha256sum $(2) > $(1).list
	@echo '$(3)' >> $(1).list
	@sha256sum < $(1).list > $(1).new
	@cmp -s $(1).new $(1) || mv $(1).new $(1)
	@rm -f $(1).new $(1).list
endef

# $(1): log name, $(2): command; a failed stage leaves no result behind.
define flow_run
	@mkdir -p $(FLOW_DIR)/logs
	@echo "flow: $(1) started, log $(FLOW_DIR)/logs/$(1).log"
	@start=$$(date +%s); \
	timeout $(FLOW_TIMEOUT) $(2) > $(FLOW_DIR)/logs/$(1).log 2>&1 || \
	  { status=$$?; rm -f $@; tail -n 40 $(FLOW_DIR)/logs/$(1).log; \
	    [ $$status -eq 124 ] && echo "flow: $(1) timed out after $(FLOW_TIMEOUT) s"; \
	    echo "flow: $(1) failed"; exit 1; }; \
	echo "flow: $(1) done in $$(( $$(date +%s) - start )) s"
endef

FLOW_OPENROAD = openroad -exit -no_splash -threads $(FLOW_THREADS)

# The routes' time and peak memory go into their logs.
FLOW_MEASURED = /usr/bin/time -f 'flow: peak memory %M kB, %e s' $(FLOW_OPENROAD)

.PHONY: synth floorplan place cts grt droute route finish views reports pin-order flow-clean flow-figures flow-image FORCE

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
grt: $(FLOW_DIR)/5_1_grt.odb
droute: $(FLOW_DIR)/5_2_route.odb
route: $(FLOW_DIR)/5_route.odb
finish: $(FLOW_DIR)/6_final.gds
views: $(FLOW_DIR)/views/ipr.sha256

# The cell lists come from the kit through the checks' own target, where
# that is part of the build.
$(FLOW_DIR)/stamps/synth: $(CHECK_TABLE) FORCE
	@test -n "$(strip $(FLOW_RTL_FILES))" || { echo "flow: no RTL files from $(FLOW_DESIGN)"; exit 1; }
	$(call flow_stamp,$@,flow/stages/synth.tcl flow/lib/common.tcl flow/ipr/setup.tcl $(FLOW_RTL_FILES) $(FLOW_DONT_USE),$(FLOW_PARAMS) $(FLOW_RTL_INCLUDES) $(FLOW_RTL_DEFINES))

$(FLOW_DIR)/stamps/floorplan: $(FLOW_DIR)/stamps/synth FORCE
	$(call flow_stamp,$@,$< flow/stages/floorplan.tcl flow/ipr/floorplan.tcl $(FLOW_LIBRARY) $(FLOW_CONSTRAINTS) $(FLOW_DONT_USE))

$(FLOW_DIR)/stamps/place: $(FLOW_DIR)/stamps/floorplan FORCE
	$(call flow_stamp,$@,$< flow/stages/place.tcl flow/ipr/place.tcl $(FLOW_LIBRARY) $(FLOW_CONSTRAINTS) $(FLOW_DONT_USE))

$(FLOW_DIR)/stamps/cts: $(FLOW_DIR)/stamps/place FORCE
	$(call flow_stamp,$@,$< flow/stages/cts.tcl flow/ipr/clock.tcl flow/ipr/clock_repair.tcl $(FLOW_LIBRARY) $(FLOW_CONSTRAINTS) $(FLOW_DONT_USE) $(FLOW_CLOCK_CELLS))

$(FLOW_DIR)/stamps/grt: $(FLOW_DIR)/stamps/cts FORCE
	$(call flow_stamp,$@,$< flow/stages/grt.tcl $(FLOW_LIBRARY) $(FLOW_CONSTRAINTS) $(FLOW_DONT_USE))

$(FLOW_DIR)/stamps/droute: $(FLOW_DIR)/stamps/grt FORCE
	$(call flow_stamp,$@,$< flow/stages/route.tcl flow/ipr/route.tcl $(FLOW_LIBRARY) $(FLOW_CONSTRAINTS) $(FLOW_DONT_USE))

$(FLOW_DIR)/stamps/route: $(FLOW_DIR)/stamps/droute FORCE
	$(call flow_stamp,$@,$< flow/stages/eco.tcl flow/ipr/eco.tcl flow/ipr/clock_repair.tcl flow/ipr/route_clear.tcl flow/ipr/clock_trim.tcl flow/ipr/route.tcl flow/lib/spef_drop.py $(FLOW_LIBRARY) $(FLOW_CONSTRAINTS) $(FLOW_DONT_USE),eco=$(FLOW_ECO) trim=$(FLOW_ECO_TRIM))

$(FLOW_DIR)/stamps/eco_route: $(FLOW_DIR)/stamps/route FORCE
	$(call flow_stamp,$@,$< flow/stages/eco_route.tcl flow/ipr/route.tcl $(FLOW_LIBRARY) $(FLOW_CONSTRAINTS),eco_route=$(FLOW_ECO_ROUTE))

$(FLOW_DIR)/stamps/finish: $(FLOW_DIR)/stamps/eco_route FORCE
	$(call flow_stamp,$@,$< flow/stages/finish.tcl $(FLOW_LIBRARY) $(FLOW_CONSTRAINTS))

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/stamps/synth
	$(call flow_run,1_synth,yosys -c flow/stages/synth.tcl)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/stamps/floorplan $(FLOW_DIR)/1_synth.v
	$(call flow_run,2_floorplan,$(FLOW_OPENROAD) flow/stages/floorplan.tcl)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/stamps/place $(FLOW_DIR)/2_floorplan.odb
	$(call flow_run,3_place,$(FLOW_OPENROAD) flow/stages/place.tcl)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/stamps/cts $(FLOW_DIR)/3_place.odb
	$(call flow_run,4_cts,$(FLOW_OPENROAD) flow/stages/cts.tcl)

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/stamps/grt $(FLOW_DIR)/4_cts.odb
	$(call flow_run,5_1_grt,$(FLOW_OPENROAD) flow/stages/grt.tcl)

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/stamps/droute $(FLOW_DIR)/5_1_grt.odb
	$(call flow_run,5_2_route,$(FLOW_MEASURED) flow/stages/route.tcl)

# The last timing misses are repaired on the routed database. FLOW_ECO=0
# passes the routed database through unrepaired.
$(FLOW_DIR)/5_3_repair.odb: $(FLOW_DIR)/stamps/route $(FLOW_DIR)/5_2_route.odb
	$(call flow_run,5_3_repair,$(FLOW_OPENROAD) flow/stages/eco.tcl)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/stamps/eco_route $(FLOW_DIR)/5_3_repair.odb
	$(call flow_run,5_4_eco_route,$(FLOW_MEASURED) flow/stages/eco_route.tcl)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/stamps/finish $(FLOW_DIR)/5_route.odb
	$(call flow_run,6_finish,$(FLOW_OPENROAD) flow/stages/finish.tcl)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

FLOW_VIEWS       := $(FLOW_DIR)/views
FLOW_VIEW_COPIES := $(addprefix $(FLOW_VIEWS)/ipr.,odb gds def v)
FLOW_VIEW_FILES  := $(addprefix $(FLOW_VIEWS)/,ipr.lef ipr_pins.txt ipr_slow.lib ipr_fast.lib ipr_slow.spef \
                      ipr_fast.spef ipr_func.sdc ipr_shift.sdc ipr.cells.rpt ipr.vt.rpt) $(FLOW_VIEW_COPIES)

# A final database without stage stamps was copied in from another build
# folder and is taken as it stands. Any other is brought up to date first.
FLOW_FINAL := $(if $(and $(wildcard $(FLOW_DIR)/6_final.odb),$(if $(wildcard $(FLOW_DIR)/stamps/finish),,copied)),,$(FLOW_DIR)/6_final.gds)

$(FLOW_DIR)/stamps/views: $(FLOW_FINAL) FORCE
	$(call flow_stamp,$@,$(addprefix $(FLOW_DIR)/6_final.,odb gds def v) flow/stages/views.tcl \
	  scripts/abstract_lef.tcl scripts/pin_order.tcl $(FLOW_LIBRARY) $(wildcard constraints/*))

# Each session loads the whole database, so they run one after another.
$(FLOW_VIEWS)/ipr_slow.lib: $(FLOW_DIR)/stamps/views
	$(call flow_run,7_views_slow,env FLOW_CORNER=slow FLOW_SDC=constraints/ipr_func.sdc $(FLOW_OPENROAD) flow/stages/views.tcl)

$(FLOW_VIEWS)/ipr_fast.lib: $(FLOW_VIEWS)/ipr_slow.lib
	$(call flow_run,7_views_fast,env FLOW_CORNER=fast FLOW_SDC=constraints/ipr_func.sdc $(FLOW_OPENROAD) flow/stages/views.tcl)

$(FLOW_VIEWS)/ipr_func.sdc: $(FLOW_VIEWS)/ipr_fast.lib
	$(call flow_run,7_views_func,env FLOW_MODE=func FLOW_SDC=constraints/ipr_func.sdc $(FLOW_OPENROAD) flow/stages/views.tcl)

$(FLOW_VIEWS)/ipr_shift.sdc: $(FLOW_VIEWS)/ipr_func.sdc
	$(call flow_run,7_views_shift,env FLOW_MODE=shift FLOW_SDC=constraints/ipr_shift.sdc $(FLOW_OPENROAD) flow/stages/views.tcl)

# Written by the sessions above
$(FLOW_VIEWS)/ipr_slow.spef: $(FLOW_VIEWS)/ipr_slow.lib
$(FLOW_VIEWS)/ipr_fast.spef: $(FLOW_VIEWS)/ipr_fast.lib
$(FLOW_VIEWS)/ipr.lef $(FLOW_VIEWS)/ipr_pins.txt: $(FLOW_VIEWS)/ipr_func.sdc
$(FLOW_VIEWS)/ipr_slow.spef $(FLOW_VIEWS)/ipr_fast.spef $(FLOW_VIEWS)/ipr.lef $(FLOW_VIEWS)/ipr_pins.txt:
	@test -f $@ || { echo "flow: the views session wrote no $@"; exit 1; }

$(FLOW_VIEW_COPIES): $(FLOW_VIEWS)/ipr.%: $(FLOW_DIR)/stamps/views
	@mkdir -p $(FLOW_VIEWS)
	cp $(FLOW_DIR)/6_final.$* $@

# The cell-list and Vt-mix reports of the final netlist. They run every
# time, so a failed report can never stand as a passed one.
$(FLOW_VIEWS)/ipr.cells.rpt $(FLOW_VIEWS)/ipr.vt.rpt: reports

reports: $(FLOW_VIEWS)/ipr.v $(CHECK_TABLE)
	@failed=""; \
	$(CHECK_PYTHON) scripts/cell_report.py $(FLOW_VIEWS)/ipr.v --cells $(CHECK_TABLE) --work $(FLOW_VIEWS) \
	  --report $(FLOW_VIEWS)/ipr.cells.rpt > /dev/null || failed="$$failed cell-list"; \
	$(CHECK_PYTHON) scripts/vt_mix.py $(FLOW_VIEWS)/ipr.v --cells $(CHECK_TABLE) --work $(FLOW_VIEWS) \
	  --report $(FLOW_VIEWS)/ipr.vt.rpt > /dev/null || failed="$$failed vt-mix"; \
	tail -n 1 $(FLOW_VIEWS)/ipr.cells.rpt $(FLOW_VIEWS)/ipr.vt.rpt; \
	if [ -n "$$failed" ]; then echo "reports: failed:$$failed" >&2; exit 1; fi

# Checksums of every hand-off file, which also lists them apart from the
# flow's own files in the same folder
$(FLOW_VIEWS)/ipr.sha256: $(FLOW_VIEW_FILES)
	cd $(FLOW_VIEWS) && sha256sum $(notdir $(FLOW_VIEW_FILES)) > $(notdir $@)

# The committed pin order in doc/ is refreshed from the views.
pin-order: $(FLOW_VIEWS)/ipr_pins.txt
	cp $< doc/ipr_pins.txt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

flow-figures:
	@python3 flow/lib/figures.py $(FLOW_DIR)/reports

# Layout picture of one stage, 3_place unless FLOW_IMAGE names another
FLOW_IMAGE ?= 3_place

# It draws the database as it is and builds nothing.
flow-image:
	@test -f $(FLOW_DIR)/$(FLOW_IMAGE).odb || { echo "flow: no $(FLOW_DIR)/$(FLOW_IMAGE).odb to draw"; exit 1; }
	@echo "read_db $(FLOW_DIR)/$(FLOW_IMAGE).odb; write_def $(FLOW_DIR)/$(FLOW_IMAGE).def" > $(FLOW_DIR)/picture.tcl
	$(call flow_run,picture_def,openroad -exit -no_splash $(FLOW_DIR)/picture.tcl)
	$(call flow_run,picture,klayout -zz -r flow/lib/picture.py -rd def=$(FLOW_DIR)/$(FLOW_IMAGE).def \
	  -rd png=$(FLOW_DIR)/$(FLOW_IMAGE).png -rd width=800)

flow-clean:
	rm -rf $(FLOW_DIR)
