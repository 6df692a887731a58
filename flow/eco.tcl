source flow/common.tcl
set timing_corners {SS FF}
source flow/corners.tcl
source flow/metrics.tcl
load_corner_stage route 1
stage_parasitics extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# VIOLATIONS
# Ends under the given setup and hold slack in any scene, by name, and the
# pins over a slew, capacitance or fanout limit.
proc eco_violations {{setup_limit 0} {hold_limit 0}} {
  set found {}
  foreach scene [get_scenes] {
    set scene_name [get_name $scene]
    foreach {delay check limit} [list max setup $setup_limit min hold $hold_limit] {
      foreach end [find_timing_paths -path_delay $delay -scenes $scene_name -slack_max $limit \
                     -group_path_count 100000 -endpoint_path_count 1] {
        lappend found [format "%-5s %-3s %8.1f  %s" $check [string toupper $scene_name] \
                         [get_property $end slack] [get_full_name [get_property $end endpoint]]]
      }
    }
  }
  foreach {check count} [list slew [sta::max_slew_violation_count] \
                           capacitance [sta::max_capacitance_violation_count] \
                           fanout [sta::max_fanout_violation_count]] {
    if {$count > 0} { lappend found [format "%-11s %d pins over the limit" $check $count] }
  }
  return $found
}

proc cell_masters {} {
  set masters {}
  foreach inst [[block] getInsts] {
    dict set masters [plain_name $inst] [[$inst getMaster] getName]
  }
  return $masters
}

set before [eco_violations]
set before_margin [eco_violations $setup_margin $hold_margin]
set before_masters [cell_masters]

# REPAIR ON EXTRACTED WIRES
# The repair sizes cells and adds buffers at the ends that miss, routes the
# nets that it changed and extracts again.
run_hook eco_repair

# HOLD BUFFER BUDGET
# Hold buffers must take under 10% of cell area, and the rounds under the
# crosstalk bound add more of them than the flow's own repair. Each round's
# hold repair may add what is left under xtalk_hold_budget_pct of the cell
# area, at the mean area of the hold buffers placed so far, given as a share
# of all instances, which is how the repair counts its cap. The repair takes
# the worst ends first, so the ends it leaves are those nearest their margin.
proc hold_budget_percent {share} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  set instances 0
  foreach inst [[block] getInsts] {
    incr instances
    set master [$inst getMaster]
    if {[$master isBlock] || [is_filler $master]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  set mean [expr {$hold_count ? $hold_area / $hold_count : 0.1}]
  set left [expr {($share / 100.0 * $cell_area - $hold_area) / $mean}]
  return [expr {100.0 * $left / $instances}]
}

# REPAIR UNDER THE CROSSTALK BOUND
# Late paths see every coupling doubled and early paths none, in each check,
# which is the crosstalk stage's judged bound with every window infinite.
# After its first change the repair prices nets from their global routes,
# and their new routes move their neighbours' couplings, so each further
# round starts from a detailed route and a new extraction.
# The hold repair may also use the kit's delay cells, which give about twice
# a buffer's delay for the same area, so that the budget pads more ends.
for {set round 1} {$round <= $xtalk_repair} {incr round} {
  if {$round > 1} {
    detailed_route -output_drc $build/eco_drc.rpt -verbose 1
  }
  set spef $build/eco_coupled.spef
  coupled_extraction $spef
  global_route -start_incremental
  read_spef -max -coupling_reduction_factor $xtalk_setup_factor $spef
  read_spef -min -coupling_reduction_factor $xtalk_hold_factor $spef
  repair_timing -setup -setup_margin $xtalk_setup_margin
  set budget [hold_budget_percent $xtalk_hold_budget_pct]
  if {$budget > 0} {
    unset_dont_use [get_lib_cells $xtalk_hold_cells]
    repair_timing -hold -hold_margin $xtalk_hold_margin -max_buffer_percent [format %.3f $budget] \
      -warn_on_max_buffer_count
    set_dont_use [get_lib_cells $xtalk_hold_cells]
  } else {
    puts "ECO: round $round repairs no hold, its hold buffers are at the budget of $xtalk_hold_budget_pct% of cell area"
  }
  detailed_placement
  global_route -end_incremental
  file delete $spef
}

# DESIGN RULES AFTER THE ROUNDS
# The rounds price their new cells from global routes, and a hold buffer
# placed far from a weak driver can leave a slew over the limit once it is
# routed. The design rules are repaired once more on extracted wires.
if {$xtalk_repair > 0} {
  detailed_route -output_drc $build/eco_drc.rpt -verbose 1
  stage_parasitics extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  global_route -start_incremental
  repair_design
  detailed_placement
  global_route -end_incremental
}

# LAST PASS OF THE ROUTER
# The repair ends on an extraction, which drops the router's patches.
detailed_route -output_drc $build/eco_drc.rpt -verbose 1
set markers [router_violations $build/eco_drc.rpt]
write_stage eco

# CHANGES
stage_parasitics extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set after [eco_violations]
set after_masters [cell_masters]
set changes {}
dict for {name master} $after_masters {
  if {![dict exists $before_masters $name]} {
    lappend changes "added    $name $master"
  } elseif {[dict get $before_masters $name] ne $master} {
    lappend changes "resized  $name [dict get $before_masters $name] -> $master"
  }
}
dict for {name master} $before_masters {
  if {![dict exists $after_masters $name]} { lappend changes "removed  $name $master" }
}

set report [open $build/eco_changes.rpt w]
puts $report "violations before the ECO: [llength $before]"
foreach line $before { puts $report "  $line" }
puts $report "ends under the margins before the ECO (setup $setup_margin ps, hold $hold_margin ps): [llength $before_margin]"
foreach line $before_margin { puts $report "  $line" }
if {[llength $changes]} {
  puts $report "changes: [llength $changes]"
  foreach line $changes { puts $report "  $line" }
} else {
  puts $report "changes: none, nothing needed changing"
}
puts $report "violations after the ECO: [llength $after]"
foreach line $after { puts $report "  $line" }
puts $report "router markers after the last pass: $markers"
close $report
puts [exec head -c 20000 $build/eco_changes.rpt]

stage_report eco drc_violations $markers eco_changes [llength $changes] \
  violations_before [llength $before] violations_after [llength $after]
report_checks -path_delay max -group_path_count 10 -format end > $build/eco_setup_end.rpt
report_checks -path_delay min -group_path_count 10 -format end -scenes ff > $build/eco_hold_ff_end.rpt

if {$markers > 0} {
  error "ECO: $markers router markers remain after the last pass"
}
if {[llength $after] > 0} {
  error "ECO: [llength $after] violations remain, listed in eco_changes.rpt"
}
run_hook eco
