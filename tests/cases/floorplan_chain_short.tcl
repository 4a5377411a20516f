# expect: FAIL chain_balance
# Chain 0 skips 200 of its flops, which are left looping on themselves.
set block [ord::get_db_block]

source [file join [file dirname [info script]] chain_walk.tcl]

set chain [list [next_flop [[$block findBTerm {scan_in[0]}] getNet]]]
while {[llength $chain] < 400} {
  lappend chain [next_flop [[[lindex $chain end] findITerm QN] getNet]]
}
set from [[[lindex $chain 99] findITerm QN] getNet]
foreach index {100 300} {
  set scan_input [[lindex $chain $index] findITerm SI]
  $scan_input disconnect
}
[[lindex $chain 300] findITerm SI] connect $from
[[lindex $chain 100] findITerm SI] connect [[[lindex $chain 100] findITerm QN] getNet]
