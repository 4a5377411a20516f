source flow/common.tcl

load_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps as in the slice, over the strip and the wave tables. M7 straps run over the
# whole unit and join the slices' M6 pins; M8 and M9 carry the supply from the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 10.8 -offset 2.0
# M8 is at its widest (the rules' 2.0 um).
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 10.8 -offset 2.0
# M9 is a mesh of 2 um straps, VSS and VDD in turn, 1.04 um apart, so that every bump's 16 um landing
# covers two or three straps of its own net. M9 has 0.4 ohm a square (route-6's MBIST run dropped 1.80% of
# VSS at the top's own cells with 1.6 um straps), the rules allow an M9 wire 2 um wide at most (M9.W.5,
# which route-7's 7 um straps under each bump column broke) and space wires of 1 um and wider 1 um apart.
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.04 -pitch 6.08 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays above M6 break the cut spacing rules, so the cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICES
# The slices' supply pins are their M6 straps, joined to the M7 straps above.
define_pdn_grid -name slices -macro -cells export_slice -halo {0 0 0 0} -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

# WAVE TABLES
define_pdn_grid -name tables -macro -cells fakeram_256x64 -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid tables -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

source flow/bump_feeds.tcl
bump_feeds $out/power_sources.toml

save_stage pdn
