# expect: FAIL pin_sides
# exp0_valid moved from the north edge of the abstract to the west edge.
set bad_view lef
proc spoil_view {text} {
  set start [string first "  PIN exp0_valid\n" $text]
  set end [string first "  END exp0_valid\n" $text $start]
  set pin [string range $text $start $end]
  regexp {\sRECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $pin -> x1 y1 x2 y2
  set moved [regsub {\sRECT\s[^;]*;} $pin [format " RECT  0 100 %.3f %.3f ;" [expr {$y2 - $y1}] [expr {100 + $x2 - $x1}]]]
  return [string replace $text $start $end $moved]
}
