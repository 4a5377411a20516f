source flow/common.tcl

load_stage pdn
set block [ord::get_db_block]
set db [ord::get_db]

# Follows a clock pin back through buffers and inverters to the port that drives it.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
      return ""
    }
    set iterm [$cell findITerm A]
  }
  return ""
}

# SWAP
# Each plain flop of the core clock becomes its scan twin, under the same name and place. The twin
# has SE and SI besides D, CLK and QN. SE goes to scan_en; SI reads the flop's own QN until the
# chains are stitched after global placement, so that no input floats.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set skipped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_.*)$} $name -> base suffix]} {
    continue
  }
  if {![dict exists $kit(scan_twins) $base]} {
    continue
  }
  if {[clock_port [$inst findITerm CLK]] ne "clk"} {
    incr skipped
    continue
  }
  set twin [$db findMaster [dict get $kit(scan_twins) $base]$suffix]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}
global_connect
puts "scan swap: $swapped flops to scan twins, $skipped on other clocks left plain"

# SCAN STITCH
# Chains are stitched by place after global placement; see the hook in the global placement stage.

save_stage scan
