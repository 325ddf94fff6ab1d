source flow/setup.tcl
read_stage_input

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_straps
add_pdn_stripe -grid core -layer M6 {*}$m6_straps
add_pdn_stripe -grid core -layer M7 {*}$m7_logic_straps
add_pdn_stripe -grid core -layer M8 {*}$m8_straps
add_pdn_stripe -grid core -layer M9 {*}$m9_straps
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}
# default via arrays from M6 to M7 and from M8 to M9 break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# macro grid
define_pdn_grid -name macros -macro -cells $macro_master -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 {*}$m5_macro_straps
add_pdn_stripe -grid macros -layer M7 {*}$m7_macro_straps
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

write_db $::env(STAGE_OUTPUT)
