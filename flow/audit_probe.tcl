source flow/kit.tcl

# LOAD
# The same load as the sign-off command's constraint audit of one mode at SS: the run's own database and
# parasitics, the slow libraries and, at the top, the slice's slow view.
set run $::env(PROBE_RUN)
set mode $::env(PROBE_MODE)
set level $::env(PROBE_LEVEL)
set thread_count 1
sta::set_thread_count $thread_count

foreach lib [concat $kit(slow_libs) $kit(macro_libs)] {
  read_liberty $lib
}
if {$level eq "export_unit"} {
  read_liberty $::env(PROBE_SLICE_LIB)
}
read_db $run/layout/final.odb
read_spef $run/parasitics/SS.spef

# CONSTRAINTS WITHOUT EXCEPTIONS
# The audit's first pass traces every port before the path exceptions are applied, so they are held back.
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
  rename $command held_$command
  proc $command {args} {}
}
set ::SIGNOFF_CORNER SS
set ::SIGNOFF_MODE $mode
source constraints/${level}_${mode}.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation

proc seconds {script} {
  set start [clock milliseconds]
  uplevel 1 $script
  format %.2f [expr {([clock milliseconds] - $start) / 1000.0}]
}

proc probe {label} {
  set update [seconds { report_worst_slack -max > /dev/null }]
  puts [format "probe: %s first full timing update %s s" $label $update]
  puts [format "probe: %s clock infos %d tags %d tag groups %d paths %d" $label \
    [sta::clk_info_count] [sta::tag_count] [sta::tag_group_count] [sta::path_count]]
}

# CENSUS AND PORTS
proc trace_ports {label} {
  foreach pair {{clk clk} {clk pclk} {pclk clk}} {
    lassign $pair from to
    if {[llength [get_clocks -quiet $from]] == 0 || [llength [get_clocks -quiet $to]] == 0} {
      continue
    }
    set ends 0
    set time [seconds {
      set ends [llength [sta::find_timing_paths -path_delay max -group_path_count 10000000 \
        -from [get_clocks $from] -to [get_clocks $to]]]
    }]
    puts [format "probe: %s census %s to %s %d ends %s s" $label $from $to $ends $time]
  }
  foreach port $::env(PROBE_INPUTS) {
    set time [seconds {
      sta::find_timing_paths -path_delay max -group_path_count 10000000 -from [get_ports $port]
    }]
    puts [format "probe: %s input %s %s s" $label $port $time]
  }
  foreach port $::env(PROBE_OUTPUTS) {
    set time [seconds {
      sta::find_timing_paths -path_delay max -group_path_count 10000000 -to [get_ports $port]
    }]
    puts [format "probe: %s output %s %s s" $label $port $time]
  }
}

probe "pessimism removal on"
trace_ports "pessimism removal on"

sta::set_crpr_enabled 0
probe "pessimism removal off"
trace_ports "pessimism removal off"
