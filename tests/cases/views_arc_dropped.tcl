# expect: FAIL arc_exp0_valid
# The setup arc of exp0_valid dropped from the slow timing view.
set bad_view lib
proc spoil_view {text} {
  set pin [string first {pin("exp0_valid")} $text]
  set setup [string first {timing_type : setup_rising;} $text $pin]
  set start [string last "timing() \{" $text $setup]
  set depth 0
  for {set i $start} {$i < [string length $text]} {incr i} {
    switch -- [string index $text $i] {
      "\{" {
        incr depth
      }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          break
        }
      }
    }
  }
  return [string replace $text $start $i ""]
}
