source flow/common.tcl
source flow/settings_closing.tcl
source flow/timing_session.tcl

# CLOCK INSERTION OF THE ROUTED SLICE
# The mean arrival of clk at the slice's registers, counted from its clock pin, at the slow and the fast
# corner, each in a session of its own like the timing views. The top sizes the delay ahead of each slice's
# clock pin from it, so that the slices' registers are clocked with the top's own (flow/slice_clocks.tcl). The
# timing view gives only the earliest and latest paths of the slice's tree, not their mean.
set corner $::env(VIEW_CORNER)
set_thread_count $::env(PNR_THREADS)
read_corner [dict get {slow SS fast FF} $corner]
read_db $out/final.odb
set ::clock_tree_built 1
# The views' constraints: the port's driving cell left out, as the top gives its own driver.
read_sdc $out/views_func.sdc
source $kit(platform)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $out/final.spef

# The first stages of the slice's tree slow down with the slew at its clock pin, so the mean is taken at
# several slews and the top reads it at the slew that its own tree gives there.
set property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
set file [open $out/clock_insertion_$corner.txt w]
foreach slew $settings(slice_insertion_slews) {
  set_input_transition $slew [get_ports clk]
  set arrivals [lmap pin [clk_register_pins] {get_property $pin $property}]
  if {[llength $arrivals] == 0} {
    puts "slice insertion: no register of clk found"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $file [format "%g %.2f" $slew $mean]
  puts [format "stage: %s clock insertion %s at a slew of %g ps: mean %.1f ps over %d registers (%.1f to %.1f ps)" \
    $design $corner $slew $mean [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
close $file
