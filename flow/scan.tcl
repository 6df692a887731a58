# SCAN SWAP
# The library has no scan command here, so every flop with a scan twin is
# rebuilt as that twin under its own name. Flops that match the exclude
# pattern, and those without a twin (asynchronous reset), stay as they are.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size flavor]} {
    return SDFHx${size}_ASAP7_75t_$flavor
  }
  if {[regexp {^DFFLQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size flavor]} {
    return SDFLx${size}_ASAP7_75t_$flavor
  }
  return ""
}

proc swap_scan_flops {} {
  set swapped 0
  set kept {}
  set db [ord::get_db]
  foreach inst [[block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name]} continue
    set twin [scan_twin $master_name]
    set excluded 0
    foreach pattern $::scan_exclude_patterns {
      if {[string match $pattern [plain_name $inst]]} { set excluded 1 }
    }
    if {$twin eq "" || $excluded} {
      lappend kept "[plain_name $inst] $master_name"
      continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    $inst rename "${name}__old"
    set scan_inst [odb::dbInst_create [block] [$db findMaster $twin] $name]
    odb::dbInst_destroy $inst
    foreach {pin net} $pins {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect [[block] findNet scan_en]
    incr swapped
  }
  set listing [open $::build/scan_excluded.txt w]
  puts $listing [join $kept "\n"]
  close $listing
  puts "SCAN: $swapped flops swapped, [llength $kept] kept without scan"
}

# SCAN STITCH
# Chains are cut by location after a first placement: seven on clk, split
# into vertical strips, and one on reg_clk. Each chain snakes through its
# strip. The scan flop has only QN, so each stage inverts.
proc clock_sinks {port_name} {
  set sinks {}
  set visited {}
  set nets [list [[[block] findBTerm $port_name] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} { lappend sinks $inst }
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
  return $sinks
}

# Spare flops are scan cells too, but stay off the chains.
proc is_scan_flop {inst} {
  return [expr {[string match SDF* [[$inst getMaster] getName]] && ![string match $::spare_prefix* [$inst getName]]}]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A flop whose data comes straight from a flop of another domain is the first
# stage of a synchronizer and must not end a chain.
proc first_sync_stage {inst domain_of} {
  # Repair can put a buffer between the foreign driver and the first stage,
  # so the synchronizer's own name counts as well.
  if {[string match $::sync_first_stage_pattern [plain_name $inst]]} { return 1 }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 0 }
  set source [$driver getInst]
  if {![dict exists $domain_of [$source getName]]} { return 0 }
  return [expr {[dict get $domain_of [$source getName]] ne [dict get $domain_of [$inst getName]]}]
}

proc snake_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [inst_center $inst] x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] { lappend ordered [lindex $item 2] }
  return $ordered
}

proc stitch_chain {index flops domain_of} {
  # Move a synchronizer first stage off the end of the chain.
  for {set tail [expr {[llength $flops] - 1}]} {$tail > 0} {incr tail -1} {
    if {![first_sync_stage [lindex $flops $tail] $domain_of]} break
  }
  if {$tail != [llength $flops] - 1} {
    set flops [concat [lrange $flops 0 [expr {$tail - 1}]] [lrange $flops [expr {$tail + 1}] end] [list [lindex $flops $tail]]]
  }
  if {[first_sync_stage [lindex $flops end] $domain_of]} {
    error "SCAN: chain $index can only end on a synchronizer first stage"
  }

  set previous [[block] findNet "scan_in\[$index\]"]
  set names {}
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set qn [$flop findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      set net [odb::dbNet_create [block] "[$flop getName]_scan_q"]
      $qn connect $net
    }
    set previous [$qn getNet]
    lappend names [plain_name $flop]
  }

  # The port was tied low in the netlist; a buffer now drives it from the last flop.
  set out_net [[block] findNet "scan_out\[$index\]"]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
  }
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [inst_center [lindex $flops end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $names
}

proc stitch_scan_chains {chains_clk} {
  set domain_of {}
  foreach {port domain} {clk clk reg_clk reg_clk} {
    foreach inst [clock_sinks $port] { dict set domain_of [$inst getName] $domain }
  }
  set clk_flops {}
  set reg_flops {}
  dict for {name domain} $domain_of {
    set inst [[block] findInst $name]
    if {![is_scan_flop $inst]} continue
    if {$domain eq "clk"} { lappend clk_flops $inst } else { lappend reg_flops $inst }
  }

  # Strips of equal flop count across the core, west to east.
  set keyed {}
  foreach inst $clk_flops { lappend keyed [list [lindex [inst_center $inst] 0] $inst] }
  set by_x {}
  foreach item [lsort -index 0 -integer $keyed] { lappend by_x [lindex $item 1] }
  set per_chain [expr {int(ceil([llength $by_x] / double($chains_clk)))}]
  set band [expr {10 * [[ord::get_db_tech] getDbUnitsPerMicron]}]

  set listing [open $::build/scan_chains.txt w]
  for {set index 0} {$index < $chains_clk} {incr index} {
    set strip [lrange $by_x [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
    set names [stitch_chain $index [snake_order $strip $band] $domain_of]
    puts $listing "chain $index clk scan_in\[$index\] scan_out\[$index\] [llength $names]"
    puts $listing [join $names "\n"]
  }
  set names [stitch_chain $chains_clk [snake_order $reg_flops $band] $domain_of]
  puts $listing "chain $chains_clk reg_clk scan_in\[$chains_clk\] scan_out\[$chains_clk\] [llength $names]"
  puts $listing [join $names "\n"]
  close $listing
  puts "SCAN: [llength $clk_flops] flops on clk in $chains_clk chains, [llength $reg_flops] on reg_clk in one"
}
