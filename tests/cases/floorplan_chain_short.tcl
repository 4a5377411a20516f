# expect: FAIL chain_balance
# Chain 0 skips 200 of its flops, which are left looping on themselves.
set block [ord::get_db_block]

proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set found [next_flop [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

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
