FLOW_BUILD := build/flow
FLOW_THREADS := 8
DESIGN_JSON ?= design.json
FLOW_SIGNOFF_CONFIG ?= signoff/muskie_ote.toml
export FLOW_HOME ?= /opt/orfs/flow

FLOW_TIME := /usr/bin/time -f '%e s, %M kB'
FLOW_OPENROAD := openroad -exit -no_init -no_splash -threads $(FLOW_THREADS)

# A stage runs again when the content of its inputs changes, not their dates: each stage
# depends on a list of input hashes that is rewritten only when a hash differs.
$(FLOW_BUILD)/%.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# synthesis
# DONT_USE_CELLS goes on the command line, because the platform overwrites it. DFFHQx4 has no
# scan twin, so the flops map to DFFHQN and the scan stage swaps them for SDFH.
FLOW_RTL = $(if $(wildcard $(DESIGN_JSON)),$(shell jq -r '.files[]' $(DESIGN_JSON)))
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
FLOW_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(FLOW_BUILD)/orfs NUM_CORES=$(FLOW_THREADS) DESIGN_JSON=$(DESIGN_JSON) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'
FLOW_ORFS_RESULTS := $(FLOW_BUILD)/orfs/results/asap7/muskie_ote/base

$(FLOW_BUILD)/synth.hash: $(FLOW_RTL) $(DESIGN_JSON) flow/config.mk flow/synth.tcl

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.hash
	rm -rf $(FLOW_ORFS_RESULTS)
	$(FLOW_TIME) $(FLOW_ORFS) do-yosys-canonicalize do-yosys >$(FLOW_BUILD)/synth.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/synth.log; exit 1)
	@tail -1 $(FLOW_BUILD)/synth.log
	cp $(FLOW_ORFS_RESULTS)/1_2_yosys.v $@

# physical stages
# Each stage reads the database of the one before and writes its own.
FLOW_COMMON := flow/setup.tcl flow/settings.tcl
FLOW_SDC := constraints/muskie_ote.func.sdc

define flow_stage
$(FLOW_BUILD)/$(1).hash: flow/$(2).tcl $(3) $(FLOW_COMMON) $(4)

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).hash
	STAGE_INPUT=$(3) STAGE_OUTPUT=$$@ STAGE_SDC=$(FLOW_SDC) STAGE_NETLIST=$(FLOW_BUILD)/synth.v \
	  $(FLOW_TIME) $(FLOW_OPENROAD) flow/$(2).tcl >$(FLOW_BUILD)/$(1).log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/$(1).log; exit 1)
	@tail -1 $(FLOW_BUILD)/$(1).log
endef

$(eval $(call flow_stage,2_1_floorplan,floorplan,$(FLOW_BUILD)/synth.v))
$(eval $(call flow_stage,2_2_pins,pins,$(FLOW_BUILD)/2_1_floorplan.odb,$(FLOW_BUILD)/synth.v))
$(eval $(call flow_stage,2_3_macros,macros,$(FLOW_BUILD)/2_2_pins.odb))
$(eval $(call flow_stage,2_4_pdn,pdn,$(FLOW_BUILD)/2_3_macros.odb))
$(eval $(call flow_stage,2_5_scan,scan_swap,$(FLOW_BUILD)/2_4_pdn.odb))
$(eval $(call flow_stage,2_6_pool_array,pool_array,$(FLOW_BUILD)/2_5_scan.odb,flow/array.tcl))
$(eval $(call flow_stage,2_7_read_array,read_array,$(FLOW_BUILD)/2_6_pool_array.odb,flow/array.tcl))
$(eval $(call flow_stage,3_1_global_place,global_place,$(FLOW_BUILD)/2_7_read_array.odb,$(FLOW_SDC)))
$(eval $(call flow_stage,3_2_repair,repair,$(FLOW_BUILD)/3_1_global_place.odb,$(FLOW_SDC)))
$(eval $(call flow_stage,3_3_detail_place,detail_place,$(FLOW_BUILD)/3_2_repair.odb))
$(eval $(call flow_stage,3_4_placed_repair,placed_repair,$(FLOW_BUILD)/3_3_detail_place.odb,$(FLOW_SDC)))

FLOW_PLACED := $(FLOW_BUILD)/3_4_placed_repair.odb

# clock tree, routing and the final database
# Their own settings are kept apart, so that a change to them leaves placement alone.
FLOW_ROUTE := flow/settings_route.tcl
$(eval $(call flow_stage,4_1_cts,cts,$(FLOW_PLACED),$(FLOW_SDC) $(FLOW_ROUTE)))
$(eval $(call flow_stage,4_2_macro_branch,macro_branch,$(FLOW_BUILD)/4_1_cts.odb,$(FLOW_SDC) $(FLOW_ROUTE)))
$(eval $(call flow_stage,4_3_cts_repair,cts_repair,$(FLOW_BUILD)/4_2_macro_branch.odb,$(FLOW_SDC) $(FLOW_ROUTE)))
$(eval $(call flow_stage,4_4_cts_hold,cts_hold,$(FLOW_BUILD)/4_3_cts_repair.odb,$(FLOW_SDC) $(FLOW_ROUTE) \
  flow/scan_restitch.tcl))
$(eval $(call flow_stage,5_1_global_route,global_route,$(FLOW_BUILD)/4_4_cts_hold.odb,$(FLOW_SDC) $(FLOW_ROUTE)))
# The hold stage after global routing and the ECO stage after detailed routing run the same steps:
# each corner is timed in a session of its own before the edit, and the slow corner comes last,
# since it reads the other lists. The first reads the router's estimate, the second extracted
# parasitics.
define flow_eco
$(FLOW_BUILD)/$(1).hash: flow/eco.tcl flow/eco_route.tcl $(2) $(FLOW_COMMON) $(FLOW_ROUTE) $(FLOW_SDC)

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).hash
	for step in $(3) "measure fast" "measure typical" "measure slow" edit; do \
	  set -- $$$$step; \
	  STAGE_INPUT=$(2) STAGE_OUTPUT=$$@ STAGE_SDC=$(FLOW_SDC) ECO_STEP=$$$$1 ECO_CORNER=$$$$2 \
	    ECO_PARASITICS=$(4) $(FLOW_TIME) $(FLOW_OPENROAD) flow/eco.tcl >$(FLOW_BUILD)/$(1).$$$$1$$$$2.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/$(1).$$$$1$$$$2.log; exit 1; }; \
	  tail -1 $(FLOW_BUILD)/$(1).$$$$1$$$$2.log; \
	done
endef

$(eval $(call flow_eco,5_1_hold,$(FLOW_BUILD)/5_1_global_route.odb,,global_route))
# ROUTE_END_ITERATION=0 stops the router after its first pass, so that sign-off can run on a wired
# database however many violations are left. The value is kept in a file that the stage's hash reads.
ROUTE_END_ITERATION ?=
$(FLOW_BUILD)/route_end_iteration: FORCE
	@mkdir -p $(@D)
	@echo '$(ROUTE_END_ITERATION)' >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call flow_stage,5_2_detail_route,detail_route,$(FLOW_BUILD)/5_1_hold.odb,$(FLOW_ROUTE) \
  $(FLOW_BUILD)/route_end_iteration))
$(eval $(call flow_eco,5_3_eco,$(FLOW_BUILD)/5_2_detail_route.odb,extract,extracted))

# a bounded route goes to the final stage without the ECO, which would route again
FLOW_ROUTED := $(if $(ROUTE_END_ITERATION),$(FLOW_BUILD)/5_2_detail_route.odb,$(FLOW_BUILD)/5_3_eco.odb)
$(eval $(call flow_stage,final,final,$(FLOW_ROUTED),$(FLOW_SDC) $(FLOW_ROUTE)))

# The GDS is streamed by the kit flow's merge step from the final DEF, placed in its results
# folder, because the layer file's LEF paths count from the DEF's folder.
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb
	mkdir -p $(FLOW_ORFS_RESULTS) $(FLOW_BUILD)/orfs/logs/asap7/muskie_ote/base
	cp $(FLOW_BUILD)/final.def $(FLOW_ORFS_RESULTS)/6_final.def
	$(FLOW_TIME) $(FLOW_ORFS) do-gds >$(FLOW_BUILD)/gds.log 2>&1 || (tail -20 $(FLOW_BUILD)/gds.log; exit 1)
	cp $(FLOW_ORFS_RESULTS)/6_final.gds $@

# hand-off views
# The Liberty and SPEF of each corner come from a session with that corner alone loaded, because
# with several corners loaded the fast view takes the slow corner's clock-to-output. The ECO's
# views are made by the same rules with VIEW_DATABASE, VIEW_GDS and VIEW_FOLDER set to its own.
VIEW_DATABASE ?= $(FLOW_BUILD)/final.odb
VIEW_GDS ?= $(FLOW_BUILD)/final.gds
VIEW_FOLDER ?= $(FLOW_BUILD)/views
VIEW_STEM = $(VIEW_FOLDER)/muskie_ote
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_SDC := constraints/muskie_ote.model.sdc
VIEW_THREADS ?= 4
# ASAP7 ships one set of extraction rules, so the three corners are extracted with the same RC.
VIEW_RULES_SS := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEW_RULES_TT := $(VIEW_RULES_SS)
VIEW_RULES_FF := $(VIEW_RULES_SS)

$(VIEW_STEM)_%.lib $(VIEW_STEM)_%.spef: $(VIEW_DATABASE) $(VIEW_SDC) flow/views.tcl $(FLOW_COMMON)
	mkdir -p $(VIEW_FOLDER)
	STAGE_INPUT=$< VIEW_CORNER=$* VIEW_RULES=$(VIEW_RULES_$*) VIEW_SDC=$(VIEW_SDC) VIEW_STEM=$(VIEW_STEM) \
	  VIEW_THREADS=$(VIEW_THREADS) $(FLOW_TIME) $(FLOW_OPENROAD) flow/views.tcl >$(VIEW_FOLDER)/$*.log 2>&1 \
	  || (tail -20 $(VIEW_FOLDER)/$*.log; exit 1)
	@tail -1 $(VIEW_FOLDER)/$*.log

$(VIEW_STEM).lef $(VIEW_STEM).pins &: $(VIEW_DATABASE) flow/abstract.tcl $(FLOW_COMMON)
	mkdir -p $(VIEW_FOLDER)
	STAGE_INPUT=$< VIEW_STEM=$(VIEW_STEM) VIEW_THREADS=$(VIEW_THREADS) $(FLOW_TIME) $(FLOW_OPENROAD) flow/abstract.tcl \
	  >$(VIEW_FOLDER)/abstract.log 2>&1 || (tail -20 $(VIEW_FOLDER)/abstract.log; exit 1)
	@tail -1 $(VIEW_FOLDER)/abstract.log

$(VIEW_STEM).gds: $(VIEW_GDS)
	mkdir -p $(VIEW_FOLDER)
	cp $< $@

# the final stage writes the netlist beside its database
$(VIEW_STEM).v: $(VIEW_DATABASE)
	mkdir -p $(VIEW_FOLDER)
	cp $(basename $<).v $@

$(VIEW_STEM).%.sdc: constraints/muskie_ote.%.sdc
	mkdir -p $(VIEW_FOLDER)
	cp $< $@

VIEW_FILES = $(VIEW_STEM).gds $(VIEW_STEM).v $(VIEW_STEM).lef $(VIEW_STEM).pins \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_STEM)_$(corner).lib $(VIEW_STEM)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEW_STEM).$(mode).sdc)

.PHONY: views
views: $(VIEW_FILES)
	ls -l $(VIEW_FILES)

.PHONY: cts route final gds
cts: $(FLOW_BUILD)/4_4_cts_hold.odb
route: $(FLOW_BUILD)/5_2_detail_route.odb
final: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds

$(FLOW_BUILD)/placed_timing.hash: flow/report_timing.tcl $(FLOW_PLACED) $(FLOW_COMMON) $(FLOW_SDC)

$(FLOW_BUILD)/placed_timing.txt: $(FLOW_BUILD)/placed_timing.hash
	STAGE_INPUT=$(FLOW_PLACED) STAGE_SDC=$(FLOW_SDC) $(FLOW_OPENROAD) flow/report_timing.tcl >$@ 2>&1 \
	  || (tail -20 $@; exit 1)

# power sources for sign-off, at the bump pattern, from the grid as built
.PHONY: bumps
bumps: $(FLOW_BUILD)/2_4_pdn.odb
	STAGE_INPUT=$< STAGE_OUTPUT=$(FLOW_BUILD)/bumps.toml $(FLOW_OPENROAD) flow/bumps.tcl >/dev/null
	@cat $(FLOW_BUILD)/bumps.toml

.PHONY: synth floorplan place placed-timing
synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/2_4_pdn.odb
place: $(FLOW_PLACED)
placed-timing: $(FLOW_BUILD)/placed_timing.txt

# floorplan and scan targets
FLOW_CHECK := $(FLOW_OPENROAD) scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-test
check-floorplan: $(FLOW_PLACED) $(FLOW_BUILD)/2_1_floorplan.odb
	CHECK_FLOORPLAN=$(FLOW_BUILD)/2_1_floorplan.odb CHECK_PLACED=$(FLOW_PLACED) \
	  CHECK_NETLIST=$(FLOW_BUILD)/synth.v $(FLOW_CHECK)

# The check must fail on a placed database with one macro turned and two north pins swapped.
check-floorplan-test: $(FLOW_PLACED) $(FLOW_BUILD)/2_1_floorplan.odb
	mkdir -p $(FLOW_BUILD)/tests
	STAGE_INPUT=$(FLOW_PLACED) STAGE_OUTPUT=$(FLOW_BUILD)/tests/bad_floorplan.odb \
	  $(FLOW_OPENROAD) tests/cases/bad_floorplan.tcl >$(FLOW_BUILD)/tests/bad_floorplan.log 2>&1
	if CHECK_FLOORPLAN=$(FLOW_BUILD)/2_1_floorplan.odb CHECK_PLACED=$(FLOW_BUILD)/tests/bad_floorplan.odb \
	  CHECK_NETLIST=$(FLOW_BUILD)/synth.v $(FLOW_CHECK) >$(FLOW_BUILD)/tests/check.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	grep "^FAIL macro_row" $(FLOW_BUILD)/tests/check.log
	grep "^FAIL north_order" $(FLOW_BUILD)/tests/check.log

# continuous integration: synthesis through global placement without timing-driven mode,
# legalized without timing repair, then early sign-off and the floorplan check on that database
FLOW_CI_PLACED := $(FLOW_BUILD)/ci_placed.odb

$(FLOW_BUILD)/ci_global_place.hash: flow/global_place.tcl $(FLOW_BUILD)/2_7_read_array.odb $(FLOW_COMMON) $(FLOW_SDC)

$(FLOW_BUILD)/ci_global_place.odb: $(FLOW_BUILD)/ci_global_place.hash
	PLACE_WITHOUT_TIMING=1 STAGE_INPUT=$(FLOW_BUILD)/2_7_read_array.odb STAGE_OUTPUT=$@ STAGE_SDC=$(FLOW_SDC) \
	  $(FLOW_TIME) $(FLOW_OPENROAD) flow/global_place.tcl >$(FLOW_BUILD)/ci_global_place.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/ci_global_place.log; exit 1)
	@tail -1 $(FLOW_BUILD)/ci_global_place.log

$(FLOW_BUILD)/ci_placed.hash: flow/detail_place.tcl $(FLOW_BUILD)/ci_global_place.odb $(FLOW_COMMON)

$(FLOW_CI_PLACED): $(FLOW_BUILD)/ci_placed.hash
	STAGE_INPUT=$(FLOW_BUILD)/ci_global_place.odb STAGE_OUTPUT=$@ \
	  $(FLOW_TIME) $(FLOW_OPENROAD) flow/detail_place.tcl >$(FLOW_BUILD)/ci_placed.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/ci_placed.log; exit 1)
	@tail -1 $(FLOW_BUILD)/ci_placed.log

.PHONY: early-signoff ci-flow
early-signoff: $(FLOW_PLACED)
	signoff run $(FLOW_SIGNOFF_CONFIG) --early $(FLOW_PLACED)

ci-flow: $(FLOW_CI_PLACED) $(FLOW_BUILD)/2_1_floorplan.odb
	signoff run $(FLOW_SIGNOFF_CONFIG) --early $(FLOW_CI_PLACED) --out build/signoff/early
	CHECK_FLOORPLAN=$(FLOW_BUILD)/2_1_floorplan.odb CHECK_PLACED=$(FLOW_CI_PLACED) \
	  CHECK_NETLIST=$(FLOW_BUILD)/synth.v $(FLOW_CHECK)
	$(MAKE) --no-print-directory check-floorplan-test FLOW_PLACED=$(FLOW_CI_PLACED)

# placed database drawn with its registers coloured by unit
UNIT_MAP_INPUT ?= $(FLOW_PLACED)
.PHONY: unit-map
unit-map: $(UNIT_MAP_INPUT)
	UNIT_MAP_INPUT=$< UNIT_MAP_OUTPUT=$(FLOW_BUILD)/unit_map.txt $(FLOW_OPENROAD) scripts/unit_map.tcl >/dev/null
	python3 scripts/unit_map.py $(FLOW_BUILD)/unit_map.txt $(FLOW_BUILD)/unit_map.png

CONGESTION_INPUT ?= $(FLOW_BUILD)/5_1_global_route.odb
# the nets that cross global routing's overflowed cells, by unit and driver, optionally within a
# window in microns
CONGESTION_WINDOW ?=
.PHONY: congestion-nets congestion-nets-test
congestion-nets: $(CONGESTION_INPUT)
	set -o pipefail; CONGESTION_INPUT=$< CONGESTION_REPORT=$(basename $<).congestion.rpt CONGESTION_WINDOW='$(CONGESTION_WINDOW)' \
	  $(FLOW_OPENROAD) scripts/congestion_nets.tcl | tee $(FLOW_BUILD)/congestion_nets.txt

# The reading must stop on a report line that it cannot read and on a net that the database
# does not hold.
congestion-nets-test: $(FLOW_BUILD)/2_1_floorplan.odb
	mkdir -p $(FLOW_BUILD)/tests
	for case in unread_line unknown_net; do \
	  if CONGESTION_INPUT=$(FLOW_BUILD)/2_1_floorplan.odb CONGESTION_REPORT=tests/cases/congestion_$$case.rpt \
	    $(FLOW_OPENROAD) scripts/congestion_nets.tcl >$(FLOW_BUILD)/tests/congestion_$$case.log 2>&1; then \
	    echo "congestion_nets passed the bad report $$case"; exit 1; fi; \
	  grep "congestion_nets:" $(FLOW_BUILD)/tests/congestion_$$case.log; \
	done

# global routing's congestion report drawn over its placement
.PHONY: congestion-map
congestion-map: $(CONGESTION_INPUT)
	UNIT_MAP_INPUT=$< UNIT_MAP_OUTPUT=$(FLOW_BUILD)/congestion_cells.txt $(FLOW_OPENROAD) scripts/unit_map.tcl >/dev/null
	python3 scripts/congestion_map.py $(FLOW_BUILD)/congestion_cells.txt $(basename $<).congestion.rpt \
	  $(FLOW_BUILD)/congestion_map.png
