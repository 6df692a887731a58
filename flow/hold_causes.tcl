# HOLD BUFFERS BY CAUSE
# Reads a stage (CAUSES_STAGE, final/host_layer by default) and sorts every
# hold buffer (holdN) by the path that it pads: from an input port, into a
# scan input (SI) from the chain, or between registers. For the registers
# that take an input, it gives the clock arrival at the fast corner against
# the mean arrival of all clk registers (registers on reg_clk are left out), and the hold buffers in front of
# them, so that the cause of the padding can be read.
source flow/common.tcl
set timing_corners {SS FF}
source flow/corners.tcl
source flow/metrics.tcl
set stage final/host_layer
if {[info exists ::env(CAUSES_STAGE)]} { set stage $::env(CAUSES_STAGE) }
load_corner_stage $stage 1
estimate_parasitics -placement

proc is_hold {inst} { return [regexp {^hold[0-9]+$} [$inst getName]] }
proc is_buffer {inst} { return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] }

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}
proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { return $iterm }
  }
  return NULL
}

# Walks back from a hold buffer through buffers to what drives the chain:
# "port" where an input port or a port buffer feeds it, else "cell".
proc chain_source {inst} {
  set seen 0
  while {$seen < 50} {
    incr seen
    set iterm [input_iterm $inst]
    if {$iterm eq "NULL"} { return cell }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} { return port }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return cell }
    set inst [$driver getInst]
    if {![is_buffer $inst]} { return cell }
    if {[string match port_buffer* [$inst getName]]} { return port }
  }
  return cell
}

# Follows forward through hold buffers to the pins that end the chain.
proc chain_ends {inst} {
  set ends {}
  set todo [list $inst]
  while {[llength $todo]} {
    set current [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set net [output_net $current]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set next [$iterm getInst]
      if {[is_hold $next]} {
        lappend todo $next
      } else {
        lappend ends $iterm
      }
    }
  }
  return $ends
}

set classes [dict create input 0 scan 0 register 0]
set input_ends {}
foreach inst [[block] getInsts] {
  if {![is_hold $inst]} continue
  set source [chain_source $inst]
  set class register
  if {$source eq "port"} {
    set class input
  } else {
    foreach end [chain_ends $inst] {
      if {[[$end getMTerm] getName] eq "SI"} { set class scan }
    }
  }
  dict incr classes $class
  if {$class eq "input"} {
    foreach end [chain_ends $inst] {
      dict incr input_ends "[plain_name [$end getInst]]" 1
    }
  }
}

# Clock arrival of each register that an input feeds, at FF, midway between
# early and late, against the mean of all clk registers.
set mean_ff [mean_clock_arrival clk ff]
set mean_ss [mean_clock_arrival clk ss]
set report [open $build/hold_causes_[file tail $stage].rpt w]
puts $report "# hold buffers (holdN) of $stage by the path they pad"
dict for {class count} $classes { puts $report [format "%-10s %6d" $class $count] }
puts $report [format "%-10s %6d" registers_fed_by_inputs [dict size $input_ends]]
puts $report [format "mean_clk_arrival_ff_ps %.1f" $mean_ff]
puts $report [format "mean_clk_arrival_ss_ps %.1f" $mean_ss]

# Offset of each such register's clock from the mean at each corner, in
# 5 ps bins, with the hold buffers in front of the registers of each bin.
foreach scene {ff ss} {
  set mean [mean_clock_arrival clk $scene]
  set histogram {}
  dict for {name count} $input_ends {
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq ""} continue
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\((\S+) \^\) r (\S+):(\S+)} $text -> clock early late]} {
      error "CAUSES: no clock arrival at $name/CLK"
    }
    if {$clock ne "clk"} continue
    set offset [expr {($early + $late) / 2.0 - $mean}]
    set bin [expr {int(floor($offset / 5.0)) * 5}]
    dict update histogram $bin entry {
      if {![info exists entry]} { set entry {0 0} }
      lassign $entry registers buffers
      set entry [list [incr registers] [expr {$buffers + $count}]]
    }
  }
  puts $report "# [string toupper $scene]: clock offset from the mean (ps, bin start), registers, hold buffers in front of them"
  foreach bin [lsort -integer [dict keys $histogram]] {
    lassign [dict get $histogram $bin] registers buffers
    puts $report [format "offset_%s %4d %6d %6d" $scene $bin $registers $buffers]
  }
}
close $report
puts "CAUSES: hold_causes_[file tail $stage].rpt written"
