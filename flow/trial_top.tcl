source flow/settings.tcl

set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)
set abstract $::env(TRIAL_LEF)
set out $::env(TRIAL_DIR)
set start_time [clock seconds]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $abstract

# FLOORPLAN
# Two instances, both R0 at one y, side by side. The margin is a multiple of
# 2.88 um, the least common multiple of the track pitches, so the western
# instance sits on the top's tracks. The router enters a block pin only on a
# track of the pin's layer, and keeps one pattern of tracks a layer, so the
# eastern instance's M5 pins are reached only if the offset is a multiple of
# the M5 pitch (0.048 um).
set instance_offset $::env(TRIAL_OFFSET)
set margin          11.52
set pin_depth       0.084

set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster $top]
if {$master eq "NULL"} { error "TRIAL TOP FAILED: no macro $top in $abstract" }
set block_width [$master getWidth]
set block_height [$master getHeight]

proc to_dbu {microns} { return [expr {round($microns * $::dbu)}] }

set chip [odb::dbChip_create $db $tech]
set trial [odb::dbBlock_create $chip trial_top]
set origin [to_dbu $margin]
set offset [to_dbu $instance_offset]
set die_width [expr {2 * $origin + $offset + $block_width}]
set die_height [expr {2 * $origin + $block_height}]
$trial setDieArea [odb::Rect x 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

set instances {}
foreach {name x} [list west $origin east [expr {$origin + $offset}]] {
  set inst [odb::dbInst_create $trial $master $name]
  $inst setOrigin $x $origin
  $inst setOrient R0
  $inst setPlacementStatus FIRM
  lappend instances $inst
}

# TOP PINS
# Each block pin gets a net and a top pin of its own. South and north pins
# face their top pin across the margin on the same layer. The western
# instance's west pins go straight to the west edge. Those of the eastern
# instance leave through the gap to the nearer of the north and south edges,
# on M5 tracks at twice the pitch, the pin nearest an edge taking the track
# nearest the eastern instance. A gap too narrow for that takes them on
# every track (the compact derivative's six pad pitches leave 4.5 um).
set m4 [$tech findLayer $pin_layer_horizontal]
set m5 [$tech findLayer $pin_layer_vertical]
set depth [to_dbu $pin_depth]

proc top_pin {iterm name layer x0 y0 x1 y1} {
  set net [odb::dbNet_create $::trial $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType [$iterm getIoType]
  $bterm setSigType SIGNAL
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
  $pin setPlacementStatus FIRM
  $iterm connect $net
}

set gap_pins {}
foreach inst $instances {
  set inst_name [$inst getName]
  set x_origin [lindex [$inst getOrigin] 0]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name ${inst_name}_[$mterm getName]
    set box [$mterm getBBox]
    set x0 [expr {[$box xMin] + $x_origin}]
    set x1 [expr {[$box xMax] + $x_origin}]
    set y0 [expr {[$box yMin] + $origin}]
    set y1 [expr {[$box yMax] + $origin}]
    if {[$box yMin] == 0} {
      top_pin $iterm $name $m5 $x0 0 $x1 $depth
    } elseif {[$box yMax] == $block_height} {
      top_pin $iterm $name $m5 $x0 [expr {$die_height - $depth}] $x1 $die_height
    } elseif {[$box xMin] != 0} {
      error "TRIAL TOP FAILED: pin [$mterm getName] is on no edge that the trial top joins"
    } elseif {$inst_name eq "west"} {
      top_pin $iterm $name $m4 0 $y0 $depth $y1
    } else {
      lappend gap_pins [list $iterm $name [expr {($y0 + $y1) / 2}]]
    }
  }
}

set track_pitch [to_dbu 0.048]
set track_offset [to_dbu 0.012]
set pin_width [to_dbu 0.024]
set gap_east [expr {$origin + $offset}]
set middle [expr {$die_height / 2}]
set north_pins {}
set south_pins {}
foreach entry $gap_pins {
  if {[lindex $entry 2] >= $middle} { lappend north_pins $entry } else { lappend south_pins $entry }
}
# Where the nearer edge cannot take its pins at twice the pitch, the pins
# are split by count instead, the southern half south.
if {max([llength $north_pins], [llength $south_pins]) * 2 * $track_pitch > $gap_east - [to_dbu 1.0] - $origin - $block_width} {
  set ranked [lsort -integer -increasing -index 2 $gap_pins]
  set half [expr {[llength $ranked] / 2}]
  set south_pins [lrange $ranked 0 [expr {$half - 1}]]
  set north_pins [lrange $ranked $half end]
}
foreach {side entries} [list north [lsort -integer -decreasing -index 2 $north_pins] \
                             south [lsort -integer -increasing -index 2 $south_pins]] {
  set x [expr {(($gap_east - [to_dbu 1.0] - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
  set step 2
  if {$x - [llength $entries] * 2 * $track_pitch < $origin + $block_width} { set step 1 }
  foreach entry $entries {
    lassign $entry iterm name
    set x0 [expr {$x - $pin_width / 2}]
    set x1 [expr {$x + $pin_width / 2}]
    if {$side eq "north"} {
      top_pin $iterm $name $m5 $x0 [expr {$die_height - $depth}] $x1 $die_height
    } else {
      top_pin $iterm $name $m5 $x0 0 $x1 $depth
    }
    set x [expr {$x - $step * $track_pitch}]
  }
  if {$x < $origin + $block_width} { error "TRIAL TOP FAILED: the gap holds too few tracks for its pins" }
}
set net_count [llength [$trial getNets]]
puts "TRIAL TOP: [llength $instances] instances, $net_count nets, [llength $gap_pins] through the gap"

# ROUTE
# The router's own errors are kept for the report, so a route that stops
# still leaves one.
set_routing_layers -signal $signal_layers
set route_error ""
set drc_file $out/trial_top_drc.rpt
file delete $drc_file
if {[catch {global_route -guide_file $out/trial_top.guide} message]} {
  set route_error "global route: $message"
} elseif {[catch {detailed_route -output_drc $drc_file -verbose 1} message]} {
  set route_error "detailed route: $message"
}
write_db $out/trial_top.odb

# MARKERS
set markers 0
if {[file exists $drc_file]} {
  set report [open $drc_file]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
  }
  close $report
} elseif {$route_error eq ""} {
  set route_error "no marker report $drc_file"
}

# OPENS
# A net is open unless its wires join its top pin and its block pin by metal
# and vias alone. Shapes touching on one layer are joined, and a via joins
# its own shapes.
proc shape_nodes {net} {
  set nodes {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend nodes [list pin_top [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getOrigin] x y
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL"} continue
        lappend nodes [list pin_block [[$box getTechLayer] getName] \
          [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $nodes }

  # Each path of the wire runs from point to point on one layer, at the
  # layer's width and with half of it past each end unless a point gives
  # its own extension. A via keeps the point and changes the layer. Patches
  # are left out, since they only widen metal that is joined already, and
  # virtual wires join nothing.
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set group 0
  set point {}
  while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    incr group
    switch -- $code \
      $::odb::dbWireDecoder_PATH - \
      $::odb::dbWireDecoder_JUNCTION - \
      $::odb::dbWireDecoder_SHORT {
        set layer [$decoder getLayer]
        set point {}
      } \
      $::odb::dbWireDecoder_VWIRE {
        set layer NULL
        set point {}
      } \
      $::odb::dbWireDecoder_POINT - \
      $::odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint] x y extension
        if {$layer ne "NULL" && $point ne ""} {
          lassign $point px py pext
          incr ::wire_length [expr {abs($x - $px) + abs($y - $py)}]
          set half [expr {[$layer getWidth] / 2}]
          if {$pext eq ""} { set pext $half }
          if {$extension eq ""} { set extension $half }
          if {$px == $x} {
            set low [expr {min($py, $y)}]
            set high [expr {max($py, $y)}]
            set low_ext [expr {$py < $y ? $pext : $extension}]
            set high_ext [expr {$py < $y ? $extension : $pext}]
            lappend nodes [list wire$group [$layer getName] [expr {$x - $half}] [expr {$low - $low_ext}] \
              [expr {$x + $half}] [expr {$high + $high_ext}]]
          } else {
            set low [expr {min($px, $x)}]
            set high [expr {max($px, $x)}]
            set low_ext [expr {$px < $x ? $pext : $extension}]
            set high_ext [expr {$px < $x ? $extension : $pext}]
            lappend nodes [list wire$group [$layer getName] [expr {$low - $low_ext}] [expr {$y - $half}] \
              [expr {$high + $high_ext}] [expr {$y + $half}]]
          }
        }
        set point [list $x $y $extension]
      } \
      $::odb::dbWireDecoder_VIA - \
      $::odb::dbWireDecoder_TECH_VIA {
        set via [expr {$code == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $point vx vy
        foreach box [$via getBoxes] {
          set box_layer [$box getTechLayer]
          if {[$box_layer getType] ne "ROUTING"} continue
          lappend nodes [list via$group [$box_layer getName] [expr {[$box xMin] + $vx}] [expr {[$box yMin] + $vy}] \
            [expr {[$box xMax] + $vx}] [expr {[$box yMax] + $vy}]]
        }
        set layer [$decoder getLayer]
        set point [list $vx $vy]
      }
  }
  return $nodes
}

proc find_root {parents index} {
  upvar $parents parent
  while {$parent($index) != $index} { set index $parent($index) }
  return $index
}

proc net_is_open {net} {
  set nodes [shape_nodes $net]
  set count [llength $nodes]
  for {set i 0} {$i < $count} {incr i} { set parent($i) $i }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $nodes $i] group_a layer_a ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $nodes $j] group_b layer_b bx0 by0 bx1 by1
      set joined [expr {($group_a eq $group_b && [string match via* $group_a]) || \
        ($layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1)}]
      if {$joined} { set parent([find_root parent $i]) [find_root parent $j] }
    }
  }
  set roots {}
  for {set i 0} {$i < $count} {incr i} {
    if {[string match pin_* [lindex $nodes $i 0]]} {
      dict set roots [lindex $nodes $i 0] [find_root parent $i]
    }
  }
  if {[dict size $roots] != 2} { return 1 }
  return [expr {[dict get $roots pin_top] != [dict get $roots pin_block]}]
}

# The wire length counts the centre line of every path.
set opens {}
set wire_length 0
foreach net [$trial getNets] {
  if {[net_is_open $net]} { lappend opens [$net getName] }
}

# REPORT
set seconds [expr {[clock seconds] - $start_time}]
set report [open $out/trial_top.rpt w]
puts $report "abstract        $abstract"
puts $report "instances       [llength $instances], origins [format %.3f [expr {$offset / double($dbu)}]] um apart"
puts $report "die             [expr {$die_width / double($dbu)}] x [expr {$die_height / double($dbu)}] um"
puts $report "nets            $net_count"
puts $report "router_markers  $markers"
puts $report "open_nets       [llength $opens]"
puts $report [format "wire_length_um  %.1f" [expr {$wire_length / double($dbu)}]]
puts $report "run_time_s      $seconds"
puts $report "route_error     [expr {$route_error eq "" ? "none" : [string range $route_error 0 300]}]"
foreach name [lrange $opens 0 19] { puts $report "open            $name" }
close $report

if {$route_error ne ""} { error "TRIAL TOP FAILED: [string range $route_error 0 300]" }
if {$markers > 0 || [llength $opens] > 0} {
  error "TRIAL TOP FAILED: $markers router markers and [llength $opens] open nets"
}
puts "TRIAL TOP: routed clean, $net_count nets, [format %.1f [expr {$wire_length / double($dbu)}]] um of wire"
