source flow/common.tcl
source flow/corners.tcl

set_thread_count $::env(PNR_THREADS)
load_stage_corners placed 0
set block [ord::get_db_block]

# MEMORY CLOCKS
# The tree builder would put the memories on a tree of their own, clocked well ahead of the registers.
# Their clock pins are taken off the net here and joined to the register tree once it stands. The
# slices at the top stay on the tree, which balances them by their own insertion delay.
set memory_clocks {}
foreach inst [macro_insts] {
  if {[[$inst getMaster] getName] ni $kit(macros)} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend memory_clocks $pin
  $pin disconnect
}

# TREE
# The platform estimates clock wires with a lower layer's resistance. The tree is routed on M5 and M6,
# so it is estimated by M5.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -buf_list $settings(clock_buffers) -root_buf $settings(clock_root_buffer) \
  -max_skew $settings(clock_skew) -sink_clustering_size $settings(clock_cluster_size) \
  -sink_clustering_max_diameter $settings(clock_cluster_diameter)

# Each memory gets a buffer of its own beside its clock pin, fed from the net that feeds the nearest
# leaf buffer of the core clock, so that it is clocked at the registers' level of the tree.
set leaf_drivers {}
foreach pin [get_fanout -from [get_ports clk] -endpoints_only] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaf_drivers [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
set dbu [$block getDefUnits]
set buffer_master [[ord::get_db] findMaster $settings(memory_clock_buffer)]
foreach pin $memory_clocks {
  set memory [$pin getInst]
  set pin_box [$pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  dict for {name driver} $leaf_drivers {
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  set name [regsub -all {[^A-Za-z0-9_]} [$memory getName] _]
  set buffer [odb::dbInst_create $block $buffer_master clkmem_$name]
  set net [odb::dbNet_create $block clkmem_net_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  # Placed just off the macro's pin edge, on the side it faces; legalization finds the site.
  set macro_box [$memory getBBox]
  set offset [microns [expr {$settings(macro_halo) + 1.0}]]
  if {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax])} {
    set buffer_x [expr {[$macro_box xMin] - $offset}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $offset}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts [format "memory clock: %s fed from %s, %.1f um from the leaf buffer" [$memory getName] [$feed getName] \
    [expr {$best_distance / double($dbu)}]]
}
global_connect
detailed_placement
balance_clock_tree $settings(clock_skew)

# REPAIR
# Port delays count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]

# SLICE CLOCK PINS
# The delay ahead of each slice's clock pin is chosen from the tree as it stands (flow/slice_clocks.tcl).
if {$design eq "export_unit"} {
  source flow/slice_clocks.tcl
  balance_slice_clocks [read_slice_insertion $::env(SLICE_INSERTION)]
}
estimate_parasitics -placement
hold_ready_strips
report_stage cts_built
repair_design
repair_test_nets
estimate_parasitics -placement
repair_timing -setup -setup_margin $settings(setup_margin)
repair_timing -hold -hold_margin $settings($design,hold_margin)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage cts
save_stage cts
