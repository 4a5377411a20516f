# SLICE
set settings(export_slice,utilization) 0.54
set settings(export_slice,aspect) 1.6
set settings(export_slice,bank_channel) 18.0
set settings(export_slice,pair_gap_least) 10.0
set settings(export_slice,pin_layers) {M5 M3}
set settings(export_slice,signal_layers) M2-M6
set settings(export_slice,clock_layers) M4-M6

# TOP
set settings(export_unit,slice_channel) 12.0
set settings(export_unit,strip_height) 75.0
set settings(export_unit,pin_layers) {M5 M3 M7}
set settings(export_unit,side_pin_layers) {M4 M6}
set settings(export_unit,signal_layers) M2-M7
set settings(export_unit,clock_layers) M4-M7

# BOTH
set settings(macro_halo) 2.0
set settings(place_density) 0.62

# BUMPS
set settings(bump_pitch) 50.0
set settings(bump_pad) 16.0
