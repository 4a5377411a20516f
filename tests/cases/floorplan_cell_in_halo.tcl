# expect: FAIL keep_outs
# One cell moved into the channel halo beside bank 1.
set block [ord::get_db_block]
set bank [[$block findInst u_bank1.u_macro] getBBox]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setLocation [expr {[$bank xMin] - 500}] [expr {[$bank yMin] + 2700}]
    break
  }
}
