# BUMPS
# VSS bumps sit half a pitch off the VDD bumps in both directions. A bump
# feeds the M9 straps of its net under its pad, as points every 4 um.

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[block] getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set point_step 4.0

set sources_file [open $build/power_sources.toml w]
foreach net_name {VDD VSS} offset [list 0.0 [expr {$bump_pitch / 2}]] voltage [list $supply_voltage 0.0] {
  set straps {}
  foreach swire [[[block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                           [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set points {}
  set bumps 0
  for {set bx [expr {$bump_pitch / 2 + $offset}]} {$bx + $bump_pad / 2 <= $die_width + 1e-6} {set bx [expr {$bx + $bump_pitch}]} {
    for {set by [expr {$bump_pitch / 2 + $offset}]} {$by + $bump_pad / 2 <= $die_height + 1e-6} {set by [expr {$by + $bump_pitch}]} {
      set pad_x0 [expr {$bx - $bump_pad / 2}]
      set pad_x1 [expr {$bx + $bump_pad / 2}]
      set pad_y0 [expr {$by - $bump_pad / 2}]
      set pad_y1 [expr {$by + $bump_pad / 2}]
      set covered 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$x0 < $pad_x0 || $x1 > $pad_x1} continue
        set x [expr {($x0 + $x1) / 2}]
        for {set y [expr {max($pad_y0, $y0) + $point_step / 2}]} {$y < min($pad_y1, $y1)} {set y [expr {$y + $point_step}]} {
          lappend points [list $x $y]
          set covered 1
        }
      }
      if {!$covered} { error "BUMPS: $net_name bump at $bx $by covers no M9 strap" }
      incr bumps
    }
  }
  if {$bumps == 0} { error "BUMPS: no $net_name bump fits the die" }

  set vsrc [open $build/bumps_$net_name.vsrc w]
  foreach point $points {
    lassign $point x y
    puts $vsrc [format "%.3f, %.3f, 1.6, %.3f" $x $y $voltage]
  }
  close $vsrc

  set entries {}
  foreach point $points {
    lassign $point x y
    lappend entries [format {["M9", %.3f, %.3f]} $x $y]
  }
  puts $sources_file "sources.$net_name = \[\n  [join $entries ",\n  "]\n\]"
  puts "BUMPS: $net_name $bumps bumps, [llength $points] source points"
}
close $sources_file
