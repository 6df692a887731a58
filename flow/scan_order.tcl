# SCAN ORDER BY CLOCK LEAF
# The chains were ordered by location before the tree. Behind the tree each
# chain keeps its flops and its last flop, and is ordered again so that
# neighbours share a clock leaf. Shift hold between neighbours then needs few
# buffers. The new order is listed in scan_chains_cts.txt, in the form of
# scan_chains.txt, which keeps the order of the placed netlist.

# The flop whose SI a net reaches, directly or through buffers and pairs of
# inverters that repairs put into the link.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc next_scan_flop {net} {
  set front [list [list $net 0]]
  while {[llength $front]} {
    lassign [lindex $front 0] net inversions
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst] && $inversions % 2 == 0} { return $inst }
      if {[is_repeater $inst] && $inversions < 6} {
        set step [string match INV* [[$inst getMaster] getName]]
        lappend front [list [[$inst findITerm Y] getNet] [expr {$inversions + $step}]]
      }
    }
  }
  return NULL
}

proc walk_chain {index} {
  set flops {}
  set seen {}
  set net [[block] findNet "scan_in\[$index\]"]
  while {[set flop [next_scan_flop $net]] ne "NULL"} {
    if {[dict exists $seen [$flop getName]]} { error "SCAN: chain $index loops at [plain_name $flop]" }
    dict set seen [$flop getName] 1
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $flops
}

proc clock_leaf {flop} { return [[[$flop findITerm CLK] getNet] getName] }

# Leaf groups follow the snake of scan.tcl by their centre, and the flops of
# a group follow it too.
proc leaf_order {flops band} {
  set groups {}
  foreach flop $flops { dict lappend groups [clock_leaf $flop] $flop }
  set keyed {}
  dict for {leaf members} $groups {
    set x 0
    set y 0
    foreach flop $members {
      lassign [inst_center $flop] fx fy
      incr x $fx
      incr y $fy
    }
    set x [expr {$x / [llength $members]}]
    set row [expr {int($y / [llength $members] / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $members]
  }
  set ordered {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
    lappend ordered {*}[snake_order [lindex $item 2] $band]
  }
  return $ordered
}

# The last flop keeps its link to scan_out, so only SI pins move. The first
# flop takes the net that fed the old first one, behind the port's buffer.
proc relink_chain {head_net flops} {
  set old_drivers {}
  set previous $head_net
  foreach flop $flops {
    set si [$flop findITerm SI]
    set driver [[$si getNet] getFirstOutput]
    if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
      lappend old_drivers [$driver getInst]
    }
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # Repeaters of old links that now drive nothing go, back to the flop.
  set removed 0
  while {[llength $old_drivers]} {
    set repeater [lindex $old_drivers 0]
    set old_drivers [lrange $old_drivers 1 end]
    set out_net [[$repeater findITerm Y] getNet]
    if {[llength [$out_net getITerms]] > 1 || [llength [$out_net getBTerms]]} continue
    set in_net [[$repeater findITerm A] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $out_net
    incr removed
    set driver [$in_net getFirstOutput]
    if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
      lappend old_drivers [$driver getInst]
    }
  }
  return $removed
}

proc order_chains_by_leaf {chains_clk} {
  set band [expr {10 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set listing [open $::build/scan_chains_cts.txt w]
  set walked 0
  for {set index 0} {$index <= $chains_clk} {incr index} {
    set flops [walk_chain $index]
    if {[llength $flops] < 2} { error "SCAN: chain $index has [llength $flops] flops" }
    incr walked [llength $flops]
    set ordered [concat [leaf_order [lrange $flops 0 end-1] $band] [lrange $flops end end]]
    set before [leaf_changes $flops]
    set head_net [[[lindex $flops 0] findITerm SI] getNet]
    set removed [relink_chain $head_net $ordered]
    set clock [expr {$index < $chains_clk ? "clk" : "reg_clk"}]
    puts $listing "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $ordered]"
    foreach flop $ordered { puts $listing [plain_name $flop] }
    puts "SCAN: chain $index, [llength $ordered] flops, leaf changes $before -> [leaf_changes $ordered], $removed repeaters removed"
  }
  close $listing

  set scan_flops 0
  foreach inst [[block] getInsts] {
    if {[is_scan_flop $inst]} { incr scan_flops }
  }
  if {$walked != $scan_flops} { error "SCAN: the chains hold $walked of $scan_flops scan flops" }
}

proc leaf_changes {flops} {
  set changes 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[clock_leaf [lindex $flops $i]] ne [clock_leaf [lindex $flops [expr {$i - 1}]]]} { incr changes }
  }
  return $changes
}
