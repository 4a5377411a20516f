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
# than the view-based repairs had left it. The path from rbN_ready to the slice gets no bound: its input
# delay counts from the registers' mean clock arrival, which the repairs only estimate. Sign-off and flat
# timing read the constraints as written.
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
