source flow/common.tcl

read_kit
read_verilog $out/synth.v
link_design $design
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# AREA
# Flops are counted at their scan twin's size, since the swap after the floorplan puts the twins in.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight]}]
    continue
  }
  regexp {^([A-Za-z0-9]+)(_.*)$} [$master getName] -> base suffix
  if {[dict exists $kit(scan_twins) $base]} {
    set master [$db findMaster [dict get $kit(scan_twins) $base]$suffix]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDefUnits]
set cell_area [expr {$cell_area / $dbu / $dbu}]
set macro_area [expr {$macro_area / $dbu / $dbu}]

# MACRO ROW
# Banks in two mirrored pairs along the south edge, pins facing the channel inside each pair.
set utilization $settings($design,utilization)
set aspect $settings($design,aspect)
set channel $settings($design,bank_channel)
set halo $settings(macro_halo)
set pair_gap_least $settings($design,pair_gap_least)
set banks [lsort [get_cells -filter "ref_name == fakeram7_64x256" -hierarchical *]]
set descriptor [get_cells -filter "ref_name == fakeram7_256x32" -hierarchical *]
set bank_master [$db findMaster fakeram7_64x256]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set row_width [expr {4 * $bank_width + 2 * $channel + $pair_gap_least}]

# OUTLINE
set margin [expr {2 * $kit(row_height)}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {max(sqrt($core_area * $aspect), $row_width)}]
set width [expr {ceil($width / $kit(site_width)) * $kit(site_width)}]
set height [expr {ceil($core_area / $width / $kit(row_height)) * $kit(row_height)}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -site $kit(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $kit(platform)/openRoad/make_tracks.tcl
set_layers
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, macro row %.2f um" \
  $cell_area $macro_area $width $height $row_width]

# MACROS
# Each pair's west bank is mirrored so that its pins, on the left edge of the view, face east.
set x0 $margin
set y0 $margin
set x1 [expr {$margin + $width}]
set places [list \
  [list $x0 MY] \
  [list [expr {$x0 + $bank_width + $channel}] R0] \
  [list [expr {$x1 - 2 * $bank_width - $channel}] MY] \
  [list [expr {$x1 - $bank_width}] R0]]
foreach bank $banks place $places {
  set x [snap [expr {[lindex $place 0] - $margin}] $kit(site_width)]
  place_macro -macro_name [get_full_name $bank] -location [list [expr {$x + $margin}] $y0] \
    -orientation [lindex $place 1]
}

# The descriptor memory sits north of the west pair, pins toward the drain logic to its east.
set descriptor_y [expr {$y0 + [snap [expr {$bank_height + 2 * $halo}] $kit(row_height)]}]
place_macro -macro_name [get_full_name $descriptor] -location [list $x0 $descriptor_y] -orientation MY

foreach inst [macro_insts] {
  $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance $kit(tap_distance) -tapcell_master $kit(tap_cell) -endcap_master $kit(tap_cell) \
  -halo_width_x $halo -halo_width_y $halo

# PINS
# Every pin is on the north edge. The drain bus is centred on the slice, so that the top can take it
# straight up; the crossbar input lies west of it and the narrow interfaces east.
set top_y [expr {$die_height}]
set layers $settings($design,pin_layers)
set pin_index 0
proc place_row {ports start pitch} {
  global layers pin_index top_y
  set x $start
  foreach port $ports {
    set layer [lindex $layers [expr {$pin_index % 2}]]
    place_pin -pin_name $port -layer $layer -location [list $x $top_y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
    incr pin_index
  }
  return $x
}

set drain {}
foreach field {color mask wave tile valid ready} {
  lappend drain {*}[bus_ports rb_${field}*]
}
set ingress {}
foreach field {color mask slot drop valid ready} {
  lappend ingress {*}[bus_ports in_${field}*]
}
set narrow {}
foreach pattern {clk rst_n note_* retire_* error_* mbist_* scan_* test_mode} {
  lappend narrow {*}[lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_full_name $port}]]
}
set listed [concat $ingress $drain $narrow]
if {[llength $listed] != [llength [lsort -unique $listed]] || [llength $listed] != [llength [get_ports *]]} {
  error "pin plan lists [llength $listed] pins for [llength [get_ports *]] ports"
}

set drain_pitch 0.144
set ingress_pitch 0.192
set narrow_pitch 0.288
set drain_start [expr {$die_width / 2 - [llength $drain] * $drain_pitch / 2}]
set ingress_start [expr {$drain_start - 1.0 - [llength $ingress] * $ingress_pitch}]
place_row $ingress $ingress_start $ingress_pitch
set end [place_row $drain $drain_start $drain_pitch]
place_row $narrow [expr {$end + 1.0}] $narrow_pitch

save_stage floorplan
