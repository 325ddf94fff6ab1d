yosys -import

read_verilog -sv $::env(ECO_DELTA)
synth -run begin:fine
opt -full

# The counter's carry is built as a parallel prefix, because a ripple through 32 bits missed the
# core_clk period by about 600 ps.
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast

# the kit's flops have QN only, and scan flops are left to the frozen chains
dfflegalize -cell {$_DFF_P_} 01
yosys rename -wire {t:$_DFF_P_}
dfflibmap -liberty $::env(ECO_SEQUENTIAL) -dont_use DFFHQx4* -dont_use SDF* -dont_use *xp*

set libraries {}
foreach library $::env(ECO_LIBRARIES) {
  lappend libraries -liberty $library
}
set dont_use {-dont_use *x1p* -dont_use *xp* -dont_use ICG* -dont_use SDF*}

# The banks' logic is mapped for area, which halves its cells against a delay-driven mapping and
# adds about 50 ps by the mapper's own estimate. The layout stage resizes the new cells.
abc {*}$libraries {*}$dont_use -script "+strash;dch,-f;amap;topo" eco_bank_*
abc {*}$libraries {*}$dont_use -D 1111 eco_csr
opt_clean -purge
stat
write_verilog -noattr $::env(ECO_MAPPED)
