source flow/common.tcl
set timing_corners {SS FF}
source flow/corners.tcl
source flow/metrics.tcl
load_corner_stage cts 1

layer_adjustments

# GLOBAL ROUTE
# The router writes the congestion report only when gcells overflow. Given
# a count of rounds, it does not end early: on one RTL it stopped after six
# rounds with two tracks still over, one fewer each round.
file delete $build/global_route_congestion.rpt
global_route -verbose -allow_congestion -congestion_iterations 100 \
  -congestion_report_file $build/global_route_congestion.rpt

# REPAIR ON ROUTES
stage_parasitics estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
file delete $build/global_route_congestion.rpt
global_route -end_incremental -congestion_report_file $build/global_route_congestion.rpt
check_placement -verbose

# REPORTS
stage_parasitics estimate_parasitics -global_routing
stage_report global_route overflow_gcells [congested_gcells $build/global_route_congestion.rpt]
report_checks -path_delay max -group_path_count 10 -format end > $build/global_route_setup_end.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $build/global_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -scenes ff > $build/global_route_hold_ff.rpt

run_hook global_route
write_stage global_route
