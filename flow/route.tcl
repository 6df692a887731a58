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

# DETAILED ROUTE
detailed_route -output_drc $build/route_drc.rpt -verbose 1

# REPAIR ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
run_hook route_repair

# The repair ends on an extraction, which drops the router's patches, and
# may leave a few markers. A last pass of the router starts from the wires
# that stand. Where markers stay (M4 pins of the tables lie 0.024 um from
# their supply straps), it draws again with other seeds. The stage is
# written before the next extraction.
set seed 0
while 1 {
  detailed_route -output_drc $build/route_drc.rpt -or_seed $seed -verbose 1
  set violations [router_violations $build/route_drc.rpt]
  if {$violations == 0 || [incr seed] > 3} break
}
write_stage route

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
stage_report route drc_violations $violations
report_checks -path_delay max -group_path_count 10 -format end > $build/route_setup_end.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $build/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -scenes ff > $build/route_hold_ff.rpt

run_hook route
