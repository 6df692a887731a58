source flow/common.tcl
set timing_corners {SS FF}
source flow/corners.tcl
source flow/metrics.tcl
load_corner_stage eco 1

# FILLERS
# Every gap in the rows is filled and the taps stay. Each threshold voltage
# needs fillers of its own flavour beside it. Decap went in before detailed
# routing, since decap added now may come too near the routed wires.
set filler_masters {}
foreach flavor {R L SL} {
  lappend filler_masters FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $filler_masters
global_connect
check_placement -verbose

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_area 0
foreach row [[block] getRows] {
  set box [$row getBBox]
  incr row_area [expr {[$box dx] * [$box dy]}]
}
set cell_area 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
}
if {$cell_area != $row_area} {
  error [format "FINISH: cells cover %.3f of %.3f um2 of rows" \
           [expr {$cell_area / double($dbu * $dbu)}] [expr {$row_area / double($dbu * $dbu)}]]
}

# FINAL VIEWS
# The database and the DEF are written ahead of extraction, which drops the
# router's patches. The chain listing goes with the netlist, and is written
# first, since the flush test takes a listing newer than its netlist for one
# that is being rebuilt.
file mkdir $build/final
write_db $build/final/$top.odb
write_def $build/final/$top.def
file copy -force $build/scan_chains_cts.txt $build/final/scan_chains.txt
set decap_masters {}
foreach inst [[block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DECAP* $name] && $name ni $decap_masters} { lappend decap_masters $name }
}
write_verilog -remove_cells [concat $tap_master $filler_masters $decap_masters] $build/final/$top.v

# REPORTS
# Spare cells are counted as placed in the final layout, flops apart.
set spare_cells 0
set spare_flops 0
foreach inst [[block] getInsts] {
  if {![string match $spare_prefix* [$inst getName]]} continue
  incr spare_cells
  if {[[$inst getMaster] isSequential]} { incr spare_flops }
}
stage_parasitics extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
stage_report final drc_violations [router_violations $build/eco_drc.rpt] \
  spare_cells $spare_cells spare_flops $spare_flops
report_checks -path_delay max -group_path_count 10 -format end > $build/final_setup_end.rpt
report_checks -path_delay min -group_path_count 10 -format end -scenes ff > $build/final_hold_ff_end.rpt
run_hook finish
