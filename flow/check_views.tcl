source flow/common.tcl
set_thread_count $::env(PNR_THREADS)

set views $::env(VIEWS_DIR)
set lef_file $views/export_unit.lef
set lib_file $views/export_unit_slow.lib
set arrival_file $views/export_unit_clock_arrival.txt
set wrapper tests/cases/views_wrapper.v

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# A case of the check itself names a view and gives spoil_view, which returns a bad copy of its text.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
  set good [set ${bad_view}_file]
  set channel [open $good]
  set text [read $channel]
  close $channel
  set bad [spoil_view $text]
  if {$bad eq $text} {
    error "the case $::env(CHECK_CASE) left [file tail $good] as it was"
  }
  set ${bad_view}_file $out/bad_[file tail $good]
  set channel [open [set ${bad_view}_file] w]
  puts -nonewline $channel $bad
  close $channel
  puts "NOTE bad copy of [file tail $good] from $::env(CHECK_CASE)"
}

# VIEWS
read_lef $kit(tech_lef)
foreach lef $kit(cell_lefs) {
  read_lef $lef
}
read_lef $lef_file
foreach lib $kit(slow_libs) {
  read_liberty $lib
}
read_liberty $lib_file
read_verilog $wrapper
link_design $design
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# PIN SIDES AND LAYERS
# APB, JTAG, scan and resets enter on the west edge on the side layers; every other port is on the north
# edge, the drains on the slices' pin layers (plan, Floorplan).
set west_ports {rst_n presetn pclk psel penable pwrite paddr* pwdata* prdata* pready pslverr trst_n tck tms tdi
                tdo scan_en test_mode scan_in* scan_out*}
set north_layers [lsort -unique [concat $settings(export_unit,pin_layers) $settings(export_slice,pin_layers)]]
set west_layers $settings(export_unit,side_pin_layers)
set master [[ord::get_db] findMaster export_unit]
set width [$master getWidth]
set height [$master getHeight]
set wrong_side {}
set wrong_layer {}
set signal_pins 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set side north
  foreach pattern $west_ports {
    if {[string match $pattern $name]} {
      set side west
    }
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [[$shape getTechLayer] getName]
      if {$side eq "north"} {
        set on_side [expr {[$shape yMax] == $height}]
        set layer_ok [expr {$layer in $north_layers}]
      } else {
        set on_side [expr {[$shape xMin] == 0}]
        set layer_ok [expr {$layer in $west_layers}]
      }
      if {!$on_side} {
        lappend wrong_side "$name ($side)"
      }
      if {!$layer_ok} {
        lappend wrong_layer "$name $layer"
      }
    }
  }
}
verdict pin_sides [expr {[llength $wrong_side] == 0 && $signal_pins > 0}] \
  "$signal_pins signal pins, [llength $wrong_side] off their edge [lrange $wrong_side 0 9]"
verdict pin_layers [expr {[llength $wrong_layer] == 0 && $signal_pins > 0}] \
  "north on $north_layers, west on $west_layers, [llength $wrong_layer] elsewhere [lrange $wrong_layer 0 9]"

# Supply pins are the M9 straps, where the bumps land.
foreach net {VDD VSS} {
  set mterm [$master findMTerm $net]
  set layers {}
  set straps 0
  if {$mterm ne "NULL"} {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend layers [[$shape getTechLayer] getName]
        incr straps
      }
    }
  }
  set layers [lsort -unique $layers]
  verdict supply_$net [expr {$straps > 0 && $layers eq "M9"}] "$straps shapes on [expr {$layers eq {} ? {no layer} : $layers}]"
}

# FLOORPLAN
# The unit sits inside a ring of free rows, each outside register just beyond the unit pin that it serves.
set margin 12.0
set unit_width [expr {$width / double($dbu)}]
set unit_height [expr {$height / double($dbu)}]
set die [list 0 0 [expr {$unit_width + 2 * $margin}] [expr {$unit_height + 2 * $margin}]]
initialize_floorplan -site $kit(site) -die_area $die -core_area $die
source $kit(platform)/openRoad/make_tracks.tcl
set unit_x [snap $margin 0.144]
set unit_y [snap $margin 0.192]
place_macro -macro_name u_unit -location [list $unit_x $unit_y] -orientation R0 -exact
set unit [$block findInst u_unit]
$unit setPlacementStatus FIRM
set unit_box [$unit getBBox]

set registers {}
foreach inst [$block getInsts] {
  if {$inst eq $unit} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $unit} {
        lappend registers [list $inst [[$other getMTerm] getName]]
        set box [$other getBBox]
        if {[$box xMin] == [$unit_box xMin]} {
          $inst setLocation [microns 2.0] [$box yMin]
        } else {
          $inst setLocation [$box xMin] [expr {[$unit_box yMax] + [microns 2.0]}]
        }
        $inst setPlacementStatus PLACED
      }
    }
  }
}
detailed_placement
check_placement

# Each port of the wrapper enters beside the unit pin that it feeds, so that the unit's clock pins are
# clocked with next to no wire.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [[$unit findITerm $name] getBBox]
  if {[$box xMin] == [$unit_box xMin]} {
    place_pin -pin_name $name -layer M4 -location [list 0 [expr {[$box yMin] / double($dbu)}]] -force_to_die_boundary
  } else {
    place_pin -pin_name $name -layer M5 -location [list [expr {[$box xMin] / double($dbu)}] [lindex $die 3]] \
      -force_to_die_boundary
  }
}
puts "NOTE [llength $registers] outside registers placed beside their unit pins"

# BUDGETS
# The port budgets are read from the unit's own functional constraints, where each counts from the mean
# clock arrival at the unit's registers.
proc read_budgets {file} {
  interp create budget_sdc
  interp eval budget_sdc {
    set budgets {}
    proc unknown {args} {
      return ""
    }
    proc get_ports {patterns} {
      return $patterns
    }
    proc at_mean_arrival {clock} {
      return [list -clock $clock -mean]
    }
    proc record {direction words} {
      global budgets
      if {"-mean" ni $words || "-max" ni $words} {
        return
      }
      set clock [lindex $words [expr {[lsearch $words -clock] + 1}]]
      set values [lsearch -all -inline -not -glob $words -*]
      set values [lsearch -all -inline -not -exact $values $clock]
      lassign $values delay patterns
      foreach pattern $patterns {
        lappend budgets [list $direction $pattern $clock $delay]
      }
    }
    proc set_input_delay {args} {
      record input $args
    }
    proc set_output_delay {args} {
      record output $args
    }
  }
  interp eval budget_sdc {
    proc source {file} {
    }
  }
  set channel [open $file]
  interp eval budget_sdc [read $channel]
  close $channel
  set budgets [interp eval budget_sdc {set budgets}]
  interp delete budget_sdc
  return $budgets
}
set budgets [read_budgets constraints/export_unit_func.sdc]

proc budget_of {direction port} {
  global budgets
  foreach item $budgets {
    lassign $item side pattern clock delay
    if {$side eq $direction && [string match $pattern $port]} {
      return [list $clock $delay]
    }
  }
  return {}
}

set arrival {}
set channel [open $arrival_file]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 3 && [lindex $line 1] eq "slow"} {
    dict set arrival [lindex $line 0] [lindex $line 2]
  }
}
close $channel

# TIMING
# The view's arcs count from the unit's clock pin, so the clocks are propagated up to it. Kept ideal, the
# unit's pin would be clocked early by its whole tree, since the timer then clocks the registers inside
# it at the ideal edge. The outside registers are clocked with the unit's registers, at the mean arrival.
# The outside share of each path is set to its budget: the register's own clock to output or setup is
# taken as zero and the wire carries the whole budget. A path then meets timing exactly when the unit
# leaves its budget free.
source $kit(platform)/setRC.tcl
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# The clock nets also run to the outside registers, far along the edge; the unit's pins take the edge
# without that wire.
foreach clock {clk pclk tck} {
  set_assigned_delay -net -from [get_ports $clock] -to [get_pins u_unit/$clock] 0
}

set paths {}
foreach item $registers {
  lassign $item inst port
  set name [$inst getName]
  set direction [expr {[string match drive_* $name] ? "input" : "output"}]
  set budget [budget_of $direction [regsub {\[.*} $port {}]]
  if {$budget eq ""} {
    set budget [budget_of $direction $port]
  }
  if {$budget eq ""} {
    verdict budget_$port 0 "no budget in the functional constraints"
    continue
  }
  lassign $budget clock delay
  if {![dict exists $arrival $clock]} {
    verdict budget_$port 0 "no mean arrival of $clock in the views"
    continue
  }
  set_clock_latency [dict get $arrival $clock] [get_pins $name/CLK]
  if {$direction eq "input"} {
    set_assigned_delay -cell -from [get_pins $name/CLK] -to [get_pins $name/QN] 0
    set_assigned_delay -net -from [get_pins $name/QN] -to [get_pins u_unit/$port] $delay
    set endpoint u_unit/$port
  } else {
    set_assigned_check -setup -from [get_pins $name/CLK] -to [get_pins $name/D] 0
    set_assigned_delay -net -from [get_pins u_unit/$port] -to [get_pins $name/D] $delay
    set endpoint $name/D
  }
  lappend paths [list $name $direction $port $clock $delay $endpoint]
}

foreach item $paths {
  lassign $item name direction port clock delay endpoint
  set found [find_timing_paths -to [get_pins $endpoint] -path_delay max]
  if {[llength $found] == 0} {
    verdict arc_$port 0 "no timed path through the unit's $direction $port"
    continue
  }
  set path [lindex $found 0]
  set start [get_full_name [get_property $path startpoint]]
  set slack [get_property $path slack]
  set through_unit [string match [expr {$direction eq "input" ? "$name/*" : "u_unit/*"}] $start]
  verdict arc_$port $through_unit "$direction path from $start to $endpoint"
  verdict budget_$port [expr {$through_unit && $slack >= 0}] \
    [format "%s budget %g ps of %s, slack %.1f ps" $direction $delay $clock $slack]
}

foreach clock {clk pclk tck} {
  puts [format "NOTE %s reaches the unit's pin at %.1f ps" $clock [get_property [get_pins u_unit/$clock] arrival_max_rise]]
}
report_checks -path_delay max -group_path_count 20 -fields {slew cap} -digits 1 > $out/paths.txt

puts "views check: $passed passed, $failed failed"
if {$failed > 0} {
  puts "VIEWS CHECK FAIL"
  exit 1
}
puts "VIEWS CHECK PASS"
