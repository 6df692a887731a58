source flow/settings.tcl

set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)

proc fail {message} {
  error "PATCH ROUTE FAILED: $message"
}

# SCRATCH SESSION
# The router moves neighbours and clock trunks when it can, whatever their
# wire type. Here every net that the patch leaves alone has its wiring made
# special, so that only the changed nets are routed. The session is read from
# the DEF and is never written as a database.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef
read_lef $platform/lef/$table_master.lef
read_def $build/patch/edited.def
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set changed {}
set list [open $build/patch/changed_nets.txt]
foreach name [split [string trim [read $list]] \n] { dict set changed $name 1 }
close $list
set branches {}
set list [open $build/patch/branch_nets.txt]
foreach row [split [string trim [read $list]] \n] {
  if {$row eq ""} continue
  set fields [split $row \t]
  dict set branches [lindex $fields 0] [lrange $fields 1 end]
}
close $list

# HELD WIRING
# The shapes of a net's wiring become special shapes of an owner net. Those
# that come near the box given go to a second owner.
proc hold_wiring {net owner {near_owner ""} {box ""}} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $owner ROUTED]
  if {$near_owner ne ""} { set near_swire [odb::dbSWire_create $near_owner ROUTED] }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set count 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set target $swire
    if {$box ne ""} {
      lassign $box x0 y0 x1 y1
      if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
        set target $near_swire
      }
    }
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set origin [$via getBBox]
      odb::dbSBox_create $target $via [expr {[$shape xMin] - [$origin xMin]}] \
        [expr {[$shape yMin] - [$origin yMin]}] NONE
    } else {
      odb::dbSBox_create $target [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]] || [dict exists $branches [$net getName]]} continue
  if {[$net getWire] eq "NULL"} continue
  incr held_shapes [hold_wiring $net $net]
  $net setSpecial
  incr held
}

# BRANCHES
# A net that only gains pins keeps its wiring in the patched DEF. Here it
# keeps only its driver and the new pins, and its old wiring becomes
# routing obstructions, so that the router adds a branch from the driver
# that keeps clear of the old wiring. Near the driver only the old cuts are
# kept out, so that the driver can still be reached. Held as the net's own
# metal, the old wiring would leave min-area and short markers at the old
# pins that this session cuts off, and keep the router from closing.
proc obstruct {layer x0 y0 x1 y1} {
  odb::dbObstruction_create $::block $layer $x0 $y0 $x1 $y1
}

set obstructions 0
dict for {name pins} $branches {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} { fail "branched net $name has no wiring in the DEF" }
  set anchor ""
  foreach iterm [$net getITerms] {
    if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" eq [lindex $pins 0]} { set anchor $iterm }
  }
  if {$anchor eq ""} { fail "branched net $name has no pin [lindex $pins 0]" }
  set box [$anchor getBBox]
  set clear [expr {round($anchor_clearance * $dbu)}]
  lassign [list [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] \
                [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]] ax0 ay0 ax1 ay1

  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    set near [expr {[$shape xMax] >= $ax0 && [$shape xMin] <= $ax1 && [$shape yMax] >= $ay0 && [$shape yMin] <= $ay1}]
    if {![$shape isVia]} {
      if {!$near} {
        obstruct [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        incr obstructions
      }
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getVia] }
    set origin [$via getBBox]
    set x [expr {[$shape xMin] - [$origin xMin]}]
    set y [expr {[$shape yMin] - [$origin yMin]}]
    foreach via_box [$via getBoxes] {
      set layer [$via_box getTechLayer]
      if {$near && [$layer getType] ne "CUT"} continue
      obstruct $layer [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
        [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]
      incr obstructions
    }
  }
  odb::dbWire_destroy [$net getWire]
  foreach iterm [$net getITerms] {
    if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $pins} { $iterm disconnect }
  }
  if {[llength [$net getITerms]] != [llength $pins]} { fail "branched net $name keeps [llength [$net getITerms]] of [llength $pins] pins" }
}
puts "PATCH ROUTE: $held nets held with $held_shapes shapes, [dict size $changed] nets to route in full, [dict size $branches] branches over $obstructions obstructions"

foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { fail "changed net $name is not in the DEF" }
  if {[$net getWire] ne "NULL"} { fail "changed net $name still has wires" }
}

# ROUTING
# The changed nets stay on M2 to M4, so that the patch leaves M5 and above
# as they were.
source $platform/setRC.tcl
set_routing_layers -signal $patch_layers -clock $patch_layers
global_route -verbose
# The held metal leaves markers against the obstructions that no route can
# mend, and the router stops on them with some of its own shorts left. A
# second call starts the repair of those again.
foreach pass {1 2} {
  detailed_route -bottom_routing_layer [lindex [split $patch_layers -] 0] \
    -top_routing_layer [lindex [split $patch_layers -] 1] \
    -output_drc $build/patch/route_drc.rpt -verbose 1
}

# The markers of this session are not judged. The old pins of a branched
# net, cut off from it here, leave min-area and short markers on its held
# metal that the real layout does not have. The merged layout is checked
# instead (flow/patch_merge.tcl).
if {![file exists $build/patch/route_drc.rpt]} { fail "the router wrote no marker report" }

foreach name [concat [dict keys $changed] [dict keys $branches]] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} { fail "changed net $name was not routed" }
}

write_def $build/patch/routed.def
