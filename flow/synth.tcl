source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# arrays
# Arrays become flops word by word ahead of the coarse passes, which would otherwise merge their
# words into wider ones and name the flops after those, so that the RTL check could not pair them.
yosys proc
memory_collect
memory_map
opt_clean

# start values
# Every flop starts at zero until the flops are named, because Yosys otherwise takes a flop without
# reset that only ever loads a one (a bank's own extent bits, a forward slot number) to hold it
# from power-up and removes it, and the RTL check then finds no partner for that register.
setundef -zero -init t:\$*dff*

# coarse, flat
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print

# register names
# Flops are named after the registers that they hold, so that equivalence pairs them by name.
# Tcl has its own rename, so the pass is called through yosys.
splitnets
yosys rename -wire t:*DFF*
opt -purge
setattr -unset init

# clock gates
# Every enable with enough flops gets its own gate. The test enable is tied low here and moved
# to scan_en by the scan stage.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# flops and latches
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

# logic
# The mapping script leaves out the kit flow's buffering passes, because placement repair buffers
# every long or high-fanout net again with the real wire loads.
setundef -zero
set abc_args [lreplace $abc_args 1 1 [file normalize flow/abc.script]]
abc {*}$abc_args
splitnets
opt_clean -purge

# The fence pool's group results are kept through mapping, so that the first level of its read
# and-or stays within a group of rows. ABC leaves an inverter without a load on most of them, so
# the attribute is dropped here and those inverters with it.
setattr -unset keep w:*group_payload* w:*group_next*
opt_clean -purge

# constants and feedthroughs
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
