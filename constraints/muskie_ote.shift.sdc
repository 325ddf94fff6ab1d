# times in ps, loads in fF

# core_clk, from the tester
set core_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]

# cfg_clk
# The divider's clock gate has its test enable on scan_en, so in shift it passes every core_clk
# pulse and cfg_clk follows core_clk one to one.
set cfg_gate [get_cells -filter "ref_name =~ ICG*" *u_cfg_clock_gate*]
set cfg_period $core_period
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 1 \
  [get_pins -of_objects $cfg_gate -filter "direction == output"]

# margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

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

# scan ports
set_input_delay {*}$core_clock -max [expr {0.50 * $core_period}] [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max [expr {0.50 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# functional ports
# They carry no shift data but stay at their functional shares of the period, so that every
# port register is timed in this mode as well.
foreach {prefix share} {host_ 0.40 dram_ 0.50 link_ 0.45} {
  set_input_delay {*}$core_clock -max [expr {$share * $core_period}] [get_ports $prefix* -filter "direction == input"]
  set_input_delay {*}$core_clock -min 0 [get_ports $prefix* -filter "direction == input"]
  set_output_delay {*}$core_clock -max [expr {$share * $core_period}] [get_ports $prefix* -filter "direction == output"]
  set_output_delay {*}$core_clock -min 0 [get_ports $prefix* -filter "direction == output"]
}
set csr_inputs [get_ports csr_* -filter "direction == input && name != csr_aresetn"]
set csr_outputs [get_ports csr_* -filter "direction == output && name != csr_phase"]
set_input_delay {*}$cfg_clock -max [expr {0.55 * $cfg_period}] $csr_inputs
set_input_delay {*}$cfg_clock -min 0 $csr_inputs
set_output_delay {*}$cfg_clock -max [expr {0.55 * $cfg_period}] $csr_outputs
set_output_delay {*}$cfg_clock -min 0 $csr_outputs
set_output_delay {*}$core_clock -max [expr {0.55 * $core_period}] [get_ports csr_phase]
set_output_delay {*}$core_clock -min 0 [get_ports csr_phase]

# resets
set resets [get_ports {rst_n csr_aresetn}]
# rst_n and csr_aresetn are asynchronous at the pins and each enters a two-stage synchronizer.
# The bound is the functional one, half a functional core_clk period to the first stage.
set_max_delay -ignore_clock_latency 555 -from $resets
# A synchronizer resolves an arrival at any time, so the first stage has no hold requirement.
set_false_path -hold -from $resets
