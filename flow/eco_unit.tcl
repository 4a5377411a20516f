source flow/eco.tcl

# STRIP BUFFERS
# The repairs leave chains of up to seven buffers on a slice's rb_* output, most of them within a few
# microns of the slice's pin, and flat timing then reads the strip over its 150 ps share. Each chain from
# the slice's pin to its rbN_* port keeps its first buffer, which takes the slow edge at the pin, and the
# buffer that drives the port. The ones between go, and the two that stay are joined by one wire.
set block [ord::get_db_block]

proc signal_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc strip_chain {port} {
  set chain {}
  set net [$port getNet]
  while {1} {
    set driver [signal_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[string match u_slice* [$inst getName]]} {
      return $chain
    }
    if {![string match BUF* [[$inst getMaster] getName]] || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
      return {}
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
}

set between {}
set joined {}
foreach port [$block getBTerms] {
  if {![regexp {^rb\d_} [$port getName]] || [$port getIoType] ne "OUTPUT"} {
    continue
  }
  set chain [strip_chain $port]
  if {[llength $chain] > 2} {
    lappend between {*}[lmap inst [lrange $chain 1 end-1] {$inst getName}]
    lappend joined $port
  }
}
puts "stage: $design strip [llength $between] buffers between the first and the last on [llength $joined] rbN_* outputs"

# The removal is guarded, since the command given no cells strips every buffer of the design.
global_route -start_incremental
if {[llength $between] > 0} {
  remove_buffers {*}$between
}
set count 0
foreach port $joined {
  set net [[[[signal_driver [$port getNet]] getInst] findITerm A] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr count
  }
}
puts "stage: $design strip $count wires taken off for routing again"

# OUTPUT PORT BUFFERS
# The repairs can take the buffer off an output port whose net holds no dont_touch (scan_out[2] in top-12b),
# so every output port that logic drives gets a buffer again here, at the port, with nothing else moving.
set buffered {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "OUTPUT" || $net eq "NULL" || [signal_driver $net] eq "NULL"} {
    continue
  }
  if {[string match BUF* [[[[signal_driver $net] getInst] getMaster] getName]]} {
    continue
  }
  set box [$port getBBox]
  set units [$block getDefUnits]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set name [regsub -all {[^A-Za-z0-9_]} [$port getName] _]
  set buffer [insert_buffer -buffer_cell $kit(port_buffer) -net [$net getName] -location [list $x $y] \
    -buffer_name port_$name -net_name port_$name]
  lappend buffered [$buffer getName]
}
if {[llength $buffered] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $buffered && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name $buffered {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
puts "stage: $design strip [llength $buffered] output ports buffered again: $buffered"
global_route -end_incremental -congestion_report_file $out/strip_congestion.rpt
detailed_route -output_drc $out/strip_route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_time_limit $settings(route_time_limit)
set violations [router_violations $out/strip_route_drc.rpt]
puts "stage: $design strip $violations router violations"
save_stage eco

extract_routed $kit(platform)/rcx_patterns.rules 1
report_stage strip
