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

# cells of one directory bank, frozen and patched
# The bank is synthesized alone with the flow's synthesis settings, on a clock of its own.
ECO_BANK_FILES := rtl/ote_pkg.sv rtl/ote_secded.sv rtl/ote_sram_256x128.sv rtl/ote_dir_bank.sv

define eco_bank_synth
	mkdir -p $(ECO_BUILD)/bank/$(1)
	echo 'create_clock -name core_clk -period 1111 [get_ports clock]' >$(ECO_BUILD)/bank/$(1)/bank.sdc
	$(FLOW_ORFS) WORK_HOME=$(ECO_BUILD)/bank/$(1)/orfs NUM_CORES=2 DESIGN_NAME=ote_dir_bank \
	  DESIGN_NICKNAME=ote_dir_bank VERILOG_FILES="$(addprefix $(2),$(ECO_BANK_FILES))" \
	  SDC_FILE=$(ECO_BUILD)/bank/$(1)/bank.sdc do-yosys-canonicalize do-yosys >$(ECO_BUILD)/bank/$(1)/synth.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/bank/$(1)/synth.log; exit 1)
	grep -E '^ +[0-9]+ .*cells$$' $(ECO_BUILD)/bank/$(1)/orfs/reports/asap7/ote_dir_bank/base/synth_stat.txt \
	  | sed 's/^/$(1): /'
endef

.PHONY: eco-bank-cells
eco-bank-cells: eco-src
	$(call eco_bank_synth,frozen,)
	$(call eco_bank_synth,eco,$(ECO_SOURCE)/)

# protocol model with the link's repeated GNT, and its planted fault, outside ci
.PHONY: eco-model
eco-model: eco-src
	$(MAKE) -C $(ECO_SOURCE)/model model-eco THREADS=2
