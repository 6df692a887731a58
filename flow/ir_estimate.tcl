source flow/common.tcl
load_stage pdn
source flow/bumps.tcl

# M8 and M9 carry no resistance in the platform, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# A quick placement spreads the logic as the data flow will; it is not kept.
global_placement -skip_io -density $place_density
detailed_placement

# PLANNED POWER
set corner [sta::cmd_corner]
set logic_power 0.0
foreach inst [get_cells *] {
  if {[[sta::sta_to_db_inst $inst] getMaster] eq "NULL" || [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
  set power [lindex [sta::instance_power $inst $corner] 3]
  set logic_power [expr {$logic_power + $power}]
  set_pdnsim_inst_power -inst [get_full_name $inst] -power $power
}
set macros [concat [macros_of $sram_master] [macros_of $table_master]]
foreach inst $macros {
  set_pdnsim_inst_power -inst [plain_name $inst] -power $sram_power_w
}
set total_power [expr {$logic_power + [llength $macros] * $sram_power_w}]

set report [open $build/ir_estimate.rpt w]
puts $report [format "logic_power_mw   %.2f" [expr {1000 * $logic_power}]]
puts $report [format "macro_power_mw   %.2f" [expr {1000 * [llength $macros] * $sram_power_w}]]
puts $report [format "total_power_mw   %.2f" [expr {1000 * $total_power}]]
set worst 0.0
foreach net_name {VDD VSS} {
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply_voltage : 0.0}]
  analyze_power_grid -net $net_name -vsrc $build/bumps_$net_name.vsrc \
    -voltage_file $build/ir_$net_name.csv
  set drop 0.0
  set csv [open $build/ir_$net_name.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set here [expr {$net_name eq "VDD" ? $supply_voltage - $voltage : $voltage}]
    if {$here > $drop} { set drop $here }
  }
  close $csv
  set pct [expr {100.0 * $drop / $supply_voltage}]
  puts $report [format "drop_%s_mv      %.2f" $net_name [expr {1000 * $drop}]]
  puts $report [format "drop_%s_pct     %.2f" $net_name $pct]
  set worst [expr {max($worst, $pct)}]
}
close $report
if {$worst > $ir_limit_pct} {
  error "IR: planned drop $worst% is over the $ir_limit_pct% limit"
}
