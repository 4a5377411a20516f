source flow/common.tcl

load_stage scan

# PORT BUFFERS
# Every port that switches gets a buffer at both levels; the clock port is left to the tree.
buffer_ports -buffer_cell $kit(port_buffer)

# Ports under case analysis, such as scan_en and test_mode, are passed over there, yet they switch
# between modes: they get their buffer here. At the top, timing repair took the buffer off exp3_valid,
# whose loads the ingress's ready and grant logic share (route-12), so there every input's buffer is held
# and repairs buffer the net behind it instead.
set block [ord::get_db_block]
foreach port [all_inputs -no_clocks] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    if {$design eq "export_unit"} {
      set_dont_touch [get_cells [[[lindex $loads 0] getInst] getName]]
    }
    continue
  }
  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set buffer [insert_buffer -buffer_cell $kit(port_buffer) -net [$net getName] -buffer_name port_$name \
    -net_name port_$name]
  # Repairs remove plain buffers on such nets unless held.
  set_dont_touch [get_cells [$buffer getName]]
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $settings(place_density) -random_seed 1

# SCAN STITCH
# The chains are stitched by place here, once the flops have places; SCAN_STITCH_TCL names the script.
if {[info exists ::env(SCAN_STITCH_TCL)] && $::env(SCAN_STITCH_TCL) ne ""} {
  source $::env(SCAN_STITCH_TCL)
}

estimate_parasitics -placement
report_worst_slack -max > $out/gplace_slack.txt
write_verilog -remove_cells [list $kit(tap_cell)] $out/gplace.v
save_stage gplace
