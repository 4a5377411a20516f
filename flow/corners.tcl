# Stages from the clock tree on time setup at the slow corner and hold at the fast one, in one session.
# The memories have one view, read into both corners; the slice's view is read per corner at the top.
source flow/settings_closing.tcl
source flow/share_margins.tcl

proc read_kit_corners {} {
  global kit
  define_corners slow fast
  read_lef $kit(tech_lef)
  foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef $lef
  }
  if {[info exists ::env(SLICE_LEF)]} {
    read_lef $::env(SLICE_LEF)
  }
  foreach corner {slow fast} {
    foreach lib [concat $kit(${corner}_libs) $kit(macro_libs)] {
      read_liberty -corner $corner $lib
    }
  }
  if {[info exists ::env(SLICE_LIB)]} {
    read_liberty -corner slow $::env(SLICE_LIB)
    read_liberty -corner fast $::env(SLICE_LIB_FAST)
  }
}

# Function, shift and MBIST are timed together, each at both corners. The function mode keeps the
# scenes slow and fast; the others get scenes of their own over the same libraries.
proc read_modes {} {
  global kit design
  set_mode func
  read_constraints
  foreach mode {shift mbist} {
    set_mode $mode
    read_sdc constraints/${design}_$mode.sdc
    define_scene ${mode}_slow -mode $mode -liberty [concat $kit(slow_libs) $kit(macro_libs) [slice_lib SLICE_LIB]]
    define_scene ${mode}_fast -mode $mode -liberty [concat $kit(fast_libs) $kit(macro_libs) [slice_lib SLICE_LIB_FAST]]
  }
  foreach mode {func mbist} {
    set_mode $mode
    hold_boundary_shares
  }
  set_mode func
}

proc slice_lib {name} {
  if {[info exists ::env($name)]} {
    return [list $::env($name)]
  }
  return {}
}

# Port delays count from the mean register arrival once the tree stands, so every stage after it
# reads the constraints with ::clock_tree_built set.
proc load_stage_corners {name {tree_built 1}} {
  global out
  set ::clock_tree_built $tree_built
  read_kit_corners
  read_db $out/$name.odb
  if {$tree_built} {
    read_modes
  } else {
    set_mode func
    read_constraints
  }
  set_layers
}

proc report_stage {stage} {
  global out design
  foreach scene [get_scenes] {
    set name [get_name $scene]
    set setup [sta::worst_slack -max -scene $name]
    set hold [sta::worst_slack -min -scene $name]
    puts [format "stage: %s %s %s setup %.1f ps, hold %.1f ps" $design $stage $name $setup $hold]
  }
  set tns [sta::total_negative_slack -max]
  puts [format "stage: %s %s setup %.1f ps, TNS %.1f ps, hold %.1f ps" $design $stage [sta::worst_slack -max] \
    $tns [sta::worst_slack -min]]
  report_checks -path_delay max -group_path_count 20 -format end > $out/${stage}_setup_ends.txt
  report_checks -path_delay min -group_path_count 20 -format end > $out/${stage}_hold_ends.txt
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout input_pins} > $out/${stage}_setup_paths.txt
  report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout input_pins} > $out/${stage}_hold_paths.txt
  report_clock_skew > $out/${stage}_skew.txt
  report_port_skew $stage
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${stage}_drv.txt
  report_design_area > $out/${stage}_area.txt
}

# Spread of the clock arrival at the registers behind input ports and ahead of output ports, against
# the mean over all registers, as sign-off judges port budgets.
proc report_port_skew {stage} {
  global design
  set ports {}
  foreach pin [get_fanout -flat -endpoints_only -from [all_inputs -no_clocks]] {
    dict set ports [get_full_name [$pin instance]] 1
  }
  foreach pin [get_fanin -flat -startpoints_only -to [all_outputs]] {
    dict set ports [get_full_name [$pin instance]] 1
  }
  dict for {corner pins} [::clock_arrival::sinks clk] {
    if {$corner ni {slow fast}} {
      continue
    }
    set mean [::clock_arrival::mean $pins]
    set worst 0.0
    set worst_pin ""
    dict for {pin time} $pins {
      set name [get_full_name $pin]
      if {[dict exists $ports [join [lrange [split $name /] 0 end-1] /]] && abs($time - $mean) > $worst} {
        set worst [expr {abs($time - $mean)}]
        set worst_pin $name
      }
    }
    puts [format "stage: %s %s %s port registers within %.1f ps of the mean arrival %.1f ps (%s)" \
      $design $stage $corner $worst $mean $worst_pin]
  }
}

# The router's own check of the wiring as it stands, counted from its report.
proc router_violations {file} {
  detailed_route -check_only -output_drc $file
  set count 0
  if {[file exists $file]} {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $channel
  }
  return $count
}

# scan_en and test_mode are held by case analysis in every mode, so the timer reads no slew on their
# trees while sign-off does. Their cases are lifted for one repair of limits and then read again.
proc repair_test_nets {} {
  global design settings
  foreach mode {func shift mbist} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  set_mode func
  repair_design -slew_margin $settings(test_net_slew_margin) -cap_margin $settings(test_net_slew_margin)
  foreach mode {func shift mbist} {
    set_mode $mode
    read_sdc constraints/${design}_$mode.sdc
  }
  set_mode func
}
