source flow/common.tcl
set timing_corners {SS FF}
source flow/corners.tcl
source flow/metrics.tcl

# ENTRY
# Detailed routing starts only from a global route without overflow and with
# setup nearly met.
set route_entry_slack -20.0
if {[report_value global_route overflow_gcells] > 0} {
  error "ROUTE: the global route overflows"
}
if {[report_value global_route setup_wns_ss_ps] < $route_entry_slack} {
  error "ROUTE: setup at global route misses by more than [expr {-$route_entry_slack}] ps"
}
load_corner_stage global_route 1

# DECAP
# Decap goes in ahead of detailed routing. Added after it, as fill, its M1
# comes too near the routed wires.
source flow/decap.tcl

# PIN ACCESS
# The table and SRAM pins sit on M4 at the west edge of each master, 0.024 um
# from its own M4 supply strips. A via dropped on such a pin widens the M4
# into a strip, so vias on V3 and V4 keep clear of every pin column and the
# pins are entered on M4.
set pin_via_clearance 0.2
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clearance [expr {round($pin_via_clearance * $dbu)}]
set column_obstructions 0
foreach inst [concat [macros_of $sram_master] [macros_of $table_master]] {
  set outline [$inst getBBox]
  set low ""
  set high ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {$low eq "" || [$pin yMin] < $low} { set low [$pin yMin] }
    if {$high eq "" || [$pin yMax] > $high} { set high [$pin yMax] }
    set left [expr {[$pin xMin] == [$outline xMin]}]
  }
  if {$left} {
    set x0 [expr {[$outline xMin] - $clearance}]
    set x1 [expr {[$outline xMin] + $clearance / 4}]
  } else {
    set x0 [expr {[$outline xMax] - $clearance / 4}]
    set x1 [expr {[$outline xMax] + $clearance}]
  }
  foreach layer {V3 V4} {
    odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer $layer] \
      $x0 [expr {$low - $clearance}] $x1 [expr {$high + $clearance}]
    incr column_obstructions
  }
}
puts "ROUTE: $column_obstructions via obstructions at macro pin columns"

# DETAILED ROUTE
# One pass. Markers left here are counted in the report, and the pass of
# the ECO stage must clear them.
detailed_route -output_drc $build/route_drc.rpt -verbose 1
set violations [router_violations $build/route_drc.rpt]
write_stage route

# REPORTS
stage_parasitics extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
stage_report route drc_violations $violations
report_checks -path_delay max -group_path_count 10 -format end > $build/route_setup_end.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $build/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -scenes ff > $build/route_hold_ff.rpt

run_hook route
