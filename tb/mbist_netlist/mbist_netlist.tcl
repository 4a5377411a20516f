# usage: OWN_SIM="SIMULATOR COMMAND" [SOURCE_DIR=DIR] tclsh tb/mbist_netlist/mbist_netlist.tcl SLICE_DIR UNIT_DIR OUT_DIR [gate_scan_out]

lassign $argv slice_dir unit_dir out option
if {$out eq "" || $option ni {"" gate_scan_out} || ![info exists env(OWN_SIM)]} {
  puts stderr "usage: OWN_SIM=\"SIMULATOR COMMAND\" mbist_netlist.tcl SLICE_DIR UNIT_DIR OUT_DIR \[gate_scan_out\]"
  exit 2
}
set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set cell_dir $flow_home/platforms/asap7/verilog/stdcell
file mkdir $out/cells

source [file join [file dirname [info script]] .. file_io.tcl]

# The L and SL copies leave out the user primitives, which the R copy already defines.
proc drop_primitives {text} {
  set kept {}
  set inside 0
  foreach line [split $text \n] {
    if {[string match "primitive *" $line]} {
      set inside 1
    }
    if {!$inside} {
      lappend kept $line
    }
    if {[string match "endprimitive*" $line]} {
      set inside 0
    }
  }
  return [join $kept \n]
}

# NETLISTS
# Each level takes its final netlist, or its placed one while its layout is not finished.
set netlists {}
foreach level {export_slice export_unit} folder [list $slice_dir $unit_dir] {
  set chosen ""
  foreach stage {final placed} {
    if {[file exists $folder/$stage.v]} {
      set chosen $folder/$stage.v
      break
    }
  }
  if {$chosen eq ""} {
    puts "mbist netlist: no final or placed netlist of $level in $folder"
    puts "MBIST NETLIST FAIL"
    exit 1
  }
  lappend netlists $chosen
  puts [format "mbist netlist: %-12s %s (%s)" $level $chosen \
    [clock format [file mtime $chosen] -format "%Y-%m-%d %H:%M:%S"]]
}

# DIAGNOSTIC COPY
# gate_scan_out ands every scan output of a copy of the top's netlist with scan_en. It shows whether the
# runs fail on anything but scan_out, and never counts as a pass.
if {$option eq "gate_scan_out"} {
  set text [read_file [lindex $netlists 1]]
  set count [regsub -all {([(,\{]\s*)scan_out\[} $text {\1scan_out_chain[} text]
  set end [string last "\nendmodule" $text]
  if {$count == 0 || $end < 0} {
    puts "mbist netlist: no scan_out connection to gate in [lindex $netlists 1]"
    puts "MBIST NETLIST FAIL"
    exit 1
  }
  set gate "\n  wire \[36:0\] scan_out_chain;\n  assign scan_out = scan_out_chain & {37{scan_en}};"
  write_file $out/export_unit_gated.v [string replace $text $end $end "$gate\n"]
  lset netlists 1 $out/export_unit_gated.v
  puts "mbist netlist: $count scan_out connections gated with scan_en in $out/export_unit_gated.v (diagnostic)"
}

# CELL MODELS
# The kit models RVT only. LVT and SLVT cells behave alike, so they take renamed copies without the
# shared primitives. Every flop output gets 10 ps, so that no capture depends on the order in which
# the simulator settles the zero-delay clock tree.
set cell_files {}
foreach flavour {R L SL} {
  foreach name [lsort [glob -tails -directory $cell_dir asap7sc7p5t_*.v]] {
    set text [read_file $cell_dir/$name]
    regsub -all {\mbuf \((QN?), (int_fwire_IQN?)\);} $text {buf #0.01 (\1, \2);} text
    if {$flavour ne "R"} {
      set text [drop_primitives $text]
      regsub -all {_ASAP7_75t_R\M} $text "_ASAP7_75t_$flavour" text
    }
    write_file $out/cells/${flavour}_$name $text
    lappend cell_files $out/cells/${flavour}_$name
  }
  set text [read_file $cell_dir/empty.v]
  regsub -all {_ASAP7_75t_R\M} $text "_ASAP7_75t_$flavour" text
  write_file $out/cells/${flavour}_empty.v $text
  lappend cell_files $out/cells/${flavour}_empty.v
}

# FILE LIST
# The bench files are taken from SOURCE_DIR, which holds the rtl/ and tb/ of the release under test.
set source_dir [expr {[info exists env(SOURCE_DIR)] ? $env(SOURCE_DIR) : "."}]
set bench [lmap name [split [string trim [read_file tb/mbist_netlist/bench.f]] \n] {
  expr {$source_dir eq "." ? $name : "$source_dir/$name"}
}]
write_file $out/files.f [join [concat $bench $cell_files $netlists] \n]\n

# RUNS
# The bench checks a clean run and, in the fault run, that only the fail bit of u_slice2.u_bank1 is set.
set passed 1
foreach test {mbist mbist_fault} {
  set log $out/$test.log
  set start [clock seconds]
  set status [catch {exec {*}$env(OWN_SIM) $out/files.f +test=$test >& $log}]
  set seconds [expr {[clock seconds] - $start}]
  set text [expr {[file exists $log] ? [read_file $log] : ""}]
  set shown 0
  foreach line [split $text \n] {
    if {[string match "ERROR*" $line] && [incr shown] > 4} {
      continue
    }
    if {[regexp {MBIST|^ERROR|^run |test pins:|BENCH } $line]} {
      puts "  $test: $line"
    }
  }
  # MBIST_STATUS holds the fail bits from bit 4 on, one per memory.
  set status_words [regexp -all -inline -line {MBIST_STATUS 0x([0-9a-f]+) after} $text]
  if {[llength $status_words]} {
    set fail_word [expr {[scan [lindex $status_words end] %x] >> 4}]
    set fail_bits {}
    for {set bit 0} {$bit < 22} {incr bit} {
      if {($fail_word >> $bit) & 1} {
        lappend fail_bits $bit
      }
    }
    puts "  $test: memories failing at the end of the run: [expr {[llength $fail_bits] ? [join $fail_bits ,] : "none"}]"
  }

  set bench_pass [regexp -line {^BENCH PASS$} $text]
  if {$status == 0 && $bench_pass && [regexp -line {^test pins: } $text]} {
    puts "mbist netlist: $test passed in $seconds s"
  } else {
    puts "mbist netlist: $test FAILED in $seconds s (simulator status $status, log $log)"
    if {![regexp -line {^run } $text]} {
      puts [join [lrange [split [string trim $text] \n] end-15 end] \n]
    }
    set passed 0
  }
}
if {$option eq "gate_scan_out"} {
  puts "MBIST NETLIST FAIL (diagnostic run on a gated copy; the bench [expr {$passed ? "passed" : "failed"}] there)"
  exit 1
}
puts [expr {$passed ? "MBIST NETLIST PASS" : "MBIST NETLIST FAIL"}]
exit [expr {!$passed}]
