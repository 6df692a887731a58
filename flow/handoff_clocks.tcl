source flow/common.tcl

# Clock arrivals as the timing views see them: one corner a session, the
# views' constraints without a driving cell, the corner's hand-off SPEF, and
# no derate. Sign-off's derates are stated apart in the summary.
set corner $::env(HANDOFF_CORNER)
set timing_corners [list $corner]
source flow/corners.tcl

set ::clock_tree_built 1
read_db $build/final/$top.odb
read_sdc $build/handoff_views.sdc
define_corner_scenes

set handoff $build/handoff
set scene [string tolower $corner]
read_spef $handoff/${top}_$scene.spef
unset_timing_derate

# PORT REGISTERS
# The flops in the fanout of a functional input and in the fanin of an
# output. The worst path alone misses the data flop of an output that the
# reset also gates.
set port_registers {}
set functional_inputs [get_ports {phy_* media_* reg_req reg_write reg_addr* reg_wdata* scan_in*}]
foreach pin [get_fanout -from $functional_inputs -endpoints_only -flat] {
  if {![get_property $pin is_port]} { dict set port_registers [get_full_name [get_property $pin instance]] in }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $pin is_port]} continue
  set name [get_full_name [get_property $pin instance]]
  if {[dict exists $port_registers $name]} {
    dict set port_registers $name both
  } else {
    dict set port_registers $name out
  }
}

# ARRIVALS
# Rising edge at every flop and macro clock pin. Without derate the early and
# late arrivals differ only by slew merging, so both are kept.
set count 0
set listing [open $handoff/clock_arrivals_$scene.tsv w]
puts $listing "clock\tkind\tside\tpin\tearly_ps\tlate_ps\tslew_ps"
foreach clock {clk reg_clk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name [get_property $pin instance]]
    set master [[sta::sta_to_db_inst [get_property $pin instance]] getMaster]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
      set kind flop
    } else {
      continue
    }
    set side -
    if {[dict exists $port_registers $name]} { set side [dict get $port_registers $name] }
    puts $listing [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f" $clock $kind $side [get_full_name $pin] \
                     [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
                     [get_property $pin slew_max_rise]]
    incr count
  }
}
close $listing

if {$count == 0 || [dict size $port_registers] == 0} {
  puts "HANDOFF CLOCKS FAILED: $count clock pins and [dict size $port_registers] port registers at $corner"
  exit 1
}
puts "HANDOFF CLOCKS: $count clock pins, [dict size $port_registers] port registers at $corner"
