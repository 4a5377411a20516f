# SHARE MARGINS (layout repairs only)
# Every path across a slice's edge has 550 ps of the period outside the slice, or 150 ps in the strip for
# rbN_* (plan, Slice boundary; design review R13). The top's constraints can't hold that split, because
# the slice's part is hidden in its timing view, and flat timing of the layout of 1827afd found the top
# taking 622 ps to a slice input, 619 ps from a slice output and 276 ps in the strip. Once the tree stands,
# the top's repairs therefore see each share as a path delay bound, which ignores clock latency as the
# shares do:
# - from a top register to a slice input, the 550 ps share;
# - through a slice output, the slice's own clock-to-pin delay plus 550 ps (for rbN_* that is the strip's
#   150 ps plus the render backend's 400 ps, which the output delay takes off again).
# Each bound keeps 20 ps in hand, because flat timing of the layout of 9380da4 read the strip 15 ps longer
# than the view-based repairs had left it. The path from rbN_ready to the slice gets its bound from
# hold_ready_strips, once the clocks are propagated and the wires estimated, because its input delay counts
# from the registers' mean clock arrival. Sign-off and flat timing read the constraints as written.
proc hold_boundary_shares {} {
  global design
  if {$design ne "export_unit"} {
    return
  }
  set margin 20
  set inputs {}
  set outputs {}
  foreach slice [get_cells u_slice?] {
    set clock [get_property [get_pins [get_full_name $slice]/clk] arrival_max_rise]
    foreach pin [get_pins [get_full_name $slice]/*] {
      set port [lindex [split [get_full_name $pin] /] end]
      if {[regexp {^(clk|scan_|test_mode|rb_ready)} $port]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
        continue
      }
      set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      lappend outputs [list $pin [expr {$arrival - $clock}]]
    }
  }
  set_max_delay [expr {550 - $margin}] -ignore_clock_latency -to $inputs
  foreach output $outputs {
    lassign $output pin delay
    set_max_delay [format %.1f [expr {$delay + 550 - $margin}]] -ignore_clock_latency -through $pin
  }
  puts [format "stage: share bounds on %d slice inputs and %d slice outputs" [llength $inputs] [llength $outputs]]
}

# From rbN_ready to its slice's pin, the strip's 150 ps less the margin, counted from the port's arrival.
# The bound also takes the slice's setup time at the pin off, as a path delay bound at a timing check does,
# so a first bound measures that setup time and a second one replaces it. Flat timing of route-7 read this
# strip at 204.7 ps, on weak buffers that the top's own slack had left there.
proc hold_ready_strips {} {
  global design
  if {$design ne "export_unit"} {
    return
  }
  set margin 20
  foreach mode {func mbist} {
    set_mode $mode
    foreach slice [get_cells u_slice?] {
      regexp {u_slice(\d+)} [get_full_name $slice] -> index
      set port [get_ports rb${index}_ready]
      set pin [get_pins [get_full_name $slice]/rb_ready]
      set start [expr {max([get_property $port arrival_max_rise], [get_property $port arrival_max_fall])}]
      set trial [expr {$start + 150 - $margin}]
      set_max_delay $trial -ignore_clock_latency -from $port -to $pin
      set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      set setup [expr {$trial - [get_property $pin slack_max] - $arrival}]
      set bound [expr {$trial + $setup}]
      set_max_delay [format %.1f $bound] -ignore_clock_latency -from $port -to $pin
      puts [format "stage: %s strip bound from rb%s_ready, %.1f ps from the port's arrival with %.1f ps of setup, now %.1f ps" \
        $mode $index [expr {150 - $margin}] $setup [expr {$arrival - $start}]]
    }
  }
  set_mode func
}
