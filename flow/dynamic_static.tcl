source flow/settings.tcl

set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)
set inputs $::env(DYNAMIC_DIR)/inputs
set out_dir $::env(DYNAMIC_DIR)/estimate_solver
file mkdir $out_dir

proc fail {message} {
  error "DYNAMIC STATIC FAILED: $message"
}

proc csv_rows {path} {
  if {![file exists $path]} { fail "$path is missing" }
  set handle [open $path]
  set header [split [gets $handle] ,]
  set rows {}
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != [llength $header]} { fail "unparsed line in $path: $line" }
    set row {}
    foreach key $header value $fields { dict set row $key $value }
    lappend rows $row
  }
  close $handle
  return $rows
}

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef
read_lef $platform/lef/$table_master.lef
foreach vt {R L SL} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_TT_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_TT_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_TT_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_TT_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/$sram_master.lib
read_liberty $platform/lib/NLDM/$table_master.lib
read_db $::env(DYNAMIC_DB)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2

# INSTANCE POWER
# The same average current as the dynamic solve: leakage and the charge of
# every pulse over one period.
set period ""
set handle [open $::env(DYNAMIC_DIR)/inputs.rpt]
while {[gets $handle line] >= 0} {
  if {[lindex $line 0] eq "period_ps"} { set period [lindex $line 1] }
}
close $handle
if {![string is double -strict $period]} { fail "inputs.rpt gives no period" }
set charge {}
foreach row [csv_rows $inputs/pulses.csv] {
  set name [dict get $row name]
  if {![dict exists $charge $name]} { dict set charge $name 0.0 }
  dict set charge $name [expr {[dict get $charge $name] + [dict get $row charge_pc]}]
}
set total 0.0
set count 0
foreach row [csv_rows $inputs/loads.csv] {
  set name [dict get $row name]
  set current [dict get $row leakage_a]
  if {[dict exists $charge $name]} {
    set current [expr {$current + [dict get $charge $name] / $period}]
  }
  set power [expr {$current * $supply_voltage}]
  if {$power <= 0} continue
  set_pdnsim_inst_power -inst $name -power $power
  set total [expr {$total + $power}]
  incr count
}
if {$count == 0} { fail "no instance draws current" }

# SOLVE
set points {}
foreach row [csv_rows $inputs/pads.csv] {
  dict lappend points [dict get $row net] [list [dict get $row x] [dict get $row y]]
}
foreach net_name {VDD VSS} {
  if {![dict exists $points $net_name]} { fail "no pad point of $net_name" }
  set level [expr {$net_name eq "VDD" ? $supply_voltage : 0.0}]
  set vsrc [open $out_dir/$net_name.vsrc w]
  foreach point [dict get $points $net_name] {
    lassign $point x y
    puts $vsrc [format "%.3f, %.3f, 1.6, %.3f" $x $y $level]
  }
  close $vsrc
  set_pdnsim_net_voltage -net $net_name -voltage $level
  analyze_power_grid -net $net_name -vsrc $out_dir/$net_name.vsrc -voltage_file $out_dir/$net_name.voltage.csv
  if {![file exists $out_dir/$net_name.voltage.csv]} { fail "the $net_name solve wrote no voltages" }
}

set report [open $out_dir/solve.rpt w]
puts $report [format "%-24s %d" instances $count]
puts $report [format "%-24s %.2f" total_power_mw [expr {1000 * $total}]]
close $report
