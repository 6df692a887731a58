source flow/settings.tcl

set build $::env(BUILD_DIR)
set base $::env(BASE_BUILD)

proc fail {message} {
  error "PATCH FAILED: $message"
}

read_db $base/final/$top.odb
set block [ord::get_db_block]

# NETS OF THE BASE
# Each net that the patch taps is checked against its driver in the base
# netlist, so that a base other than release 1.1 stops here.
# Names are given plain here. The database escapes the brackets of bus bits.
proc find_inst {name} {
  set instance [$::block findInst $name]
  if {$instance eq "NULL"} { set instance [$::block findInst [string map {[ \\[ ] \\]} $name]] }
  return $instance
}

proc base_net {name driver pin} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { fail "net $name is not in the base" }
  foreach iterm [$net getITerms] {
    if {[string map {\\ {}} [[$iterm getInst] getName]] eq $driver && [[$iterm getMTerm] getName] eq $pin} { return $name }
  }
  fail "net $name is not driven by $driver/$pin"
}

proc pin_net {inst pin} {
  set instance [find_inst $inst]
  if {$instance eq "NULL"} { fail "instance $inst is not in the base" }
  set net [[$instance findITerm $pin] getNet]
  if {$net eq "NULL"} { fail "$inst/$pin has no net" }
  return [$net getName]
}

set count_qn {}
for {set bit 0} {$bit < 16} {incr bit} {
  dict set count_qn $bit [pin_net "u_register_file.uncorrected_count\[$bit\]\$_SDFF_PP0_" QN]
}
set irq_flop {u_register_file.irq$_SDFF_PP0_}
set read_bit1_flop {u_register_file.rdata[1]$_SDFF_PP0_}
set id_bit24_flop {u_register_file.rdata[24]$_SDFF_PP0_}
set id_bit25_flop {u_register_file.rdata[25]$_DFF_P_}
set chain_next {u_register_file.log_entry[4][13]$_DFFE_PP_}

set control_hit     [base_net _018487_ _060613_ Y]
set control_miss    [base_net _018488_ _060614_ Y]
set write_busy      [base_net _018480_ _060606_ Y]
set write_idle      [base_net _018479_ _060605_ Y]
set write_data1_n   [base_net _012566_ {u_register_port.hold_wdata[1]$_DFFE_PP_} QN]
set reset_high      [base_net net1325 load_slew1325 Y]
set reset_low       [base_net net1411 load_slew1411 Y]
set count15         [base_net _028337_ _070890_ Y]
set irq_old         [base_net [pin_net $irq_flop D] _082416_ Y]
set read_bit1_nor   _090293_
set read_bit1_old   [base_net [pin_net $read_bit1_nor B] _087531_ Y]
set chain_link      [base_net [pin_net $chain_next SI] {u_register_file.log_entry[3][18]$_DFFE_PP_} QN]
set chain_enable    [pin_net $chain_next SE]
set enable_clock    [base_net clknet_leaf_50_clk clkbuf_leaf_50_clk Y]
if {[pin_net $read_bit1_flop D] ne [pin_net $read_bit1_nor Y]} { fail "$read_bit1_nor does not drive $read_bit1_flop" }
if {[dict get $count_qn 15] ne [pin_net _070890_ A]} { fail "_070890_ is not the inverter of count bit 15" }

# EDITS
# One line a pin: instance, pin, net. A net that is not in the base is new.
set rf spare_register_file
set g10 spare_grid_1_0
set g00 spare_grid_0_0
set edits [list \
  ${rf}_sdfhx1_0 CLK $enable_clock \
  ${rf}_sdfhx1_0 D patch_enable_next \
  ${rf}_sdfhx1_0 SI $chain_link \
  ${rf}_sdfhx1_0 SE $chain_enable \
  ${rf}_sdfhx1_0 QN patch_enable_qn \
  $chain_next SI patch_enable_qn \
  ${rf}_nand2x1_0 A $write_busy \
  ${rf}_nand2x1_0 B $control_hit \
  ${rf}_nand2x1_0 Y patch_control_write_n \
  ${rf}_nor2x1_0 A $write_idle \
  ${rf}_nor2x1_0 B $control_miss \
  ${rf}_nor2x1_0 Y patch_control_write \
  ${rf}_aoi22x1_0 A1 patch_enable_qn \
  ${rf}_aoi22x1_0 A2 patch_control_write_n \
  ${rf}_aoi22x1_0 B1 $write_data1_n \
  ${rf}_aoi22x1_0 B2 patch_control_write \
  ${rf}_aoi22x1_0 Y patch_enable_mux \
  ${rf}_invx2_0 A patch_enable_mux \
  ${rf}_invx2_0 Y patch_enable_mux_n \
  ${rf}_nor2x1_1 A $reset_high \
  ${rf}_nor2x1_1 B patch_enable_mux_n \
  ${rf}_nor2x1_1 Y patch_enable_next \
  ${g10}_invx2_0 A $count15 \
  ${g10}_invx2_0 Y patch_count15_n \
  ${g10}_nand2x1_0 A [dict get $count_qn 0] \
  ${g10}_nand2x1_0 B [dict get $count_qn 13] \
  ${g10}_nand2x1_0 Y patch_pair_0_13 \
  ${g10}_nand2x1_1 A patch_count15_n \
  ${g10}_nand2x1_1 B [dict get $count_qn 14] \
  ${g10}_nand2x1_1 Y patch_pair_15_14 \
  ${g10}_nor2x1_0 A patch_pair_0_13 \
  ${g10}_nor2x1_0 B patch_pair_15_14 \
  ${g10}_nor2x1_0 Y patch_zero_0 \
  ${g10}_nand2x1_2 A [dict get $count_qn 11] \
  ${g10}_nand2x1_2 B [dict get $count_qn 8] \
  ${g10}_nand2x1_2 Y patch_pair_11_8 \
  ${g10}_oai22x1_0 A1 [dict get $count_qn 6] \
  ${g10}_oai22x1_0 A2 [dict get $count_qn 6] \
  ${g10}_oai22x1_0 B1 [dict get $count_qn 12] \
  ${g10}_oai22x1_0 B2 [dict get $count_qn 12] \
  ${g10}_oai22x1_0 Y patch_pair_6_12 \
  ${g10}_nor2x1_1 A patch_pair_11_8 \
  ${g10}_nor2x1_1 B patch_pair_6_12 \
  ${g10}_nor2x1_1 Y patch_zero_1 \
  ${rf}_nand2x1_1 A [dict get $count_qn 9] \
  ${rf}_nand2x1_1 B [dict get $count_qn 1] \
  ${rf}_nand2x1_1 Y patch_pair_9_1 \
  ${rf}_nand2x1_2 A [dict get $count_qn 7] \
  ${rf}_nand2x1_2 B [dict get $count_qn 10] \
  ${rf}_nand2x1_2 Y patch_pair_7_10 \
  ${rf}_aoi22x1_1 A1 patch_pair_9_1 \
  ${rf}_aoi22x1_1 A2 patch_pair_9_1 \
  ${rf}_aoi22x1_1 B1 patch_pair_7_10 \
  ${rf}_aoi22x1_1 B2 patch_pair_7_10 \
  ${rf}_aoi22x1_1 Y patch_zero_2 \
  ${g00}_nand2x1_0 A [dict get $count_qn 3] \
  ${g00}_nand2x1_0 B [dict get $count_qn 4] \
  ${g00}_nand2x1_0 Y patch_pair_3_4 \
  ${g00}_nand2x1_1 A [dict get $count_qn 2] \
  ${g00}_nand2x1_1 B [dict get $count_qn 5] \
  ${g00}_nand2x1_1 Y patch_pair_2_5 \
  ${g00}_nor2x1_0 A patch_pair_3_4 \
  ${g00}_nor2x1_0 B patch_pair_2_5 \
  ${g00}_nor2x1_0 Y patch_zero_3 \
  ${g10}_oai22x1_1 A1 patch_zero_0 \
  ${g10}_oai22x1_1 A2 patch_zero_0 \
  ${g10}_oai22x1_1 B1 patch_zero_1 \
  ${g10}_oai22x1_1 B2 patch_zero_1 \
  ${g10}_oai22x1_1 Y patch_nonzero_01 \
  ${rf}_oai22x1_0 A1 patch_zero_2 \
  ${rf}_oai22x1_0 A2 patch_zero_2 \
  ${rf}_oai22x1_0 B1 patch_zero_3 \
  ${rf}_oai22x1_0 B2 patch_zero_3 \
  ${rf}_oai22x1_0 Y patch_nonzero_23 \
  ${g10}_aoi22x1_0 A1 patch_nonzero_01 \
  ${g10}_aoi22x1_0 A2 patch_nonzero_01 \
  ${g10}_aoi22x1_0 B1 patch_nonzero_23 \
  ${g10}_aoi22x1_0 B2 patch_nonzero_23 \
  ${g10}_aoi22x1_0 Y patch_count_zero \
  ${g10}_aoi22x1_1 A1 patch_enable_qn \
  ${g10}_aoi22x1_1 A2 patch_enable_qn \
  ${g10}_aoi22x1_1 B1 patch_count_zero \
  ${g10}_aoi22x1_1 B2 patch_count_zero \
  ${g10}_aoi22x1_1 Y patch_uncorrected_irq \
  ${g00}_aoi22x1_0 A1 $irq_old \
  ${g00}_aoi22x1_0 A2 $irq_old \
  ${g00}_aoi22x1_0 B1 $reset_low \
  ${g00}_aoi22x1_0 B2 patch_uncorrected_irq \
  ${g00}_aoi22x1_0 Y patch_irq_next_n \
  ${g00}_invx2_0 A patch_irq_next_n \
  ${g00}_invx2_0 Y patch_irq_next \
  $irq_flop D patch_irq_next \
  ${g00}_oai22x1_0 A1 $read_bit1_old \
  ${g00}_oai22x1_0 A2 $read_bit1_old \
  ${g00}_oai22x1_0 B1 $control_miss \
  ${g00}_oai22x1_0 B2 patch_enable_qn \
  ${g00}_oai22x1_0 Y patch_read_bit1_n \
  ${g00}_invx2_1 A patch_read_bit1_n \
  ${g00}_invx2_1 Y patch_read_bit1 \
  $read_bit1_nor B patch_read_bit1 \
  $id_bit25_flop D [pin_net $id_bit24_flop D] \
  $id_bit24_flop D [pin_net $id_bit25_flop D] \
]

# A net that is new or loses a pin is routed again in full. A net that only
# gains pins keeps its wiring, and a branch is routed from its driver to the
# new pins.
set changed {}
set gained {}
set cells {}
foreach {inst pin net_name} $edits {
  set instance [find_inst $inst]
  if {$instance eq "NULL"} { fail "instance $inst is not in the base" }
  set iterm [$instance findITerm $pin]
  if {$iterm eq "NULL"} { fail "$inst has no pin $pin" }
  # The spares are kept from the repairs by dont_touch, which also stops an
  # edit of their pins. It is lifted for the edit and put back.
  set held [$instance isDoNotTouch]
  $instance setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    dict set changed $net_name 1
  } elseif {![dict exists $changed $net_name]} {
    dict lappend gained $net_name $iterm
  }
  $iterm connect $net
  $instance setDoNotTouch $held
  dict set cells $inst 1
}

foreach net_name [dict keys $changed] {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# The branch starts at the net's driver, whose output pin has room for a
# second via beside the old one.
set branches {}
dict for {net_name new_iterms} $gained {
  if {[dict exists $changed $net_name]} continue
  set net [$block findNet $net_name]
  if {[$net getWire] eq "NULL"} { fail "net $net_name gains pins but has no wiring" }
  set anchor ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set anchor $iterm }
  }
  if {$anchor eq ""} { fail "net $net_name has no driver to branch from" }
  set row [list $net_name]
  foreach iterm [concat [list $anchor] $new_iterms] {
    lappend row [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  lappend branches [join $row \t]
}

# An output left on no net by the edits would be a floating driver.
foreach net_name [concat [dict keys $changed] [dict keys $gained]] {
  set net [$block findNet $net_name]
  set drivers 0
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { incr drivers } }
  if {$drivers != 1} { fail "net $net_name has $drivers drivers after the edits" }
}

# CHAIN LIST
# The enable flop sits in its chain between the two flops whose link it
# takes, and the chain's length in its header grows by one.
set chain_before {u_register_file.log_entry[3][18]$_DFFE_PP_}
set listing [open $base/final/scan_chains.txt]
set lines [split [string trimright [read $listing] \n] \n]
close $listing
set header -1
set placed 0
set chains {}
foreach line $lines {
  if {[string match "chain *" $line]} { set header [llength $chains] }
  lappend chains $line
  if {$line eq $chain_before} {
    lappend chains ${rf}_sdfhx1_0
    set fields [split [lindex $chains $header] " "]
    lset chains $header [join [lreplace $fields end end [expr {[lindex $fields end] + 1}]] " "]
    incr placed
  }
}
if {$placed != 1} { fail "$chain_before is in the chain list $placed times" }
set after [lindex $chains [expr {[lsearch -exact $chains ${rf}_sdfhx1_0] + 1}]]
if {$after ne $chain_next} { fail "$chain_before is followed by $after, not by $chain_next" }
file mkdir $build/patch
set listing [open $build/patch/scan_chains.txt w]
puts $listing [join $chains \n]
close $listing

set list [open $build/patch/changed_nets.txt w]
puts $list [join [lsort [dict keys $changed]] \n]
close $list
set list [open $build/patch/changed_cells.txt w]
puts $list [join [lsort [dict keys $cells]] \n]
close $list
set list [open $build/patch/branch_nets.txt w]
puts $list [join [lsort $branches] \n]
close $list
puts "PATCH: [dict size $cells] cells changed, [dict size $changed] nets routed again and [llength $branches] nets branched"

write_def $build/patch/edited.def
write_db $build/patch/edited.odb
