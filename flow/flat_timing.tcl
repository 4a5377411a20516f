source flow/kit.tcl
source flow/timing_session.tcl

set build $::env(BUILD)
set out $::env(OUT_DIR)
file mkdir $out
sta::set_thread_count $::env(TIMING_THREADS)

# NETLISTS AND PARASITICS
# Each level takes its final netlist with its extracted parasitics. While the top is not routed, its placed
# netlist stands in without parasitics, and the run says so; it can then never pass. The slice is read from
# SLICE_DIR, the folder of the slice release under test.
proc level_files {level folder} {
  if {[file exists $folder/final.v]} {
    if {![file exists $folder/final.spef]} {
      error "flat timing: $folder/final.v has no final.spef beside it"
    }
    return [list $folder/final.v $folder/final.spef]
  }
  if {[file exists $folder/placed.v]} {
    return [list $folder/placed.v ""]
  }
  error "flat timing: no final or placed netlist of $level in $folder"
}
set slice_dir [expr {[info exists ::env(SLICE_DIR)] ? $::env(SLICE_DIR) : "$build/export_slice"}]
lassign [level_files export_slice $slice_dir] slice_netlist slice_spef
lassign [level_files export_unit $build/export_unit] unit_netlist unit_spef
set complete [expr {$slice_spef ne "" && $unit_spef ne ""}]
foreach {level netlist spef} [list export_slice $slice_netlist $slice_spef export_unit $unit_netlist $unit_spef] {
  puts "flat timing: $level $netlist [expr {$spef eq "" ? "without parasitics" : "with [file tail $spef]"}]"
}

# VIEWS
# The memories have one view, read into both corners.
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat $kit(${corner}_libs) $kit(macro_libs)] {
    read_liberty -corner $corner $lib
  }
}

# LINK
read_verilog $slice_netlist
read_verilog $unit_netlist
link_design -hier export_unit
# Linking gives every copy after the first a module of its own (export_slice_u_slice1 and so on).
set slices {}
foreach cell [get_cells u_slice?] {
  if {[string match export_slice* [get_property $cell ref_name]]} {
    lappend slices [get_full_name $cell]
  }
}
set slices [lsort $slices]
if {[llength $slices] != 4} {
  error "flat timing: [llength $slices] copies of export_slice in the top, not 4"
}
puts "flat timing: slices [join $slices {, }]"


# SCENES
# Function keeps the corners' own scenes; shift and MBIST get scenes of their own over the same libraries.
set modes {func shift mbist}
foreach mode $modes {
  set_mode $mode
  if {$mode ne "func"} {
    define_scene ${mode}_slow -mode $mode -liberty [concat $kit(slow_libs) $kit(macro_libs)]
    define_scene ${mode}_fast -mode $mode -liberty [concat $kit(fast_libs) $kit(macro_libs)]
  }
}

# PARASITICS
# Read once every scene stands, since a scene defined later times its wires as zero, and ahead of the
# constraints, whose port delays count from the mean register arrival.
if {$slice_spef ne ""} {
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
}
if {$unit_spef ne ""} {
  read_spef $unit_spef
}

# CONSTRAINTS
# CLK_PERIOD_PS replaces the core period of function and MBIST in copies of their constraints, to see the
# run fail on a tight clock.
set ::clock_tree_built 1
foreach mode $modes {
  set sdc constraints/export_unit_$mode.sdc
  if {[info exists ::env(CLK_PERIOD_PS)] && $mode ne "shift"} {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    if {[regsub {create_clock -name clk -period \d+} $text "create_clock -name clk -period $::env(CLK_PERIOD_PS)" text] != 1} {
      error "flat timing: no core clock to change in $sdc"
    }
    set sdc $out/export_unit_$mode.sdc
    set channel [open $sdc w]
    puts -nonewline $channel $text
    close $channel
    puts "flat timing: $mode at a core period of $::env(CLK_PERIOD_PS) ps ($sdc)"
  }
  set_mode $mode
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
set_mode func

# SLACK BY MODE AND CORNER
proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

set failed 0
set table {}
foreach scene [get_scenes] {
  set name [get_name $scene]
  # The function mode keeps the corners' own scene names.
  set label [expr {$name in {slow fast} ? "func_$name" : $name}]
  set row [list $label]
  foreach check {max min} {
    set paths [find_timing_paths -path_delay $check -scenes $name -group_path_count 1 -sort_by_slack]
    set worst [expr {[llength $paths] ? [[lindex $paths 0] slack] : "none"}]
    set tns 0.0
    foreach path_end [find_timing_paths -path_delay $check -scenes $name -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max 0] {
      set tns [expr {$tns + [$path_end slack]}]
    }
    if {$worst eq "none" || $worst < 0} {
      set failed 1
    }
    lappend row [expr {$worst eq "none" ? "none" : [format %.1f [picoseconds $worst]]}] \
      [format %.1f [picoseconds $tns]]
  }
  lappend table $row
  report_checks -path_delay max -scenes $name -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $out/${label}_setup.txt
  report_checks -path_delay min -scenes $name -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $out/${label}_hold.txt
}
puts ""
puts [format "%-12s %12s %12s %12s %12s" scene "setup WNS ps" "setup TNS ps" "hold WNS ps" "hold TNS ps"]
foreach row $table {
  puts [format "%-12s %12s %12s %12s %12s" {*}$row]
}

# CLOCK ARRIVAL AT THE REGISTERS
# Insertion delay and skew of clk over the registers of both levels together, which neither level's own
# report covers: the latest arrival over the slow scenes and the earliest over the fast ones. The top's tree
# is balanced against the slices' insertion delay, so each slice's mean arrival must lie within 30 ps of the
# top's, the window that sign-off holds port registers to at each level.
set arrivals {}
foreach pin [clk_register_pins] {
  set name [get_full_name $pin]
  set group [expr {[regexp {^(u_slice\d+)/} $name -> slice] ? $slice : "top"}]
  dict lappend arrivals $group [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
if {![dict exists $arrivals top] || [dict size $arrivals] != 5} {
  puts "flat timing: registers of clk found in [join [dict keys $arrivals] {, }], not in the top and four slices"
  set failed 1
}
puts ""
puts [format "%-9s %9s %26s %26s" "registers" count "slow min/mean/max ps" "fast min/mean/max ps"]
set means {}
foreach group [lsort [dict keys $arrivals]] {
  set points [dict get $arrivals $group]
  set row [list $group [llength $points]]
  foreach index {0 1} corner {slow fast} {
    set values [lmap point $points {lindex $point $index}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $group $corner $mean
    lappend row [format "%7.1f/%7.1f/%7.1f" [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  }
  puts [format "%-9s %9d %26s %26s" {*}$row]
}
foreach corner {slow fast} {
  set all {}
  dict for {group points} $arrivals {
    lappend all {*}[lmap point $points {lindex $point [expr {$corner eq "slow" ? 0 : 1}]}]
  }
  puts [format "clock %s: insertion %.1f to %.1f ps, skew %.1f ps over %d registers" $corner \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] [llength $all]]
  dict for {group corners} $means {
    if {$group eq "top"} {
      continue
    }
    set offset [expr {[dict get $corners $corner] - [dict get $means top $corner]}]
    if {abs($offset) > 30.0} {
      puts [format "flat timing: %s's mean register arrival is %+.1f ps from the top's at the %s corner" $group $offset $corner]
      set failed 1
    }
  }
}

# SLICE BOUNDARY
# Every setup path of the core clock in function at SS that crosses a slice pin is cut where it enters
# or leaves the slice. The wire across the edge counts to the top, since the slice's port buffer sits at
# its pin. Each part is the data delay from the launching clock pin (or from the port, after its input
# delay) and is held to its share of the period, as the plan derives them. Scan pins are left out, since
# shift has its own period.
set share(inside) 300
set share(top) 550
set share(strip) 150
set boundary_pins {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {![regexp {^(clk|scan_|test_mode)} $port]} {
      lappend boundary_pins $pin
    }
  }
}

proc clock_pin {instance} {
  set pins [$instance pin_iterator]
  set found ""
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[string equal -nocase [$pin port_name] clk]} {
      set found $pin
    }
  }
  $pins finish
  if {$found eq ""} {
    error "flat timing: no clock pin on [get_full_name $instance]"
  }
  return $found
}

proc in_slice {pin} {
  return [regexp {^u_slice\d+/} [get_full_name $pin]]
}

set counted {}
set worst_part {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -through $boundary_pins -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  if {[$path_end path_group_name] ne "clk"} {
    continue
  }
  set points [$path_end points]
  set start_pin [[lindex $points 0] pin]
  set end_pin [[lindex $points end] pin]
  set start_name [get_full_name $start_pin]
  set end_name [get_full_name $end_pin]
  set first ""
  set last ""
  foreach point $points {
    if {[in_slice [$point pin]]} {
      if {$first eq ""} {
        set first [$point arrival]
      }
      set last [$point arrival]
    }
  }
  # A pin's own arrival is read in the first scene, which is the function mode at SS.
  if {[$start_pin is_top_level_port]} {
    set launch [[lindex $points 0] arrival]
  } else {
    set launch [[clock_pin [$start_pin instance]] arrival rise max]
  }
  set arrival [[lindex $points end] arrival]

  set parts {}
  if {[in_slice $start_pin] && [in_slice $end_pin]} {
    set class "slice to slice"
    dict set parts top [expr {$arrival - $launch}]
  } elseif {[in_slice $end_pin]} {
    set class [expr {[regexp {^rb\d_ready$} $start_name] ? "rbN_ready to slice" : "top to slice"}]
    dict set parts [expr {$class eq "top to slice" ? "top" : "strip"}] [expr {$first - $launch}]
    dict set parts inside [expr {$arrival - $first}]
  } else {
    set class [expr {[regexp {^rb\d_} $end_name] ? "slice to rbN" : "slice to top"}]
    dict set parts inside [expr {$last - $launch}]
    dict set parts [expr {$class eq "slice to top" ? "top" : "strip"}] [expr {$arrival - $last}]
  }
  dict incr counted $class
  dict for {part delay} $parts {
    set key [list $class $part]
    if {![dict exists $worst_part $key] || $delay > [lindex [dict get $worst_part $key] 0]} {
      dict set worst_part $key [list $delay [$path_end slack] $start_name $end_name]
    }
  }
}

puts ""
puts [format "%-19s %-7s %6s %9s %7s %9s  %s" "boundary" part paths "worst ps" "share" "slack ps" "worst path"]
set classes {"top to slice" "slice to top" "slice to rbN" "rbN_ready to slice" "slice to slice"}
foreach class $classes {
  if {![dict exists $counted $class]} {
    if {$class ne "slice to slice"} {
      puts "flat timing: no setup path of $class"
      set failed 1
    }
    continue
  }
  foreach part {inside top strip} {
    if {![dict exists $worst_part [list $class $part]]} {
      continue
    }
    lassign [dict get $worst_part [list $class $part]] delay slack start_name end_name
    set over [expr {[picoseconds $delay] > $share($part)}]
    if {$over} {
      set failed 1
    }
    puts [format "%-19s %-7s %6d %9.1f %7d %9.1f  %s -> %s%s" $class $part [dict get $counted $class] \
      [picoseconds $delay] $share($part) [picoseconds $slack] $start_name $end_name [expr {$over ? "  OVER SHARE" : ""}]]
  }
}

puts ""
if {!$complete} {
  puts "flat timing: the top has no final netlist and parasitics yet, so this run is not a sign-off result"
  set failed 1
}
puts [expr {$failed ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"}]
exit $failed
