source flow/common.tcl
set timing_corners {SS FF}
source flow/corners.tcl

set stage $::env(CLASS_STAGE)
set label [file tail $stage]
load_corner_stage $stage 1
if {$stage ne "place"} {
  stage_parasitics extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  stage_parasitics estimate_parasitics -placement
}

# ENDPOINT GROUPS
set macros {}
set flops {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [plain_name $inst]
  }
}
set macros [get_cells $macros]
foreach cell [all_registers -cells] {
  if {[lsearch -exact $macros $cell] < 0} { lappend flops $cell }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk reg_clk}} { lappend inputs $port }
}
set classes [list \
  input_to_register  [list $inputs $flops] \
  register_to_output [list $flops [all_outputs]] \
  sram_to_register   [list $macros $flops] \
  register_to_sram   [list $flops $macros] \
  register_to_register [list $flops $flops]]

# WORST PATH BY CLASS, CLOCK AND CORNER
set table [open $build/path_classes_$label.rpt w]
set excerpts [open $build/path_classes_${label}_paths.rpt w]
puts $table [format "%-22s %-8s %-6s %-5s %9s  %s" class clock corner check slack_ps endpoint]
foreach {class ends} $classes {
  lassign $ends from to
  foreach {scene delay check} {ss max setup ff min hold} {
    set seen {}
    foreach end [find_timing_paths -path_delay $delay -scenes $scene -from $from -to $to \
                   -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
      set clock [get_property $end endpoint_clock]
      if {$clock eq ""} continue
      set clock [get_name $clock]
      if {[dict exists $seen $clock]} continue
      dict set seen $clock 1
      set slack [get_property $end slack]
      set endpoint [get_full_name [get_property $end endpoint]]
      puts $table [format "%-22s %-8s %-6s %-5s %9.1f  %s" $class $clock [string toupper $scene] $check $slack $endpoint]
      puts $excerpts "== $class $clock [string toupper $scene] $check"
      sta::redirect_string_begin
      sta::report_path_end $end
      puts $excerpts [sta::redirect_string_end]
    }
    if {![dict size $seen]} {
      puts $table [format "%-22s %-8s %-6s %-5s %9s" $class - [string toupper $scene] $check "no path"]
    }
  }
}
close $table
close $excerpts
puts [exec cat $build/path_classes_$label.rpt]
