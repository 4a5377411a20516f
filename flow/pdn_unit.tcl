source flow/common.tcl

load_stage floorplan
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP COLUMNS
# The package's bumps form a checkerboard at a fixed pitch, centred on the die. Each column has an M9
# pair, VSS west and VDD east, that fills the bumps' 16 um landing: M9 has 0.4 ohm a square, and the
# MBIST run of route-6 dropped 1.80% of VSS at the top's own cells with 1.6 um straps.
set die [$block getDieArea]
set die_width [expr {[$die dx] / double([$block getDefUnits])}]
set columns [expr {int(floor($die_width / $settings(bump_pitch)))}]
set first_column [expr {($die_width - ($columns - 1) * $settings(bump_pitch)) / 2}]
set m9_width 7.0
set m9_spacing 2.0
# A strap's offset places its centre.
set m9_offset [expr {$first_column - $m9_width / 2 - $m9_spacing / 2 - [lindex [core_box] 0]}]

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
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $settings(bump_pitch) \
  -offset $m9_offset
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
