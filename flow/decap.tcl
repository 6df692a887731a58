if {[info exists ::env(DECAP_SETTINGS)]} { source $::env(DECAP_SETTINGS) }

proc decap_fail {message} {
  error "DECAP FAILED: $message"
}

# ROWS
set rows [[block] getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set rows_at {}
set index 0
foreach row $rows {
  set box [$row getBBox]
  set row_x($index) [$box xMin]
  set row_y($index) [$box yMin]
  set row_orient($index) [$row getOrient]
  set row_sites($index) [$row getSiteCount]
  set used($index) {}
  dict lappend rows_at [$box yMin] $index
  incr index
}
set row_levels [lsort -integer [dict keys $rows_at]]

# DECAP CELLS
# The kit's Liberty has no decap cells. Each x1 unit of a decap holds the
# three-fin NMOS and PMOS of an INVx1 (kit SPICE netlist), so it is given
# INVx1's input capacitance at TT, 0.62 fF in RVT and up to 0.67 fF in the
# other flavours.
set decap_sizes {DECAPx10 6.20 DECAPx6 3.72 DECAPx4 2.48 DECAPx2 1.24 DECAPx1 0.62}
foreach {size cap} $decap_sizes {
  set master [[ord::get_db] findMaster ${size}_ASAP7_75t_R]
  if {$master eq "NULL"} { decap_fail "no master ${size}_ASAP7_75t_R" }
  set size_sites($size) [expr {[$master getWidth] / $site_width}]
  set size_cap($size) $cap
}

# FREE SITES
# Runs of free sites in each row, as {first end} with the end excluded.
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {![dict exists $rows_at $y]} continue
    foreach index [dict get $rows_at $y] {
      set first [expr {([$box xMin] - $row_x($index)) / $site_width}]
      set end [expr {([$box xMax] - $row_x($index) + $site_width - 1) / $site_width}]
      if {$end <= 0 || $first >= $row_sites($index)} continue
      lappend used($index) [list $first $end]
    }
  }
}
foreach index [array names used] {
  set runs {}
  set next 0
  foreach span [lsort -integer -index 0 $used($index)] {
    lassign $span first end
    if {$first > $next} { lappend runs [list $next $first] }
    set next [expr {max($next, $end)}]
  }
  if {$next < $row_sites($index)} { lappend runs [list $next $row_sites($index)] }
  set free_runs($index) $runs
}

# FILL NEAR A SHAPE
# Fills the free sites within reach (um) of a box with decap, nearest runs
# first, until quota (fF) is reached. Returns the capacitance placed.
set decap_count 0
proc fill_near {box reach quota group} {
  global rows_at row_levels row_x row_y row_orient free_runs site_width row_height
  global size_sites size_cap decap_sizes decap_count
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set margin [expr {round($reach * $dbu)}]
  lassign $box x0 y0 x1 y1

  set candidates {}
  foreach y $row_levels {
    if {$y + $row_height <= $y0 - $margin} continue
    if {$y >= $y1 + $margin} break
    set dy [expr {max(0, $y0 - ($y + $row_height), $y - $y1)}]
    foreach index [dict get $rows_at $y] {
      set low [expr {($x0 - $margin - $row_x($index) + $site_width - 1) / $site_width}]
      set high [expr {($x1 + $margin - $row_x($index)) / $site_width}]
      foreach run $free_runs($index) {
        set first [expr {max([lindex $run 0], $low)}]
        set end [expr {min([lindex $run 1], $high)}]
        if {$end - $first < $size_sites(DECAPx1)} continue
        set left [expr {$row_x($index) + $first * $site_width}]
        set right [expr {$row_x($index) + $end * $site_width}]
        set dx [expr {max(0, $x0 - $right, $left - $x1)}]
        lappend candidates [list [expr {$dx + $dy}] $index $run $first $end [expr {$right <= $x0}]]
      }
    }
  }

  set placed 0.0
  foreach candidate [lsort -integer -index 0 $candidates] {
    if {$placed >= $quota} break
    lassign $candidate distance index run first end from_right
    set low $first
    set high $end
    while {$placed < $quota} {
      set chosen ""
      foreach {size cap} $decap_sizes {
        if {$size_sites($size) <= $high - $low} {
          set chosen $size
          break
        }
      }
      if {$chosen eq ""} break
      if {$from_right} {
        set high [expr {$high - $size_sites($chosen)}]
        set site $high
      } else {
        set site $low
        set low [expr {$low + $size_sites($chosen)}]
      }
      set inst [odb::dbInst_create [block] [[ord::get_db] findMaster ${chosen}_ASAP7_75t_R] decap_${group}_$decap_count]
      incr decap_count
      $inst setOrient $row_orient($index)
      $inst setLocation [expr {$row_x($index) + $site * $site_width}] $row_y($index)
      $inst setPlacementStatus FIRM
      set placed [expr {$placed + $size_cap($chosen)}]
    }

    # The sites taken lie between first and end, at the side nearest the box.
    if {$from_right} {
      set taken [list $high $end]
    } else {
      set taken [list $first $low]
    }
    set pieces {}
    if {[lindex $taken 0] > [lindex $run 0]} { lappend pieces [list [lindex $run 0] [lindex $taken 0]] }
    if {[lindex $taken 1] < [lindex $run 1]} { lappend pieces [list [lindex $taken 1] [lindex $run 1]] }
    set position [lsearch -exact $free_runs($index) $run]
    set free_runs($index) [lreplace $free_runs($index) $position $position {*}$pieces]
  }
  return $placed
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# TABLES
set tables [macros_of $table_master]
if {[llength $tables] == 0} { decap_fail "no $table_master in the design" }
set table_ff 0.0
foreach table $tables {
  set table_ff [expr {$table_ff + [fill_near [box_of $table] $decap_reach [expr {1000 * $decap_table_pf}] table]}]
}

# MACRO CLOCK BUFFERS
set clock_buffers {}
foreach pin [all_registers -clock_pins] {
  set macro [sta::sta_to_db_inst [get_property $pin instance]]
  if {![[$macro getMaster] isBlock]} continue
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set clock_buffers [get_full_name [get_property $driver instance]] [sta::sta_to_db_inst [get_property $driver instance]]
  }
}
if {[dict size $clock_buffers] == 0} { decap_fail "no buffer drives a macro clock pin" }
set clock_buffer_ff 0.0
dict for {name buffer} $clock_buffers {
  set clock_buffer_ff [expr {$clock_buffer_ff + [fill_near [box_of $buffer] $decap_reach [expr {1000 * $decap_clock_buffer_pf}] clock_buffer]}]
}

# PORT REGISTERS
# Registers that a PHY or media input reaches, or that reach such an output.
set port_registers {}
set port_inputs [get_ports -filter "direction == input" {phy_* media_*}]
set port_outputs [get_ports -filter "direction == output" {phy_* media_*}]
foreach end [find_timing_paths -path_delay max -from $port_inputs -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $end endpoint]
  if {![get_property $pin is_port]} { dict set port_registers [get_full_name [get_property $pin instance]] 1 }
}
foreach end [find_timing_paths -path_delay max -to $port_outputs -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $end startpoint]
  if {![get_property $pin is_port]} { dict set port_registers [get_full_name [get_property $pin instance]] 1 }
}
if {[dict size $port_registers] == 0} { decap_fail "no register on a PHY or media port" }
set port_register_ff 0.0
foreach name [dict keys $port_registers] {
  set register [[block] findInst $name]
  if {$register eq "NULL"} { decap_fail "port register $name is not in the database" }
  if {[[$register getMaster] isBlock]} continue
  set port_register_ff [expr {$port_register_ff + [fill_near [box_of $register] $decap_reach $decap_port_register_ff port_register]}]
}

# REST BY DROP
# The rest is shared over tiles by the drop of their cells' VDD pins, so
# the most goes where many cells draw through a weak grid. The grid is fed
# along every M9 strap, so the bump arrangement does not shape the share.
# M8 and M9 get M7's 0.40 ohm a square, since the platform gives them none.
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set source_step 4.0
set vsrc [open $build/decap_VDD.vsrc w]
foreach swire [[[block] findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
    set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
    for {set y [expr {[$wire yMin] / double($dbu) + $source_step / 2}]} {$y < [$wire yMax] / double($dbu)} {set y [expr {$y + $source_step}]} {
      puts $vsrc [format "%.3f, %.3f, 1.6, %.3f" $x $y $supply_voltage]
    }
  }
}
close $vsrc
set_power_activity -global -activity $data_activity
file delete $build/decap_VDD.csv
analyze_power_grid -net VDD -corner ss -vsrc $build/decap_VDD.vsrc -voltage_file $build/decap_VDD.csv

set tile [expr {round($decap_tile * $dbu)}]
set weights {}
set csv [open $build/decap_VDD.csv]
gets $csv
while {[gets $csv line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != 6} { decap_fail "unparsed line in decap_VDD.csv: $line" }
  lassign $fields inst term layer x y voltage
  set key [list [expr {int($x * $dbu) / $tile}] [expr {int($y * $dbu) / $tile}]]
  if {![dict exists $weights $key]} { dict set weights $key 0.0 }
  dict set weights $key [expr {[dict get $weights $key] + $supply_voltage - $voltage}]
}
close $csv
if {[dict size $weights] == 0} { decap_fail "decap_VDD.csv holds no pin" }

# A tile without room leaves its share to the others, over a few rounds.
set local_ff [expr {$table_ff + $clock_buffer_ff + $port_register_ff}]
set drop_ff 0.0
for {set round 0} {$round < 4} {incr round} {
  set wanted [expr {1000 * $decap_target_pf - $local_ff - $drop_ff}]
  if {$wanted <= 0 || [dict size $weights] == 0} break
  set sum [tcl::mathop::+ {*}[dict values $weights]]
  dict for {key weight} $weights {
    lassign $key column row
    set box [list [expr {$column * $tile}] [expr {$row * $tile}] [expr {($column + 1) * $tile}] [expr {($row + 1) * $tile}]]
    set quota [expr {$wanted * $weight / $sum}]
    set placed [fill_near $box 0 $quota drop]
    set drop_ff [expr {$drop_ff + $placed}]
    if {$placed < $quota} { dict unset weights $key }
  }
}

# FLAVOURS
# A decap takes the threshold flavour of the cell that it abuts on the
# left, or else on the right, as the fillers do.
proc flavour_of {inst} {
  if {[regexp {_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} { return $flavour }
  return ""
}
set by_level {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend by_level [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set decaps {}
dict for {y cells} $by_level {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $cells $i] x0 x1 inst
    set name [[$inst getMaster] getName]
    if {![string match DECAP* $name]} continue
    lappend decaps $inst
    set flavour ""
    if {$i > 0 && [lindex $cells $i-1 1] == $x0} {
      set flavour [flavour_of [lindex $cells $i-1 2]]
    } elseif {$i + 1 < $count && [lindex $cells $i+1 0] == $x1} {
      set flavour [flavour_of [lindex $cells $i+1 2]]
    }
    if {$flavour eq ""} continue
    regsub {_(R|L|SL)$} $name _$flavour wanted
    if {$wanted ne $name} { $inst swapMaster [[ord::get_db] findMaster $wanted] }
  }
}
# FILLERS FOR THE ECO REPAIR
# The ECO repair takes decap out from under the buffers that it adds, and
# refills the gaps only with spacer masters that the design already holds.
# One small decap of each flavour is swapped for a filler and a half filler,
# so that gaps of one to three sites can be refilled there.
set repair_fillers 0
foreach flavour {R L SL} {
  set chosen ""
  foreach inst $decaps {
    set name [[$inst getMaster] getName]
    if {$name eq "DECAPx1_ASAP7_75t_$flavour"} {
      set chosen $inst
      break
    }
    if {$chosen eq "" && [string match *_$flavour $name]} { set chosen $inst }
  }
  if {$chosen eq ""} continue
  set x [[$chosen getBBox] xMin]
  set y [[$chosen getBBox] yMin]
  set orient [$chosen getOrient]
  set decaps [lsearch -all -inline -not -exact $decaps $chosen]
  odb::dbInst_destroy $chosen
  foreach master [list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour] {
    set filler [odb::dbInst_create [block] [[ord::get_db] findMaster $master] repair_filler_$repair_fillers]
    $filler setOrient $orient
    $filler setLocation $x $y
    $filler setPlacementStatus FIRM
    set x [expr {$x + [[$filler getMaster] getWidth]}]
    incr repair_fillers
  }
}

global_connect
check_placement -verbose

# TOTALS
set total_ff 0.0
set area 0.0
set row_area 0.0
foreach row $rows {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set flavours {R 0 L 0 SL 0}
foreach inst $decaps {
  set master [$inst getMaster]
  regexp {^(DECAPx[0-9]+)_} [$master getName] -> size
  set total_ff [expr {$total_ff + $size_cap($size)}]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr flavours [flavour_of $inst]
}
set report [open $build/decap.rpt w]
puts $report [format "%-26s %d" decap_cells [llength $decaps]]
puts $report [format "%-26s %.1f" decap_area_um2 $area]
puts $report [format "%-26s %.2f" decap_pf [expr {$total_ff / 1000}]]
puts $report [format "%-26s %.2f" decap_target_pf $decap_target_pf]
puts $report [format "%-26s %.2f" tables_pf [expr {$table_ff / 1000}]]
puts $report [format "%-26s %.2f" clock_buffers_pf [expr {$clock_buffer_ff / 1000}]]
puts $report [format "%-26s %.2f" port_registers_pf [expr {$port_register_ff / 1000}]]
puts $report [format "%-26s %.2f" by_drop_pf [expr {$drop_ff / 1000}]]
puts $report [format "%-26s %d" tables [llength $tables]]
puts $report [format "%-26s %d" clock_buffers [dict size $clock_buffers]]
puts $report [format "%-26s %d" port_registers [dict size $port_registers]]
puts $report [format "%-26s %d" repair_fillers $repair_fillers]
dict for {flavour count} $flavours { puts $report [format "%-26s %d" decap_cells_$flavour $count] }
puts $report [format "%-26s %.2f" row_use_without_pct [expr {100.0 * ($cell_area - $area) / $row_area}]]
puts $report [format "%-26s %.2f" row_use_with_pct [expr {100.0 * $cell_area / $row_area}]]
close $report

if {$total_ff < 0.99 * 1000 * $decap_target_pf} {
  decap_fail [format "placed %.2f pF of the %.2f pF target" [expr {$total_ff / 1000}] $decap_target_pf]
}
puts [format "DECAP: %d cells, %.2f pF" [llength $decaps] [expr {$total_ff / 1000}]]
