source flow/common.tcl
source flow/corners.tcl
source flow/eco_netlist.tcl
# Steps of this stage that the layout tool gives as its own commands (see tools/).
source $::env(PNR_ECO_STEPS)

set_thread_count $::env(PNR_THREADS)
set released $::env(RELEASED_DIR)
lassign [split $settings($design,signal_layers) -] bottom top

# RELEASED LAYOUT
set ::clock_tree_built 1
read_kit_corners
read_db $released/final.odb
read_modes
set_layers
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
extract_routed $kit(platform)/rcx_patterns.rules 1
report_stage eco_before

# REGISTERS OF BOTH RELEASES
set old_registers [netlist_registers $released/synth.v]
set new_registers [netlist_registers $out/synth.v]
set added_registers [lsort [lmap base [dict keys $new_registers] {
  if {[dict exists $old_registers $base]} continue
  set base
}]]
set removed_registers [lsort [lmap base [dict keys $old_registers] {
  if {[dict exists $new_registers $base]} continue
  set base
}]]
puts "stage: $design eco [dict size $new_registers] registers, [llength $added_registers] added\
  ([join $added_registers {, }]), [llength $removed_registers] removed ([join $removed_registers {, }])"

# NETLIST WITH THE CHAINS
set chains [released_chains $released/gplace.v $released/scan_chains.txt]
set names {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set names [register_base [$inst getName]] [$inst getName]
  }
}
write_scan_netlist $out/synth.v $out/eco_netlist.v $chains $kit(scan_twins) $names

# START
# Every cell and the pins of every signal net as released, to tell later what the change moved.
remove_fillers
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
proc signal_nets {} {
  lmap net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set net
  }
}
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_pins {}
foreach net [signal_nets] {
  dict set start_pins [$net getName] [net_pins $net]
}
set start_inputs {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set start_inputs "[$inst getName] [[$iterm getMTerm] getName]" [[$iterm getNet] getName]
    }
  }
}

# NEW LOGIC
global_route -start_incremental
set count [take_netlist $out/eco_netlist.v]
puts "stage: $design eco the new netlist changed the pins of $count nets"

# SCAN OF THE NEW FLOPS
# A new flop joins the chain of the nearest released flop, right after it, so that chains stay stitched by
# place. A chain's last flop is passed over, since its QN reaches the scan output.
proc flop_of {base} {
  global flops
  return [dict get $flops $base]
}
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [register_base [$inst getName]] $inst
  }
}
dict for {port members} $chains {
  dict set chains $port [lmap base $members {
    if {![dict exists $flops $base]} continue
    set base
  }]
}
# The released flop nearest to a new one, among the given, and its distance in microns.
proc nearest_flop {flop names} {
  global flops
  set box [$flop getBBox]
  set best ""
  set best_distance 1e18
  foreach name $names {
    set other [dict get $flops $name]
    set other_box [$other getBBox]
    set distance [expr {abs([$other_box xMin] - [$box xMin]) + abs([$other_box yMin] - [$box yMin])}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return [list $best [expr {$best_distance / double([[ord::get_db_block] getDefUnits])}]]
}

# Chains that have room for one more flop within 10% of the shortest are open to a new one.
proc chain_lengths {} {
  global chains
  lmap {port members} $chains {llength $members}
}
foreach base $added_registers {
  set flop [flop_of $base]
  set room [expr {int(1.1 * [tcl::mathfunc::min {*}[chain_lengths]])}]
  set candidates {}
  set chain_of {}
  dict for {port members} $chains {
    if {[llength $members] >= $room} {
      continue
    }
    foreach member [lrange $members 0 end-1] {
      if {$member ni $added_registers} {
        lappend candidates $member
        dict set chain_of $member $port
      }
    }
  }
  lassign [nearest_flop $flop $candidates] ahead distance
  set port [dict get $chain_of $ahead]
  set members [dict get $chains $port]
  set index [lsearch -exact $members $ahead]
  set behind [flop_of [lindex $members [expr {$index + 1}]]]
  set scan_input [$flop findITerm SI]
  $scan_input disconnect
  $scan_input connect [[[flop_of $ahead] findITerm QN] getNet]
  set scan_input [$behind findITerm SI]
  $scan_input disconnect
  $scan_input connect [[$flop findITerm QN] getNet]
  dict set chains $port [linsert $members [expr {$index + 1}] $base]
  puts [format "stage: %s eco %s joins chain %s after %s, %.1f um from it" $design $base $port $ahead $distance]
}

set shortest [tcl::mathfunc::min {*}[chain_lengths]]
set longest [tcl::mathfunc::max {*}[chain_lengths]]
puts "stage: $design eco scan chains of $shortest to $longest flops"
if {$longest > 1.1 * $shortest} {
  error "scan chains of $shortest to $longest flops are not within 10% of each other"
}
set report [open $out/scan_chains.txt w]
puts $report "# chain length first last"
dict for {port members} $chains {
  puts $report "$port [llength $members] [[flop_of [lindex $members 0]] getName] [[flop_of [lindex $members end]] getName]"
}
close $report

# CLOCK OF THE NEW FLOPS
# Each takes the leaf net of the nearest released flop.
set released_flops [lmap name [dict keys $flops] {
  if {$name in $added_registers} continue
  set name
}]
foreach base $added_registers {
  set flop [flop_of $base]
  lassign [nearest_flop $flop $released_flops] nearest distance
  set leaf [[[flop_of $nearest] findITerm CLK] getNet]
  set clock_pin [$flop findITerm CLK]
  if {[$clock_pin getNet] ne $leaf} {
    $clock_pin disconnect
    $clock_pin connect $leaf
  }
  puts [format "stage: %s eco %s clocked from %s, %.1f um from %s" $design $base [$leaf getName] $distance $nearest]
}

# DEAD GATES
# Logic that no longer drives a pin or a port goes, until none is left.
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|TAP|FILL)} [$master getName]]} {
    return 0
  }
  return 1
}
set swept 0
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    if {![is_logic $inst]} {
      continue
    }
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      incr loads [llength [$net getBTerms]]
      foreach load [$net getITerms] {
        incr loads [$load isInputSignal]
      }
    }
    if {$outputs > 0 && $loads == 0} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach inst $dead {
    set outputs [lmap iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      $iterm getNet
    }]
    odb::dbInst_destroy $inst
    foreach net $outputs {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    incr swept
  }
}
puts "stage: $design eco $swept dead gates swept"

# WHAT CHANGED
proc changes {} {
  global start_cells start_pins
  set block [ord::get_db_block]
  set result [dict create added {} removed {} resized {} moved {} nets {}]
  set present {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start_cells $name]} {
      dict lappend result added $name
      continue
    }
    lassign [dict get $start_cells $name] master location
    if {[[$inst getMaster] getName] ne $master} {
      dict lappend result resized $name
    }
    if {[$inst getLocation] ne $location} {
      dict lappend result moved $name
    }
  }
  dict for {name value} $start_cells {
    if {![dict exists $present $name]} {
      dict lappend result removed $name
    }
  }
  foreach net [signal_nets] {
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
      dict lappend result nets $name
    }
  }
  return $result
}
set change [changes]
puts "stage: $design eco logic: [llength [dict get $change added]] cells added, [llength [dict get $change removed]]\
  removed, [llength [dict get $change resized]] resized, [llength [dict get $change moved]] moved,\
  [llength [dict get $change nets]] nets with new pins"

# Registers, macro pins and ports whose logic changed: those that new cells or rewired inputs reach.
proc fanout_nets {inst} {
  lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    $iterm getNet
  }
}
set reached {}
set nets {}
foreach name [dict get $change added] {
  lappend nets {*}[fanout_nets [$block findInst $name]]
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set key "[$inst getName] [[$iterm getMTerm] getName]"
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ![dict exists $start_inputs $key]
        || [dict get $start_inputs $key] eq [[$iterm getNet] getName]} {
      continue
    }
    if {[is_logic $inst]} {
      lappend nets {*}[fanout_nets $inst]
    } elseif {[[$iterm getMTerm] getName] ni {SI SE CLK clk}} {
      dict set reached [join $key /] 1
    }
  }
}
set seen {}
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      dict set reached "port [$bterm getName]" 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_logic $inst]} {
      lappend nets {*}[fanout_nets $inst]
    } elseif {[[$iterm getMTerm] getName] ni {SI SE CLK clk}} {
      dict set reached "[$inst getName]/[[$iterm getMTerm] getName]" 1
    }
  }
}
set report [open $out/eco_changes.txt w]
puts $report "# endpoints whose logic changed"
puts $report [join [lsort [dict keys $reached]] \n]
foreach kind {added removed resized moved} {
  puts $report "# cells $kind"
  puts $report [join [lsort [dict get $change $kind]] \n]
}
close $report
set register_ends [llength [lsearch -all -regexp [dict keys $reached] {/D$}]]
puts "stage: $design eco [dict size $reached] endpoints reached by the change, $register_ends of them registers"

# PLACEMENT
# Only new cells move: every other cell is locked while the placement is legalized.
proc lock_start_cells {} {
  global start_cells
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
      continue
    }
    lassign [dict get $start_cells $name] master location
    if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
set locked [lock_start_cells]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES OF CHANGED NETS
proc destroy_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
proc nets_of_cells {names} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set nets [[$iterm getNet] getName] 1
      }
    }
  }
  return [dict keys $nets]
}
set change [changes]
set rewired [lsort -unique [concat [dict get $change nets] [nets_of_cells [dict get $change moved]]]]
puts "stage: $design eco [destroy_wires $rewired] wires taken off for routing again"
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
estimate_parasitics -global_routing
report_stage eco_placed

# REPAIR ON THE NEW AND TOUCHED NETS
# Released cells are held and locked, and so are the nets that the change left alone, so that repairs
# size, buffer and move only what the change brought. Without cells, only the nets are held.
proc hold_released {hold {cells 1}} {
  global start_cells touched held
  set block [ord::get_db_block]
  if {!$hold} {
    foreach {object status} $held {
      $object setDoNotTouch 0
      if {$status ne ""} {
        $object setPlacementStatus $status
      }
    }
    set held {}
    return
  }
  set held {}
  foreach inst [$block getInsts] {
    if {$cells && [dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
      set status [$inst getPlacementStatus]
      $inst setDoNotTouch 1
      if {$status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst PLACED
      } else {
        lappend held $inst ""
      }
    }
  }
  foreach net [signal_nets] {
    if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net ""
    }
  }
}
set touched {}
foreach name [dict get [changes] nets] {
  dict set touched $name 1
}
global_route -start_incremental
hold_released 1
repair_design
repair_test_nets
repair_timing -setup -setup_margin $settings(setup_margin) -skip_cell_moves
repair_timing -hold -hold_margin $settings($design,hold_margin) -skip_cell_moves
detailed_placement
hold_released 0
check_placement -verbose
set change [changes]
set rewired [lsort -unique [concat [dict get $change nets] [nets_of_cells [dict get $change moved]]]]
puts "stage: $design eco [destroy_wires $rewired] more wires taken off after the repair"
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
estimate_parasitics -global_routing
report_stage eco_repaired

# DETAILED ROUTE
detailed_route -output_drc $out/eco_route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_time_limit $settings(route_time_limit)
set violations [router_violations $out/eco_route_drc.rpt]
puts "stage: $design eco_routed $violations router violations"
extract_routed $kit(platform)/rcx_patterns.rules 1
report_stage eco_routed

# REPAIR ON THE ROUTES
# As in the released ECO stage, with the released cells and nets held.
foreach name [dict get [changes] nets] {
  dict set touched $name 1
}
hold_released 1
repair_on_routes $settings(eco_rounds) $settings($design,eco_setup_margin) $settings($design,eco_hold_margin) \
  $bottom $top
hold_released 0
extract_routed $kit(platform)/rcx_patterns.rules 1
report_stage eco_repaired_routes

# THRESHOLD SWAPS
# Where the change left a released path short, its released cells may take a faster threshold flavour,
# which has the same footprint and pins, in place and on the same wires. The nets stay held.
hold_released 1 0
repair_timing -setup -sequence vt_swap -setup_margin $settings(setup_margin)
hold_released 0
set violations [router_violations $out/eco_drc.rpt]
puts "stage: $design eco $violations router violations"

# FIGURES OF THE CHANGE
set change [changes]
puts "stage: $design eco against the release: [llength [dict get $change added]] cells added,\
  [llength [dict get $change removed]] removed, [llength [dict get $change resized]] resized,\
  [llength [dict get $change moved]] moved, [llength [dict get $change nets]] nets with new pins"
set fast 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAP|FILL)} [$master getName]]} {
    continue
  }
  incr cells
  incr fast [string match *_SL [$master getName]]
}
puts [format "stage: %s eco %d of %d cells SLVT (%.1f%%)" $design $fast $cells [expr {100.0 * $fast / $cells}]]
set report [open $out/eco_cells.txt w]
foreach kind {added removed resized moved} {
  puts $report "# cells $kind"
  puts $report [join [lsort [dict get $change $kind]] \n]
}
close $report
save_stage eco

extract_routed $kit(platform)/rcx_patterns.rules 1
report_stage eco
