yosys -import

read_verilog -sv $::env(ECO_DELTA)
synth -run begin:fine
opt -full
techmap
opt -fast

# the kit's flops have QN only, and scan flops are left to the frozen chains
dfflegalize -cell {$_DFF_P_} 01
yosys rename -wire {t:$_DFF_P_}
dfflibmap -liberty $::env(ECO_SEQUENTIAL) -dont_use DFFHQx4* -dont_use SDF* -dont_use *xp*

set libraries {}
foreach library $::env(ECO_LIBRARIES) {
  lappend libraries -liberty $library
}
abc {*}$libraries -dont_use *x1p* -dont_use *xp* -dont_use ICG* -dont_use SDF*
opt_clean -purge
stat
write_verilog -noattr $::env(ECO_MAPPED)
