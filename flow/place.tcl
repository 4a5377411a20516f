source flow/common.tcl

load_stage gplace

# DRAIN VALID GATES
# Each rbN_valid leaves through a gate with the core reset, and the placer pulls that gate toward the
# reset's other loads: on route-13 rb3_valid's gate sat 119 um west of its slice pin and port, which share
# one column, and the strip missed its share. Each gate is put beside its port, just above its slice.
if {$design eq "export_unit"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach index {0 1 2 3} {
    set bterm [$block findBTerm rb${index}_valid]
    set net [$bterm getNet]
    set gate ""
    for {set hop 0} {$hop < 8 && $gate eq ""} {incr hop} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      if {[regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
          }
        }
      } else {
        set gate $driver
      }
    }
    if {$gate eq ""} {
      error "no gate found behind rb${index}_valid"
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set slice_box [[$block findInst u_slice$index] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {[$slice_box yMax] + 2 * $dbu}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "stage: rb%s_valid gate %s put at %.1f %.1f um" $index [$gate getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

# REPAIR
estimate_parasitics -placement
# scan_en is held by case analysis in function, yet shift needs its buffer tree.
repair_design -case_ports
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_design_area > $out/place_area.txt
report_checks -path_delay max -group_path_count 20 -format end > $out/place_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $out/place_paths.txt
write_failing_paths $out/place_failing.tsv 50

write_def $out/placed.def
write_verilog -remove_cells [list $kit(tap_cell)] $out/placed.v
save_stage placed
