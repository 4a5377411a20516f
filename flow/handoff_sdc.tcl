lassign $argv source_sdc slow_arrival fast_arrival target

# The mode's constraints are run in an interpreter of their own, whose SDC commands write themselves out
# with every port budget turned into a delay from the clock's edge at the port. The level above sees the
# unit as a block and can't name its register clock pins, which the budgets count from.
proc read_arrivals {file} {
  set channel [open $file]
  set arrivals {}
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} {
      dict set arrivals {*}$line
    }
  }
  close $channel
  return $arrivals
}
set arrival(max) [read_arrivals $slow_arrival]
set arrival(min) [read_arrivals $fast_arrival]

set lines {}
set pending {}
proc emit {text} {
  global lines pending
  foreach line $pending {
    if {$line ne "" || [lindex $lines end] ne ""} {
      lappend lines $line
    }
  }
  set pending {}
  lappend lines $text
}
proc drop {} {
  global pending
  set pending {}
}

proc object {command args} {
  if {[llength $args] == 0} {
    return "\[$command\]"
  }
  return "\[$command [list {*}$args]\]"
}

proc port_delay {command words} {
  global arrival
  set clock ""
  set side ""
  set from_mean 0
  set kept {}
  set values {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
      -clock {
        set clock [lindex $words [incr i]]
      }
      -max - -min {
        set side [string range $word 1 end]
      }
      -mean_arrival {
        set from_mean 1
      }
      default {
        if {[string match -* $word]} {
          lappend kept $word
        } else {
          lappend values $word
        }
      }
    }
  }
  if {[llength $values] != 2 || ![string is double [lindex $values 0]]} {
    error "$command: can't read [list $words]"
  }
  lassign $values delay ports
  if {$from_mean} {
    if {$side eq ""} {
      error "$command: a budget from the mean arrival needs -max or -min: [list $words]"
    }
    if {![dict exists $arrival($side) $clock]} {
      error "$command: no mean arrival of $clock"
    }
    # Inputs arrive later and outputs are due later by the mean arrival.
    set shift [dict get $arrival($side) $clock]
    set delay [expr {$command eq "set_input_delay" ? $delay + $shift : $delay - $shift}]
  }
  set text "$command -clock $clock"
  if {$side ne ""} {
    append text " -$side"
  }
  foreach word $kept {
    append text " $word"
  }
  emit [format "%s %.1f %s" $text $delay $ports]
}

# INTERPRETER
interp create sdc
foreach command {get_ports get_clocks get_pins get_cells get_lib_cells all_inputs all_outputs all_clocks} {
  sdc alias $command object $command
}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_case_analysis set_load
                 set_driving_cell set_input_transition set_max_delay set_min_delay set_false_path
                 set_multicycle_path set_clock_groups} {
  sdc alias $command apply $command
}
proc apply {command args} {
  emit [join [concat $command $args] " "]
}
foreach command {set_input_delay set_output_delay} {
  sdc alias $command port_delay_words $command
}
proc port_delay_words {command args} {
  port_delay $command $args
}
# Derates are the unit's own timing method, already in its timing views.
sdc alias set_timing_derate drop_command
proc drop_command {args} {
  drop
}
# The helper that finds the mean arrival is the sign-off command's, and only read in the unit's session.
sdc alias source skip_helper
proc skip_helper {file} {
  if {[file tail $file] ne "sdc.tcl"} {
    error "can't source $file"
  }
}
sdc alias at_mean_arrival mean_arrival
proc mean_arrival {clock} {
  global arrival pending
  lappend pending [format "# %s delays count from the edge at the port: the budget plus the mean register arrival at inputs," $clock]
  lappend pending [format "# less it at outputs (%.1f ps at the slow corner for -max, %.1f ps at the fast one for -min)." \
    [dict get $arrival(max) $clock] [dict get $arrival(min) $clock]]
  return [list -clock $clock -mean_arrival]
}

# RUN
set channel [open $source_sdc]
set text [read $channel]
close $channel
set command ""
foreach line [split $text \n] {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  set trimmed [string trim $command]
  set command ""
  if {$trimmed eq "" || [string match #* $trimmed]} {
    lappend pending $trimmed
    continue
  }
  if {[catch {sdc eval $trimmed} message]} {
    puts stderr "[file tail $source_sdc]: $message"
    exit 1
  }
}

set channel [open $target.tmp w]
puts $channel "# Written from $source_sdc by flow/handoff_sdc.tcl."
puts $channel [join $lines \n]
close $channel
file rename -force $target.tmp $target
