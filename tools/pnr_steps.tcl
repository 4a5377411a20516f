# Layout steps that the place-and-route tool (laypnr) gives as commands of its own, beyond OpenROAD's.
# The flow's scripts call these procedures by the project's names; tools/tools.mk hands this file to
# every layout run as PNR_STEPS. With another tool, this file is the one to write again.

# Clock tree: rebalances the built tree to a skew bound, without trading skew for slack.
proc balance_clock_tree {max_skew} {
  repair_clock_tree -no_timing -max_skew $max_skew
}

# Repair on the routed database: each round repairs on extracted wires, routes the touched nets again,
# and is taken back if it loses.
proc repair_on_routes {rounds setup_margin hold_margin bottom top} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
}

# Extraction from the kit's rule file: for timing in this session, or for a SPEF to write.
proc extract_routed {rules for_timing} {
  set_extraction_rules_file $rules
  if {$for_timing} {
    extract_parasitics -for_timing
  } else {
    extract_parasitics
  }
}

# Opens and shorts in the routed wiring: returns their count.
proc wiring_faults {} {
  return [check_wiring]
}

# The worst failing setup paths as a table.
proc write_failing_paths {file count} {
  report_failing_paths -format tsv -max_count $count -file $file
}
