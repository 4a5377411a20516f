source flow/common.tcl

read_kit
read_verilog $out/synth.v
link_design $design
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# OUTLINE
# Four slices in a row along the south edge with plain channels between them, and a strip for the
# top's own logic along the north edge.
set channel $settings($design,slice_channel)
set strip $settings($design,strip_height)
set halo $settings(macro_halo)
set slices [lsort [get_cells -filter "ref_name == export_slice" *]]
set slice_master [$db findMaster export_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# Slice origins lie on a common multiple of the M3 and M5 pitches (M4 and M6 in y), so that the
# slices' pins stay on the top's tracks.
set track_grid 0.144
set margin [expr {2 * $kit(row_height)}]
set slice_x0 [expr {ceil($margin / $track_grid) * $track_grid}]
set slice_y0 [expr {ceil($margin / 0.192) * 0.192}]
set pitch [snap [expr {$slice_width + $channel}] $track_grid]
set width [expr {ceil(($slice_x0 - $margin + 3 * $pitch + $slice_width) / $kit(site_width)) * $kit(site_width)}]
set strip_y [expr {$margin + ceil(($slice_y0 - $margin + $slice_height + 0.5) / $kit(row_height)) * $kit(row_height)}]
set height [expr {$strip_y - $margin + ceil($strip / $kit(row_height)) * $kit(row_height)}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -site $kit(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $kit(platform)/openRoad/make_tracks.tcl
set_layers
puts [format "floorplan: slices %.2f x %.2f um at a pitch of %.2f um, core %.2f x %.2f um, strip from y %.2f" \
  $slice_width $slice_height $pitch $width $height $strip_y]

# SLICES
set index 0
foreach slice $slices {
  set x [expr {$slice_x0 + $index * $pitch}]
  place_macro -macro_name [get_full_name $slice] -location [list $x $slice_y0] -orientation R0 -exact
  incr index
}

# The channels and the area of the slices stay free of cells: rows are kept only in the strip.
foreach row [$block getRows] {
  set origin [$row getOrigin]
  if {[lindex $origin 1] < [microns $strip_y]} {
    odb::dbRow_destroy $row
  }
}

# WAVE TABLES
# One copy each side of the centre, pins facing the ingress and crossbar between them.
set tables [lsort [get_cells -filter "ref_name == fakeram_256x64" -hierarchical *]]
set table_master [$db findMaster fakeram_256x64]
set table_width [expr {[$table_master getWidth] / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]
set centre [expr {$die_width / 2}]
set table_gap 36.0
set table_y [expr {$strip_y + [snap [expr {($height - ($strip_y - $margin) - $table_height) / 2}] $kit(row_height)]}]
place_macro -macro_name [get_full_name [lindex $tables 0]] \
  -location [list [snap [expr {$centre - $table_gap - $table_width}] $kit(site_width)] $table_y] -orientation MY
place_macro -macro_name [get_full_name [lindex $tables 1]] \
  -location [list [snap [expr {$centre + $table_gap}] $kit(site_width)] $table_y] -orientation R0

foreach inst [macro_insts] {
  $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance $kit(tap_distance) -tapcell_master $kit(tap_cell) -endcap_master $kit(tap_cell) \
  -halo_width_x $halo -halo_width_y $halo

# NORTH PINS
# Each drain port lies straight above its slice's drain pin, on the same layer. The exports sit at
# the centre with the core clock between ports 1 and 2, and the launch ports west of them.
set top_y $die_height
set layers $settings($design,pin_layers)
set pin_index 0
proc place_north {ports start step} {
  global layers pin_index top_y
  set x $start
  foreach port $ports {
    set layer [lindex $layers [expr {$pin_index % 2}]]
    place_pin -pin_name $port -layer $layer -location [list $x $top_y] -force_to_die_boundary
    set x [expr {$x + $step}]
    incr pin_index
  }
  return $x
}

set placed {}
set index 0
foreach slice $slices {
  set slice_inst [$block findInst [get_full_name $slice]]
  set slice_x [lindex [$slice_inst getLocation] 0]
  foreach field {color mask wave tile valid ready} {
    foreach port [bus_ports rb${index}_${field}*] {
      regsub "^rb${index}_" $port rb_ pin_name
      set mterm [$slice_master findMTerm $pin_name]
      set box [[lindex [$mterm getMPins] 0] getGeometry]
      set shape [lindex $box 0]
      set layer [[$shape getTechLayer] getName]
      set x [expr {($slice_x + ([$shape xMin] + [$shape xMax]) / 2) / double($dbu)}]
      place_pin -pin_name $port -layer $layer -location [list $x $top_y] -force_to_die_boundary
      lappend placed $port
    }
  }
  incr index
}

set exports {}
foreach port_index {0 1 2 3} {
  foreach field {color mask wave tile valid ready} {
    lappend exports {*}[bus_ports exp${port_index}_${field}*]
  }
  if {$port_index == 1} {
    lappend exports clk
  }
}
set launch {}
foreach field {valid ready wave tile seq quads array done_valid done_wave} {
  lappend launch {*}[bus_ports launch_${field}*]
}
set north_step 0.128
set north_start [expr {$centre - ([llength $exports] / 2.0 + [llength $launch] + 8) * $north_step}]
set x [place_north $launch $north_start $north_step]
place_north $exports [expr {$x + 1.0}] $north_step
lappend placed {*}$launch {*}$exports

# WEST PINS
# APB, JTAG, scan and resets enter on the west edge, within the strip.
set west {}
foreach pattern {rst_n presetn pclk psel penable pwrite paddr* pwdata* prdata* pready pslverr
                 trst_n tck tms tdi tdo scan_en test_mode scan_in* scan_out*} {
  lappend west {*}[lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_full_name $port}]]
}
set side_layers $settings($design,side_pin_layers)
set west_step [expr {($die_height - $strip_y - 2.0) / [llength $west]}]
set y [expr {$die_height - 1.0}]
set side_index 0
foreach port $west {
  set layer [lindex $side_layers [expr {$side_index % 2}]]
  place_pin -pin_name $port -layer $layer -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y - $west_step}]
  incr side_index
}
lappend placed {*}$west

if {[llength $placed] != [llength [lsort -unique $placed]] || [llength $placed] != [llength [get_ports *]]} {
  error "pin plan places [llength $placed] pins for [llength [get_ports *]] ports"
}

save_stage floorplan
