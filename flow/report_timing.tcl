source flow/common.tcl

load_stage placed
estimate_parasitics -placement

# One mode per session, since constraints of two modes do not mix.
set mode $::env(MODE)
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
puts [format "timing: %s %s worst slack %.1f ps, WNS %.1f ps, TNS %.1f ps" $design $mode $wns [expr {min($wns, 0)}] $tns]
report_checks -path_delay max -group_path_count 10 -format end > $out/timing_${mode}_ends.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout input_pins} \
  > $out/timing_${mode}_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/timing_${mode}_drv.txt
