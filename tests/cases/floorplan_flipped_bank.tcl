# expect: FAIL pair_u_bank0.u_macro
# Bank 1 turned to MY, so its pins face away from bank 0 across the channel.
set bank [[ord::get_db_block] findInst u_bank1.u_macro]
$bank setPlacementStatus PLACED
$bank setOrient MY
