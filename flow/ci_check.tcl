source flow/common.tcl

set failures 0
proc fail {message} {
  puts "CI FLOW FAILED: $message"
  incr ::failures
}

# CONSTRAINTS THAT MATCH NOTHING
# Every query in the mode files must find its objects.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ${query}_unchecked
  proc $query {args} [string map [list QUERY $query] {
    set found [QUERY_unchecked {*}$args]
    if {[llength $found] == 0 && [lsearch $args -quiet] < 0} {
      fail "QUERY $args matches nothing in [info script]"
    }
    return $found
  }]
}
# The flow view (scan_en live) or one sign-off mode per run.
set mode $::env(CI_MODE)
read_db [expr {[info exists ::env(CI_DB)] ? $::env(CI_DB) : "$build/place.odb"}]
if {$mode eq "flow"} { read_flow_constraints } else { read_sdc $mode }
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ${query}_unchecked $query
}

# UNCONSTRAINED ENDPOINTS
# The resets carry only a max-delay bound and no input delay, by design.
source $platform/setRC.tcl
estimate_parasitics -placement
set setup_report $build/ci_check_setup_[file rootname [file tail $mode]].rpt
check_setup -verbose -unconstrained_endpoints -no_clock -no_output_delay -loops -generated_clocks > $setup_report
set report [open $setup_report]
set findings [string trim [read $report]]
close $report

# Spare flops have their clock pin on their cluster's tie-low net, so they
# are the one allowance among the unclocked register pins. Every other
# unclocked pin, or a spare whose clock is not tied low, still fails.
proc tied_low {pin} {
  lassign [split $pin /] name term
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} { return 0 }
  set net [[$inst findITerm $term] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}
set kept {}
set spares 0
set section ""
foreach line [split $findings "\n"] {
  if {[regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $line]} {
    set section unclocked
    set unclocked {}
    continue
  }
  if {$section eq "unclocked" && [regexp {^\s+(\S+)$} $line -> pin]} {
    if {[string match $spare_prefix* $pin] && [tied_low $pin]} { incr spares } else { lappend unclocked $pin }
    continue
  }
  if {$section eq "unclocked"} {
    if {[llength $unclocked]} { lappend kept "Warning: There are [llength $unclocked] unclocked register/latch pins." {*}[lmap p $unclocked {string cat "  " $p}] }
    set section ""
  }
  lappend kept $line
}
if {$section eq "unclocked" && [llength $unclocked]} {
  lappend kept "Warning: There are [llength $unclocked] unclocked register/latch pins." {*}[lmap p $unclocked {string cat "  " $p}]
}
set findings [string trim [join $kept "\n"]]
puts "CI FLOW: $spares spare flop clock pins tied low and left unclocked"
if {$findings ne ""} { fail "check_setup under $mode:\n$findings" }

# MACROS
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [[block] getCoreArea]
set macros {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [plain_name $inst] is not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro [plain_name $inst] is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [plain_name $inst] leaves the core"
  }
}
foreach a $macros {
  foreach b $macros {
    if {$a eq $b || [$a getName] > [$b getName]} continue
    set p [$a getBBox]
    set q [$b getBBox]
    if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
      fail "macros [plain_name $a] and [plain_name $b] overlap"
    }
  }
}
if {[catch {check_placement -verbose} message]} { fail "placement is not legal: $message" }

# SUPPLIES
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { fail "[plain_name $inst]/[[$iterm getMTerm] getName] has no supply" }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} { fail "$net_name grid: $message" }
}

if {$failures} {
  puts "CI FLOW FAILED: $failures problem(s)"
  exit 1
}
puts "ci flow check passed"
