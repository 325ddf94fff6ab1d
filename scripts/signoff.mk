FINAL_ODB ?= build/flow/final.odb
FINAL_NETLIST ?= build/flow/final.v
CHECKS_BUILD ?= build/checks
CHECKS_FLOORPLAN ?= build/flow/2_1_floorplan.odb
CHECKS_PORT_ORDER ?= build/flow/synth.v
export FLOW_HOME ?= /opt/orfs/flow

CHECKS_OPENROAD := openroad -exit -no_init -no_splash -threads 2
CHECKS_TIME := /usr/bin/time -f '%e s, %M kB'
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# A missing input fails its check with the check's own name.
define checks_require
@test -f $(1) || (echo "FAIL $(2): $(1) is missing"; exit 1)
endef

.PHONY: own-checks own-checks-test
own-checks: scan-shift reset-x vt-mix final-floorplan latency latency-rtl dram-latency dram-reissue \
  reissue-loop arbiter-order pool-count reissue-order link-pair wiring
own-checks-test: scan-shift-test reset-x-test vt-mix-test final-floorplan-test latency-test latency-rtl-test dram-latency-test \
  dram-reissue-test reissue-loop-test arbiter-order-test pool-count-test reissue-order-test link-pair-test wiring-test

# cell models
# read_liberty models every kit cell but the clock gates, whose state tables it skips, so
# scripts/icg_model.v stands in for the clock gates. opt_clean drops the second state bit of each flop,
# which no pin reads, and so halves the registers that every clock edge wakes.
CHECKS_LIBERTY := $(foreach vt,LVT RVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
  SIMPLE_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib))

$(CHECKS_BUILD)/cells.v:
	mkdir -p $(@D)
	yosys -q -p '$(foreach lib,$(CHECKS_LIBERTY),read_liberty -ignore_miss_func $(lib);) opt_clean; write_verilog -noattr $@' \
	  >$(@D)/cells.log 2>&1 || (tail -5 $(@D)/cells.log; echo "FAIL cell models: read_liberty failed"; exit 1)

# scan shift through every chain of the final netlist
SCAN_SHIFT_NETLIST ?= $(FINAL_NETLIST)
SCAN_SHIFT_BUILD ?= $(CHECKS_BUILD)/scan_shift

.PHONY: scan-shift scan-shift-test
scan-shift: $(CHECKS_BUILD)/cells.v
	$(call checks_require,$(SCAN_SHIFT_NETLIST),scan_shift)
	mkdir -p $(SCAN_SHIFT_BUILD)
	tclsh scripts/scan_chains.tcl $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_BUILD)/chains.args
# taps, fill and decaps have no logic
	grep -o -E '^\s*(TAPCELL|FILLER|DECAP)\w*' $(SCAN_SHIFT_NETLIST) | sort -u \
	  | sed 's/^ *\(.*\)/module \1 (); endmodule/' >$(SCAN_SHIFT_BUILD)/physical_cells.v
	$(CHECKS_TIME) iverilog -g2012 -s scan_shift_tb -o $(SCAN_SHIFT_BUILD)/scan_shift.vvp scripts/scan_shift_tb.sv \
	  $(SCAN_SHIFT_NETLIST) $(CHECKS_BUILD)/cells.v $(SCAN_SHIFT_BUILD)/physical_cells.v scripts/icg_model.v \
	  rtl/ote_sram_256x128_model.sv >$(SCAN_SHIFT_BUILD)/compile.log 2>&1 \
	  || (tail -5 $(SCAN_SHIFT_BUILD)/compile.log; echo "FAIL scan_shift: the netlist does not compile"; exit 1)
	$(CHECKS_TIME) vvp -n $(SCAN_SHIFT_BUILD)/scan_shift.vvp $$(cat $(SCAN_SHIFT_BUILD)/chains.args) \
	  >$(SCAN_SHIFT_BUILD)/run.log 2>&1; grep -E '^(PASS|FAIL)' $(SCAN_SHIFT_BUILD)/run.log; \
	  tail -1 $(SCAN_SHIFT_BUILD)/run.log
	@grep -q '^PASS scan_shift' $(SCAN_SHIFT_BUILD)/run.log || (grep -q '^FAIL' $(SCAN_SHIFT_BUILD)/run.log \
	  || echo "FAIL scan_shift: the simulation ended without a verdict"; exit 1)

# one scan flop with its scan enable tied low
scan-shift-test: $(CHECKS_BUILD)/cells.v
	$(call checks_require,$(FINAL_NETLIST),scan-shift-test)
	mkdir -p $(CHECKS_BUILD)/scan_shift_test
	tclsh tests/cases/scan_enable_low.tcl $(FINAL_NETLIST) $(CHECKS_BUILD)/scan_shift_test/broken.v
	if $(CHECKS_MAKE) scan-shift SCAN_SHIFT_NETLIST=$(CHECKS_BUILD)/scan_shift_test/broken.v \
	  SCAN_SHIFT_BUILD=$(CHECKS_BUILD)/scan_shift_test >$(CHECKS_BUILD)/scan_shift_test/check.log 2>&1; then \
	  echo "FAIL scan-shift-test: the scan shift passed a flop off its chain"; exit 1; fi
	grep '^FAIL scan_shift: chain' $(CHECKS_BUILD)/scan_shift_test/check.log

# control outputs after reset, four-state
# Icarus cannot read parts of the rtl (assignment patterns of unpacked arrays, variable indices
# in package functions), so read_slang elaborates it first and writes it back as Verilog with its
# processes kept, to leave the four-state meaning of if and case as written.
# write_verilog -sv writes always_comb, which runs once at time zero. Its always @* blocks would
# wait for a change that Icarus never makes in SystemVerilog mode, and the 927 blocks with no other
# input (write enables of array words among them) would stay unknown (tests/cases/always_star_start.v).
FOUR_STATE_RTL ?= $(shell jq -r '.files[]' design.json)
FOUR_STATE_ELABORATE = read_slang --no-proc --keep-hierarchy --top muskie_ote $(FOUR_STATE_RTL) scripts/icg_model.v \
  rtl/ote_sram_256x128_model.sv; bwmuxmap; write_verilog -sv -noattr
RESET_X_BUILD ?= $(CHECKS_BUILD)/reset_x

.PHONY: reset-x reset-x-test
reset-x:
	mkdir -p $(RESET_X_BUILD)
	yosys -q -l $(RESET_X_BUILD)/elaborate.log -p '$(FOUR_STATE_ELABORATE) $(RESET_X_BUILD)/rtl.v' >/dev/null \
	  || (tail -5 $(RESET_X_BUILD)/elaborate.log; echo "FAIL reset_x: the rtl does not elaborate"; exit 1)
	iverilog -g2012 -s reset_x_tb -o $(RESET_X_BUILD)/reset_x.vvp scripts/reset_x_tb.sv $(RESET_X_BUILD)/rtl.v \
	  >$(RESET_X_BUILD)/compile.log 2>&1 \
	  || (tail -5 $(RESET_X_BUILD)/compile.log; echo "FAIL reset_x: the rtl does not compile"; exit 1)
	$(CHECKS_TIME) vvp -n $(RESET_X_BUILD)/reset_x.vvp >$(RESET_X_BUILD)/run.log 2>&1; \
	  grep -E '^(PASS|FAIL)' $(RESET_X_BUILD)/run.log; tail -1 $(RESET_X_BUILD)/run.log
	@grep -q '^PASS reset_x' $(RESET_X_BUILD)/run.log || (grep -q '^FAIL' $(RESET_X_BUILD)/run.log \
	  || echo "FAIL reset_x: the simulation ended without a verdict"; exit 1)

# the cfg_clk phase register without its restart at the end of reset
reset-x-test:
	rm -rf $(CHECKS_BUILD)/reset_x_test
	mkdir -p $(CHECKS_BUILD)/reset_x_test/rtl
	cp rtl/ote_clock_reset.sv $(CHECKS_BUILD)/reset_x_test/rtl/
	patch -s -d $(CHECKS_BUILD)/reset_x_test -p1 <tests/cases/free_running_phase.patch
	if $(CHECKS_MAKE) reset-x RESET_X_BUILD=$(CHECKS_BUILD)/reset_x_test \
	  FOUR_STATE_RTL="$(subst rtl/ote_clock_reset.sv,$(CHECKS_BUILD)/reset_x_test/rtl/ote_clock_reset.sv,$(FOUR_STATE_RTL))" \
	  >$(CHECKS_BUILD)/reset_x_test/check.log 2>&1; then \
	  echo "FAIL reset-x-test: the four-state run passed an unknown csr_phase"; exit 1; fi
	grep '^FAIL reset_x: csr_phase unknown in 200 of 200' $(CHECKS_BUILD)/reset_x_test/check.log

# share of SLVT cells
VT_MIX_INPUT ?= $(FINAL_ODB)

.PHONY: vt-mix vt-mix-test
vt-mix:
	$(call checks_require,$(VT_MIX_INPUT),vt_mix)
	VT_MIX_INPUT=$(VT_MIX_INPUT) $(CHECKS_OPENROAD) scripts/check_vt_mix.tcl

# two SLVT cells of seven, just over the limit
vt-mix-test:
	mkdir -p $(CHECKS_BUILD)/vt_mix_test
	if $(CHECKS_MAKE) vt-mix VT_MIX_INPUT=tests/cases/slvt_heavy.v >$(CHECKS_BUILD)/vt_mix_test/check.log 2>&1; then \
	  echo "FAIL vt-mix-test: 2 SLVT cells of 7 passed"; exit 1; fi
	grep '^FAIL vt_mix: 2 of 7 cells' $(CHECKS_BUILD)/vt_mix_test/check.log

# floorplan targets on the final layout
# Utilization is measured on the floorplan database, where it fixes the outline, and the rest on
# the final database. The north order is read from the synthesized netlist, whose port list keeps
# the rtl order, because write_verilog sorts the ports of the final netlist.
.PHONY: final-floorplan final-floorplan-test
final-floorplan:
	$(call checks_require,$(CHECKS_FLOORPLAN),final_floorplan)
	$(call checks_require,$(FINAL_ODB),final_floorplan)
	$(call checks_require,$(CHECKS_PORT_ORDER),final_floorplan)
	CHECK_FLOORPLAN=$(CHECKS_FLOORPLAN) CHECK_PLACED=$(FINAL_ODB) CHECK_NETLIST=$(CHECKS_PORT_ORDER) \
	  $(CHECKS_OPENROAD) scripts/check_floorplan.tcl

# the westmost macro turned and two north pins swapped
final-floorplan-test:
	$(call checks_require,$(FINAL_ODB),final-floorplan-test)
	mkdir -p $(CHECKS_BUILD)/final_floorplan_test
	STAGE_INPUT=$(FINAL_ODB) STAGE_OUTPUT=$(CHECKS_BUILD)/final_floorplan_test/bad_floorplan.odb \
	  $(CHECKS_OPENROAD) tests/cases/bad_floorplan.tcl >$(CHECKS_BUILD)/final_floorplan_test/bad_floorplan.log 2>&1
	if $(CHECKS_MAKE) final-floorplan FINAL_ODB=$(CHECKS_BUILD)/final_floorplan_test/bad_floorplan.odb \
	  >$(CHECKS_BUILD)/final_floorplan_test/check.log 2>&1; then \
	  echo "FAIL final-floorplan-test: check_floorplan passed a bad final layout"; exit 1; fi
	grep '^FAIL macro_row' $(CHECKS_BUILD)/final_floorplan_test/check.log
	grep '^FAIL north_order' $(CHECKS_BUILD)/final_floorplan_test/check.log

# lone command latency and the host command rate on the final netlist
LATENCY_NETLIST ?= $(FINAL_NETLIST)
LATENCY_BUILD ?= $(CHECKS_BUILD)/latency

.PHONY: latency latency-test
latency: $(CHECKS_BUILD)/cells.v
	$(call checks_require,$(LATENCY_NETLIST),latency)
	mkdir -p $(LATENCY_BUILD)
	grep -o -E '^\s*(TAPCELL|FILLER|DECAP)\w*' $(LATENCY_NETLIST) | sort -u \
	  | sed 's/^ *\(.*\)/module \1 (); endmodule/' >$(LATENCY_BUILD)/physical_cells.v
	$(CHECKS_TIME) iverilog -g2012 -s latency_tb -o $(LATENCY_BUILD)/latency.vvp scripts/latency_tb.sv \
	  $(LATENCY_NETLIST) $(CHECKS_BUILD)/cells.v $(LATENCY_BUILD)/physical_cells.v scripts/icg_model.v \
	  rtl/ote_sram_256x128_model.sv >$(LATENCY_BUILD)/compile.log 2>&1 \
	  || (tail -5 $(LATENCY_BUILD)/compile.log; echo "FAIL latency: the netlist does not compile"; exit 1)
	$(CHECKS_TIME) vvp -n $(LATENCY_BUILD)/latency.vvp >$(LATENCY_BUILD)/run.log 2>&1; \
	  grep -E '^(PASS|FAIL)' $(LATENCY_BUILD)/run.log; tail -1 $(LATENCY_BUILD)/run.log
	@grep -q '^PASS latency check' $(LATENCY_BUILD)/run.log || (grep -q '^FAIL latency check' $(LATENCY_BUILD)/run.log \
	  || echo "FAIL latency: the simulation ended without a verdict"; exit 1)

# every host input three register stages late
latency-test: $(CHECKS_BUILD)/cells.v
	$(call checks_require,$(LATENCY_NETLIST),latency-test)
	mkdir -p $(CHECKS_BUILD)/latency_test
	tclsh tests/cases/late_host_inputs.tcl $(LATENCY_NETLIST) $(CHECKS_BUILD)/latency_test/late.v
	if $(CHECKS_MAKE) latency LATENCY_NETLIST=$(CHECKS_BUILD)/latency_test/late.v \
	  LATENCY_BUILD=$(CHECKS_BUILD)/latency_test >$(CHECKS_BUILD)/latency_test/check.log 2>&1; then \
	  echo "FAIL latency-test: the latency check passed host inputs three cycles late"; exit 1; fi
	grep '^FAIL latency: lone commands' $(CHECKS_BUILD)/latency_test/check.log

# lone command latency and the host command rate on the rtl, four-state
LATENCY_RTL_BUILD ?= $(CHECKS_BUILD)/latency_rtl

.PHONY: latency-rtl latency-rtl-test
latency-rtl:
	mkdir -p $(LATENCY_RTL_BUILD)
	yosys -q -l $(LATENCY_RTL_BUILD)/elaborate.log -p '$(FOUR_STATE_ELABORATE) $(LATENCY_RTL_BUILD)/rtl.v' >/dev/null \
	  || (tail -5 $(LATENCY_RTL_BUILD)/elaborate.log; echo "FAIL latency_rtl: the rtl does not elaborate"; exit 1)
	iverilog -g2012 -s latency_tb -o $(LATENCY_RTL_BUILD)/latency.vvp scripts/latency_tb.sv $(LATENCY_RTL_BUILD)/rtl.v \
	  >$(LATENCY_RTL_BUILD)/compile.log 2>&1 \
	  || (tail -5 $(LATENCY_RTL_BUILD)/compile.log; echo "FAIL latency_rtl: the rtl does not compile"; exit 1)
	$(CHECKS_TIME) vvp -n $(LATENCY_RTL_BUILD)/latency.vvp >$(LATENCY_RTL_BUILD)/run.log 2>&1; \
	  grep -E '^(PASS|FAIL)' $(LATENCY_RTL_BUILD)/run.log; tail -1 $(LATENCY_RTL_BUILD)/run.log
	@grep -q '^PASS latency check' $(LATENCY_RTL_BUILD)/run.log || (grep -q '^FAIL latency check' $(LATENCY_RTL_BUILD)/run.log \
	  || echo "FAIL latency_rtl: the simulation ended without a verdict"; exit 1)

# the staging free map without its reset
latency-rtl-test:
	rm -rf $(CHECKS_BUILD)/latency_rtl_test
	mkdir -p $(CHECKS_BUILD)/latency_rtl_test/rtl
	cp rtl/ote_staging_buffer.sv $(CHECKS_BUILD)/latency_rtl_test/rtl/
	patch -s -d $(CHECKS_BUILD)/latency_rtl_test -p1 <tests/cases/free_map_without_reset.patch
	if $(CHECKS_MAKE) latency-rtl LATENCY_RTL_BUILD=$(CHECKS_BUILD)/latency_rtl_test \
	  FOUR_STATE_RTL="$(subst rtl/ote_staging_buffer.sv,$(CHECKS_BUILD)/latency_rtl_test/rtl/ote_staging_buffer.sv,$(FOUR_STATE_RTL))" \
	  >$(CHECKS_BUILD)/latency_rtl_test/check.log 2>&1; then \
	  echo "FAIL latency-rtl-test: the four-state latency check passed a free map without its reset"; exit 1; fi
	grep '^FAIL latency: lone command [0-9]* was not accepted' $(CHECKS_BUILD)/latency_rtl_test/check.log

# clock tree insertion delay, branch spread and the macro branch, one session a corner
CLOCK_TREE_INPUT ?= build/flow/4_4_cts_hold.odb
CLOCK_TREE_SPEF ?=
CLOCK_TREE_CORNERS ?= slow typical fast
CLOCK_TREE_BUILD ?= $(CHECKS_BUILD)/clock_tree

.PHONY: clock-tree clock-tree-test
clock-tree:
	$(call checks_require,$(CLOCK_TREE_INPUT),clock_tree)
	mkdir -p $(CLOCK_TREE_BUILD)
	rc=0; for corner in $(CLOCK_TREE_CORNERS); do \
	  STAGE_INPUT=$(CLOCK_TREE_INPUT) STAGE_SDC=constraints/muskie_ote.func.sdc CLOCK_TREE_CORNER=$$corner \
	    CLOCK_TREE_SPEF=$(CLOCK_TREE_SPEF) CLOCK_TREE_REPORT=$(CLOCK_TREE_BUILD)/$$corner.txt \
	    $(CHECKS_TIME) $(CHECKS_OPENROAD) scripts/clock_tree.tcl >$(CLOCK_TREE_BUILD)/$$corner.log 2>&1 || rc=1; \
	  tail -1 $(CLOCK_TREE_BUILD)/$$corner.log; \
	  grep -E '^(PASS|FAIL|N/A) ' $(CLOCK_TREE_BUILD)/$$corner.log; \
	  for target in clock_insertion clock_branch_spread; do \
	    grep -q -E "^(PASS|FAIL|N/A) $$target:" $(CLOCK_TREE_BUILD)/$$corner.log \
	      || { tail -5 $(CLOCK_TREE_BUILD)/$$corner.log; echo "FAIL $$target: the $$corner session ended without a verdict"; rc=1; }; \
	  done; \
	done; exit $$rc

# the placed database, whose registers hang on the clock port's own net
CLOCK_TREE_TEST_INPUT ?= build/flow/3_4_placed_repair.odb

clock-tree-test:
	$(call checks_require,$(CLOCK_TREE_TEST_INPUT),clock-tree-test)
	mkdir -p $(CHECKS_BUILD)/clock_tree_test
	if $(CHECKS_MAKE) clock-tree CLOCK_TREE_INPUT=$(CLOCK_TREE_TEST_INPUT) CLOCK_TREE_CORNERS=slow \
	  CLOCK_TREE_BUILD=$(CHECKS_BUILD)/clock_tree_test >$(CHECKS_BUILD)/clock_tree_test/check.log 2>&1; then \
	  echo "FAIL clock-tree-test: the clock tree check passed a database without a tree"; exit 1; fi
	grep '^FAIL clock_insertion: cannot be computed at the slow corner,.* no clock tree' \
	  $(CHECKS_BUILD)/clock_tree_test/check.log

# the DRAM port at a slow cache memory controller
# The run is built from the sign-off bench but kept off its list of runs, which the mutant and
# coverage checks repeat.
DRAM_LATENCY_BUILD ?= $(CHECKS_BUILD)/dram_latency
DRAM_LATENCY_RTL ?= $(shell jq -r '.files[]' design.json)
DRAM_LATENCY_BENCH := $(shell jq -r '.bench.files[]' design.json)

# a bench of the testbench files with the design, built by Verilator
# Arguments: build folder, top module, sources, check name, extra flags.
define bench_build
	mkdir -p $(1)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --x-initial unique --x-assign unique --top-module $(2) -Itb -Irtl -j 2 $(5) \
	  --Mdir $(1)/obj -o bench scripts/icg_model.v rtl/ote_sram_256x128_model.sv $(3) \
	  >$(1)/build.log 2>&1 \
	  || (tail -5 $(1)/build.log; echo "FAIL $(4): the bench does not build"; exit 1)
endef

.PHONY: dram-latency dram-latency-test
dram-latency:
	$(call bench_build,$(DRAM_LATENCY_BUILD),muskie_ote_tb,$(DRAM_LATENCY_RTL) $(DRAM_LATENCY_BENCH),dram_latency,)
	$(DRAM_LATENCY_BUILD)/obj/bench +verilator+seed+1 +test=dram_latency +dram_latency=40 +period_ns=1.111 \
	  >$(DRAM_LATENCY_BUILD)/run.log 2>&1; \
	  grep -E 'DRAM latency|ERROR|%Error' $(DRAM_LATENCY_BUILD)/run.log | head -5
# Verilator's own report follows the bench's last line, each of its lines starting with a dash
	@grep -v '^- ' $(DRAM_LATENCY_BUILD)/run.log | tail -1 | grep -q '^BENCH PASS' \
	  && ! grep -q -E '^BENCH FAIL|%Error' $(DRAM_LATENCY_BUILD)/run.log \
	  || (echo "FAIL dram_latency: $$(grep -m1 -E 'ERROR|%Error|BENCH' $(DRAM_LATENCY_BUILD)/run.log)"; exit 1)
	@echo "PASS dram_latency"

# the same run on a DRAM port that never takes a write response
dram-latency-test:
	rm -rf $(CHECKS_BUILD)/dram_latency_test
	mkdir -p $(CHECKS_BUILD)/dram_latency_test/rtl
	sed 's/\.in_valid  (dram_bvalid),/.in_valid  (1'"'"'b0),/' rtl/ote_dram_master.sv \
	  >$(CHECKS_BUILD)/dram_latency_test/rtl/ote_dram_master.sv
	grep -q "in_valid  (1'b0)" $(CHECKS_BUILD)/dram_latency_test/rtl/ote_dram_master.sv \
	  || (echo "FAIL dram-latency-test: the bad input was not made"; exit 1)
	if $(CHECKS_MAKE) dram-latency DRAM_LATENCY_BUILD=$(CHECKS_BUILD)/dram_latency_test/build \
	  DRAM_LATENCY_RTL="$(subst rtl/ote_dram_master.sv,$(CHECKS_BUILD)/dram_latency_test/rtl/ote_dram_master.sv,$(DRAM_LATENCY_RTL))" \
	  >$(CHECKS_BUILD)/dram_latency_test/check.log 2>&1; then \
	  echo "FAIL dram-latency-test: the check passed a DRAM port that never takes a write response"; exit 1; fi
	grep '^FAIL dram_latency' $(CHECKS_BUILD)/dram_latency_test/check.log

# released operations reissued while the write credits are exhausted
# Built like dram-latency from the sign-off bench and kept off its list of runs.
DRAM_REISSUE_BUILD ?= $(CHECKS_BUILD)/dram_reissue
DRAM_REISSUE_RTL ?= $(shell jq -r '.files[]' design.json)

.PHONY: dram-reissue dram-reissue-test
dram-reissue:
	$(call bench_build,$(DRAM_REISSUE_BUILD),muskie_ote_tb,$(DRAM_REISSUE_RTL) $(DRAM_LATENCY_BENCH),dram_reissue,)
	timeout 600 $(DRAM_REISSUE_BUILD)/obj/bench +verilator+seed+1 +test=dram_reissue +period_ns=1.111 \
	  >$(DRAM_REISSUE_BUILD)/run.log 2>&1; \
	  grep -E 'DRAM reissue|stopped|ERROR|%Error' $(DRAM_REISSUE_BUILD)/run.log | head -8
	@grep -v '^- ' $(DRAM_REISSUE_BUILD)/run.log | tail -1 | grep -q '^BENCH PASS' \
	  && ! grep -q -E '^BENCH FAIL|%Error' $(DRAM_REISSUE_BUILD)/run.log \
	  || (echo "FAIL dram_reissue: $$(grep -m1 -E 'ERROR|%Error|BENCH' $(DRAM_REISSUE_BUILD)/run.log \
	  || echo the simulation ended without a verdict)"; exit 1)
	@echo "PASS dram_reissue"

# the same run on a DRAM port that never takes a write response
dram-reissue-test:
	rm -rf $(CHECKS_BUILD)/dram_reissue_test
	mkdir -p $(CHECKS_BUILD)/dram_reissue_test/rtl
	sed 's/\.in_valid  (dram_bvalid),/.in_valid  (1'"'"'b0),/' rtl/ote_dram_master.sv \
	  >$(CHECKS_BUILD)/dram_reissue_test/rtl/ote_dram_master.sv
	grep -q "in_valid  (1'b0)" $(CHECKS_BUILD)/dram_reissue_test/rtl/ote_dram_master.sv \
	  || (echo "FAIL dram-reissue-test: the bad input was not made"; exit 1)
	if $(CHECKS_MAKE) dram-reissue DRAM_REISSUE_BUILD=$(CHECKS_BUILD)/dram_reissue_test/build \
	  DRAM_REISSUE_RTL="$(subst rtl/ote_dram_master.sv,$(CHECKS_BUILD)/dram_reissue_test/rtl/ote_dram_master.sv,$(DRAM_REISSUE_RTL))" \
	  >$(CHECKS_BUILD)/dram_reissue_test/check.log 2>&1; then \
	  echo "FAIL dram-reissue-test: the check passed a DRAM port that never takes a write response"; exit 1; fi
	grep '^FAIL dram_reissue: .*writes after the credit wait did not drain' $(CHECKS_BUILD)/dram_reissue_test/check.log

# two extents in a transfer state, in two banks, against the engine's one bank port
# Built like dram-latency from the sign-off bench, with tb/ote_bank_port_monitor.sv bound into the
# design, since the sign-off bench may not reach inside it. The check fails when the monitor never saw
# the case, so that it cannot pass without reaching it.
REISSUE_LOOP_BUILD ?= $(CHECKS_BUILD)/reissue_loop
REISSUE_LOOP_RTL ?= $(shell jq -r '.files[]' design.json)
REISSUE_LOOP_ARGS ?=

.PHONY: reissue-loop reissue-loop-test
reissue-loop:
	$(call bench_build,$(REISSUE_LOOP_BUILD),muskie_ote_tb,$(REISSUE_LOOP_RTL) $(DRAM_LATENCY_BENCH) tb/ote_bank_port_monitor.sv,reissue_loop,)
	timeout 300 $(REISSUE_LOOP_BUILD)/obj/bench +verilator+seed+1 +test=reissue_loop $(REISSUE_LOOP_ARGS) +period_ns=1.111 \
	  >$(REISSUE_LOOP_BUILD)/run.log 2>&1; \
	  grep -E '^(T16|ERROR|%Error)|stopped' $(REISSUE_LOOP_BUILD)/run.log | head -40; \
	  echo "$$(grep -c ': 24 of 24 host commands answered' $(REISSUE_LOOP_BUILD)/run.log) of 48 rounds complete"
# the monitor's summary follows the bench's last line
	@rc=0; \
	grep -q '^T16 monitor: case reached in [1-9]' $(REISSUE_LOOP_BUILD)/run.log \
	  || { echo "FAIL reissue_loop: the monitor never saw the case of review row T16"; rc=1; }; \
	grep -v -E '^(- |T16 monitor)' $(REISSUE_LOOP_BUILD)/run.log | tail -1 | grep -q '^BENCH PASS' \
	  && ! grep -q -E '^BENCH FAIL|%Error' $(REISSUE_LOOP_BUILD)/run.log \
	  || { echo "FAIL reissue_loop: $$(grep -m1 -E 'ERROR|%Error|BENCH' $(REISSUE_LOOP_BUILD)/run.log \
	  || echo the simulation ended without a verdict)"; rc=1; }; \
	exit $$rc
	@echo "PASS reissue_loop"

# the same run with writes to one extent of each pair, where the case cannot arise
reissue-loop-test:
	rm -rf $(CHECKS_BUILD)/reissue_loop_test
	mkdir -p $(CHECKS_BUILD)/reissue_loop_test
	if $(CHECKS_MAKE) reissue-loop REISSUE_LOOP_BUILD=$(CHECKS_BUILD)/reissue_loop_test/build \
	  REISSUE_LOOP_ARGS=+reissue_loop_single >$(CHECKS_BUILD)/reissue_loop_test/check.log 2>&1; then \
	  echo "FAIL reissue-loop-test: the check passed a run with writes to one extent of each pair"; exit 1; fi
	grep '^FAIL reissue_loop: the monitor never saw the case' $(CHECKS_BUILD)/reissue_loop_test/check.log

# round-robin order of the engine's arbiters, in every run of the sign-off bench
# Built like reissue-loop, with tb/ote_xfer_arbiter_checker.sv bound into every ote_xfer_arbiter. The
# sign-off bench may not reach inside the design, and its mutant check simulates a flattened copy with no
# arbiter instance left, so the checker runs here. The check also fails when the action pick never
# granted a request above its last grant ahead of a lower one, so that it cannot pass without that case.
ARBITER_ORDER_BUILD ?= $(CHECKS_BUILD)/arbiter_order
ARBITER_ORDER_RTL ?= $(shell jq -r '.files[]' design.json)

.PHONY: arbiter-order arbiter-order-test
arbiter-order:
	$(call bench_build,$(ARBITER_ORDER_BUILD),muskie_ote_tb,$(ARBITER_ORDER_RTL) $(DRAM_LATENCY_BENCH) tb/ote_xfer_arbiter_checker.sv,arbiter_order,)
# the checkers' counts follow the bench's last line
	@rc=0; runs=0; turns=0; \
	while read -r run; do \
	  log=$(ARBITER_ORDER_BUILD)/$$(echo "$$run" | tr -d '+' | tr ' ' ',').log; \
	  timeout 300 $(ARBITER_ORDER_BUILD)/obj/bench +verilator+seed+1 $$run +period_ns=1.111 >$$log 2>&1; \
	  runs=$$((runs + 1)); \
	  picked=$$(grep -o 'u_action_pick.u_order_checker: [0-9]* grants checked, [0-9]*' $$log | grep -o '[0-9]*$$'); \
	  turns=$$((turns + $${picked:-0})); \
	  echo "$$run: $$(grep -v -E '^(- |arbiter order)' $$log | tail -1), action pick $$(grep -o 'u_action_pick.u_order_checker: [0-9]*' $$log | grep -o '[0-9]*$$') grants, $${picked:-no} past the lowest request"; \
	  grep -m4 'ERROR .*arbiter_order:' $$log; \
	  grep -v -E '^(- |arbiter order)' $$log | tail -1 | grep -q '^BENCH PASS' \
	    && ! grep -q -E '^BENCH FAIL|%Error' $$log \
	    || { echo "FAIL arbiter_order: $$run: $$(grep -m1 -E 'ERROR|%Error|BENCH' $$log \
	    || echo the simulation ended without a verdict)"; rc=1; }; \
	done < <(jq -r '.bench.plusargs[]' design.json); \
	test $$runs -gt 0 || { echo "FAIL arbiter_order: design.json names no run"; rc=1; }; \
	test $$turns -gt 0 \
	  || { echo "FAIL arbiter_order: the action pick never granted a request above its last grant ahead of a lower one"; rc=1; }; \
	exit $$rc
	@echo "PASS arbiter_order"

# the action pick's group 5 keeping its last grant without bit 6, the sign-off draw's survivor
# The action pick is the only arbiter 48 wide (TRACKER_ENTRIES 24), so the change reaches no other.
arbiter-order-test:
	rm -rf $(CHECKS_BUILD)/arbiter_order_test
	mkdir -p $(CHECKS_BUILD)/arbiter_order_test/rtl
	sed 's/member_last\[g\] <= member_grant\[g\];/member_last[g] <= (WIDTH == 48 \&\& g == 5) ? (member_grant[g] \& 8'"'"'b1011_1111) : member_grant[g];/' \
	  rtl/ote_xfer_arbiter.sv >$(CHECKS_BUILD)/arbiter_order_test/rtl/ote_xfer_arbiter.sv
	grep -q "8'b1011_1111" $(CHECKS_BUILD)/arbiter_order_test/rtl/ote_xfer_arbiter.sv \
	  || (echo "FAIL arbiter-order-test: the bad input was not made"; exit 1)
	if $(CHECKS_MAKE) arbiter-order ARBITER_ORDER_BUILD=$(CHECKS_BUILD)/arbiter_order_test/build \
	  ARBITER_ORDER_RTL="$(subst rtl/ote_xfer_arbiter.sv,$(CHECKS_BUILD)/arbiter_order_test/rtl/ote_xfer_arbiter.sv,$(ARBITER_ORDER_RTL))" \
	  >$(CHECKS_BUILD)/arbiter_order_test/check.log 2>&1; then \
	  echo "FAIL arbiter-order-test: the check passed an action pick that forgets member 6 of group 5"; exit 1; fi
	grep '^FAIL arbiter_order: .*u_xfer.u_action_pick.u_order_checker granted' $(CHECKS_BUILD)/arbiter_order_test/check.log

# review runs of design review T18 and T19
# The bench is built with OTE_REVIEW_RUNS defined, which adds runs review_pool and review_order. Both
# read the engine's state for their reports, so they stay out of the sign-off bench and its run list.
REVIEW_RUNS_BUILD ?= $(CHECKS_BUILD)/review_runs
REVIEW_RUNS_RTL ?= $(shell jq -r '.files[]' design.json)
REVIEW_RUNS_BENCH := $(DRAM_LATENCY_BENCH) tb/muskie_ote_tb_runs.svh tb/muskie_ote_tb_port_runs.svh \
  tb/muskie_ote_tb_recovery_runs.svh \
  tb/muskie_ote_tb_review_runs.svh

$(REVIEW_RUNS_BUILD)/obj/bench: $(REVIEW_RUNS_RTL) $(REVIEW_RUNS_BENCH)
	$(call bench_build,$(REVIEW_RUNS_BUILD),muskie_ote_tb,$(REVIEW_RUNS_RTL) $(DRAM_LATENCY_BENCH),review runs,+define+OTE_REVIEW_RUNS)

# liveness with host and partner nodes in one free count
# The run stops when no host command has been answered for 3,000 cycles. It must also draw the free
# count down to 32 or lower, so that it cannot pass on traffic that never fills the pool.
POOL_COUNT_BUILD ?= $(CHECKS_BUILD)/pool_count
POOL_COUNT_ARGS ?= +host_reads=1500 +partner_reads=200 +random_order

.PHONY: pool-count pool-count-test
pool-count: $(REVIEW_RUNS_BUILD)/obj/bench
	mkdir -p $(POOL_COUNT_BUILD)
	timeout 300 $(REVIEW_RUNS_BUILD)/obj/bench +verilator+seed+1 +test=review_pool $(POOL_COUNT_ARGS) +period_ns=1.111 \
	  >$(POOL_COUNT_BUILD)/run.log 2>&1; \
	  grep -E '^(ERROR|%Error)|^review (no host answer|after the reads)|stopped' $(POOL_COUNT_BUILD)/run.log | head -20
	@rc=0; \
	lowest=$$(grep -o 'lowest [0-9]*' $(POOL_COUNT_BUILD)/run.log | tail -1 | grep -o '[0-9]*'); \
	echo "lowest free count $${lowest:-none}, last host answer at cycle $$(grep -o 'last host answer at cycle [0-9]*' \
	  $(POOL_COUNT_BUILD)/run.log | tail -1 | grep -o '[0-9]*$$')"; \
	test -n "$$lowest" && test "$$lowest" -le 32 \
	  || { echo "FAIL pool_count: the run never drew the free count down to 32"; rc=1; }; \
	grep -q 'ERROR .*review_pool_commands_complete:' $(POOL_COUNT_BUILD)/run.log \
	  && { echo "FAIL pool_count: $$(grep -m1 'ERROR .*review_pool_commands_complete:' $(POOL_COUNT_BUILD)/run.log)"; rc=1; }; \
	test $$rc = 1 || { grep -v '^- ' $(POOL_COUNT_BUILD)/run.log | tail -1 | grep -q '^BENCH PASS' \
	  && ! grep -q -E '^BENCH FAIL|%Error' $(POOL_COUNT_BUILD)/run.log; } \
	  || { echo "FAIL pool_count: $$(grep -m1 -E 'ERROR|%Error|BENCH' $(POOL_COUNT_BUILD)/run.log \
	  || echo the simulation ended without a verdict)"; rc=1; }; \
	exit $$rc
	@echo "PASS pool_count"

# host reads alone, which never draw the free count down
# The bench is a prerequisite here too, so that two tests under make -j never build it at once.
pool-count-test: $(REVIEW_RUNS_BUILD)/obj/bench
	rm -rf $(CHECKS_BUILD)/pool_count_test
	mkdir -p $(CHECKS_BUILD)/pool_count_test
	if $(CHECKS_MAKE) pool-count POOL_COUNT_BUILD=$(CHECKS_BUILD)/pool_count_test/build \
	  POOL_COUNT_ARGS="+host_reads=600 +partner_reads=0" >$(CHECKS_BUILD)/pool_count_test/check.log 2>&1; then \
	  echo "FAIL pool-count-test: the check passed a run that never drew the free count down"; exit 1; fi
	grep '^FAIL pool_count: the run never drew the free count down' $(CHECKS_BUILD)/pool_count_test/check.log

# write order on an extent with writes in the reissue list and a refused grant context
# The scoreboard's read_data and final_content checks give the verdict. The run must also reach the
# case, a second write of extent 18 decided against an open entry while the first waits in the reissue list.
REISSUE_ORDER_BUILD ?= $(CHECKS_BUILD)/reissue_order
REISSUE_ORDER_ARGS ?= +fill=400 +req_delay=20 +b_delay=0 +random_order

.PHONY: reissue-order reissue-order-test
reissue-order: $(REVIEW_RUNS_BUILD)/obj/bench
	mkdir -p $(REISSUE_ORDER_BUILD)
	timeout 300 $(REVIEW_RUNS_BUILD)/obj/bench +verilator+seed+1 +test=review_order $(REISSUE_ORDER_ARGS) +period_ns=1.111 \
	  >$(REISSUE_ORDER_BUILD)/run.log 2>&1; \
	  grep -E '^(ERROR|%Error)|d2 OP_(HOST_WRITE|PART_REQ)|DRAM AW|stopped|^SUMMARY' $(REISSUE_ORDER_BUILD)/run.log | head -20
	@rc=0; \
	grep -A1000 'd2 OP_HOST_WRITE .* of extent 18 .*reissue list 1' $(REISSUE_ORDER_BUILD)/run.log \
	  | grep -q 'd2 OP_HOST_WRITE .* of extent 18 .*open entry 1' \
	  || { echo "FAIL reissue_order: no write of extent 18 met an open entry while another waited in the reissue list"; rc=1; }; \
	grep -q -E 'ERROR .*(read_data|final_content):' $(REISSUE_ORDER_BUILD)/run.log \
	  && { echo "FAIL reissue_order: $$(grep -c -E 'ERROR .*(read_data|final_content):' $(REISSUE_ORDER_BUILD)/run.log) read_data and final_content errors, the first: $$(grep -m1 -E 'ERROR .*(read_data|final_content):' $(REISSUE_ORDER_BUILD)/run.log)"; rc=1; }; \
	test $$rc = 1 || { grep -v '^- ' $(REISSUE_ORDER_BUILD)/run.log | tail -1 | grep -q '^BENCH PASS' \
	  && ! grep -q -E '^BENCH FAIL|%Error' $(REISSUE_ORDER_BUILD)/run.log; } \
	  || { echo "FAIL reissue_order: $$(grep -m1 -E 'ERROR|%Error|BENCH' $(REISSUE_ORDER_BUILD)/run.log \
	  || echo the simulation ended without a verdict)"; rc=1; }; \
	exit $$rc
	@echo "PASS reissue_order"

# the same run without the REQ, where the second write finds no open entry
reissue-order-test: $(REVIEW_RUNS_BUILD)/obj/bench
	rm -rf $(CHECKS_BUILD)/reissue_order_test
	mkdir -p $(CHECKS_BUILD)/reissue_order_test
	if $(CHECKS_MAKE) reissue-order REISSUE_ORDER_BUILD=$(CHECKS_BUILD)/reissue_order_test/build \
	  REISSUE_ORDER_ARGS="+fill=400 +req_delay=20 +b_delay=0 +random_order +no_req" >$(CHECKS_BUILD)/reissue_order_test/check.log 2>&1; then \
	  echo "FAIL reissue-order-test: the check passed a run without the REQ"; exit 1; fi
	grep '^FAIL reissue_order: no write of extent 18 met an open entry' $(CHECKS_BUILD)/reissue_order_test/check.log

# two engines joined back to back by a link of fixed delay
LINK_PAIR_BUILD ?= $(CHECKS_BUILD)/link_pair
LINK_PAIR_RTL ?= $(shell jq -r '.files[]' design.json)
LINK_PAIR_BENCH := tb/ote_reference_model.sv tb/ote_tb_pkg.sv tb/ote_tb_csr_master.sv tb/ote_pair_host.sv \
  tb/ote_pair_dram.sv tb/ote_pair_link.sv tb/ote_pair_controller.sv tb/ote_pair_tb.sv

.PHONY: link-pair link-pair-test
link-pair:
	$(call bench_build,$(LINK_PAIR_BUILD),ote_pair_tb,$(LINK_PAIR_RTL) $(LINK_PAIR_BENCH),link_pair,)
	timeout 600 $(LINK_PAIR_BUILD)/obj/bench +verilator+seed+1 \
	  >$(LINK_PAIR_BUILD)/run.log 2>&1; \
	  grep -E '^(host|DRAM|link|SUMMARY)|ERROR|%Error' $(LINK_PAIR_BUILD)/run.log | head -12
	@grep -v '^- ' $(LINK_PAIR_BUILD)/run.log | tail -1 | grep -q '^BENCH PASS' \
	  && ! grep -q -E '^BENCH FAIL|%Error' $(LINK_PAIR_BUILD)/run.log \
	  || (echo "FAIL link_pair: $$(grep -m1 -E 'ERROR|%Error|BENCH' $(LINK_PAIR_BUILD)/run.log \
	  || echo the simulation ended without a verdict)"; exit 1)
	@echo "PASS link_pair"

# the same pair with DRAM ports that never take a write response
link-pair-test:
	rm -rf $(CHECKS_BUILD)/link_pair_test
	mkdir -p $(CHECKS_BUILD)/link_pair_test/rtl
	sed 's/\.in_valid  (dram_bvalid),/.in_valid  (1'"'"'b0),/' rtl/ote_dram_master.sv \
	  >$(CHECKS_BUILD)/link_pair_test/rtl/ote_dram_master.sv
	grep -q "in_valid  (1'b0)" $(CHECKS_BUILD)/link_pair_test/rtl/ote_dram_master.sv \
	  || (echo "FAIL link-pair-test: the bad input was not made"; exit 1)
	if $(CHECKS_MAKE) link-pair LINK_PAIR_BUILD=$(CHECKS_BUILD)/link_pair_test/build \
	  LINK_PAIR_RTL="$(subst rtl/ote_dram_master.sv,$(CHECKS_BUILD)/link_pair_test/rtl/ote_dram_master.sv,$(LINK_PAIR_RTL))" \
	  >$(CHECKS_BUILD)/link_pair_test/check.log 2>&1; then \
	  echo "FAIL link-pair-test: the check passed DRAM ports that never take a write response"; exit 1; fi
	grep '^FAIL link_pair: .*no host command answered for 2000 cycles, A 0 of 1200, B 0 of 1200' \
	  $(CHECKS_BUILD)/link_pair_test/check.log

# every net of two pins or more wired on a routed database, and the same check on a copy of
# it with one net's wire taken off
WIRING_ODB ?= $(FINAL_ODB)

.PHONY: wiring wiring-test
wiring:
	$(call checks_require,$(WIRING_ODB),wiring)
	STAGE_INPUT=$(WIRING_ODB) $(CHECKS_OPENROAD) scripts/check_wiring.tcl 2>&1 | grep -E '^(wiring|Error)'; \
	  test $${PIPESTATUS[0]} -eq 0 || (echo "FAIL wiring"; exit 1)

wiring-test:
	$(call checks_require,$(WIRING_ODB),wiring-test)
	if STAGE_INPUT=$(WIRING_ODB) WIRING_BREAK=1 $(CHECKS_OPENROAD) scripts/check_wiring.tcl >/dev/null 2>&1; then \
	  echo "FAIL wiring-test: a net without its wire passed"; exit 1; fi
	@echo "PASS wiring-test: a net without its wire fails the check"
