source flow/common.tcl

read_verilog $::env(NETLIST)
link_design $top
read_sdc $::env(SDC_FILE)

# SIZES
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The die is 2:1, so the core is the die less its margin on every side.
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site]] ne "NULL"} { set row_site $found }
}
set site_width  [expr {[$row_site getWidth] / double($dbu)}]
set row_height  [expr {[$row_site getHeight] / double($dbu)}]
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set m $core_margin
set core_height [expr {(-2.0 * $m * ($die_aspect - 1.0) + sqrt(pow(2.0 * $m * ($die_aspect - 1.0), 2) + 4.0 * $die_aspect * $core_target)) / (2.0 * $die_aspect)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width  [expr {$core_target / $core_height}]
set core_width  [expr {round($core_width / $site_width) * $site_width}]

# The outline was frozen with the RTL, so later netlists keep it.
if {[info exists frozen_core]} {
  lassign $frozen_core core_width core_height
}
set die_width   [expr {$core_width + 2 * $m}]
set die_height  [expr {$core_height + 2 * $m}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACRO ROWS
set sram_width   [expr {[[[ord::get_db] findMaster $sram_master] getWidth] / double($dbu)}]
set sram_height  [expr {[[[ord::get_db] findMaster $sram_master] getHeight] / double($dbu)}]
set table_width  [expr {[[[ord::get_db] findMaster $table_master] getWidth] / double($dbu)}]
set table_height [expr {[[[ord::get_db] findMaster $table_master] getHeight] / double($dbu)}]

proc snap {value grid} { return [expr {round($value / $grid) * $grid}] }
proc snap_up {value grid} { return [expr {ceil($value / $grid - 1e-9) * $grid}] }

set middle_band [snap_up [expr {$table_height + 2 * $macro_halo}] $row_height]
set spare       [expr {$core_height - 2 * $sram_height - $middle_band}]
set south_band  [snap [expr {$spare * $south_share}] $row_height]
set north_band  [expr {$spare - $south_band}]
set slice_pitch [expr {$core_width / $lanes}]
set pair_width  [expr {2 * $sram_width + $pin_channel}]
if {$south_band < 2 * $macro_halo || $north_band < 2 * $macro_halo || $pair_width > $slice_pitch} {
  error "FLOORPLAN: macro rows do not fit a core of $core_width x $core_height um"
}
set read_row_y  [expr {$m + $south_band}]
set write_row_y [expr {$read_row_y + $sram_height + $middle_band}]

proc find_macro {pattern lane bank} {
  set wanted [string map [list {{lane}} $lane {{bank}} $bank] $pattern]
  set found {}
  foreach inst [macros_of $::sram_master] {
    if {[string match $wanted [plain_name $inst]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "FLOORPLAN: pattern $wanted matches [llength $found] macros"
  }
  return [lindex $found 0]
}

# The left macro of a pair is mirrored so its pins face the channel.
set channels {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set center [expr {$m + ($lane + 0.5) * $slice_pitch}]
  set left_x  [snap [expr {$center - $pin_channel / 2 - $sram_width}] $site_width]
  set right_x [snap [expr {$center + $pin_channel / 2}] $site_width]
  foreach {pattern row_y} [list $read_buffer_pattern $read_row_y $write_buffer_pattern $write_row_y] {
    place_macro -macro_name [plain_name [find_macro $pattern $lane 0]] -location [list $left_x $row_y] -orientation MY
    place_macro -macro_name [plain_name [find_macro $pattern $lane 1]] -location [list $right_x $row_y] -orientation R0
    lappend channels [list [expr {$left_x + $sram_width}] $row_y $right_x [expr {$row_y + $sram_height}]]
  }
}

# TAG TABLES
# Both tables stand upright in the west of the middle band, facing each
# other across a pin channel like the buffer pairs. The pair is centred
# under a column of the bump array, away from the die edge.
set tables {}
foreach pattern $table_patterns {
  set found {}
  foreach inst [macros_of $table_master] {
    if {[string match $pattern [plain_name $inst]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "FLOORPLAN: pattern $pattern matches [llength $found] tables"
  }
  lappend tables [lindex $found 0]
}
set table_y  [snap [expr {$read_row_y + $sram_height + ($middle_band - $table_height) / 2}] $row_height]
set table_x0 [snap [expr {$table_center_x - $pin_channel / 2 - $table_width}] $site_width]
if {$table_x0 < $m + $macro_halo} {
  error "FLOORPLAN: the tables do not fit west of x = $table_center_x um"
}
set table_x1 [snap [expr {$table_x0 + $table_width + $pin_channel}] $site_width]
place_macro -macro_name [plain_name [lindex $tables 0]] -location [list $table_x0 $table_y] -orientation MY
place_macro -macro_name [plain_name [lindex $tables 1]] -location [list $table_x1 $table_y] -orientation R0
lappend channels [list [expr {$table_x0 + $table_width}] $table_y $table_x1 [expr {$table_y + $table_height}]]

foreach inst [concat [macros_of $sram_master] [macros_of $table_master]] {
  $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Soft blockages keep placement out of the pin channels and their mouths,
# which the macro pins need for routing; repair buffers may still go there.
foreach box $channels {
  lassign $box x0 y0 x1 y1
  create_blockage -soft -region [list $x0 [expr {$y0 - $channel_mouth}] $x1 [expr {$y1 + $channel_mouth}]]
}

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

# PINS
proc ports_of {names} {
  set found {}
  foreach name $names {
    foreach port [get_ports -quiet $name] { lappend found [get_full_name $port] }
  }
  return $found
}
proc bus_bits {bus from to} {
  set bits {}
  for {set i $from} {$i <= $to} {incr i} { lappend bits "$bus\[$i\]" }
  return $bits
}
proc edge_span {edge x0 x1} {
  return [format "%s:%.3f-%.3f" $edge $x0 $x1]
}

# A grade that must drop in for an earlier release takes that release's pin
# shapes from a table, and each is read back to see that it stands exactly there.
if {$pin_table ne ""} {
  set table [open $pin_table]
  set placed 0
  while {[gets $table line] >= 0} {
    if {[string match #* $line] || [string match pin,* $line]} continue
    lassign [split $line ,] name layer x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
      -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    set bterm [[block] findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set unit [[block] getDbUnitsPerMicron]
    set found [list [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
                    [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
    foreach want [list $x0 $y0 $x1 $y1] have $found {
      if {abs($want - $have) > 0.0005} { error "FLOORPLAN: pin $name stands at $found, not at $x0 $y0 $x1 $y1" }
    }
    incr placed
  }
  close $table
  set signals 0
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {$placed != $signals} { error "FLOORPLAN: $pin_table places $placed of $signals pins" }
} else {
  place_pin -pin_name clk -layer $pin_layer_vertical -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

  for {set lane 0} {$lane < $lanes} {incr lane} {
    set x0 [expr {$m + $lane * $slice_pitch + 0.5}]
    set x1 [expr {$m + ($lane + 1) * $slice_pitch - 0.5}]
    set south {}
    set north {}
    foreach bus {phy_wrdata phy_rddata} { lappend south {*}[bus_bits $bus [expr {64 * $lane}] [expr {64 * $lane + 63}]] }
    foreach bus {phy_wrcrc phy_rdcrc} { lappend south {*}[bus_bits $bus [expr {8 * $lane}] [expr {8 * $lane + 7}]] }
    foreach bus {media_req_data media_rsp_data} { lappend north {*}[bus_bits $bus [expr {64 * $lane}] [expr {64 * $lane + 63}]] }
    set_io_pin_constraint -pin_names [ports_of $south] -region [edge_span bottom $x0 $x1]
    set_io_pin_constraint -pin_names [ports_of $north] -region [edge_span top $x0 $x1]
  }
  set lane_buses {phy_wrdata phy_rddata phy_wrcrc phy_rdcrc media_req_data media_rsp_data}
  set south {}
  set north {}
  set west {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    regsub {\[.*} $name {} bus
    if {$name eq "clk" || [lsearch $lane_buses $bus] >= 0} continue
    if {[string match phy_* $name] || $name eq "rst_n"} {
      lappend south $name
    } elseif {[string match media_* $name]} {
      lappend north $name
    } elseif {[string match reg_* $name] || [string match scan_* $name]} {
      lappend west $name
    } else {
      error "FLOORPLAN: no edge for port $name"
    }
  }
  set_io_pin_constraint -pin_names $south -region bottom:*
  set_io_pin_constraint -pin_names $north -region top:*
  set_io_pin_constraint -pin_names $west -region left:*
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -min_distance $pin_min_distance -min_distance_in_tracks
}

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# RECORD
set report [open $build/floorplan.rpt w]
puts $report [format "cell_area_um2      %.1f" $cell_area]
puts $report [format "macro_area_um2     %.1f" $macro_area]
puts $report [format "core_um            %.3f %.3f" $core_width $core_height]
puts $report [format "die_um             %.3f %.3f" $die_width $die_height]
puts $report [format "utilization_pct    %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "south_band_um      %.3f" $south_band]
puts $report [format "middle_band_um     %.3f" $middle_band]
puts $report [format "north_band_um      %.3f" $north_band]
puts $report [format "slice_pitch_um     %.3f" $slice_pitch]
puts $report [format "read_row_y_um      %.3f" $read_row_y]
puts $report [format "write_row_y_um     %.3f" $write_row_y]
close $report

run_hook floorplan
write_stage floorplan
