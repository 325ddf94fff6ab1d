ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_CONFIG := signoff/muskie_ote_eco.toml

# patched copy
# The copy is taken from the committed tree, never from the checkout, and the patches of that tree
# are applied in name order without fuzz, so that a patch that no longer fits stops the build.
.PHONY: eco-src
eco-src:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	git archive HEAD | tar -x -C $(ECO_SOURCE)
	for patch in $$(cd $(ECO_SOURCE) && ls eco/*.patch | sort); do \
	  echo "eco-src: $$patch"; \
	  patch -d $(ECO_SOURCE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -s <$(ECO_SOURCE)/$$patch \
	    || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done
	jq --arg root $(ECO_SOURCE)/ -f eco/design.jq $(ECO_SOURCE)/design.json >$(ECO_BUILD)/design.json

# sign-off of the patched copy
.PHONY: eco-function
eco-function: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_function -j 2

# cells of one directory bank and of ote_csr, frozen and patched
# Each unit is synthesized alone with the flow's synthesis settings, on a clock of its own.
ECO_BANK_FILES := rtl/ote_pkg.sv rtl/ote_secded.sv rtl/ote_sram_256x128.sv rtl/ote_dir_bank.sv
ECO_CSR_FILES := rtl/ote_pkg.sv rtl/ote_csr.sv

define eco_unit_synth
	mkdir -p $(ECO_BUILD)/$(3)/$(1)
	echo 'create_clock -name core_clk -period 1111 [get_ports clock]' >$(ECO_BUILD)/$(3)/$(1)/unit.sdc
	$(FLOW_ORFS) WORK_HOME=$(ECO_BUILD)/$(3)/$(1)/orfs NUM_CORES=2 DESIGN_NAME=$(3) \
	  DESIGN_NICKNAME=$(3) VERILOG_FILES="$(addprefix $(2),$(4))" \
	  SDC_FILE=$(ECO_BUILD)/$(3)/$(1)/unit.sdc do-yosys-canonicalize do-yosys >$(ECO_BUILD)/$(3)/$(1)/synth.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/$(3)/$(1)/synth.log; exit 1)
	grep -E '^ +[0-9]+ .*cells$$' $(ECO_BUILD)/$(3)/$(1)/orfs/reports/asap7/$(3)/base/synth_stat.txt \
	  | sed 's/^/$(3) $(1): /'
endef

.PHONY: eco-bank-cells eco-csr-cells
eco-bank-cells: eco-src
	$(call eco_unit_synth,frozen,,ote_dir_bank,$(ECO_BANK_FILES))
	$(call eco_unit_synth,eco,$(ECO_SOURCE)/,ote_dir_bank,$(ECO_BANK_FILES))

eco-csr-cells: eco-src
	$(call eco_unit_synth,frozen,,ote_csr,$(ECO_CSR_FILES))
	$(call eco_unit_synth,eco,$(ECO_SOURCE)/,ote_csr,$(ECO_CSR_FILES))

# protocol model with the link's repeated GNT, and its planted fault, outside ci
.PHONY: eco-model
eco-model: eco-src
	$(MAKE) -C $(ECO_SOURCE)/model model-eco THREADS=2

# layout of the epoch check on the closed database
# The patched copy is synthesized whole for the sign-off comparison. The change itself is found in
# the frozen final netlist, mapped alone and put in by flow/eco_epoch.tcl on the routed database.
ECO_FLOW := $(ECO_BUILD)/flow
ECO_THREADS := 4
ECO_LIBRARIES := $(foreach group,AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 \
  SIMPLE_LVT_SS_nldm_211120,$(ECO_FLOW)/lib/asap7sc7p5t_$(group).lib)
ECO_SEQUENTIAL := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
ECO_START ?= $(FLOW_BUILD)/final.odb
# ECO_ROUTE_END_ITERATION=0 stops the detailed router after its first pass, and ECO_ROUTE=global
# stops the stage after global routing, for a start database whose detailed route is not clean.
# Either skips the ECO repair, which would route again.
ECO_ROUTE ?= detailed
ECO_ROUTE_END_ITERATION ?=

$(ECO_FLOW)/synth.v: $(FLOW_RTL) eco/*.patch flow/config.mk flow/synth.tcl
	$(MAKE) --no-print-directory eco-src
	mkdir -p $(ECO_FLOW)
	rm -rf $(ECO_BUILD)/orfs/results
	$(FLOW_TIME) $(FLOW_ORFS) WORK_HOME=$(ECO_BUILD)/orfs DESIGN_JSON=$(ECO_BUILD)/design.json \
	  NUM_CORES=$(ECO_THREADS) do-yosys-canonicalize do-yosys >$(ECO_FLOW)/synth.log 2>&1 \
	  || (tail -20 $(ECO_FLOW)/synth.log; exit 1)
	@tail -1 $(ECO_FLOW)/synth.log
	cp $(ECO_BUILD)/orfs/results/asap7/muskie_ote/base/1_2_yosys.v $@

$(ECO_FLOW)/lib/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib.gz
	mkdir -p $(@D)
	zcat $< >$@

# the start netlist is written with the start database
$(basename $(ECO_START)).v: $(ECO_START) ;

$(ECO_FLOW)/epoch_delta.v: $(basename $(ECO_START)).v scripts/eco_epoch_map.py
	mkdir -p $(@D)
	python3 scripts/eco_epoch_map.py find $< $(FLOW_HOME)/platforms/asap7/lib/NLDM $@ $(ECO_FLOW)/epoch_ports.tcl

$(ECO_FLOW)/epoch_cells.tcl: $(ECO_FLOW)/epoch_delta.v flow/eco_epoch.ys $(ECO_LIBRARIES)
	ECO_DELTA=$< ECO_MAPPED=$(ECO_FLOW)/epoch_cells.v ECO_SEQUENTIAL=$(ECO_SEQUENTIAL) \
	  ECO_LIBRARIES="$(ECO_LIBRARIES)" yosys -q -l $(ECO_FLOW)/epoch_cells.log -c flow/eco_epoch.ys
	python3 scripts/eco_epoch_map.py cells $(ECO_FLOW)/epoch_cells.v $(ECO_FLOW)/epoch_ports.tcl $@

$(ECO_FLOW)/5_4_epoch.odb: $(ECO_START) $(ECO_FLOW)/epoch_cells.tcl $(ECO_PROOF)/proved flow/eco_epoch.tcl flow/eco_route.tcl $(FLOW_COMMON) $(FLOW_ROUTE) \
  $(FLOW_SDC)
	STAGE_INPUT=$(ECO_START) STAGE_OUTPUT=$@ STAGE_SDC=$(FLOW_SDC) ECO_THREADS=$(ECO_THREADS) ECO_PORTS=$(ECO_FLOW)/epoch_ports.tcl \
	  ECO_CELLS=$(ECO_FLOW)/epoch_cells.tcl ECO_ROUTE=$(ECO_ROUTE) ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) \
	  $(FLOW_TIME) openroad -exit -no_init -no_splash -threads $(ECO_THREADS) flow/eco_epoch.tcl \
	  >$(ECO_FLOW)/5_4_epoch.log 2>&1 || (tail -20 $(ECO_FLOW)/5_4_epoch.log; exit 1)
	@grep '^eco_epoch:' $(ECO_FLOW)/5_4_epoch.log
	@tail -1 $(ECO_FLOW)/5_4_epoch.log

# The flow's ECO repair follows on a full detailed route, as after the frozen design's route: each
# corner in a session of its own, then the edit.
$(ECO_FLOW)/5_5_eco.odb: $(ECO_FLOW)/5_4_epoch.odb flow/eco.tcl flow/eco_route.tcl $(FLOW_COMMON) $(FLOW_ROUTE) $(FLOW_SDC)
	for step in extract "measure fast" "measure typical" "measure slow" edit; do \
	  set -- $$step; \
	  STAGE_INPUT=$< STAGE_OUTPUT=$@ STAGE_SDC=$(FLOW_SDC) ECO_STEP=$$1 ECO_CORNER=$$2 ECO_PARASITICS=extracted \
	    $(FLOW_TIME) $(FLOW_OPENROAD) flow/eco.tcl >$(ECO_FLOW)/5_5_eco.$$1$$2.log 2>&1 \
	    || { tail -20 $(ECO_FLOW)/5_5_eco.$$1$$2.log; exit 1; }; \
	  tail -1 $(ECO_FLOW)/5_5_eco.$$1$$2.log; \
	done

# The stage routes the whole design once, since the router takes every net's guides (1 h 40 min on
# 12 threads for trial X11). The new cells are sized on the estimate before that route, and the
# flow's ECO repair, a second whole route, runs only with ECO_REPAIR=1.
ECO_REPAIR ?= 0
ECO_ROUTED := $(if $(filter detailed,$(ECO_ROUTE)),$(if $(ECO_ROUTE_END_ITERATION),5_4_epoch,$(if $(filter 1,$(ECO_REPAIR)),5_5_eco,5_4_epoch)),5_4_epoch)

$(ECO_FLOW)/final.odb: $(ECO_FLOW)/$(ECO_ROUTED).odb flow/final.tcl $(FLOW_COMMON) $(FLOW_ROUTE) $(FLOW_SDC)
	STAGE_INPUT=$< STAGE_OUTPUT=$@ STAGE_SDC=$(FLOW_SDC) \
	  $(FLOW_TIME) $(FLOW_OPENROAD) flow/final.tcl >$(ECO_FLOW)/final.log 2>&1 \
	  || (tail -20 $(ECO_FLOW)/final.log; exit 1)
	@tail -1 $(ECO_FLOW)/final.log

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.odb
	mkdir -p $(ECO_BUILD)/orfs/results/asap7/muskie_ote/base $(ECO_BUILD)/orfs/logs/asap7/muskie_ote/base
	cp $(ECO_FLOW)/final.def $(ECO_BUILD)/orfs/results/asap7/muskie_ote/base/6_final.def
	$(FLOW_TIME) $(FLOW_ORFS) WORK_HOME=$(ECO_BUILD)/orfs do-gds >$(ECO_FLOW)/gds.log 2>&1 \
	  || (tail -20 $(ECO_FLOW)/gds.log; exit 1)
	cp $(ECO_BUILD)/orfs/results/asap7/muskie_ote/base/6_final.gds $@

# cells of the change on the start netlist, found, mapped and matched to the sites' spare cells
# without touching the database
.PHONY: eco-cells
eco-cells: $(ECO_FLOW)/epoch_cells.tcl
	python3 scripts/eco_epoch_map.py count $(basename $(ECO_START)).v $<

# next state of each bank, on the start netlist with the change put in, against the patched RTL
# ECO_PROOF_RTL must hold the RTL of the start netlist with the patches applied.
ECO_PROOF := $(ECO_BUILD)/proof
ECO_PROOF_RTL ?= $(ECO_SOURCE)/rtl
ECO_PROOF_BANKS ?= 0 1 2 3 4 5 6 7
ECO_PROOF_RUN = python3 scripts/eco_epoch_proof.py $(basename $(ECO_START)).v $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: eco-proof eco-proof-test
eco-proof: eco-src $(ECO_FLOW)/epoch_cells.tcl
	for bank in $(ECO_PROOF_BANKS); do \
	  $(ECO_PROOF_RUN) $(ECO_FLOW)/epoch_ports.tcl $(ECO_FLOW)/epoch_cells.tcl $(ECO_PROOF_RTL) $$bank \
	    $(ECO_PROOF)/bank_$$bank || exit 1; \
	done

# The layout stage starts only on a proved mapping, because a wrong one is found otherwise by
# sign-off, after a route of the whole design.
$(ECO_PROOF)/proved: $(ECO_FLOW)/epoch_cells.tcl $(ECO_FLOW)/epoch_ports.tcl scripts/eco_epoch_proof.py $(FLOW_RTL) eco/*.patch
	rm -f $@
	$(MAKE) --no-print-directory eco-proof
	touch $@

# The same proof on a copy of the mapping whose bank 7 reads epoch bits 0 and 1 crossed must fail.
eco-proof-test: eco-src $(ECO_FLOW)/epoch_cells.tcl
	mkdir -p $(ECO_PROOF)/crossed
	sed '/^  eco_bank_7 {/,/^  }/{s/{held_epoch_0}/{held_epoch_crossed}/;s/{held_epoch_1}/{held_epoch_0}/;s/{held_epoch_crossed}/{held_epoch_1}/}' \
	  $(ECO_FLOW)/epoch_ports.tcl >$(ECO_PROOF)/crossed/epoch_ports.tcl
	! cmp -s $(ECO_FLOW)/epoch_ports.tcl $(ECO_PROOF)/crossed/epoch_ports.tcl
	$(ECO_PROOF_RUN) $(ECO_PROOF)/crossed/epoch_ports.tcl $(ECO_FLOW)/epoch_cells.tcl $(ECO_PROOF_RTL) 7 \
	  $(ECO_PROOF)/crossed >$(ECO_PROOF)/crossed/proof.log || true
	cat $(ECO_PROOF)/crossed/proof.log
	grep -q '^eco_epoch_proof: bank 7: FAIL, points that differ' $(ECO_PROOF)/crossed/proof.log

.PHONY: eco eco-synth eco-equiv
eco: $(ECO_FLOW)/synth.v $(ECO_FLOW)/final.gds
eco-synth: $(ECO_FLOW)/synth.v

# the final netlist of the ECO against the synthesized patched copy and against its RTL
eco-equiv: $(ECO_FLOW)/synth.v $(ECO_FLOW)/final.odb
	signoff run $(ECO_CONFIG) --only equiv,rtl --out build/signoff/eco_equiv -j $(ECO_THREADS)
