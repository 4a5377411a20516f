# expect: FAIL chain_paths
# One flop in the middle of chain 3 reads its own output instead of the flop before it.
set block [ord::get_db_block]

source [file join [file dirname [info script]] chain_walk.tcl]

set flop [next_flop [[$block findBTerm {scan_in[3]}] getNet]]
for {set index 0} {$index < 500} {incr index} {
  set flop [next_flop [[$flop findITerm QN] getNet]]
}
set scan_input [$flop findITerm SI]
$scan_input disconnect
$scan_input connect [[$flop findITerm QN] getNet]
