source flow/settings.tcl

set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)

# LIBRARIES
# The estimate loads its own views, because sign-off prices power at TT and
# a corner can't be added once the flow's SS views are read.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef
read_lef $platform/lef/$table_master.lef

define_corners tt ss
foreach corner {tt ss} {
  set kit [string toupper $corner]
  foreach vt {R L SL} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${kit}_nldm_220123.lib
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${kit}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${kit}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${kit}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${kit}_nldm_211120.lib.gz
  }
  read_liberty -corner $corner $platform/lib/NLDM/$sram_master.lib
  read_liberty -corner $corner $platform/lib/NLDM/$table_master.lib
}

read_db $build/pdn.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# M8 and M9 have no resistance in the platform, which stops the analysis.
# Take sign-off's value for both, which is above the extraction rules'.
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2

source flow/bumps.tcl

# THROWAWAY PLACEMENT
global_placement -skip_io -density $place_density
detailed_placement
estimate_parasitics -placement

# CELL POWER
set cells {}
set macros {}
foreach inst [get_cells *] {
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set registers {}
foreach inst [all_registers -cells] { dict set registers [get_full_name $inst] 1 }

# Pessimistic case: the tool's default activity, propagated. It runs each
# XOR tree of the CRC and ECC logic far above one toggle a cycle.
set pessimistic {}
set corner [sta::find_corner ss]
foreach inst $cells {
  lappend pessimistic [lindex [sta::instance_power $inst $corner] 3]
}

# Planned case: every data net toggles at data_activity, with no propagation,
# so that no net runs faster than its registers can change. Clock nets keep
# the clocks' own rate.
set drivers {}
foreach inst $cells {
  if {[string match ICG* [[[sta::sta_to_db_inst $inst] getMaster] getName]]} continue
  lappend drivers {*}[get_pins -of_objects $inst -filter "direction == output"]
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk reg_clk}} { lappend data_inputs $port }
}
set_power_activity -input_ports $data_inputs -activity $data_activity
set_power_activity -pins $drivers -activity $data_activity

# The tree is not built yet: each register is given its share of the clock
# net and the tree's buffers, clock_sink_ff switched every cycle.
set clock_hz [expr {1e12 / [get_property [get_clocks clk] period]}]
set sink_power [expr {$clock_sink_ff * 1e-15 * $supply_voltage * $supply_voltage * $clock_hz}]
set planned {}
set tree_power 0.0
set corner [sta::find_corner tt]
foreach inst $cells {
  set power [lindex [sta::instance_power $inst $corner] 3]
  if {[dict exists $registers [get_full_name $inst]]} {
    set power [expr {$power + $sink_power}]
    set tree_power [expr {$tree_power + $sink_power}]
  }
  lappend planned $power
}

# DROP
set report [open $build/ir_estimate.rpt w]
puts $report [format "%-36s %d" cells [llength $cells]]
puts $report [format "%-36s %d" registers [dict size $registers]]
puts $report [format "%-36s %.2f" clock_tree_allowance_mw [expr {1000 * $tree_power}]]
set worst 0.0
foreach case {planned pessimistic} voltage [list $supply_voltage $ss_voltage] {
  set logic_power 0.0
  foreach inst $cells power [set $case] {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power $power
    set logic_power [expr {$logic_power + $power}]
  }
  foreach inst $macros {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power $sram_power_w
  }
  set macro_power [expr {[llength $macros] * $sram_power_w}]
  puts $report [format "%-36s %.2f" ${case}_logic_power_mw [expr {1000 * $logic_power}]]
  puts $report [format "%-36s %.2f" ${case}_macro_power_mw [expr {1000 * $macro_power}]]
  puts $report [format "%-36s %.2f" ${case}_total_power_mw [expr {1000 * ($logic_power + $macro_power)}]]

  foreach net_name {VDD VSS} {
    set level [expr {$net_name eq "VDD" ? $voltage : 0.0}]
    set vsrc [open $build/bumps_${net_name}_$case.vsrc w]
    foreach point $bump_points($net_name) {
      lassign $point x y
      puts $vsrc [format "%.3f, %.3f, 1.6, %.3f" $x $y $level]
    }
    close $vsrc
    set_pdnsim_net_voltage -net $net_name -voltage $level
    analyze_power_grid -net $net_name -vsrc $build/bumps_${net_name}_$case.vsrc \
      -voltage_file $build/ir_${case}_$net_name.csv
    set drop 0.0
    set csv [open $build/ir_${case}_$net_name.csv]
    gets $csv
    while {[gets $csv line] >= 0} {
      set here [lindex [split $line ,] end]
      if {$net_name eq "VDD"} { set here [expr {$voltage - $here}] }
      set drop [expr {max($drop, $here)}]
    }
    close $csv
    set pct [expr {100.0 * $drop / $voltage}]
    puts $report [format "%-36s %.2f" ${case}_drop_${net_name}_mv [expr {1000 * $drop}]]
    puts $report [format "%-36s %.2f" ${case}_drop_${net_name}_pct $pct]
    if {$case eq "planned"} { set worst [expr {max($worst, $pct)}] }
  }
}
close $report

if {$worst > $ir_budget_pct} {
  error "IR: planned drop [format %.2f $worst]% is over the budget of $ir_budget_pct%"
}
