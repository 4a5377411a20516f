source flow/kit.tcl
source flow/settings.tcl
# Steps that the layout tool gives as its own commands (see tools/).
if {[info exists ::env(PNR_STEPS)]} {
  source $::env(PNR_STEPS)
}

set design $::env(DESIGN)
set out $::env(OUT_DIR)
set_thread_count $kit(threads)

proc read_kit {} {
  global kit
  read_lef $kit(tech_lef)
  foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef $lef
  }
  if {[info exists ::env(SLICE_LEF)]} {
    read_lef $::env(SLICE_LEF)
  }
  foreach lib [concat $kit(slow_libs) $kit(macro_libs)] {
    read_liberty $lib
  }
  if {[info exists ::env(SLICE_LIB)]} {
    read_liberty $::env(SLICE_LIB)
  }
}

proc read_constraints {} {
  global kit
  read_sdc $::env(SDC_FILE)
  source $kit(platform)/setRC.tcl
  # The platform gives M8 and M9 no resistance, which stops the grid's own checks.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_dont_use $kit(dont_use)
}

proc set_layers {} {
  global settings design
  set_routing_layers -signal $settings($design,signal_layers) -clock $settings($design,clock_layers)
}

# Reads a checkpoint of an earlier stage with its views and constraints.
proc load_stage {name} {
  global out
  read_kit
  read_db $out/$name.odb
  read_constraints
  set_layers
}

proc save_stage {name} {
  global out
  write_db $out/$name.odb.tmp
  file rename -force $out/$name.odb.tmp $out/$name.odb
}

proc microns {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Ports of one bus in bit order, found by name.
proc bus_ports {pattern} {
  set ports {}
  foreach port [get_ports -quiet $pattern] {
    set name [get_full_name $port]
    if {[regexp {\[(\d+)\]$} $name -> index]} {
      lappend ports [list $index $name]
    } else {
      lappend ports [list 0 $name]
    }
  }
  set names {}
  foreach item [lsort -integer -index 0 $ports] {
    lappend names [lindex $item 1]
  }
  return $names
}

proc macro_insts {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend insts $inst
    }
  }
  return $insts
}

proc macro_masters {} {
  return [lsort -unique [lmap inst [macro_insts] {[$inst getMaster] getName}]]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
}
