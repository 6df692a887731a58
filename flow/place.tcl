source flow/common.tcl
load_stage pdn
source flow/scan.tcl

# SCAN SWAP
swap_scan_flops

# FIRST PLACEMENT
# Wire length only, to give the chains their order.
global_placement -skip_io -density $place_density
stitch_scan_chains $scan_chains_clk

# TIMING-DRIVEN PLACEMENT
global_placement -skip_io -timing_driven -density $place_density
source flow/spares.tcl
estimate_parasitics -placement
repair_design
run_hook place_repair
detailed_placement

# SETUP REPAIR
# Clocks are still ideal, so hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [[block] getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set report [open $build/place.rpt w]
puts $report [format "wns_ps             %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "tns_ps             %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold_wns_ps        %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report [format "cell_area_um2      %.1f" $cell_area]
puts $report [format "utilization_pct    %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report
report_checks -path_delay max -group_path_count 10 -format end > $build/place_setup_end.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $build/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/place_hold.rpt

run_hook place
write_stage place
