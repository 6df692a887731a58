# CELLS BY KIND
# Count and area of the standard cells of one stage's database, by what put
# them there. KINDS_STAGE names the stage (a database in the build folder,
# final/host_layer for the last one). The kinds, in the order they are
# decided:
#   tap       well taps and end caps
#   decap     decoupling cells of the route stage
#   spare     spare cells and their ties
#   hold      cells that hold repair added (named holdN)
#   port      buffers and inverters between a port and the logic
#   clock     cells that drive a clock net: tree buffers and clock gates
#   flop      the other sequential cells
#   repair    buffers that the other repairs added
#   logic     all else
# Fillers and macros are left out.
source flow/common.tcl
set stage $::env(KINDS_STAGE)
read_db $build/$stage.odb

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set kinds {tap decap spare hold port clock flop repair logic}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}

# Nets that carry a clock, found by following every clock port through
# buffers, inverters and clock gates.
set clock_nets {}
set todo {}
foreach port {clk reg_clk} {
  set bterm [[block] findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend todo [$bterm getNet] }
}
while {[llength $todo]} {
  set net [lindex $todo 0]
  set todo [lrange $todo 1 end]
  if {[dict exists $clock_nets [$net getName]]} continue
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|ICG|CKINV)} $master]} continue
    if {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
    }
  }
}

proc drives_port {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] ni {clk reg_clk}} { return 1 }
  }
  return 0
}

foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} continue
  set name [plain_name $inst]
  set mname [$master getName]
  set a [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set out_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set out_net [[$iterm getNet] getName] }
  }
  if {[string match TAPCELL* $mname]} {
    set kind tap
  } elseif {[string match DECAP* $mname]} {
    set kind decap
  } elseif {[string match ${spare_prefix}* $name]} {
    set kind spare
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    set kind hold
  } elseif {[regexp {^(BUF|INV)} $mname] && [drives_port $inst]} {
    set kind port
  } elseif {$out_net ne "" && [dict exists $clock_nets $out_net]} {
    set kind clock
  } elseif {[$master isSequential] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $mname]} {
    set kind flop
  } elseif {[regexp {^(BUF|INV)} $mname] && ![regexp {^_[0-9]+_$} $name]} {
    set kind repair
  } else {
    set kind logic
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + $a}]
}

set core [[block] getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set total_count 0
set total_area 0.0
foreach kind $kinds {
  incr total_count $count($kind)
  set total_area [expr {$total_area + $area($kind)}]
}
# BANDS
# Cell area against row area in the five bands of the floorplan, from
# south to north: below the read buffers, the read buffer row, the middle
# band with the tables, the write buffer row and above it. Row area under
# the soft blockages of the pin channels is given apart, since only
# repair buffers may stand there.
set sram_ys {}
set sram_h 0
foreach inst [macros_of $sram_master] {
  lappend sram_ys [lindex [$inst getLocation] 1]
  set sram_h [[$inst getMaster] getHeight]
}
set sram_ys [lsort -integer -unique $sram_ys]
if {[llength $sram_ys] != 2} { error "KINDS: the SRAMs stand in [llength $sram_ys] rows, not two" }
lassign $sram_ys read_y write_y
set cuts [list [$core yMin] $read_y [expr {$read_y + $sram_h}] $write_y [expr {$write_y + $sram_h}] [$core yMax]]
set band_names {south read_row middle write_row north}
proc band_of {y cuts} {
  for {set i 0} {$i < 5} {incr i} {
    if {$y < [lindex $cuts [expr {$i + 1}]]} { return $i }
  }
  return 4
}
proc overlap {a0 a1 b0 b1} { return [expr {max(0, min($a1, $b1) - max($a0, $b0))}] }
foreach i {0 1 2 3 4} {
  set band_cells($i) 0.0
  set band_rows($i) 0.0
  set band_soft($i) 0.0
}
set soft {}
foreach blockage [[block] getBlockages] {
  if {[$blockage isSoft]} { lappend soft [[$blockage getBBox] getBox] }
}
foreach row [[block] getRows] {
  set box [$row getBBox]
  set i [band_of [expr {([$box yMin] + [$box yMax]) / 2}] $cuts]
  set row_area [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
  set band_rows($i) [expr {$band_rows($i) + $row_area}]
  foreach s $soft {
    set covered [expr {double([overlap [$box xMin] [$box xMax] [$s xMin] [$s xMax]]) * [overlap [$box yMin] [$box yMax] [$s yMin] [$s yMax]] / $dbu / $dbu}]
    set band_soft($i) [expr {$band_soft($i) + $covered}]
  }
}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set box [$inst getBBox]
  set i [band_of [expr {([$box yMin] + [$box yMax]) / 2}] $cuts]
  set band_cells($i) [expr {$band_cells($i) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set file $build/cell_kinds_[file tail $stage].rpt
set report [open $file w]
puts $report [format "# cells by kind on the %s database; area in um2, share of all cell area" $stage]
puts $report [format "%-8s %8s %10s %7s" kind cells area share]
foreach kind $kinds {
  puts $report [format "%-8s %8d %10.1f %6.2f%%" $kind $count($kind) $area($kind) [expr {100.0 * $area($kind) / $total_area}]]
}
puts $report [format "%-8s %8d %10.1f %6.2f%%" all $total_count $total_area 100.0]
puts $report [format "core_um2 %.1f" $core_area]
puts $report "# bands, south to north: height um, row area um2, of it under pin-channel blockages, cell area without decap, cells over open rows"
foreach i {0 1 2 3 4} {
  set height [expr {double([lindex $cuts [expr {$i + 1}]] - [lindex $cuts $i]) / $dbu}]
  set open [expr {$band_rows($i) - $band_soft($i)}]
  puts $report [format "band %-10s %7.2f %9.1f %8.1f %9.1f %6.1f%%" [lindex $band_names $i] $height $band_rows($i) $band_soft($i) \
    $band_cells($i) [expr {$open > 0 ? 100.0 * $band_cells($i) / $open : 0.0}]]
}
close $report
puts "KINDS: [file tail $file] written"
