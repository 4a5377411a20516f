# CLOCK TREE
set settings(clock_buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set settings(clock_root_buffer) BUFx16f_ASAP7_75t_L
set settings(clock_skew) 30
set settings(clock_cluster_size) 24
set settings(clock_cluster_diameter) 40
# A memory clock pin loads about 25 fF.
set settings(memory_clock_buffer) BUFx12f_ASAP7_75t_L
# Chains that may stand ahead of each slice's clock pin at the top, tried after the empty one; the one
# that clocks the slice's registers nearest to the top's is kept (flow/slice_clocks.tcl).
set settings(export_unit,slice_clock_chains) {
  BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L} {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L}
}
# Slews at the slice's clock pin, in ps, at which its mean insertion is measured.
set settings(slice_insertion_slews) {0 10 20 30 40 60 80}

# REPAIR
# Hold is aimed past zero because a block's hold can read a few ps worse in flat timing than alone. The
# slice, copied four times and closed before the top, keeps twice the top's margin.
set settings(setup_margin) 10
set settings(export_slice,hold_margin) 20
set settings(export_unit,hold_margin) 10
set settings(test_net_slew_margin) 15

# ROUTING
set settings(layer_adjustment) 0.25
set settings(route_time_limit) 3600

# ECO
set settings(eco_rounds) 4
set settings(export_slice,eco_hold_margin) 14
set settings(export_unit,eco_hold_margin) 4
# Sign-off's extraction read the top's routed setup 2 ps below the flow's on route-7 (-1.05 ps at two
# export inputs against +0.9 ps); the top's last repair aims that far past zero and more.
set settings(export_slice,eco_setup_margin) 0
set settings(export_unit,eco_setup_margin) 5

# FILL
set settings(fill_cells) {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
