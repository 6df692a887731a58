source flow/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)]} { source $::env(CHECK_SETTINGS) }
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build/place.def"}]

set failures 0
proc fail {message} {
  puts "FLOORPLAN CHECK FAILED: $message"
  incr ::failures
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/$sram_master.lef
read_lef $platform/lef/$table_master.lef
read_def $def_file

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc plain_name {inst} { return [string map {\\ {}} [$inst getName]] }

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - $die_aspect) > 0.02 * $die_aspect} {
  fail [format "outline ratio %.3f, expected %.1f:1" $ratio $die_aspect]
}

# UTILIZATION
set summary [open $build/synth/summary.rpt]
while {[gets $summary line] >= 0} {
  if {[lindex $line 0] eq "std_cell_area"} { set synth_area [lindex $line 1] }
}
close $summary
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
set utilization [expr {100.0 * ($synth_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
if {abs($utilization - 100.0 * $core_utilization) > 1.0} {
  fail [format "floorplan utilization %.2f%%, expected %.0f%% within a point" $utilization [expr {100.0 * $core_utilization}]]
}

# MACROS
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [plain_name $inst] leaves the core"
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $halo + 1 && [$cell xMin] < [$box xMax] + $halo - 1 &&
        [$cell yMax] > [$box yMin] - $halo + 1 && [$cell yMin] < [$box yMax] + $halo - 1} {
      fail "cell [plain_name $inst] lies in the keep-out of [plain_name $macro]"
    }
  }
}

proc macro_by_pattern {pattern lane bank} {
  set wanted [string map [list {{lane}} $lane {{bank}} $bank] $pattern]
  set found {}
  foreach inst $::macros {
    if {[string match $wanted [plain_name $inst]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    fail "pattern $wanted matches [llength $found] macros"
    return ""
  }
  return [lindex $found 0]
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach pattern [list $read_buffer_pattern $write_buffer_pattern] {
    set left [macro_by_pattern $pattern $lane 0]
    set right [macro_by_pattern $pattern $lane 1]
    if {$left eq "" || $right eq ""} continue
    if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
      fail "pair of [plain_name $left] is [$left getOrient] and [$right getOrient], expected MY and R0"
    }
    set gap [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    if {abs($gap - $pin_channel) > 0.5} {
      fail [format "pin channel of [plain_name $left] is %.2f um, expected %.1f" $gap $pin_channel]
    }
  }
}

# PINS
set slice_pitch [expr {double([$core dx]) / $lanes}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set tolerance [expr {$dbu / 10}]
  if {$y <= [$die yMin] + $tolerance} { set edge bottom } \
  elseif {$y >= [$die yMax] - $tolerance} { set edge top } \
  elseif {$x <= [$die xMin] + $tolerance} { set edge left } \
  elseif {$x >= [$die xMax] - $tolerance} { set edge right } \
  else { set edge inside }
  if {[string match phy_* $name] || $name in {clk rst_n}} {
    set expected bottom
  } elseif {[string match media_* $name]} {
    set expected top
  } else {
    set expected left
  }
  if {$edge ne $expected} {
    fail "pin $name is on the $edge edge, expected $expected"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      if {[[$pin_box getTechLayer] getRoutingLevel] > 7} { fail "pin $name is above M7" }
    }
  }
  if {[regexp {^(phy_wrdata|phy_rddata|media_req_data|media_rsp_data)\[(\d+)\]$} $name -> bus bit]} {
    set lane [expr {$bit / 64}]
  } elseif {[regexp {^(phy_wrcrc|phy_rdcrc)\[(\d+)\]$} $name -> bus bit]} {
    set lane [expr {$bit / 8}]
  } else {
    continue
  }
  set slice [expr {int(($x - [$core xMin]) / $slice_pitch)}]
  if {$slice != $lane} { fail "pin $name of lane $lane lies over slice $slice" }
}

# ROUTING LAYERS
foreach setting {signal_layers clock_layers} {
  set top_layer [lindex [split [set $setting] -] 1]
  set layer [[ord::get_db_tech] findLayer $top_layer]
  if {$layer eq "NULL" || [$layer getRoutingLevel] > 7} {
    fail "$setting reaches $top_layer, above M7"
  }
}

# SCAN CHAINS
# Each chain is walked back from scan_out through the buffers that repair put
# in, from each flop's SI to the QN before it, until scan_in.
proc source_of {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list none {}] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} { return [list flop $inst] }
    if {![regexp {^(BUF|HB|INV)} $master]} { return [list other "[plain_name $inst] ($master)"] }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return [list none {}] }
  }
}
set chain_count [expr {$scan_chains_clk + 1}]
# An unused spare flop, with its clock on the tie cell, stays off the chains
# and is not counted. One that a chain reaches still counts as chained, so
# the totals then differ. A spare flop that a revision put to use is clocked
# and counts as any other.
proc unused_spare {inst} {
  if {![string match $::spare_prefix* [$inst getName]]} { return 0 }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} { return 1 }
  set driver [$clock getFirstOutput]
  return [expr {$driver eq "NULL" || [string match TIELO* [[[$driver getInst] getMaster] getName]]}]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[unused_spare $inst]} continue
  incr scan_flops
}
set chained 0
set seen {}
for {set index 0} {$index < $chain_count} {incr index} {
  set out [$block findBTerm "scan_out\[$index\]"]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} { fail "scan_out\[$index\] is missing"; continue }
  lassign [source_of [$out getNet]] kind object
  set length 0
  while {$kind eq "flop"} {
    if {[dict exists $seen [$object getName]]} { fail "chain $index meets [plain_name $object] twice"; break }
    dict set seen [$object getName] 1
    incr length
    set si [[$object findITerm SI] getNet]
    if {$si eq "NULL"} { set kind none; break }
    lassign [source_of $si] kind object
  }
  if {$kind eq "port" && $object eq "scan_in\[$index\]" && $length > 0} {
    puts "chain $index: $length flops, scan_in\[$index\] to scan_out\[$index\]"
    incr chained $length
  } else {
    fail "chain $index from scan_out\[$index\] ends after $length flops at $kind $object, not at scan_in\[$index\]"
  }
}
if {$chained != $scan_flops} {
  fail "chains hold $chained of $scan_flops scan flops"
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures violation(s) in $def_file"
  exit 1
}
puts "floorplan check passed: $def_file"
