# REGISTER NAMES
# A register goes by its name in the text, without the suffix that synthesis gives its kind of flop and
# the escapes of the database.
proc register_base {name} {
  return [regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} $name] {}]
}

# Register instances of a netlist by base name, each with its cell and its pins. Both synthesis's and the
# layout's netlists are read, so statements are split at semicolons.
proc netlist_registers {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return [text_registers $text]
}

proc text_registers {text} {
  set registers {}
  foreach statement [split $text ";"] {
    if {![regexp {^\s*((?:DFF|SDF)\w+)\s+(\S+)\s*\((.*)\)\s*$} $statement -> cell name body]} {
      continue
    }
    set inst [string trimleft $name \\]
    set pins {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()\s]+)\s*\)} $body] {
      dict set pins $pin $net
    }
    dict set registers [register_base $inst] [dict create name $inst cell $cell pins $pins]
  }
  return $registers
}

# SCAN CHAINS OF THE RELEASE
# Each chain in shift order, by register names, from the netlist written right after stitching: there each
# SI still reads the QN of the flop ahead. Later repairs may feed an SI from any net of the same value, so
# the routed database's wiring does not show the order. The chain's first flop comes from the stitch's
# report.
proc released_chains {netlist report} {
  set registers [netlist_registers $netlist]
  set owner {}
  dict for {base register} $registers {
    if {[dict exists $register pins QN]} {
      dict set owner [dict get $register pins QN] $base
    }
  }
  set next {}
  dict for {base register} $registers {
    if {[dict exists $register pins SI] && [dict exists $owner [dict get $register pins SI]]} {
      dict set next [dict get $owner [dict get $register pins SI]] $base
    }
  }
  set channel [open $report]
  set rows [split [read $channel] \n]
  close $channel
  set chains {}
  foreach row $rows {
    if {[string match "#*" $row] || [llength $row] < 4} {
      continue
    }
    lassign $row port length first
    set base [register_base $first]
    set members [list $base]
    while {[dict exists $next $base]} {
      set base [dict get $next $base]
      lappend members $base
    }
    if {[llength $members] != $length} {
      error "scan chain $port: [llength $members] flops traced, the stitch reported $length"
    }
    dict set chains $port $members
  }
  return $chains
}

# NETLIST WITH THE CHAINS
# The new netlist with every flop as its scan twin in the database's chains, so that the change leaves the
# chains as they are: SI reads the QN of the flop ahead in the chain, or the chain's scan input. A new flop
# reads its own QN until it is stitched by place; a removed flop is left out of its chain. The tie that held
# the scan outputs low goes, and each output reads its chain's last flop.
proc write_scan_netlist {file out chains twins names} {
  set channel [open $file]
  set text [read $channel]
  close $channel

  # Synthesis numbers gates and nets afresh, so a number of the new netlist can name other logic in the
  # database. The numbers get a prefix, so that the change pairs cells by what they do and not by name.
  set text [regsub -all {([\s(,{])_(\d+)_(?=[\s),};])} $text {\1v11_\2_}]

  # Blocks of one instance each, and how often each net is named.
  set blocks {}
  set block {}
  set uses {}
  foreach line [split $text \n] {
    if {[llength $block] == 0 && ![regexp {^  \w+ \S+\s+\($} $line]} {
      lappend blocks [list $line]
      continue
    }
    lappend block $line
    foreach net [regexp -all -inline {[^\s(){},]+} [regsub {^\s+\.\w+} $line {}]] {
      dict incr uses $net
    }
    if {$line eq "  );"} {
      lappend blocks $block
      set block {}
    }
  }

  set registers [text_registers $text]
  set scan_in {}
  set last {}
  dict for {port members} $chains {
    set feed "scan_in\[$port\]"
    foreach base $members {
      if {![dict exists $registers $base]} {
        continue
      }
      dict set scan_in $base $feed
      set feed [dict get $registers $base pins QN]
    }
    dict set last "scan_out\[$port\]" $feed
  }

  # Ties that hold only scan outputs.
  set held {}
  foreach block $blocks {
    if {[regexp {^  BUF\w+ } [lindex $block 0]] && [regexp {\.Y\((scan_out\[\d+\])\)} [join $block]]} {
      regexp {\.A\((\S+)\)} [join $block] -> net
      dict incr held $net
    }
  }

  # A register keeps its name in the database, whose suffix may name another kind of flop.
  set channel [open $out w]
  foreach block $blocks {
    if {![regexp {^  (\w+) (\S+)\s+\($} [lindex $block 0] -> cell name]} {
      puts $channel [lindex $block 0]
      continue
    }
    set base [register_base [string trimleft $name \\]]
    if {[regexp {^(DFF\w+?)(_ASAP7_\w+)$} $cell -> flop suffix] && [dict exists $twins $flop]} {
      if {[dict exists $scan_in $base]} {
        set feed [dict get $scan_in $base]
      } else {
        set feed [dict get $registers $base pins QN]
      }
      if {[dict exists $names $base]} {
        set name "\\[string map {\\ {}} [dict get $names $base]] "
      }
      lset block 0 "  [dict get $twins $flop]$suffix $name ("
      lset block end-1 "[lindex $block end-1],"
      set block [linsert $block end-1 "    .SE(scan_en)," "    .SI($feed)"]
    } elseif {[regexp {^BUF} $cell] && [regexp {\.Y\((scan_out\[\d+\])\)} [join $block] -> port]} {
      set block [lmap line $block {regsub {\.A\(\S+\)} $line ".A([dict get $last $port])"}]
    } elseif {[regexp {^TIE} $cell] && [regexp {\.[HL]\((\S+)\)} [join $block] -> net]
        && [dict exists $held $net] && [dict get $uses $net] == [dict get $held $net] + 1} {
      continue
    }
    puts $channel [join $block \n]
  }
  close $channel
}
