# usage: OWN_SIM="SIMULATOR COMMAND" [SOURCE_DIR=DIR] tclsh tb/four_state/four_state.tcl OUT_DIR [bad] RTL_FILES...

set out [lindex $argv 0]
set rtl [lrange $argv 1 end]
set bad 0
if {[lindex $rtl 0] eq "bad"} {
  set bad 1
  set rtl [lrange $rtl 1 end]
}
if {$out eq "" || [llength $rtl] == 0 || ![info exists env(OWN_SIM)]} {
  puts stderr "usage: OWN_SIM=\"SIMULATOR COMMAND\" four_state.tcl OUT_DIR \[bad\] RTL_FILES..."
  exit 2
}
set tests {reset_core reset_side}
file mkdir $out

source [file join [file dirname [info script]] .. file_io.tcl]

proc fail {text} {
  puts "four state: $text"
  puts "FOUR STATE FAIL"
  exit 1
}

# CONTROL OUTPUTS
# Every one-bit valid, ready and done output, pready, pslverr, tdo and launch_done_valid of the top.
set top [lsearch -inline $rtl */export_unit.sv]
if {$top eq ""} {
  fail "no export_unit.sv among the RTL files"
}
set controls {}
foreach {line width name} [regexp -all -inline -line {^\s*output\s+logic\s+(\[[^\]]*\])?\s*(\w+)} [read_file $top]] {
  if {($width eq "" && [regexp {(valid|ready|done|^pready|^pslverr|^tdo)$} $name]) || $name eq "launch_done_valid"} {
    lappend controls $name
  }
}
puts "four state: [llength $controls] control outputs: [join $controls {, }]"

# BAD COPY
# The APB bridge of the copy leaves pslverr out of its reset, which the testbench does not notice.
if {$bad} {
  file mkdir $out/rtl
  set copies {}
  foreach path $rtl {
    set text [read_file $path]
    if {[file tail $path] eq "unit_apb_bridge.sv"} {
      set reset_branch "      pready <= 1'b0;\n      pslverr <= 1'b0;\n    end else begin"
      set cut "      pready <= 1'b0;\n    end else begin"
      if {[string first $reset_branch $text] < 0} {
        fail "no reset of pslverr to remove in $path"
      }
      set text [string map [list $reset_branch $cut] $text]
      puts "four state: pslverr taken out of the APB bridge's reset in $out/rtl/unit_apb_bridge.sv"
    }
    write_file $out/rtl/[file tail $path] $text
    lappend copies $out/rtl/[file tail $path]
  }
  set rtl $copies
}

# FILE LIST
# The bench files are taken from SOURCE_DIR, which holds the tb/ of the release under test.
set source_dir [expr {[info exists env(SOURCE_DIR)] ? $env(SOURCE_DIR) : "."}]
set bench [lmap name [split [string trim [read_file tb/four_state/bench.f]] \n] {
  expr {$source_dir eq "." ? $name : "$source_dir/$name"}
}]
write_file $out/files.f [join [concat [lrange $bench 0 3] $rtl [lrange $bench 4 end]] \n]\n

# RUNS
# Each run must end in BENCH PASS, and no control output may be unknown once its domain has left its
# first reset.
set passed 1
foreach test $tests {
  set log $out/$test.log
  set start [clock milliseconds]
  set status [catch {exec {*}$env(OWN_SIM) $out/files.f +test=$test >& $log}]
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  set text [expr {[file exists $log] ? [read_file $log] : ""}]
  set seen {}
  set unknown 0
  foreach line [split $text \n] {
    if {[regexp {^control output (\w+)\s+\w+\s+(\d+) samples\s+(\d+) unknown} $line -> name samples count]} {
      puts "  $test: $line"
      dict set seen $name $samples
      if {$count > 0 || $samples == 0} {
        set unknown 1
      }
    } elseif {[regexp {^ERROR|^run |^BENCH } $line]} {
      puts "  $test: $line"
    }
  }
  set missing {}
  foreach name $controls {
    if {![dict exists $seen $name]} {
      lappend missing $name
    }
  }
  set bench_pass [regexp -line {^BENCH PASS$} $text]
  if {$status == 0 && $bench_pass && !$unknown && [llength $missing] == 0} {
    puts [format "four state: %s passed in %.1f s" $test $seconds]
  } else {
    set passed 0
    puts [format "four state: %s FAILED in %.1f s (simulator status %d, %s, %s, log %s)" $test $seconds $status \
      [expr {$bench_pass ? "BENCH PASS" : "no BENCH PASS"}] \
      [expr {$unknown ? "unknown control outputs" : "no unknown control output"}] $log]
    if {[llength $missing]} {
      puts "four state: outputs not watched: [join $missing {, }]"
    }
    if {!$bench_pass && [dict size $seen] == 0} {
      puts [join [lrange [split [string trim $text] \n] end-15 end] \n]
    }
  }
}
puts [expr {$passed ? "FOUR STATE PASS" : "FOUR STATE FAIL"}]
exit [expr {!$passed}]
