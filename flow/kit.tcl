set kit(platform) $::env(PLATFORM_DIR)

# Runs repeat exactly only at a fixed thread count.
set kit(threads) 6
set kit(lib_dir) $kit(platform)/lib/NLDM
set kit(lef_dir) $kit(platform)/lef

# Threshold flavours in library order. The first one gives flops, taps and clock buffers.
set kit(vts) {R L SL}
set kit(vt_names) {R RVT L LVT SL SLVT}

set kit(tech_lef) $kit(lef_dir)/asap7_tech_1x_201209.lef
set kit(cell_lefs) {}
foreach vt $kit(vts) {
  lappend kit(cell_lefs) $kit(lef_dir)/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# MACROS
set kit(macros) {fakeram7_64x256 fakeram7_256x32 fakeram_256x64}
set kit(macro_lefs) {}
set kit(macro_libs) {}
foreach macro $kit(macros) {
  lappend kit(macro_lefs) $kit(lef_dir)/$macro.lef
  lappend kit(macro_libs) $kit(lib_dir)/$macro.lib
}

# LIBERTY BY CORNER
proc kit_libs {corner} {
  global kit
  set files {}
  foreach vt $kit(vts) {
    set name [dict get $kit(vt_names) $vt]
    foreach group {AO INVBUF OA SIMPLE} {
      set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend files $kit(lib_dir)/asap7sc7p5t_${group}_${name}_${corner}_nldm_${stamp}.lib.gz
    }
    lappend files $kit(lib_dir)/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
  }
  return $files
}
set kit(slow_libs) [kit_libs SS]
set kit(fast_libs) [kit_libs FF]

# CELL CHOICES
# The xp and x1p sizes crowd pin access, and DFFHQx4 has no scan twin. Scan flops come in by the swap
# after the floorplan, and the design uses no clock gates or latches.
set kit(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHLx* DLLx*}
set kit(site) asap7sc7p5t
set kit(tap_cell) TAPCELL_ASAP7_75t_R
set kit(port_buffer) BUFx4_ASAP7_75t_R
set kit(tie_high) {TIEHIx1_ASAP7_75t_R H}
set kit(tie_low) {TIELOx1_ASAP7_75t_R L}
set kit(row_height) 0.270
set kit(site_width) 0.054
set kit(tap_distance) 25

# Plain flop to scan twin. Both have only QN, so the swap keeps the stored polarity.
set kit(scan_twins) {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
