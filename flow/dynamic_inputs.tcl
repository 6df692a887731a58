source flow/common.tcl
set timing_corners {TT}
source flow/corners.tcl

set out_dir $::env(DYNAMIC_DIR)/inputs
set layout $::env(DYNAMIC_DB)
set sources_file $::env(POWER_SOURCES)
set limits_file $::env(LIMITS_FILE)
file mkdir $out_dir

proc fail {message} {
  error "DYNAMIC INPUTS FAILED: $message"
}

# LAYOUT AND TIMING AT TT
set ::clock_tree_built 1
read_db $layout
read_flow_constraints
define_corner_scenes
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_flow_constraints

# The charge is drawn at nominal TT times, so the derates of the timing
# checks are taken off.
unset_timing_derate
set scene [sta::find_scene tt]
set period [get_property [get_clocks clk] period]
set clock_hz [expr {1e12 / $period}]

# LAYERS
# M8 and M9 carry no resistance in the platform. They take 0.40 ohm a
# square, as M7 and as the estimate's solver. With the Liberty units read,
# the database gives ohm a square and ohm a cut. M1 and V1 are held to the
# platform's 1.27 ohm and 17.2 ohm, since another unit would scale the drop.
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set handle [open $out_dir/layers.csv w]
puts $handle "layer,kind,resistance"
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  set ohms [$layer getResistance]
  if {$ohms <= 0} continue
  switch [$layer getType] {
    ROUTING { if {[string match M* $name]} { puts $handle [format "%s,routing,%.6g" $name $ohms] } }
    CUT { if {[string match V* $name]} { puts $handle [format "%s,cut,%.6g" $name $ohms] } }
  }
  if {($name eq "M1" && abs($ohms - 1.2675) > 0.01) || ($name eq "V1" && abs($ohms - 17.2) > 0.1)} {
    fail "$name reads $ohms ohm, not the platform's value"
  }
}
close $handle

# DEFAULT CUTS
# The platform's resistance of a cut layer is that of one cut of its default
# via. A via is counted in such cuts by its cut area, since the grid's M5 to
# M6 vias are bars of nine default cuts each.
set default_cut {}
foreach via [[ord::get_db_tech] getVias] {
  if {![$via isDefault]} continue
  foreach shape [$via getBoxes] {
    set layer [$shape getTechLayer]
    if {[$layer getType] ne "CUT"} continue
    dict set default_cut [$layer getName] [expr {[$shape getDX] * [$shape getDY]}]
  }
}

# SUPPLY SHAPES
proc um {value} { return [format %.4f [expr {$value / double($::dbu)}]] }

set wires [open $out_dir/wires.csv w]
set vias [open $out_dir/vias.csv w]
puts $wires "net,layer,x0,y0,x1,y1"
puts $vias "net,cut,bottom,top,x0,y0,x1,y1,cuts"
foreach net_name {VDD VSS} {
  set net [[block] findNet $net_name]
  if {$net eq "NULL"} { fail "no net $net_name" }
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $wires "$net_name,[[$box getTechLayer] getName],[um [$box xMin]],[um [$box yMin]],[um [$box xMax]],[um [$box yMax]]"
        incr count
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      set cut ""
      set cuts 0
      set cut_area 0
      set cut_box {}
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] ne "CUT"} continue
        set cut [$layer getName]
        incr cuts
        incr cut_area [expr {[$shape getDX] * [$shape getDY]}]
        set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {$cut_box eq ""} {
          set cut_box $corners
        } else {
          lassign $cut_box x0 y0 x1 y1
          lassign $corners a0 b0 a1 b1
          set cut_box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
        }
      }
      if {$cuts == 0} { fail "via [$via getName] of $net_name has no cut" }
      if {![dict exists $default_cut $cut]} { fail "$cut has no default via to size its cuts" }
      set cuts [format %.3f [expr {double($cut_area) / [dict get $default_cut $cut]}]]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lassign $cut_box x0 y0 x1 y1
      puts $vias "$net_name,$cut,[[$via getBottomLayer] getName],[[$via getTopLayer] getName],[um [expr {$x + $x0}]],[um [expr {$y + $y0}]],[um [expr {$x + $x1}]],[um [expr {$y + $y1}]],$cuts"
      incr count
    }
  }
  if {$count == 0} { fail "$net_name has no supply shapes" }
}
close $wires
close $vias

# PADS
# The chip's pads as sign-off takes them: points on the M9 straps under
# each pad, held at the ideal supply.
set handle [open $sources_file]
set pads [open $out_dir/pads.csv w]
puts $pads "net,layer,x,y"
set net_name ""
set pad_count 0
while {[gets $handle line] >= 0} {
  if {[regexp {^sources\.(\w+)\s*=} $line -> net_name]} continue
  if {[regexp {^\s*\["(\w+)",\s*([0-9.]+),\s*([0-9.]+)\]} $line -> layer x y]} {
    if {$net_name eq ""} { fail "point ahead of its net in $sources_file: $line" }
    puts $pads "$net_name,$layer,$x,$y"
    incr pad_count
  }
}
close $handle
close $pads
if {$pad_count == 0} { fail "$sources_file holds no supply point" }

# ACTIVITY
# As the drop estimate: every data net toggles data_activity a cycle, clock
# nets at their clocks' rate.
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk reg_clk}} { lappend data_inputs $port }
}
set_power_activity -input_ports $data_inputs -activity $data_activity
set clock_pins {}
set data_pins {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if {[lindex [get_property $pin activity] 2] eq "clock"} {
    dict set clock_pins [get_full_name $pin] $pin
  } else {
    lappend data_pins $pin
  }
}

# A register's power at no data activity is what its clock pin draws.
set_power_activity -input_ports $data_inputs -activity 0
set_power_activity -pins $data_pins -activity 0
set clock_share {}
foreach inst [all_registers -cells] {
  set name [get_full_name $inst]
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
  set power [sta::instance_power $inst $scene]
  set whole [lindex $power 3]
  if {$whole > 0} { dict set clock_share $name [expr {([lindex $power 0] + [lindex $power 1]) / $whole}] }
}
set_power_activity -input_ports $data_inputs -activity $data_activity
set_power_activity -pins $data_pins -activity $data_activity

# MACRO ADDER
set macro_adder {}
set handle [open $limits_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)} $line -> master value]} {
    dict set macro_adder $master [expr {$value / 1000.0}]
  }
}
close $handle

# INSTANCE GROUPS
# Clocked cells are the registers, the clock gates and every cell that
# drives a clock net. They are scaled together to the sequential and clock
# tree power of the workload, the rest to its combinational power, as in
# the drop estimate.
set registers {}
foreach inst [all_registers -cells] { dict set registers [get_full_name $inst] 1 }
set instances {}
set clocked_power 0.0
set logic_power 0.0
foreach db_inst [[block] getInsts] {
  set master [$db_inst getMaster]
  set master_name [$master getName]
  if {[string match FILLER* $master_name] || [string match TAPCELL* $master_name]} continue
  set name [plain_name $db_inst]
  if {[string match DECAP* $master_name]} {
    lappend instances [list $name $master_name decap {} 0.0]
    continue
  }
  set inst [get_cells $name]
  set power [sta::instance_power $inst $scene]
  if {[$master isBlock]} {
    if {![dict exists $macro_adder $master_name]} { fail "$limits_file has no macro_mw for $master_name" }
    lappend instances [list $name $master_name macro {} $power]
    continue
  }
  set group logic
  if {[dict exists $registers $name] || [string match ICG* $master_name]} { set group clocked }
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[dict exists $clock_pins [get_full_name $pin]]} { set group clocked }
  }
  if {$group eq "clocked"} {
    set clocked_power [expr {$clocked_power + [lindex $power 3]}]
  } else {
    set logic_power [expr {$logic_power + [lindex $power 3]}]
  }
  lappend instances [list $name $master_name cell $group $power]
}
if {$clocked_power <= 0 || $logic_power <= 0} { fail "no clocked or no logic power" }

# WORKLOAD SCALING
set workload_period_ps  1111.0
set workload_clocked_mw 20.02
set workload_logic_mw   5.11
set clock_ratio [expr {$workload_period_ps / $period}]
set scale(clocked) [expr {$clock_ratio * $workload_clocked_mw / (1000 * $clocked_power)}]
set scale(logic)   [expr {$clock_ratio * $workload_logic_mw / (1000 * $logic_power)}]

# CHARGE AND ITS TIME
# A cell's charge is drawn in a triangle that peaks at its output's latest
# arrival at TT and ends one output transition later. It starts at the
# clock pin's arrival for a register and one transition earlier for other
# cells. Registers draw all of it on the rising edge, cells that drive a
# clock net half on each edge. Cells with no timed output draw theirs
# evenly over the cycle.
proc arrival {pin edge} {
  set value [get_property $pin arrival_max_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} { return "" }
  return $value
}

# The clock pin of a register or a macro, by the kit's pin names. Behind a
# clock gate its activity is no longer a clock's, so that cannot tell it.
proc clock_pin_of {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[regexp {/(CLK|clk|rclk)$} [get_full_name $pin]]} { return $pin }
  }
  return ""
}

proc slew {pin edge} {
  set value [get_property $pin slew_max_$edge]
  if {![string is double -strict $value]} { return 0.0 }
  return $value
}

# A pulse is written with its start folded into the first period, since the
# waveform repeats every cycle.
proc put_pulse {name charge start peak end} {
  set shift [expr {floor($start / $::period) * $::period}]
  puts $::pulses [format "%s,%.6g,%.2f,%.2f,%.2f" $name $charge \
                    [expr {$start - $shift}] [expr {$peak - $shift}] [expr {$end - $shift}]]
}

set loads [open $out_dir/loads.csv w]
set pulses [open $out_dir/pulses.csv w]
puts $loads "name,master,kind,x0,y0,x1,y1,leakage_a,cap_ff"
puts $pulses "name,charge_pc,start_ps,peak_ps,end_ps"
set total_power 0.0
set macro_power 0.0
set decap_ff 0.0
set quiet_ff 0.0
set macro_cap_ff 0.0
set untimed 0
set edge_charge 0.0
set macro_edge_charge 0.0
set volts $supply_voltage
foreach entry $instances {
  lassign $entry name master_name kind group power
  set db_inst [[block] findInst $name]
  set box [$db_inst getBBox]
  set place "[um [$box xMin]],[um [$box yMin]],[um [$box xMax]],[um [$box yMax]]"

  if {$kind eq "decap"} {
    if {![regexp {DECAPx(\d+)} $master_name -> units]} { fail "decap master $master_name has no size" }
    set cap [expr {$units * $decap_unit_ff}]
    set decap_ff [expr {$decap_ff + $cap}]
    puts $loads "$name,$master_name,decap,$place,0,$cap"
    continue
  }

  lassign $power internal switching leakage total
  set inst [get_cells $name]

  if {$kind eq "macro"} {
    # The view's clock energy is drawn half on each clock edge, and the
    # locked adder on the rising edge with it, each over the access time
    # from the clock pin's arrival.
    set adder [dict get $macro_adder $master_name]
    set view [expr {$internal + $switching}]
    set macro_power [expr {$macro_power + $view + $adder + $leakage}]
    set total_power [expr {$total_power + $view + $adder + $leakage}]
    set clock_pin [clock_pin_of $inst]
    if {$clock_pin eq ""} { fail "$name has no clock pin" }
    set rise [arrival $clock_pin rise]
    set fall [arrival $clock_pin fall]
    set data_pin [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
    set access [expr {[arrival $data_pin rise] - $rise}]
    if {$rise eq "" || $fall eq "" || $access <= 0} { fail "$name has no clock or access time at TT" }
    set cap [expr {$macro_bits * $macro_bit_ff}]
    set macro_cap_ff [expr {$macro_cap_ff + $cap}]
    puts $loads "$name,$master_name,macro,$place,[expr {$leakage / $volts}],$cap"
    set view_charge [expr {1e12 * $view / ($volts * $clock_hz) / 2}]
    set adder_charge [expr {1e12 * $adder / ($volts * $clock_hz)}]
    put_pulse $name [expr {$view_charge + $adder_charge}] $rise [expr {$rise + $access / 2}] [expr {$rise + $access}]
    put_pulse $name $view_charge $fall [expr {$fall + $access / 2}] [expr {$fall + $access}]
    set macro_edge_charge [expr {$macro_edge_charge + $view_charge + $adder_charge}]
    continue
  }

  set factor $scale($group)
  set dynamic [expr {($internal + $switching) * $factor}]
  set leakage [expr {$leakage * $factor}]
  set total_power [expr {$total_power + $dynamic + $leakage}]
  set charge [expr {1e12 * $dynamic / ($volts * $clock_hz)}]

  # A net that holds its level, three quarters of the time, decouples the
  # rails through its driver with about half of its capacitance: the part
  # to the rail that it does not sit at.
  set cap 0.0
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  set drives_clock 0
  foreach pin $outputs {
    if {[dict exists $clock_pins [get_full_name $pin]]} {
      set drives_clock 1
      continue
    }
    set net [get_nets -of_objects $pin]
    if {$net ne "" && $net ne "NULL"} { set cap [expr {$cap + 0.5 * (1.0 - $data_activity) * [get_property $net capacitance]}] }
  }
  set quiet_ff [expr {$quiet_ff + $cap}]
  puts $loads "$name,$master_name,cell,$place,[expr {$leakage / $volts}],$cap"
  if {$charge <= 0} continue

  set peak ""
  set edge_slew 0.0
  foreach pin $outputs {
    foreach edge {rise fall} {
      set value [arrival $pin $edge]
      if {$value ne "" && ($peak eq "" || $value > $peak)} {
        set peak $value
        set edge_slew [slew $pin $edge]
      }
    }
  }
  set edge_slew [expr {max($edge_slew, 2.0)}]
  if {$peak eq ""} {
    incr untimed
    put_pulse $name $charge 0 [expr {$period / 2}] $period
    continue
  }
  set start [expr {$peak - $edge_slew}]
  set end [expr {$peak + $edge_slew}]

  # A register draws its clock pin's share on both clock edges, one clock
  # transition either side of the pin's arrival, and the rest at its output.
  if {[dict exists $clock_share $name]} {
    set clock_pin [clock_pin_of $inst]
    set clock_rise [arrival $clock_pin rise]
    set clock_fall [arrival $clock_pin fall]
    if {$clock_pin eq "" || $clock_rise eq "" || $clock_fall eq ""} { fail "register $name has no clock arrival at TT" }
    set clock_charge [expr {$charge * min(1.0, [dict get $clock_share $name]) / 2}]
    set clock_slew [expr {max([slew $clock_pin rise], 2.0)}]
    foreach edge [list $clock_rise $clock_fall] {
      put_pulse $name $clock_charge [expr {$edge - $clock_slew}] $edge [expr {$edge + $clock_slew}]
    }
    set edge_charge [expr {$edge_charge + $clock_charge}]
    put_pulse $name [expr {$charge - 2 * $clock_charge}] $start $peak $end
    set edge_charge [expr {$edge_charge + $charge - 2 * $clock_charge}]
    continue
  }
  if {$drives_clock} {
    set half [expr {$period / 2}]
    put_pulse $name [expr {$charge / 2}] $start $peak $end
    put_pulse $name [expr {$charge / 2}] [expr {$start + $half}] [expr {$peak + $half}] [expr {$end + $half}]
    set edge_charge [expr {$edge_charge + $charge / 2}]
  } else {
    put_pulse $name $charge $start $peak $end
  }
}
close $loads
close $pulses

# CLOCK NET CURRENT
# Each clock net charges and discharges once a cycle through its driver:
# the rectified average is 2 C V f. A triangle of one driver transition per
# edge gives the peak 2 C V / t and the rms C V sqrt(8 / (3 t T)). A
# charge in fC over a time in ps is a current in mA.
set handle [open $::env(DYNAMIC_DIR)/clock_nets.csv w]
puts $handle "net,driver,cap_ff,transition_ps,average_ma,rms_ma,peak_ma"
set clock_total_ma 0.0
set clock_worst_net ""
set clock_worst_avg 0.0
set clock_worst_rms 0.0
set clock_worst_peak 0.0
dict for {pin_name pin} $clock_pins {
  set net [get_nets -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} continue
  set cap [get_property $net capacitance]
  set transition [expr {max([slew $pin rise], [slew $pin fall], 2.0)}]
  set charge_fc [expr {$cap * $volts}]
  set average [expr {2 * $charge_fc / $period}]
  set rms [expr {$charge_fc * sqrt(8.0 / (3.0 * $transition * $period))}]
  set peak [expr {2 * $charge_fc / $transition}]
  puts $handle [format "%s,%s,%.3f,%.1f,%.4f,%.4f,%.4f" [get_full_name $net] $pin_name $cap $transition $average $rms $peak]
  set clock_total_ma [expr {$clock_total_ma + $average}]
  if {$average > $clock_worst_avg} {
    set clock_worst_net [get_full_name $net]
    set clock_worst_avg $average
    set clock_worst_rms $rms
    set clock_worst_peak $peak
  }
}
close $handle

set report [open $::env(DYNAMIC_DIR)/inputs.rpt w]
puts $report [format "%-28s %s" layout $layout]
puts $report [format "%-28s %.1f" period_ps $period]
puts $report [format "%-28s %.2f" total_power_mw [expr {1000 * $total_power}]]
puts $report [format "%-28s %.2f" macro_power_mw [expr {1000 * $macro_power}]]
puts $report [format "%-28s %.2f" cell_power_mw [expr {1000 * ($total_power - $macro_power)}]]
puts $report [format "%-28s %.1f" decap_pf [expr {$decap_ff / 1000}]]
puts $report [format "%-28s %.1f" quiet_load_pf [expr {$quiet_ff / 1000}]]
puts $report [format "%-28s %.1f" macro_decoupling_pf [expr {$macro_cap_ff / 1000}]]
puts $report [format "%-28s %d" untimed_cells $untimed]
# Lumped cross-check: the charge drawn on the rising edge against all the
# capacitance between the rails, with nothing from the grid or the pads.
set all_pf [expr {($decap_ff + $quiet_ff + $macro_cap_ff) / 1000}]
puts $report [format "%-28s %.1f" edge_charge_cells_pc $edge_charge]
puts $report [format "%-28s %.1f" edge_charge_macros_pc $macro_edge_charge]
puts $report [format "%-28s %.0f" lumped_droop_cells_mv [expr {1000 * $edge_charge / $all_pf}]]
puts $report [format "%-28s %.0f" lumped_droop_all_mv [expr {1000 * ($edge_charge + $macro_edge_charge) / $all_pf}]]
puts $report [format "%-28s %.2f" clock_current_total_ma $clock_total_ma]
puts $report [format "%-28s %s" clock_current_worst_net $clock_worst_net]
puts $report [format "%-28s %.3f" clock_current_worst_avg_ma $clock_worst_avg]
puts $report [format "%-28s %.3f" clock_current_worst_rms_ma $clock_worst_rms]
puts $report [format "%-28s %.3f" clock_current_worst_peak_ma $clock_worst_peak]
puts $report [format "%-28s %s" commit $::env(COMMIT)]
puts $report [format "%-28s %d" pads $pad_count]
close $report
puts [exec cat $::env(DYNAMIC_DIR)/inputs.rpt]
