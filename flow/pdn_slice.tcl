source flow/common.tcl

load_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M5 and M6 straps run over the macros as well, and the M6 straps are the slice's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The macros' supply pins are M4 rails, joined to the M5 straps above them.
define_pdn_grid -name macros -macro -cells [macro_masters] -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
