set design muskie_ote
set flow_threads 8

# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_flavors {L R SL}
set cell_libraries {
  asap7sc7p5t_AO_%s_%s_nldm_211120.lib.gz
  asap7sc7p5t_INVBUF_%s_%s_nldm_220122.lib.gz
  asap7sc7p5t_OA_%s_%s_nldm_211120.lib.gz
  asap7sc7p5t_SIMPLE_%s_%s_nldm_211120.lib.gz
  asap7sc7p5t_SEQ_%s_%s_nldm_220123.lib
}
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set tap_master TAPCELL_ASAP7_75t_L
set tie_low_master TIELOx1_ASAP7_75t_L
# The repairs may size scan flops. On trial X11 all 44,341 scan flops were SDFHx1, and the worst
# setup path at sign-off left one at 300 ps of slew into 23.5 fF.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*}

# floorplan
set core_utilization 0.54
# frozen outline, from the synthesized areas of the frozen RTL (23,511 and 28,090 um2) at 54%
set core_outline {437.184 218.70}
set core_margin 2.16

# macro row, west to east
set macro_master fakeram_256x128
set macro_groups {*dir_bank* *staging* *transfer*}
set macro_channel 10.0
set macro_row_halo 0.54

# pins
set north_groups {host_ dram_ link_}
set north_layers {M5 M7}
set west_groups {csr_ core_clk rst_n csr_aresetn scan_en}
set west_layers {M4}
set scan_in_port scan_in
set scan_out_port scan_out
set pin_depth 0.4

# taps
set tap_distance 25
set row_min_width 14.0

# power grid
# Each strap pair repeats at the pitch, so the pitch is that of one rail. Over the macro row the
# macros' own grid replaces M5 and M7, with straps placed on each macro body, four M7 straps to
# a macro.
set rail_width 0.018
set m5_straps {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m5_macro_straps {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0}
set m6_straps {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set m7_logic_straps {-width 0.544 -spacing 7.456 -pitch 32.0 -offset 4.0}
set m7_macro_straps {-width 0.544 -spacing 3.636 -pitch 8.36 -offset 1.818}
set m8_straps {-width 1.6 -spacing 10.4 -pitch 24.0 -offset 4.0}
set m9_straps {-width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# bumps, for the sign-off drop
# Each rail has a bump every 51.2 um in both directions, and each 16 um pad covers two M9 straps
# of its own net. The VSS bumps sit in the VDD bumps' columns, midway between them in y. Placed
# midway in x as well, they left the west column of macros 38 um from the nearest VSS bump, and
# VSS dropped 3.38% there against 1.93% on VDD.
set bump_pitch 51.2
set bump_pad 16.0
set first_bump 12.8
set points_per_strap 3

# scan
set scan_chains 16
set scan_master SDFHx1_ASAP7_75t_L
set scan_flops SDFH*
set scan_swap_masters DFFHQNx*_ASAP7*
set clock_gate_masters ICG*
set buffer_masters {BUF* INV* HB*}
set scan_enable_port scan_en
set async_inputs {rst_n csr_aresetn}

# fence pool array, before global placement
# 256 slots of 62 cells (52 payload and 8 next registers, two clock gates) in 16 groups, the
# groups that a read address's high part selects, 8 across and 2 high. A slot has 4 register rows
# of 16 cells with a free row above each. Padded scan flops take 23.3 um of a row, so 26 um of
# width per group leaves room for a tap.
set pool_register_pattern {^u_xfer\.u_pool\.g_row\\\[(\d+)\\\]\.(payload_row|next_row)\\\[(\d+)\\\]}
set pool_gate_pattern {^u_xfer\.u_pool\.g_row\\\[(\d+)\\\]\.u_(payload|next)_gate\.u_icg$}
set pool_rows 256
set pool_groups 16
set pool_group_columns 8
set pool_group_pitch 26.0
set pool_slot_rows 4
set pool_tier_gap 4
set pool_array_origin {204.0 94.0}

# dispatcher read data queue array, before global placement
# 32 places of 266 registers, each a slot of 3 register rows with a free row above each, 89
# registers across, so 131.6 um wide with padding and 51.8 um high for the 32 slots. The array
# stands above the east end of the fence pool's array, against the north edge, where the placer
# puts the queue when it is free (trial X20). West of the pool, between the pins of host read data
# and of DRAM read data, it pushed the transfer entries to the west edge and the dispatcher's
# control to the east edge, and the first repair ended 170 ps short (trial X21).
set read_array_register_pattern {^u_dispatcher\.u_read_data\.storage\\\[(\d+)\\\]\\\[(\d+)\\\]}
set read_array_places 32
set read_array_bits 266
set read_array_rows 3
set read_array_origin {302.0 166.0}
set read_array_width 136.0
# the fanout and span up to which the tree stage keeps a gate whole, which the array's gate runs
# are cut to
set clock_gate_fanout 32
set clock_gate_span 40

# placement and repair
# Padded by a site on either side, the cells take 58% of the free area of the logic band (58,359
# um2 without the macros and keep-outs), and 0.70 leaves the placer's routability mode room to
# inflate them.
set place_density 0.70
# The placer sizes its bins from the mean cell area, which gave 512 by 512 bins of 0.85 by 0.43
# um, narrower than a padded scan flop (1.46 um) although flops hold two fifths of the cell area.
# With those bins it stalled at an overflow of 0.2, diverged and went back to its snapshot in
# every run. Bins of 3.4 by 1.7 um, a dozen mean cells each, reach the overflow target of 0.1.
set place_bins 128
# A site of padding on either side of every cell gives the router room for pin access on M1 and M2,
# where the first pass without it left 151,000 of its 366,000 violations.
set cell_padding 1
set port_buffer BUFx4_ASAP7_75t_L
set setup_margin 20
set fanout_limit 64
set fanout_square 20
set fanout_square_loads 16
set fanout_square_max 80
# The scan enable's buffers of 20 um squares drove up to 139 loads, and on X11's extracted route
# their slew reached 594 ps at the loads where the estimate had it under the limit, so the
# enable's squares are smaller.
set scan_enable_square 8
# Repairs read the estimate with a slew margin, because X11's extraction put 3,000 logic pins
# over the 320 ps limit that the estimate had under it (median 345 ps).
set slew_margin 20
set fanout_buffer BUFx8_ASAP7_75t_L
set fanout_skip_nets {core_clk* scan_en* *cfg_clk*}

# spare cells, after global placement
# Each site is one match of a pattern among the register names, and its spares sit at the
# centre of those registers: the update logic of every directory bank and the CSR block.
set spare_sites {{g_dir_bank\[\d+\]} {u_csr\.}}
set spare_cells {
  XNOR2x1_ASAP7_75t_L 8
  NAND2x1_ASAP7_75t_L 4
  NOR2x1_ASAP7_75t_L 4
  AOI22x1_ASAP7_75t_L 2
  OAI21x1_ASAP7_75t_L 2
  INVx1_ASAP7_75t_L 2
  BUFx2_ASAP7_75t_L 2
}

# routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
