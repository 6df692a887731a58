# SPARE CELLS
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[block] getCoreArea]
set spare_masters {}
foreach {name count} $spare_cells {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_R]
  if {$master eq "NULL"} { error "SPARES: no master ${name}_ASAP7_75t_R" }
  lappend spare_masters $master $count
}
set tie_master [[ord::get_db] findMaster ${spare_tie}_ASAP7_75t_R]

# UNIT CENTRES
# Units are the top-level instances, read from the flat names.
set unit_cells {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  if {![regexp {^u_([A-Za-z0-9_]+)\.} [plain_name $inst] -> unit]} continue
  lassign [inst_center $inst] x y
  dict lappend unit_cells $unit [list $x $y]
}
set sites {}
dict for {unit points} $unit_cells {
  if {[llength $points] < $spare_unit_cells} continue
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  lappend sites $unit [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# GRID
lassign $spare_grid columns rows
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    lappend sites grid_${column}_$row \
      [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}] \
      [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $rows)}]
  }
}

# A centre inside a macro or its halo moves to the nearer side, so that the
# legalizer finds rows close by.
set halo [expr {round(($macro_halo + 1.0) * $dbu)}]
proc clear_of_macros {x y halo} {
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    if {$x <= $x0 || $x >= $x1 || $y <= [$box yMin] - $halo || $y >= [$box yMax] + $halo} continue
    set x [expr {$x - $x0 < $x1 - $x ? $x0 : $x1}]
  }
  return [list $x $y]
}

# CLUSTERS
# Cells go side by side in rows of about 4 um from the centre, and the
# detailed placement after repair makes them legal. Every input is on the
# cluster's tie net, outputs stay open.
set row_height [[lindex $spare_masters 0] getHeight]
set row_length [expr {4 * $dbu}]
set gates {}
set flops {}
foreach {site x y} $sites {
  lassign [clear_of_macros $x $y $halo] x y
  set cluster ${spare_prefix}$site
  set tie [odb::dbInst_create [block] $tie_master ${cluster}_tie]
  set tie_net [odb::dbNet_create [block] ${cluster}_tie_lo]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  lappend gates ${cluster}_tie

  set offset [$tie_master getWidth]
  set level 0
  foreach {master count} $spare_masters {
    set kind [string tolower [lindex [split [$master getName] _] 0]]
    for {set index 0} {$index < $count} {incr index} {
      set name ${cluster}_${kind}_$index
      set inst [odb::dbInst_create [block] $master $name]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $tie_net }
      }
      if {$offset + [$master getWidth] > $row_length} {
        set offset 0
        incr level
      }
      $inst setLocation [expr {$x + $offset}] [expr {$y + $level * $row_height}]
      $inst setPlacementStatus PLACED
      incr offset [$master getWidth]
      if {[$master isSequential]} { lappend flops $name } else { lappend gates $name }
    }
  }
}

# The gates and ties are held. A held flop stops the tree builder, so the
# flops stay free, and their clock pins on the tie net keep them off every
# tree and out of timing.
set_dont_touch [get_cells $gates]
puts "SPARES: [expr {[llength $sites] / 3}] clusters, [llength $gates] gates and ties held, [llength $flops] flops free"
