# KIT VIEWS OF ONE CORNER
# A session that writes or measures a timing view loads one corner only: with several loaded, every view
# takes the slow corner's clock to output.
proc read_corner {kit_corner} {
  global kit
  read_lef $kit(tech_lef)
  foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef $lef
  }
  foreach lib [concat [kit_libs $kit_corner] $kit(macro_libs)] {
    read_liberty $lib
  }
}

# REGISTERS OF CLK
proc clk_register_pins {} {
  lmap pin [all_registers -clock_pins] {
    if {![get_property $pin is_register_clock] || [lsearch [get_name [get_property $pin clocks]] clk] < 0} {
      continue
    }
    set pin
  }
}
