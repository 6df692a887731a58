proc is_filler {master} {
  return [expr {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]}]
}

# SLACK BY CORNER
proc corner_slack {scene delay} {
  set worst ""
  foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  set total 0.0
  foreach end [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $end slack]}]
  }
  return [list $worst $total]
}

# CLOCK ARRIVAL
# Earliest and latest arrival at the clock pins of flops and macros, and the
# spread of the late arrival over the flops, per clock and over all scenes.
# clock_report.tcl gives them corner by corner.
proc clock_arrivals {} {
  set result {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set first ""
    set last ""
    set flop_late {}
    foreach pin [all_registers -clock $name -clock_pins] {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {$early eq "" || $late eq "" || $late eq "INF"} continue
      if {$first eq "" || $early < $first} { set first $early }
      if {$last eq "" || $late > $last} { set last $late }
      set master [[sta::sta_to_db_inst [get_property $pin instance]] getMaster]
      if {![$master isBlock]} { lappend flop_late $late }
    }
    set spread [expr {[llength $flop_late] ? [tcl::mathfunc::max {*}$flop_late] - [tcl::mathfunc::min {*}$flop_late] : 0}]
    dict set result $name [list $first $last $spread]
  }
  return $result
}

# STAGE REPORT
proc stage_report {stage args} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set hold_area 0.0
  set cells 0
  set slvt 0
  set hold_count 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[is_filler $master]} continue
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    # The repairs name every cell they add for hold holdN.
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  set core [[block] getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  set report [open $::build/$stage.rpt w]
  foreach scene [get_scenes] {
    set scene_name [get_name $scene]
    lassign [corner_slack $scene_name max] wns tns
    lassign [corner_slack $scene_name min] hold_wns hold_tns
    puts $report [format "%-22s %.1f" setup_wns_${scene_name}_ps $wns]
    puts $report [format "%-22s %.1f" setup_tns_${scene_name}_ps $tns]
    puts $report [format "%-22s %.1f" hold_wns_${scene_name}_ps $hold_wns]
    puts $report [format "%-22s %.1f" hold_tns_${scene_name}_ps $hold_tns]
  }
  puts $report [format "%-22s %d" std_cells $cells]
  puts $report [format "%-22s %.1f" cell_area_um2 $cell_area]
  puts $report [format "%-22s %.2f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $report [format "%-22s %d" hold_buffers $hold_count]
  puts $report [format "%-22s %.1f" hold_buffer_area_um2 $hold_area]
  puts $report [format "%-22s %.2f" hold_buffer_area_pct [expr {100.0 * $hold_area / $cell_area}]]
  puts $report [format "%-22s %.2f" slvt_share_pct [expr {100.0 * $slvt / $cells}]]
  dict for {clock span} [clock_arrivals] {
    lassign $span first last spread
    if {$first eq ""} continue
    puts $report [format "%-22s %.1f" clock_${clock}_first_ps $first]
    puts $report [format "%-22s %.1f" clock_${clock}_last_ps $last]
    puts $report [format "%-22s %.1f" clock_${clock}_flop_spread_ps $spread]
  }
  foreach {key value} $args {
    puts $report [format "%-22s %s" $key $value]
  }
  close $report
}

# CONGESTION
# Each overflowing gcell is one entry of the router's congestion report.
proc congested_gcells {report_file} {
  if {![file exists $report_file]} { return 0 }
  set count 0
  set report [open $report_file]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr count }
  }
  close $report
  return $count
}

# REPORT VALUES
proc report_value {stage key} {
  set report [open $::build/$stage.rpt]
  set found ""
  while {[gets $report line] >= 0} {
    if {[lindex $line 0] eq $key} { set found [lindex $line 1] }
  }
  close $report
  if {$found eq ""} { error "REPORT: no $key in $stage.rpt" }
  return $found
}

# Markers in a report of the detailed router.
proc router_violations {report_file} {
  if {![file exists $report_file]} { error "REPORT: no router report $report_file" }
  set count 0
  set report [open $report_file]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr count }
  }
  close $report
  return $count
}
