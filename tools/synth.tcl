set top        $::env(TOP)
set out_dir    $::env(SYNTH_DIR)
set rtl_files  [split [string trim [read [open $::env(RTL_LIST)]]] "\n"]
set lib_dir    $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(THREADS)

# LIBRARIES
# The first file fixes the units (ps, fF), so the macro views, which are in ns, come last.
foreach vt {R L SL} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  foreach family {AO_${vt}VT_SS_nldm_211120 INVBUF_${vt}VT_SS_nldm_220122 OA_${vt}VT_SS_nldm_211120 SIMPLE_${vt}VT_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $family].lib.gz
  }
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# Flops without a scan twin stay out, so every register can be swapped for an
# SDFH cell in the layout. Weak xp cells and latches are barred as in the platform.
set_dont_use {DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
foreach pattern $::env(SYNTH_DONT_USE) {
  set_dont_use $pattern
}

# REGISTERS
# Keep every register of the source under its own name and polarity, so the
# sign-off RTL check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$rtl_files
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates are instantiated in the source and stay as written.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICGx*"]

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/$top.v
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_checks -path_count 20 -format end > $out_dir/timing_end.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
write_cell_counts -netlist $out_dir/$top.v -top $top $out_dir/cell_counts.txt

# SUMMARY
set cells 0; set area 0.0; set flops 0; set slvt 0; set slvt_area 0.0
set macros 0; set macro_area 0.0
set counts [open $out_dir/cell_counts.txt]
while {[gets $counts line] >= 0} {
  if {[llength $line] != 3 || ![string is integer [lindex $line 0]]} continue
  lassign $line count cell_area master
  if {$master eq "cells"} continue
  if {[lsearch -exact $::env(MACROS) $master] >= 0} {
    incr macros $count
    set macro_area [expr {$macro_area + $cell_area}]
    continue
  }
  incr cells $count
  set area [expr {$area + $cell_area}]
  if {[regexp {^(DFF|SDF)} $master]} { incr flops $count }
  if {[string match *_SL $master]} {
    incr slvt $count
    set slvt_area [expr {$slvt_area + $cell_area}]
  }
}
close $counts
set summary [open $out_dir/summary.rpt w]
puts $summary [format "std_cells      %d" $cells]
puts $summary [format "std_cell_area  %.1f" $area]
puts $summary [format "flops          %d" $flops]
puts $summary [format "macros         %d" $macros]
puts $summary [format "macro_area     %.1f" $macro_area]
puts $summary [format "slvt_cells     %d" $slvt]
puts $summary [format "slvt_share     %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "slvt_area_share %.1f" [expr {100.0 * $slvt_area / $area}]]
close $summary
