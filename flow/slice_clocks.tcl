# SLICE CLOCK PINS AT THE TOP
# The top's tree balances each slice by the earliest and latest paths of its timing view, which do not give
# the mean over the slice's registers. Flat timing of earlier layouts found the slices' registers from 32 ps
# ahead of the top's (no buffer) to 32 ps behind them (a fixed BUFx4 ahead of each clock pin), as the top's
# tree moved from one layout to the next. Here the delay ahead of each slice's clock pin is chosen from
# what the tree gives: the slice's registers are clocked at the arrival at its clock pin plus the slice's
# own mean insertion, measured on the routed slice (flow/slice_insertion.tcl), and that sum is brought
# nearest to the mean arrival at the top's own registers, at the slow corner.

source flow/timing_session.tcl

# Mean arrival of clk, at the slow corner, over the top's own registers.
proc top_register_arrival {} {
  set arrivals [lmap pin [clk_register_pins] {
    if {[string match u_slice* [get_full_name $pin]]} {
      continue
    }
    get_property $pin arrival_max_rise
  }]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# The slice's mean insertion at the slow corner, from the table of flow/slice_insertion.tcl (slew and mean
# in ps a line), read at the given slew.
proc read_slice_insertion {file} {
  set channel [open $file]
  set table {}
  foreach line [split [string trim [read $channel]] \n] {
    if {[llength $line] != 2 || ![string is double [lindex $line 0]] || ![string is double [lindex $line 1]]} {
      error "slice insertion: unreadable line '$line' in $file"
    }
    lappend table $line
  }
  close $channel
  if {[llength $table] < 2} {
    error "slice insertion: fewer than two slews in $file"
  }
  return $table
}

proc slice_insertion_at {table slew} {
  set last [lindex $table end]
  if {$slew >= [lindex $last 0]} {
    return [lindex $last 1]
  }
  set previous [lindex $table 0]
  if {$slew <= [lindex $previous 0]} {
    return [lindex $previous 1]
  }
  foreach point [lrange $table 1 end] {
    lassign $previous s0 m0
    lassign $point s1 m1
    if {$slew <= $s1} {
      return [expr {$m0 + ($m1 - $m0) * ($slew - $s0) / ($s1 - $s0)}]
    }
    set previous $point
  }
}

# Mean arrival at the slice's registers less that at the top's, at the slow corner.
proc slice_clock_offset {name insertion} {
  estimate_parasitics -placement
  set top [top_register_arrival]
  set pin [get_pins $name/clk]
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  return [expr {$arrival + [slice_insertion_at $insertion $slew] - $top}]
}

# Puts a chain of buffers of the given masters between the slice's clock pin and its net.
proc slice_clock_chain {name masters x y} {
  set index 0
  foreach master $masters {
    insert_buffer -buffer_cell $master -load_pins [get_pins $name/clk] \
      -buffer_name clkslice${index}_$name -net_name clkslice${index}_net_$name -location [list $x $y]
    incr index
  }
}

# Takes the chain out again: the clock pin goes back on the net that fed the first buffer. The buffers are
# found from the pin, since insert_buffer adds a number to the names that it is given.
proc slice_clock_unchain {name count} {
  set block [ord::get_db_block]
  set pin [[$block findInst $name] findITerm clk]
  for {set index 0} {$index < $count} {incr index} {
    set net [$pin getNet]
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || ![string match clkslice* [$buffer getName]]} {
      error "slice clock: no chain buffer drives $name/clk"
    }
    set feed [[$buffer findITerm A] getNet]
    $pin disconnect
    $pin connect $feed
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# Tries each chain of settings(export_unit,slice_clock_chains) ahead of each slice, the empty chain first,
# and keeps the one that brings the slice's registers nearest to the top's.
proc balance_slice_clocks {insertion} {
  global settings
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  foreach slice [get_cells u_slice?] {
    set name [get_full_name $slice]
    set inst [$block findInst $name]
    set pin_box [[$inst findITerm clk] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {[[$inst getBBox] yMax] / double($dbu) + 1.0}]
    set best {}
    set best_offset [slice_clock_offset $name $insertion]
    puts [format "slice clock: %s with no buffer, registers %+.1f ps from the top's" $name $best_offset]
    foreach chain $settings(export_unit,slice_clock_chains) {
      slice_clock_chain $name $chain $x $y
      set offset [slice_clock_offset $name $insertion]
      puts [format "slice clock: %s behind %s, registers %+.1f ps from the top's" $name [join $chain " and "] $offset]
      slice_clock_unchain $name [llength $chain]
      if {abs($offset) < abs($best_offset)} {
        set best $chain
        set best_offset $offset
      }
    }
    slice_clock_chain $name $best $x $y
    set offset [slice_clock_offset $name $insertion]
    puts [format "stage: export_unit slice clock %s behind %s, registers %+.1f ps from the top's" $name \
      [expr {[llength $best] ? [join $best " and "] : "no buffer"}] $offset]
  }
}
