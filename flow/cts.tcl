source flow/common.tcl
set timing_corners {SS FF}
source flow/corners.tcl
source flow/metrics.tcl
source flow/scan.tcl
source flow/scan_order.tcl
load_corner_stage place 0
run_hook cts_start

# PORT BUFFERS
# Every port that switches needs a buffer or an inverter between it and the
# logic. Registers count as logic here, and ports under case analysis get a
# buffer too.
# An input's first cells must also stand within port_cell_reach of its pin:
# the views give an input only its pin capacitance, so a long wire there
# makes the model's slack differ from flat timing (5.3 ps on a scan input
# 220 um long). Such an input gets a buffer beside its pin.
set port_buffer BUFx4_ASAP7_75t_R
set buffered 0
set near_pin 0
set port_cells {}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[block] getCoreArea]
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] in {clk reg_clk}} continue
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set bare 0
  set far 0
  set standing {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend standing [plain_name $inst]
    } else {
      set bare 1
    }
    lassign [inst_center $inst] x y
    if {[$bterm getIoType] eq "INPUT" && abs($x - $pin_x) + abs($y - $pin_y) > $port_cell_reach * $dbu} { set far 1 }
  }
  if {!$bare} { lappend port_cells {*}$standing }
  if {$bare || $far} {
    # The buffer goes at the nearest core point to the pin.
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax]) / double($dbu)}]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net \
      -location [list $x $y]
    incr buffered
    if {!$bare} { incr near_pin }
  }
}
puts "PORTS: $buffered buffers between ports and logic, $near_pin of them for inputs whose cells stood far from the pin"
detailed_placement

# The repairs took out buffers between ports and logic on earlier layouts,
# both new ones and those of the placement's own repair, so all are held.
set_dont_touch [get_cells [concat port_buffer* $port_cells]]
puts "PORTS: [llength $port_cells] buffers or inverters already in place held"

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree routes on M4 to
# M7, so it is estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# Left on clk, the macros would get a tree of their own, clocked well ahead of
# the flops. Their clock pins leave the net for the build and join the
# register tree after it.
set macro_clock_pins {}
foreach inst [concat [macros_of $sram_master] [macros_of $table_master]] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "clk"} {
      error "CTS: [plain_name $inst]/[[$iterm getMTerm] getName] is not on clk"
    }
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}

# TREES
set clock_buffer BUFx12_ASAP7_75t_L
set cluster_options {}
if {[info exists cts_cluster_size]} {
  lappend cluster_options -sink_clustering_size $cts_cluster_size
}
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] \
  -max_skew 50 -max_slew 70 {*}$cluster_options

# Each macro gets a buffer of its own, placed at its clock pin and fed from
# the net above the one of its clock gate. The registers behind the gate,
# which drive the macro inputs, are then a gate and a buffer later, enough
# for the 50 ps of hold that the macro pins ask at FF.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_pins_by_inst {}
foreach iterm $macro_clock_pins {
  dict lappend macro_pins_by_inst [$iterm getInst] $iterm
}
set index 0
dict for {inst iterms} $macro_pins_by_inst {
  regsub {\.u_ram$} [$inst getName] {.u_gate.u_icg} gate_name
  set gate [[block] findInst $gate_name]
  if {$gate eq "NULL"} { error "CTS: no clock gate $gate_name beside [plain_name $inst]" }
  set feed_net [[$gate findITerm CLK] getNet]
  set driver [[$feed_net getFirstOutput] getInst]
  if {[[$driver getMaster] getName] eq $clock_buffer} {
    set feed_net [[$driver findITerm A] getNet]
  }
  set load_pins {}
  foreach iterm $iterms {
    $iterm connect $feed_net
    lappend load_pins [plain_name $inst]/[[$iterm getMTerm] getName]
  }
  set box [[lindex $iterms 0] getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  insert_buffer -buffer_cell $clock_buffer -load_pins $load_pins -location $location \
    -buffer_name macro_clock_buffer_$index -net_name macro_clock_$index

  # A macro named in macro_clock_lag takes more buffers next to its pins, so
  # that its rising-edge draw does not meet that of the macro beside it.
  foreach {pattern count} $macro_clock_lag {
    if {![string match $pattern [plain_name $inst]]} continue
    for {set stage 0} {$stage < $count} {incr stage} {
      insert_buffer -buffer_cell $clock_buffer -load_pins $load_pins -location $location \
        -buffer_name macro_clock_lag_${index}_$stage -net_name macro_clock_lag_${index}_$stage
    }
  }
  incr index
}

# A clock of few registers may be left without a tree.
foreach clock_port {clk reg_clk} {
  set net [[[block] findBTerm $clock_port] getNet]
  set loads [llength [$net getITerms]]
  if {$loads > 4} {
    insert_buffer -buffer_cell $clock_buffer -net [$net getName] -buffer_name ${clock_port}_root
    puts "CTS: $clock_port had no tree ($loads loads), root buffer added"
  }
}

order_chains_by_leaf $scan_chains_clk
detailed_placement

# REPAIR
# The mode file is read again now that clocks propagate, so that the port
# budgets count from the mean arrival at the port registers.
set ::clock_tree_built 1
stage_parasitics estimate_parasitics -placement
report_clock_skew
report_clock_latency
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# REPORTS
stage_parasitics estimate_parasitics -placement
stage_report cts
report_checks -path_delay max -group_path_count 10 -format end > $build/cts_setup_end.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $build/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -scenes ff > $build/cts_hold_ff.rpt
report_checks -path_delay min -group_path_count 5 -scenes ss > $build/cts_hold_ss.rpt

run_hook cts
write_stage cts
