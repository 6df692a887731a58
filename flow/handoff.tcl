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
# block's mesh, so the chip routes nothing across it.
write_abstract_lef -bloat_occupied_layers $handoff/$top.lef
