# times in ps, loads in fF

# core_clk
set core_period 1111
create_clock -name core_clk -period $core_period [get_ports core_clk]

# cfg_clk
# The divider's clock gate passes every other core_clk pulse, so its output rises with core_clk
# edges 1 and 5 and falls with edge 2. The clock is defined on that output, behind the gate.
set cfg_gate [get_cells -filter "ref_name =~ ICG*" *u_cfg_clock_gate*]
set cfg_period [expr {2 * $core_period}]
create_generated_clock -name cfg_clk -source [get_ports core_clk] -edges {1 2 5} \
  [get_pins -of_objects $cfg_gate -filter "direction == output"]

# margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# board
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [concat [all_inputs] [all_outputs]]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# fakeram_256x128 has a typical view only, so it carries twice the derate at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set cfg_clock [at_mean_arrival cfg_clk]

# host port
set host_inputs [get_ports host_* -filter "direction == input"]
set host_outputs [get_ports host_* -filter "direction == output"]
set_input_delay {*}$core_clock -max [expr {0.40 * $core_period}] $host_inputs
set_input_delay {*}$core_clock -min 0 $host_inputs
set_output_delay {*}$core_clock -max [expr {0.40 * $core_period}] $host_outputs
set_output_delay {*}$core_clock -min 0 $host_outputs

# dram port
set dram_inputs [get_ports dram_* -filter "direction == input"]
set dram_outputs [get_ports dram_* -filter "direction == output"]
set_input_delay {*}$core_clock -max [expr {0.50 * $core_period}] $dram_inputs
set_input_delay {*}$core_clock -min 0 $dram_inputs
set_output_delay {*}$core_clock -max [expr {0.50 * $core_period}] $dram_outputs
set_output_delay {*}$core_clock -min 0 $dram_outputs

# link port
set link_inputs [get_ports link_* -filter "direction == input"]
set link_outputs [get_ports link_* -filter "direction == output"]
set_input_delay {*}$core_clock -max [expr {0.45 * $core_period}] $link_inputs
set_input_delay {*}$core_clock -min 0 $link_inputs
set_output_delay {*}$core_clock -max [expr {0.45 * $core_period}] $link_outputs
set_output_delay {*}$core_clock -min 0 $link_outputs

# axi4-lite port
# The interface runs on cfg_clk, which does not leave the block. The master clocks it from core_clk
# and follows the divided clock by csr_phase, a core_clk register, so csr_phase is budgeted on
# core_clk and every other csr_ port on cfg_clk.
set csr_inputs [get_ports csr_* -filter "direction == input && name != csr_aresetn"]
set csr_outputs [get_ports csr_* -filter "direction == output && name != csr_phase"]
set_input_delay {*}$cfg_clock -max [expr {0.55 * $cfg_period}] $csr_inputs
set_input_delay {*}$cfg_clock -min 0 $csr_inputs
set_output_delay {*}$cfg_clock -max [expr {0.55 * $cfg_period}] $csr_outputs
set_output_delay {*}$cfg_clock -min 0 $csr_outputs
set_output_delay {*}$core_clock -max [expr {0.55 * $core_period}] [get_ports csr_phase]
set_output_delay {*}$core_clock -min 0 [get_ports csr_phase]

# scan ports
# The chains carry no data in this mode, but scan_in and scan_out keep their half-period budget.
set_input_delay {*}$core_clock -max [expr {0.50 * $core_period}] [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max [expr {0.50 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# resets
set resets [get_ports {rst_n csr_aresetn}]
# rst_n and csr_aresetn are asynchronous at the pins and each enters a two-stage synchronizer.
# The bound keeps the wire to the first stage within half a core_clk period.
set_max_delay -ignore_clock_latency [expr {0.50 * $core_period}] -from $resets
# A synchronizer resolves an arrival at any time, so the first stage has no hold requirement.
set_false_path -hold -from $resets
