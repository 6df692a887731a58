source flow/common.tcl

set handoff $build/handoff
file mkdir $handoff

read_db $build/final/$top.odb

# NETLIST
set filler_masters {}
foreach flavor {R L SL} {
  lappend filler_masters FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
set decap_masters {}
foreach inst [[block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DECAP* $name] && $name ni $decap_masters} { lappend decap_masters $name }
}
write_verilog -remove_cells [concat $tap_master $filler_masters $decap_masters] $handoff/$top.v

# VIEW CONSTRAINTS
# The timing views are written from a copy of the mode file without the
# driving cell, because a model writer may count the driver of the clock
# port into every arc.
set mode_file [open $::env(SDC_FILE)]
set view_sdc [open $build/handoff_views.sdc w]
set dropped 0
foreach line [split [read $mode_file] \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    if {[string match {*\\} $line]} { error "HANDOFF: set_driving_cell continues on the next line" }
    incr dropped
    continue
  }
  puts $view_sdc $line
}
close $mode_file
close $view_sdc
puts "HANDOFF: $dropped set_driving_cell line(s) left out of the view constraints"

# SUPPLY PINS
# The grid gives VDD and VSS pins only where the M9 straps meet the die edge.
# The straps themselves are added to the pins of the abstract, since the chip
# lands its bumps on them. The database is not written back.
set m9 [[ord::get_db_tech] findLayer M9]
foreach net_name {VDD VSS} {
  set net [[block] findNet $net_name]
  set bterm [[block] findBTerm $net_name]
  set straps 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m9 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      $pin setPlacementStatus FIRM
      incr straps
    }
  }
  if {$straps == 0} { error "HANDOFF: $net_name has no M9 strap" }
  puts "HANDOFF: $net_name pin on $straps M9 straps"
}

# ABSTRACT
# Every layer in use is blocked over the whole die. M8 and M9 carry the
# block's mesh, so the chip routes nothing across it. Each signal pin is then
# cut out of the obstruction on its own layer, so that the chip's router can
# reach it from outside the die.
#
# The technology LEF sets USEMINSPACING OBS OFF, so a wire keeps the spacing
# of wide metal from the obstruction, 0.072 um on M4 and M5 by their spacing
# tables. That also covers their end-of-line rules (0.024 um within 0.04 um,
# keep-out 0.048 um). The cut-out is 0.072 um wider than the pin on each side
# and reaches 0.084 um past its inner end, the spacing plus the half width
# (0.012 um) by which a wire ends past its last point. The script derives
# both figures from the technology LEF and checks the result.
set bloated $build/abstract_bloated.lef
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
write_abstract_lef -bloat_occupied_layers $bloated
puts [exec python3 scripts/abstract_cutouts.py --tech $tech_lef --macro $top $bloated $handoff/$top.lef 2>@1]
puts [exec python3 scripts/abstract_cutouts.py --tech $tech_lef --macro $top --check $handoff/$top.lef 2>@1]
