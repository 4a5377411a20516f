source flow/kit.tcl

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}
if {[info exists ::env(SLICE_LEF)]} {
  read_lef $::env(SLICE_LEF)
}
set stage placed
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}
read_def $::env(OUT_DIR)/$stage.def

# Supply nets and the lower layers would hide the cells.
set options {}
foreach control {Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/V1 Layers/V2 Layers/V3 Layers/V4} {
  lappend options -display_option [list $control false]
}
# About eight pixels to a micron on the slice, and as many as 4,000 pixels across the top.
set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die dx] / double([[ord::get_db_block] getDefUnits])}]
set resolution [expr {max($die_width / 4000.0, 0.12)}]
set picture $::env(OUT_DIR)/$stage.png
# The pictures kept in runs/ are about 800 pixels wide.
if {[info exists ::env(PICTURE_WIDTH)]} {
  set resolution [expr {$die_width / $::env(PICTURE_WIDTH)}]
  set picture $::env(OUT_DIR)/${stage}_small.png
}
save_image -resolution $resolution {*}$options $picture
