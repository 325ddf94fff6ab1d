export DESIGN_NAME = muskie_ote
export DESIGN_NICKNAME = muskie_ote
export PLATFORM = asap7

# sources
DESIGN_JSON ?= design.json
export VERILOG_FILES = $(shell jq -r '.files[]' $(DESIGN_JSON))
export VERILOG_INCLUDE_DIRS = $(shell jq -r '.inc[]?' $(DESIGN_JSON))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/muskie_ote.func.sdc

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE =
# State machines keep the RTL's encoding, so that the RTL check can pair their registers.
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_SCRIPT = flow/synth.tcl
export SYNTH_REPEATABLE_BUILD = 1
export CLOCK_GATE_MIN_FLOPS = 4
