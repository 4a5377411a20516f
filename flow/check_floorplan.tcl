source flow/common.tcl

load_stage $::env(STAGE)

# A test case of the check itself may spoil the design or the settings here.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# TARGETS
# Figures of the specification and the plan, not of the flow.
set target(utilization) 0.54
set target(utilization_band) {0.52 0.62}
set target(aspect) {1.45 1.75}
set target(bank_channel) {16.0 20.0}
set target(slice_channel_most) 12.0
set target(strip_height) {70.0 80.0}
set target(top_layer,export_slice) M6
set target(top_layer,export_unit) M7
set target(power_only_layers,export_unit) {M8 M9}
set target(slvt_share) 0.25
set target(chain_spread) 0.10

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc layer_level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

proc box_of {inst {grow 0.0}} {
  set box [$inst getBBox]
  return [list [expr {[um [$box xMin]] - $grow}] [expr {[um [$box yMin]] - $grow}] \
    [expr {[um [$box xMax]] + $grow}] [expr {[um [$box yMax]] + $grow}]]
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] - 1e-6 && [lindex $b 0] < [lindex $a 2] - 1e-6 &&
                [lindex $a 1] < [lindex $b 3] - 1e-6 && [lindex $b 1] < [lindex $a 3] - 1e-6}]
}

# Centre and layer of a port's first pin shape.
proc pin_place {port} {
  global block
  set bterm [$block findBTerm $port]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
        [[$box getTechLayer] getName]]
    }
  }
  return {}
}

set core [core_box]
set die [$block getDieArea]
set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set core_width [expr {[lindex $core 2] - [lindex $core 0]}]
set core_height [expr {[lindex $core 3] - [lindex $core 1]}]
set macros [macro_insts]
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend cells $inst
  }
}

# PLACEMENT
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
verdict placed [expr {$unplaced == 0}] "$unplaced of [llength [$block getInsts]] instances without a place"

# UTILIZATION
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$design eq "export_slice"} {
  verdict utilization_setting [expr {abs($settings($design,utilization) - $target(utilization)) < 0.005}] \
    "floorplan sized at $settings($design,utilization), target $target(utilization)"
  lassign $target(utilization_band) low high
  verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "cells and macros over the core %.3f, band %.2f to %.2f once placed" $utilization $low $high]
  set aspect [expr {$core_width / $core_height}]
  lassign $target(aspect) low high
  verdict aspect [expr {$aspect >= $low && $aspect <= $high}] [format "%.2f:1 (%.1f x %.1f um)" $aspect $core_width $core_height]
} else {
  puts [format "NOTE utilization: cells and macros over the core %.3f" $utilization]
}

# KEEP-OUTS
# No cell in a macro's halo, and at the top none outside the strip.
set halo $settings(macro_halo)
set intruders 0
set keep_outs {}
foreach inst $macros {
  lappend keep_outs [box_of $inst $halo]
}
foreach inst $cells {
  set box [box_of $inst]
  foreach keep_out $keep_outs {
    if {[overlaps $box $keep_out]} {
      incr intruders
      break
    }
  }
}
# Global placement leaves cells where legalization will move them, so halos are judged once legal.
if {$::env(STAGE) eq "gplace"} {
  puts "NOTE keep_outs: $intruders cells within $halo um of a macro before legalization"
} else {
  verdict keep_outs [expr {$intruders == 0}] "$intruders cells within $halo um of a macro"
}

set outside 0
foreach inst $macros {
  set box [box_of $inst]
  if {[lindex $box 0] < [lindex $core 0] - 1e-6 || [lindex $box 1] < [lindex $core 1] - 1e-6 ||
      [lindex $box 2] > [lindex $core 2] + 1e-6 || [lindex $box 3] > [lindex $core 3] + 1e-6} {
    incr outside
  }
}
verdict macros_in_core [expr {$outside == 0}] "$outside macros reach beyond the core ([format %.2f $core_width] um wide)"

# MACROS
proc by_x {a b} {
  return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}

proc macros_of {master} {
  global macros
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command by_x $found]
}
if {$design eq "export_slice"} {
  set banks [macros_of fakeram7_64x256]
  set descriptors [macros_of fakeram7_256x32]
  set row_width 0.0
  foreach bank $banks {
    set row_width [expr {$row_width + [um [[$bank getMaster] getWidth]]}]
  }
  verdict bank_count [expr {[llength $banks] == 4 && [llength $descriptors] == 1}] \
    "[llength $banks] banks and [llength $descriptors] descriptor memory"
  set lowest [lindex $core 1]
  set south 1
  foreach bank $banks {
    if {abs([lindex [box_of $bank] 1] - $lowest) > 0.5} {
      set south 0
    }
  }
  verdict banks_south $south "banks in one row on the south edge of the core"

  # Pins of a fakeram are on the left edge of its view: MY turns them east, R0 keeps them west.
  foreach {west east} $banks {
    set orientations [list [$west getOrient] [$east getOrient]]
    verdict pair_[$west getName] [expr {$orientations eq {MY R0}}] \
      "[$west getName] and [$east getName] are $orientations, pins facing each other"
    set channel [expr {[lindex [box_of $east] 0] - [lindex [box_of $west] 2]}]
    lassign $target(bank_channel) low high
    verdict channel_[$west getName] [expr {$channel >= $low - 1e-6 && $channel <= $high + 1e-6}] \
      [format "pin channel %.2f um, target %.0f to %.0f" $channel $low $high]
  }
  set row [expr {$row_width + [lindex $target(bank_channel) 0] * 2 + 4 * $halo}]
  verdict outline_width [expr {$core_width >= $row}] \
    [format "core %.2f um against a macro row of at least %.2f um with channels and halos" $core_width $row]
  foreach descriptor $descriptors {
    set box [box_of $descriptor]
    set centre [expr {([lindex $core 0] + [lindex $core 2]) / 2}]
    set faces_centre [expr {([lindex $box 0] < $centre) == ([$descriptor getOrient] eq "MY")}]
    set north [expr {[lindex $box 1] >= [lindex [box_of [lindex $banks 0]] 3]}]
    verdict descriptor [expr {$north && $faces_centre}] \
      "[$descriptor getName] [$descriptor getOrient], north of the banks: $north, pins toward the drain logic: $faces_centre"
  }
} else {
  set slices [macros_of export_slice]
  set tables [macros_of fakeram_256x64]
  verdict slice_count [expr {[llength $slices] == 4}] "[llength $slices] slices"
  set gaps {}
  set strip_y 0.0
  for {set index 0} {$index < [llength $slices]} {incr index} {
    set box [box_of [lindex $slices $index]]
    set strip_y [expr {max($strip_y, [lindex $box 3])}]
    if {$index > 0} {
      lappend gaps [format %.2f [expr {[lindex $box 0] - [lindex [box_of [lindex $slices $index-1]] 2]}]]
    }
  }
  set wide 0
  foreach gap $gaps {
    if {$gap > $target(slice_channel_most) + 1e-6} {
      set wide 1
    }
  }
  verdict slice_channels [expr {!$wide}] "channels $gaps um, at most $target(slice_channel_most)"
  set strip [expr {[lindex $core 3] - $strip_y}]
  lassign $target(strip_height) low high
  verdict strip [expr {$strip >= $low && $strip <= $high}] [format "strip %.1f um high" $strip]
  set low_cells 0
  foreach inst $cells {
    if {$::env(STAGE) eq "gplace"} {
      break
    }
    if {[lindex [box_of $inst] 1] < $strip_y - 1e-6} {
      incr low_cells
    }
  }
  verdict plain_channels [expr {$low_cells == 0}] "$low_cells cells below the strip"
  set centre [expr {([lindex $core 0] + [lindex $core 2]) / 2}]
  set facing 1
  foreach table $tables {
    set west [expr {[lindex [box_of $table] 2] <= $centre}]
    if {$west != ([$table getOrient] eq "MY")} {
      set facing 0
    }
  }
  verdict wave_tables [expr {[llength $tables] == 2 && $facing}] "[llength $tables] wave tables, pins toward the centre: $facing"
}

# PINS
set die_top [lindex $die_box 3]
set die_west [lindex $die_box 0]
proc pins_on {ports edge layers} {
  global die_top die_west
  set wrong {}
  foreach port $ports {
    lassign [pin_place $port] x y layer
    if {$layer eq ""} {
      lappend wrong "$port (no pin)"
      continue
    }
    set on_edge [expr {$edge eq "north" ? abs($y - $die_top) < 0.5 : abs($x - $die_west) < 0.5}]
    if {!$on_edge || [lsearch -exact $layers $layer] < 0} {
      lappend wrong "$port ($layer at $x $y)"
    }
  }
  return $wrong
}

proc signal_ports {} {
  global block
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend ports [$bterm getName]
    }
  }
  return $ports
}

proc in_order {ports} {
  set last -1e9
  foreach port $ports {
    set x [lindex [pin_place $port] 0]
    if {$x eq "" || $x <= $last} {
      return $port
    }
    set last $x
  }
  return ""
}

if {$design eq "export_slice"} {
  set wrong [pins_on [signal_ports] north $settings($design,pin_layers)]
  verdict pin_side [expr {[llength $wrong] == 0}] "[llength $wrong] pins off the north edge or its layers [lrange $wrong 0 4]"
  set drain {}
  foreach field {color mask wave tile valid ready} {
    lappend drain {*}[bus_ports rb_${field}*]
  }
  set ingress {}
  foreach field {color mask slot drop valid ready} {
    lappend ingress {*}[bus_ports in_${field}*]
  }
  set broken [in_order [concat $ingress $drain]]
  verdict pin_order [expr {$broken eq ""}] "in_* then rb_* in the render backend's bit order west to east[expr {$broken eq "" ? "" : ", broken at $broken"}]"
  set others [lmap port [get_ports {note_* retire_* error_* mbist_* scan_*}] {get_full_name $port}]
  set last_drain [lindex [pin_place [lindex $drain end]] 0]
  set early 0
  foreach port $others {
    if {[lindex [pin_place $port] 0] < $last_drain} {
      incr early
    }
  }
  verdict pin_groups [expr {$early == 0}] "$early notice, retire, MBIST or scan pins west of the drain bus"
} else {
  set north [lmap port [get_ports {exp* rb* launch_* clk}] {get_full_name $port}]
  set west [lmap port [get_ports {psel penable pwrite paddr* pwdata* prdata* pready pslverr pclk presetn rst_n
                                   tck trst_n tms tdi tdo scan_en test_mode scan_in* scan_out*}] {get_full_name $port}]
  set wrong [pins_on $north north $settings($design,pin_layers)]
  verdict pin_side_north [expr {[llength $wrong] == 0}] "[llength $wrong] of [llength $north] north pins misplaced [lrange $wrong 0 4]"
  set wrong [pins_on $west west $settings($design,side_pin_layers)]
  verdict pin_side_west [expr {[llength $wrong] == 0}] "[llength $wrong] of [llength $west] west pins misplaced [lrange $wrong 0 4]"
  verdict pin_count [expr {[llength $north] + [llength $west] == [llength [signal_ports]]}] \
    "[expr {[llength $north] + [llength $west]}] of [llength [signal_ports]] signal ports in the pin plan"

  # Each drain port straight above its slice's pin of the same name.
  set master [[lindex $slices 0] getMaster]
  set misaligned 0
  for {set index 0} {$index < [llength $slices]} {incr index} {
    set slice_x [um [lindex [[lindex $slices $index] getLocation] 0]]
    foreach port [lmap port [get_ports rb${index}_*] {get_full_name $port}] {
      regsub "^rb${index}_" $port rb_ pin_name
      set shape [lindex [[lindex [[$master findMTerm $pin_name] getMPins] 0] getGeometry] 0]
      set slice_pin_x [expr {$slice_x + [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]}]
      if {abs([lindex [pin_place $port] 0] - $slice_pin_x) > 0.1} {
        incr misaligned
      }
    }
  }
  verdict drain_pins [expr {$misaligned == 0}] "$misaligned drain pins not straight above their slice's pin"

  set exports [lmap port [get_ports exp*] {get_full_name $port}]
  set xs [lsort -real [lmap port $exports {lindex [pin_place $port] 0}]]
  set middle [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  set centre [expr {([lindex $die_box 0] + [lindex $die_box 2]) / 2}]
  verdict export_pins [expr {abs($middle - $centre) < 0.05 * ([lindex $die_box 2] - [lindex $die_box 0])}] \
    [format "export pins centred at %.1f um, die centre %.1f um" $middle $centre]
  set launch_xs [lmap port [get_ports launch_*] {lindex [pin_place [get_full_name $port]] 0}]
  set launch_gap [expr {min(abs([tcl::mathfunc::max {*}$launch_xs] - [lindex $xs 0]),
                            abs([tcl::mathfunc::min {*}$launch_xs] - [lindex $xs end]))}]
  verdict launch_pins [expr {$launch_gap < 5.0}] [format "launch pins %.1f um from the export pins" $launch_gap]
}

# LAYERS
set top_layer $target(top_layer,$design)
set signal_top [lindex [split $settings($design,signal_layers) -] 1]
set clock_top [lindex [split $settings($design,clock_layers) -] 1]
verdict routing_layers [expr {[layer_level $signal_top] <= [layer_level $top_layer] && [layer_level $clock_top] <= [layer_level $top_layer]}] \
  "signals to $signal_top, clock to $clock_top, limit $top_layer"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[layer_level [[$box getTechLayer] getName]] > [layer_level $top_layer]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict signal_pins [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above $top_layer"
if {[info exists target(power_only_layers,$design)]} {
  set signal_wires 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
      continue
    }
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] in $target(power_only_layers,$design)} {
        incr signal_wires
      }
    }
  }
  verdict power_layers [expr {$signal_wires == 0}] "$signal_wires signal wire shapes on $target(power_only_layers,$design)"
}

# THRESHOLD MIX
set slvt 0
foreach inst $cells {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {double($slvt) / [llength $cells]}]
verdict slvt_share [expr {$share <= $target(slvt_share)}] [format "%d of %d cells SLVT (%.1f%%)" $slvt [llength $cells] [expr {100 * $share}]]

# SCAN
# Every flop of the core clock is a scan flop; chains are judged once they are stitched. Flops of pclk and
# tck stay plain, as the plan leaves the APB bridge and the TAP unscanned.

# Follows a clock pin back through buffers to the port that drives it.
proc scan_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB|CKBUF)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

set plain 0
set plain_other 0
set scan_flops {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQN} $name]} {
    if {[scan_clock $inst] eq "clk"} {
      incr plain
    } else {
      incr plain_other
    }
  } elseif {[regexp {^SDFH} $name]} {
    lappend scan_flops $inst
  }
}
verdict scan_flops [expr {$plain == 0}] \
  "$plain plain flops of clk left, [llength $scan_flops] scan flops ($plain_other plain flops of other clocks)"

# The chain split is the RTL's, in the shared sizes package.
set package [open rtl/export_pkg.sv]
set package_text [read $package]
close $package
foreach name {SLICE_SCAN_CHAINS TOP_SCAN_CHAINS} {
  if {![regexp "localparam int $name = (\\d+);" $package_text -> chain_split($name)]} {
    error "no $name in the shared sizes package"
  }
}
set target(chains,export_slice) $chain_split(SLICE_SCAN_CHAINS)
set target(chains,export_unit) $chain_split(TOP_SCAN_CHAINS)

# A chain output may be gated with test_mode: the gate's other input comes from that port.
proc scan_test_gate {inst pin} {
  set other [[$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]] getNet]
  for {set depth 0} {$depth < 16 && $other ne "NULL"} {incr depth} {
    foreach bterm [$other getBTerms] {
      return [expr {[$bterm getName] eq "test_mode"}]
    }
    set next "NULL"
    foreach iterm [$other getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set other $next
  }
  return 0
}

# Where a net leads through buffers, inverters and test_mode gates: the scan flops whose SI it feeds,
# the scan outputs and the block pins. Timing repair may put an inverter pair into a chain.
proc scan_reach {net} {
  set reached {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend reached [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[string match {scan_in\[*} $pin]} {
          lappend reached [list block $inst $pin]
        }
      } elseif {$pin eq "SI"} {
        lappend reached [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^AND2} [[$inst getMaster] getName]] && [scan_test_gate $inst $pin]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $reached
}

proc port_index {name} {
  regexp {\[(\d+)\]$} $name -> index
  return $index
}

set chain_lengths {}
set chain_faults {}
set through_faults {}
set through 0
set on_chain [dict create]
set other_clock 0
set sync_ends 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*} [$bterm getName]]} {
    continue
  }
  set index [port_index [$bterm getName]]
  set reached [scan_reach [$bterm getNet]]

  # At the top a slice's chain passes through to the ports of its own index.
  if {[llength $reached] == 1 && [lindex $reached 0 0] eq "block"} {
    lassign [lindex $reached 0] kind slice pin
    incr through
    regexp {(\d+)$} [$slice getName] -> slice_index
    set local [expr {$index - $slice_index * $target(chains,export_slice)}]
    if {$pin ne "scan_in\[$local\]"} {
      lappend through_faults "scan_in\[$index\] reaches [$slice getName]/$pin"
    }
    set back [scan_reach [[$slice findITerm "scan_out\[$local\]"] getNet]]
    if {$back ne [list [list port "scan_out\[$index\]"]]} {
      lappend through_faults "[$slice getName]/scan_out\[$local\] reaches [join $back]"
    }
    continue
  }

  # Each hop of a chain must reach exactly one scan input, and the last one its own scan output.
  set length 0
  set last ""
  while {1} {
    if {[llength $reached] != 1} {
      lappend chain_faults "chain $index fans out or stops after $length flops ([llength $reached] loads: [lrange [join $reached] 0 5])"
      break
    }
    lassign [lindex $reached 0] kind next
    if {$kind eq "port"} {
      if {$next ne "scan_out\[$index\]"} {
        lappend chain_faults "chain $index ends at $next"
      }
      lappend chain_lengths $index $length
      if {$last ne "" && [regexp {_sync\.meta\M} [$last getName]]} {
        incr sync_ends
      }
      break
    }
    if {$kind ne "flop" || [dict exists $on_chain $next]} {
      lappend chain_faults "chain $index reaches [lindex $reached 0] again or off the chain"
      break
    }
    dict set on_chain $next $index
    if {[scan_clock $next] ne "clk"} {
      incr other_clock
    }
    incr length
    set last $next
    set reached [scan_reach [[$next findITerm QN] getNet]]
  }
}

if {[llength $chain_lengths] == 0 && [llength $chain_faults] == 0} {
  puts "NOTE chains: not stitched yet, no scan input reaches a flop"
} else {
  set own [expr {[llength $chain_lengths] / 2 + [llength $chain_faults]}]
  verdict chain_count [expr {$own == $target(chains,$design)}] \
    "$own chains of the level's own, $target(chains,$design) in the shared sizes package"
  verdict chain_paths [expr {[llength $chain_faults] == 0}] \
    "[llength $chain_faults] chains broken or misrouted [lrange $chain_faults 0 2]"
  set missed [expr {[llength $scan_flops] - [dict size $on_chain]}]
  verdict chain_cover [expr {$missed == 0}] "[dict size $on_chain] of [llength $scan_flops] scan flops on a chain"
  verdict chain_clock [expr {$other_clock == 0}] "$other_clock chain flops clocked from another port than clk"
  verdict chain_ends [expr {$sync_ends == 0}] "$sync_ends chains end on a synchronizer's first stage"

  # The stitch's report must agree with the walk, since the top takes the slice's chains from it.
  set lengths [dict values $chain_lengths]
  set recorded {}
  if {[file exists $out/scan_chains.txt]} {
    set report [open $out/scan_chains.txt]
    foreach line [split [read $report] \n] {
      if {[regexp {^(\d+) (\d+) } $line -> index length]} {
        lappend recorded $index $length
      }
    }
    close $report
  }
  set agree [expr {[lsort -stride 2 -integer $recorded] eq [lsort -stride 2 -integer $chain_lengths]}]
  verdict chain_report $agree "[expr {[llength $recorded] / 2}] chains in $out/scan_chains.txt,\
    [expr {[llength $chain_lengths] / 2}] walked, lengths [expr {$agree ? "equal" : "differ"}]"

  # Every chain of the unit, the slices' included, within the spread of each other.
  set unit_lengths $lengths
  if {$design eq "export_unit"} {
    verdict chain_through [expr {$through == [llength $slices] * $target(chains,export_slice) && [llength $through_faults] == 0}] \
      "$through slice chains passed through to ports of their own [lrange $through_faults 0 2]"
    set slice_report [file join [file dirname $::env(SLICE_LEF)] scan_chains.txt]
    set slice_lengths {}
    if {[file exists $slice_report]} {
      set report [open $slice_report]
      foreach line [split [read $report] \n] {
        if {[regexp {^(\d+) (\d+) } $line -> index length]} {
          lappend slice_lengths $length
        }
      }
      close $report
    }
    verdict slice_chains [expr {[llength $slice_lengths] == $target(chains,export_slice)}] \
      "[llength $slice_lengths] slice chains in $slice_report"
    lappend unit_lengths {*}$slice_lengths
  }
  if {[llength $lengths] == 0} {
    lappend lengths 0
    lappend unit_lengths 0
  }
  set longest [tcl::mathfunc::max {*}$unit_lengths]
  set shortest [tcl::mathfunc::min {*}$unit_lengths]
  verdict chain_balance [expr {$shortest > 0 && $longest <= (1 + $target(chain_spread)) * $shortest}] \
    [format "chain lengths %d to %d over the unit (%.1f%%), this level's %d to %d" $shortest $longest \
      [expr {100.0 * ($longest - $shortest) / max($shortest, 1)}] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
}

puts "floorplan check of $design at $::env(STAGE): $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
