# times in ps

# core_clk
set core_period 1111
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_propagated_clock [all_clocks]

# cfg_clk
# It is not defined here, because write_timing_model gives no arc to a port whose register is
# clocked by a clock generated inside the block. The csr_ ports are then modelled against core_clk
# through the divider's gate, and the top times them over two core_clk cycles.

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# resets
# rst_n and csr_aresetn are asynchronous at the pins and each enters a two-stage synchronizer, so
# the model gives them no arc. The block bounds its own wire to the first stage.
set_false_path -from [get_ports {rst_n csr_aresetn}]

# The board's drive and load, the derates, the clock uncertainty and the port delays of the
# functional mode are left to the top. write_timing_model counts a port's driving cell into every
# arc from it (the clock port's into all of them) and an input's load into its pin capacitance,
# and it applies no derate or uncertainty.
