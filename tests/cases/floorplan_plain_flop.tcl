# expect: FAIL scan_flops
# A plain flop is added beside a scan flop of chain 0 and clocked from the same net.
set block [ord::get_db_block]

source [file join [file dirname [info script]] chain_walk.tcl]

set flop [next_flop [[$block findBTerm {scan_in[0]}] getNet]]
set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
set plain [odb::dbInst_create $block $master case_plain_flop]
[$plain findITerm CLK] connect [[$flop findITerm CLK] getNet]
$plain setLocation {*}[$flop getLocation]
$plain setPlacementStatus PLACED
