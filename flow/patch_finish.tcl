source flow/common.tcl
set timing_corners {SS FF}
source flow/corners.tcl
source flow/metrics.tcl
load_corner_stage patch 1

# CELLS
# The patch may move, add or remove no cell, so the rows must still be full.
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
  error [format "PATCH FINISH: cells cover %.3f of %.3f um2 of rows" \
           [expr {$cell_area / double($dbu * $dbu)}] [expr {$row_area / double($dbu * $dbu)}]]
}

# FINAL VIEWS
# The chain listing is written ahead of the netlist, as in the full flow.
file mkdir $build/final
write_db $build/final/$top.odb
write_def $build/final/$top.def
file copy -force $build/patch/scan_chains.txt $build/final/scan_chains.txt
set removed [list $tap_master]
foreach inst [[block] getInsts] {
  set name [[$inst getMaster] getName]
  if {([string match DECAP* $name] || [string match FILLER* $name]) && $name ni $removed} { lappend removed $name }
}
write_verilog -remove_cells $removed $build/final/$top.v

# REPORTS
# A spare counts as used once one of its inputs leaves the cluster's tie.
set spare_cells 0
set spare_flops 0
set spare_used 0
set spare_flops_used 0
foreach inst [[block] getInsts] {
  if {![string match $spare_prefix* [$inst getName]]} continue
  if {[string match *_tie [$inst getName]]} { incr spare_cells; continue }
  incr spare_cells
  set flop [[$inst getMaster] isSequential]
  if {$flop} { incr spare_flops }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {![string match ${spare_prefix}*_tie_lo [[$iterm getNet] getName]]} {
      incr spare_used
      if {$flop} { incr spare_flops_used }
      break
    }
  }
}
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# PATCHED PATHS
# Every path through a cell that the patch touched must keep the flow's
# margins: setup at SS and hold at FF.
set list [open $build/patch/changed_cells.txt]
set patched {}
foreach name [split [string trim [read $list]] \n] {
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  if {$cell eq ""} { error "PATCH FINISH: no cell $name" }
  lappend patched $cell
}
close $list
set patched_pins [get_pins -of_objects $patched]
set patch_setup ""
foreach path [find_timing_paths -path_delay max -scenes ss -through $patched_pins -group_path_count 1] {
  set slack [get_property $path slack]
  if {$patch_setup eq "" || $slack < $patch_setup} { set patch_setup $slack }
}
set patch_hold ""
foreach path [find_timing_paths -path_delay min -scenes ff -through $patched_pins -group_path_count 1] {
  set slack [get_property $path slack]
  if {$patch_hold eq "" || $slack < $patch_hold} { set patch_hold $slack }
}
if {$patch_setup eq "" || $patch_hold eq ""} { error "PATCH FINISH: no timed path through the patched cells" }
report_checks -path_delay max -scenes ss -through $patched_pins -group_path_count 5 > $build/patch_setup_ss.rpt
report_checks -path_delay min -scenes ff -through $patched_pins -group_path_count 5 > $build/patch_hold_ff.rpt

stage_report final drc_violations [router_violations $build/patch/merged_drc.rpt] \
  spare_cells $spare_cells spare_flops $spare_flops spare_cells_used $spare_used \
  spare_flops_used $spare_flops_used patch_setup_ss_ps [format %.1f $patch_setup] \
  patch_hold_ff_ps [format %.1f $patch_hold]
if {$patch_setup < $setup_margin || $patch_hold < $hold_margin} {
  error [format "PATCH FINISH: patched paths at %.1f ps setup and %.1f ps hold, under the margins of %.0f and %.0f ps" \
           $patch_setup $patch_hold $setup_margin $hold_margin]
}
report_checks -path_delay max -group_path_count 10 -format end > $build/final_setup_end.rpt
report_checks -path_delay min -group_path_count 10 -format end -scenes ff > $build/final_hold_ff_end.rpt
