set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc stitch_port_index {name} {
  regexp {\[(\d+)\]$} $name -> index
  return $index
}

proc stitch_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Loads of a net, followed through buffers.
proc stitch_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[stitch_is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc stitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# FLOPS
# Scan twins clocked from the clk port, before the tree. A flop on any other net is left out and the
# check reports it.
set clock_net [[$block findBTerm clk] getNet]
set flops {}
set left_out {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm CLK] getNet] ne $clock_net} {
    lappend left_out [$inst getName]
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
if {[llength $left_out] > 0} {
  puts "scan stitch: [llength $left_out] scan flops not on the clk net left out, such as [lindex $left_out 0]"
}

# CHAIN PORTS
# At the top a scan input that reaches a slice pin is that slice's chain, passed through by the RTL.
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set through 0
  if {$net ne "NULL"} {
    foreach iterm [stitch_loads $net] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set through 1
      }
    }
  }
  if {!$through} {
    lappend chain_ports [stitch_port_index [$bterm getName]]
  }
}
set chain_ports [lsort -integer $chain_ports]
set chains [llength $chain_ports]
if {$chains == 0} {
  error "scan stitch: no scan input of $design is free for a chain"
}

# PLACE ALONG THE PIN EDGE
# Coordinates are turned so that the scan pins' edge is north: depth runs away from it, across along it.
set die [$block getDieArea]
lassign [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] die_x0 die_y0 die_x1 die_y1
set pin_box [lindex [[lindex [[$block findBTerm "scan_in\[[lindex $chain_ports 0]\]"] getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set distances [list north [expr {$die_y1 - $pin_y}] south [expr {$pin_y - $die_y0}] \
  west [expr {$pin_x - $die_x0}] east [expr {$die_x1 - $pin_x}]]
set pin_edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]

proc stitch_turn {x y} {
  global pin_edge die_x0 die_y0 die_x1 die_y1
  switch $pin_edge {
    north {return [list [expr {$die_y1 - $y}] $x]}
    south {return [list [expr {$y - $die_y0}] $x]}
    west {return [list [expr {$x - $die_x0}] $y]}
    east {return [list [expr {$die_x1 - $x}] $y]}
  }
}

set turned {}
foreach flop $flops {
  lassign $flop inst x y
  lappend turned [list $inst {*}[stitch_turn $x $y]]
}
set turned [lsort -real -index 2 $turned]

# ORDER
# The flops are cut across the pin edge into one group a chain, lengths within one of each other. Each
# chain runs away from the edge through one half of its group and back through the other, in bands of
# four rows that alternate direction, so that both ends lie near the pins.
set band [expr {4 * $kit(row_height)}]

proc stitch_serpentine {flops back} {
  global band
  set keyed {}
  foreach flop $flops {
    lassign $flop inst depth across
    set row [expr {int($depth / $band)}]
    set key [expr {$row % 2 ? -$across : $across}]
    lappend keyed [list $inst $row $key]
  }
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -integer -index 1 {*}[expr {$back ? "-decreasing" : ""}] $keyed]
  return [lmap item $keyed {lindex $item 0}]
}

set order {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set end [expr {(($chain + 1) * [llength $turned]) / $chains}]
  set group [lrange $turned $start [expr {$end - 1}]]
  set start $end
  set half [expr {[llength $group] / 2}]
  set away [stitch_serpentine [lrange $group 0 [expr {$half - 1}]] 0]
  set back [stitch_serpentine [lrange $group $half end] 1]
  set members [concat $away $back]

  # A chain never ends on a synchronizer's first stage, so that scan_out never shows a flop that may be
  # metastable in function.
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    if {![regexp {_sync\.meta\M} [[lindex $members $index] getName]]} {
      break
    }
  }
  if {$index != $last} {
    set moved [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend members $moved
  }
  lappend order $members
}

# Groups go to the ports in the same order along the edge.
proc stitch_pin_across {name} {
  global block dbu
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  return [lindex [stitch_turn [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] 1]
}
set chain_ports [lmap item [lsort -real -index 1 [lmap index $chain_ports {
  list $index [stitch_pin_across "scan_in\[$index\]"]
}]] {lindex $item 0}]

# PORT BUFFERS
# Every port has a buffer. A free scan input has no load yet, so its buffer is made here and held, like
# the other port buffers. It is put at the pin, inside the core, for legalization to move.
set port_buffer [$db findMaster $kit(port_buffer)]
set core [$block getCoreArea]

proc stitch_near_pin {inst name} {
  global block core
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set margin [microns 2.0]
  set x [expr {max([$core xMin], min([$core xMax] - $margin, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - $margin, ([$box yMin] + [$box yMax]) / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc stitch_input_buffer {index} {
  global block port_buffer
  set name "scan_in\[$index\]"
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [stitch_is_buffer [$iterm getInst]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set buffer [odb::dbInst_create $block $port_buffer port_scan_in_$index]
  set inner [odb::dbNet_create $block scan_in_${index}_buffered]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  stitch_near_pin $buffer $name
  set_dont_touch [get_cells [$buffer getName]]
  return $inner
}

# The RTL ties a free scan output low, and synthesis leaves a tie cell, possibly behind buffers. The
# buffer next to the port is taken from the tie and fed by the chain's last flop.
set ties {}
proc stitch_output_pin {index} {
  global block port_buffer ties
  set name "scan_out\[$index\]"
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set driver [stitch_driver $net]
  if {$driver ne "" && [stitch_is_buffer [$driver getInst]]} {
    set input [[$driver getInst] findITerm A]
    set tie [stitch_driver [$input getNet]]
    if {$tie ne ""} {
      lappend ties [$tie getInst]
    }
    $input disconnect
    return $input
  }
  if {$driver ne ""} {
    lappend ties [$driver getInst]
    $driver disconnect
  }
  set buffer [odb::dbInst_create $block $port_buffer port_scan_out_$index]
  [$buffer findITerm Y] connect $net
  stitch_near_pin $buffer $name
  set_dont_touch [get_cells [$buffer getName]]
  return [$buffer findITerm A]
}

# At the top the RTL gates each slice's chain output with test_mode, so that the scan outputs hold 0 in
# function and MBIST. The top's own chains get the same gate.
set gate ""
if {$chains < [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]} {
  set test_net [[$block findBTerm test_mode] getNet]
  foreach iterm [$test_net getITerms] {
    if {[$iterm isInputSignal] && [stitch_is_buffer [$iterm getInst]]} {
      set test_net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set gate [$db findMaster AND2x2_ASAP7_75t_R]
}

# STITCH
# SI leaves the placeholder loop on its own QN. ASAP7's scan flops have QN alone, so each flop inverts
# the chain's data once.
set report [open $out/scan_chains.txt w]
puts $report "# chain length first last"
set lengths {}
foreach port $chain_ports members $order {
  set feed [stitch_input_buffer $port]
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $feed
    set feed [[$inst findITerm QN] getNet]
  }
  set output [stitch_output_pin $port]
  if {$gate ne ""} {
    set cell [odb::dbInst_create $block $gate scan_gate_$port]
    [$cell findITerm A] connect $feed
    [$cell findITerm B] connect $test_net
    set feed [odb::dbNet_create $block scan_out_${port}_gated]
    [$cell findITerm Y] connect $feed
    set box [[lindex $members end] getBBox]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
  }
  $output connect $feed
  lappend lengths [llength $members]
  puts $report "$port [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
}
close $report

# Tie cells that only held scan outputs low go.
foreach tie [lsort -unique $ties] {
  set net "NULL"
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

puts "scan stitch: $chains chains on scan_in and scan_out [join [lsort -integer $chain_ports] ,], [llength $flops] flops,\
  lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], pins on the $pin_edge edge"
