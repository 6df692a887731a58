source flow/common.tcl
set timing_corners {SS FF}
source flow/corners.tcl
source flow/windows.tcl

set mode $::env(XTALK_MODE)
set mode_sdc $::env(XTALK_SDC)
set layout $::env(XTALK_DB)
set out_dir $::env(XTALK_DIR)
set setup_factor $xtalk_setup_factor
set hold_factor $xtalk_hold_factor
if {[info exists ::env(XTALK_SETUP_FACTOR)]} { set setup_factor $::env(XTALK_SETUP_FACTOR) }
# The refusal tests set these to wrong values, to see each check fail.
set one_factor 1
set fold_factor $setup_factor
if {[info exists ::env(XTALK_ONE_FACTOR)]} { set one_factor $::env(XTALK_ONE_FACTOR) }
if {[info exists ::env(XTALK_FOLD_FACTOR)]} { set fold_factor $::env(XTALK_FOLD_FACTOR) }
set infinite [expr {[info exists ::env(XTALK_INFINITE_WINDOWS)] && $::env(XTALK_INFINITE_WINDOWS)}]
set credit_shift [expr {[info exists ::env(XTALK_CREDIT_SHIFT)] ? $::env(XTALK_CREDIT_SHIFT) : 0}]
set windows_late [expr {[info exists ::env(XTALK_WINDOWS_LATE)] ? $::env(XTALK_WINDOWS_LATE) : $setup_factor}]
file mkdir $out_dir

proc fail {message} {
  error "XTALK FAILED: $message"
}

# Worst slack of a check over the given scenes, or "" where nothing is timed.
proc worst {delay scenes} {
  set paths [find_timing_paths -path_delay $delay -scenes $scenes -sort_by_slack -group_path_count 1]
  set result ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$result eq "" || $slack < $result} { set result $slack }
  }
  return $result
}

# PORT BUDGETS WITH THE SIDES APART
# The mode file times each port against the clock pin of a reference
# register, and the timer credits no common part of the tree between that
# pin and the register at the other end of the path. It is credited here as
# the timer does between two registers: the late arrival less the early one
# at the last clock driver that both pins share, or at the clock pin where
# both are the same register.
proc clock_drivers {pin} {
  if {[info exists ::chains($pin)]} { return $::chains($pin) }
  set chain {}
  set load $pin
  while 1 {
    set driver [lindex [sta::net_driver_pins [sta::Pin_net $load]] 0]
    if {$driver eq ""} { fail "no clock driver above [get_full_name $load]" }
    lappend chain $driver
    if {[sta::Pin_is_top_level_port $driver]} break
    set load ""
    foreach vertex [sta::Pin_vertices $driver] {
      if {$vertex eq "NULL"} continue
      set edges [sta::Vertex_in_edge_iterator $vertex]
      while {[sta::VertexInEdgeIterator_has_next $edges]} {
        set from [sta::Edge_from [sta::VertexInEdgeIterator_next $edges]]
        if {[sta::Vertex_is_clock $from]} { set load [sta::Vertex_pin $from] }
      }
      sta::VertexInEdgeIterator_finish $edges
    }
    if {$load eq ""} { fail "no clock input at [get_full_name $driver]" }
  }
  set ::chains($pin) $chain
  return $chain
}

proc common_credit {first second scene} {
  set chain [clock_drivers $first]
  set level 0
  if {$first eq $second} {
    # A register's path to itself also shares the wire to its clock pin.
    set chain [linsert $chain 0 $first]
  } else {
    set others [clock_drivers $second]
    while {$level < [llength $chain] && [lsearch -exact $others [lindex $chain $level]] < 0} { incr level }
  }
  set common [lindex $chain [expr {min($level + $::credit_shift, [llength $chain] - 1)}]]
  if {[info exists ::credits($common,$scene)]} { return $::credits($common,$scene) }
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 $common
  set text [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late] || $early eq "---" || $late eq "---"} {
    fail "no rising arrival at the common clock driver [get_full_name $common]"
  }
  set ::credits($common,$scene) [expr {$late - $early}]
  lappend ::credit_lines [format "%-8s %-3s %-40s %6.1f" $::credit_stage [string toupper $scene] [get_full_name $common] [expr {$late - $early}]]
  return [expr {$late - $early}]
}

proc launch_clock_pin {pin} {
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other is_register_clock]} { return $other }
  }
  fail "no clock pin on the register of [get_full_name $pin]"
}

# A path's slack with its port budget credited, and the credit. Paths
# between registers and macros keep the timer's own credit.
set crediting 0

proc credited {end scene} {
  set slack [get_property $end slack]
  set clock [get_property $end startpoint_clock]
  if {!$::crediting || $clock eq "" || $clock ne [get_property $end endpoint_clock]} { return [list $slack 0.0] }
  set start [get_property $end startpoint]
  if {[sta::Pin_is_top_level_port $start]} {
    set launch [dict get $::references [get_name $clock]]
  } elseif {[sta::Pin_is_top_level_port [get_property $end endpoint]]} {
    set launch [launch_clock_pin $start]
  } else {
    return [list $slack 0.0]
  }
  set credit [common_credit $launch [get_property $end endpoint_clock_pin] $scene]
  return [list [expr {$slack + $credit}] $credit]
}

# Worst credited slack of a check. Each list is sorted by the timer's
# slack, which no credit lowers, so a list is read only as far as the worst
# credited slack found so far.
proc apart_worst {delay scene} {
  set result ""
  set cells [concat $::flops $::macros]
  foreach ends [list \
      [find_timing_paths -path_delay $delay -scenes $scene -from $cells \
         -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack] \
      [find_timing_paths -path_delay $delay -scenes $scene -from $::inputs \
         -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack] \
      [find_timing_paths -path_delay $delay -scenes $scene -from $cells -to [all_outputs] \
         -group_path_count 10000 -endpoint_path_count 20 -sort_by_slack]] {
    foreach end $ends {
      if {$result ne "" && [get_property $end slack] >= $result} break
      set slack [lindex [credited $end $scene] 0]
      if {$result eq "" || $slack < $result} { set result $slack }
    }
  }
  return $result
}

# LAYOUT AND MODE
# The mode file is read again once the wires are extracted, so that its port
# budgets take their reference register from the extracted clock tree.
set ::clock_tree_built 1
read_db $layout
read_sdc $mode_sdc
define_corner_scenes
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $mode_sdc

set references {}
foreach {clock variable} {clk clk_ref reg_clk reg_clk_ref} {
  if {![info exists ::$variable] || [lsearch -exact [set ::$variable] -reference_pin] < 0} {
    fail "the mode file gives no reference pin for the port budgets of $clock"
  }
  dict set references $clock [lindex [set ::$variable] [lsearch -exact [set ::$variable] -reference_pin]+1]
}
set credit_lines {}
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk reg_clk}} { lappend inputs $port }
}

# LUMPED EXTRACTION
set lumped_setup [worst max ss]
set lumped_hold_ff [worst min ff]
set lumped_hold_ss [worst min ss]
foreach value [list $lumped_setup $lumped_hold_ff $lumped_hold_ss] {
  if {$value eq ""} { fail "no timed path in mode $mode" }
}

# COUPLED EXTRACTION
set spef $out_dir/${mode}_coupled.spef
coupled_extraction $spef
# Coupling lines stand in the *CAP sections, each pair once on each net.
set couplings [exec awk {/^\*CAP/ { cap = 1; next } /^\*(RES|END)/ { cap = 0 } cap && NF == 4 { n++ } END { print n / 2 }} $spef]
if {$couplings == 0} { fail "the extraction wrote no coupling capacitance to $spef" }

# At a factor of one the couplings count once to ground, as in the lumped
# extraction, and the slacks must agree.
read_spef -coupling_reduction_factor $one_factor $spef
set plain_setup [worst max ss]
set plain_hold_ff [worst min ff]
set plain_hold_ss [worst min ss]
set agreement [expr {max(abs($plain_setup - $lumped_setup), abs($plain_hold_ff - $lumped_hold_ff), abs($plain_hold_ss - $lumped_hold_ss))}]
if {$agreement > $xtalk_agreement_ps} {
  fail [format "the coupled extraction at a factor of one parts from the lumped one by %.2f ps" $agreement]
}

# ENDPOINT GROUPS
set macros {}
set flops {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [plain_name $inst] }
}
set macros [get_cells $macros]
foreach cell [all_registers -cells] {
  if {[lsearch -exact $macros $cell] < 0} { lappend flops $cell }
}
set classes [list \
  input_to_register    [list $inputs $flops] \
  register_to_output   [list $flops [all_outputs]] \
  sram_to_register     [list $macros $flops] \
  register_to_sram     [list $flops $macros] \
  register_to_register [list $flops $flops]]

# Worst path of each class by clock for the given checks, the full paths
# under the excerpt slack, and every failing endpoint.
proc report_classes {checks table excerpts ends} {
  foreach {class group} $::classes {
    lassign $group from to
    foreach {scene delay check} $checks {
      set chosen {}
      foreach end [find_timing_paths -path_delay $delay -scenes $scene -from $from -to $to \
                     -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
        set clock [get_property $end endpoint_clock]
        if {$clock eq ""} continue
        set clock [get_name $clock]
        if {!$::crediting && [dict exists $chosen $clock]} continue
        lassign [credited $end $scene] slack credit
        if {![dict exists $chosen $clock] || $slack < [lindex [dict get $chosen $clock] 0]} {
          dict set chosen $clock [list $slack $credit $end]
        }
      }
      dict for {clock found} $chosen {
        lassign $found slack credit end
        set endpoint [get_full_name [get_property $end endpoint]]
        puts $table [format "%-22s %-8s %-6s %-5s %9.1f  %s" $class $clock [string toupper $scene] $check $slack $endpoint]
        if {$slack < $::xtalk_excerpt_ps} {
          puts $excerpts "== $class $clock [string toupper $scene] $check"
          set start [get_property $end startpoint]
          if {![sta::Pin_is_top_level_port $start]} { set start [get_cells -of_objects $start] }
          sta::redirect_string_begin
          report_checks -path_delay $delay -scenes $scene -from $start -to [get_property $end endpoint] \
            -format full_clock_expanded
          puts $excerpts [sta::redirect_string_end]
          if {$credit != 0} {
            puts $excerpts [format "port budget credit %.1f ps, credited slack %.1f ps\n" $credit $slack]
          }
        }
      }
      if {![dict size $chosen]} {
        puts $table [format "%-22s %-8s %-6s %-5s %9s" $class - [string toupper $scene] $check "no path"]
      }
    }
  }
  foreach {scene delay check} $checks {
    set listed {}
    foreach end [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 -group_path_count 10000 \
                   -endpoint_path_count 5 -sort_by_slack] {
      set slack [lindex [credited $end $scene] 0]
      set endpoint [get_property $end endpoint]
      if {$slack >= 0 || [dict exists $listed $endpoint]} continue
      dict set listed $endpoint 1
      puts $ends [format "%-3s %-5s %9.1f  %s" [string toupper $scene] $check $slack \
                    [get_full_name [get_property $end endpoint]]]
    }
  }
}

set table [open $out_dir/${mode}_classes.rpt w]
set excerpts [open $out_dir/${mode}_paths.rpt w]
set ends [open $out_dir/${mode}_failing.rpt w]
puts $table [format "%-22s %-8s %-6s %-5s %9s  %s" class clock corner check slack_ps endpoint]

# BOUND
# Setup is timed with every coupling doubled (neighbours switching the
# other way), hold with none of it (switching the same way), each on both
# the data and the clock paths of its check.
read_spef -coupling_reduction_factor $setup_factor $spef
set bound_setup [worst max ss]
report_classes {ss max setup} $table $excerpts $ends

# The same couplings moved to ground at the setup factor by our own script
# must time as the timer's factor does.
set folded $out_dir/${mode}_folded.spef
exec scripts/couplings.py fold $spef --factor $fold_factor --out $folded
read_spef $folded
set folded_setup [worst max ss]
file delete $folded
set folded_difference [expr {abs($folded_setup - $bound_setup)}]
if {$folded_difference > $xtalk_agreement_ps} {
  fail [format "the folded SPEF parts from the timer's coupling factor by %.2f ps" $folded_difference]
}

read_spef -coupling_reduction_factor $hold_factor $spef
set bound_hold_ff [worst min ff]
set bound_hold_ss [worst min ss]
report_classes {ff min hold ss min hold} $table $excerpts $ends
close $table
close $excerpts
close $ends

# SIDES APART
# Late paths doubled and early paths at zero within one check, so that a
# setup check sees its capture clock without coupling and a hold check its
# capture clock doubled.
read_spef -max -coupling_reduction_factor $setup_factor $spef
read_spef -min -coupling_reduction_factor $hold_factor $spef
array unset credits
set credit_stage sides
set crediting 1
set sides_setup [apart_worst max ss]
set sides_hold_ff [apart_worst min ff]
set sides_hold_ss [apart_worst min ss]
set sides_timer [list [worst max ss] [worst min ff] [worst min ss]]

# Between two registers the stage's credit must be the timer's own, which
# it reports with the sign that it takes in the check.
set credit_difference 0.0
foreach {delay scene} {max ss min ff min ss} {
  foreach end [find_timing_paths -path_delay $delay -scenes $scene -from [all_registers] -to [all_registers] \
                 -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set clock [get_property $end startpoint_clock]
    if {$clock eq "" || $clock ne [get_property $end endpoint_clock]} continue
    set ours [common_credit [launch_clock_pin [get_property $end startpoint]] [get_property $end endpoint_clock_pin] $scene]
    set credit_difference [expr {max($credit_difference, abs($ours - abs(1e12 * [sta::PathEnd_crpr $end])))}]
  }
}
if {$credit_difference > $xtalk_agreement_ps} {
  fail [format "the port credit parts from the timer's own credit between registers by %.2f ps" $credit_difference]
}

# SWITCHING WINDOWS
# Taken from the sides apart, whose late arrivals are the latest and early
# arrivals the earliest that any smaller factors can give, so one pass holds.
# The mode's switching ports are held by its case analysis but toggle
# inside it (scan_en between shift and capture), so they hold no net.
set switching_ports {}
if {[info exists ::env(XTALK_SWITCHING)]} { set switching_ports $::env(XTALK_SWITCHING) }
write_clock_polarity $out_dir/${mode}_polarity.csv
write_windows $out_dir/${mode}_windows.csv $out_dir/${mode}_held.csv {ss ff} $switching_ports
set period [get_property [get_clocks clk] period]
set table_files [list --polarity $out_dir/${mode}_polarity.csv --held $out_dir/${mode}_held.csv --spef $spef --period $period]

# Each command runs beside the others, and any that fails stops the stage.
proc run_together {commands} {
  set pipes {}
  foreach command $commands { lappend pipes [open "|$command 2>@1" r] }
  foreach pipe $pipes {
    puts [read $pipe]
    close $pipe
  }
}

set factors {}
set folds {}
foreach scene {ss ff} {
  set pairs $out_dir/${mode}_${scene}_pairs.csv
  set command [list scripts/windows.py factors --windows $out_dir/${mode}_windows.csv {*}$table_files \
                 --scene $scene --late-factor $windows_late --out $pairs]
  if {$infinite} { lappend command --infinite }
  lappend factors $command
  foreach side {late early} {
    lappend folds [list scripts/couplings.py fold $spef --pairs $pairs --side $side --out $out_dir/${mode}_${scene}_${side}.spef]
  }
}
run_together $factors
run_together $folds

# JUDGED
# Each scene reads its own windows' late and early parasitics. The windows
# are then taken again on them, and the pair table must still hold: some
# cells' delays fall as their input transition grows, so narrower windows
# are expected but not assured.
proc confirm_windows {scene} {
  global out_dir mode table_files windows_late switching_ports
  set windows $out_dir/${mode}_${scene}_judged_windows.csv
  write_windows $windows $out_dir/${mode}_${scene}_judged_held.csv $scene $switching_ports
  if {[catch {exec scripts/windows.py check --windows $windows {*}$table_files --scene $scene \
                --late-factor $windows_late --pairs $out_dir/${mode}_${scene}_pairs.csv} result]} {
    fail "the pair table of scene $scene does not hold on the judged windows: $result"
  }
  puts $result
}

read_spef -max $out_dir/${mode}_ss_late.spef
read_spef -min $out_dir/${mode}_ss_early.spef
array unset credits
set credit_stage judged
set judged_setup [apart_worst max ss]
set judged_hold_ss [apart_worst min ss]
set judged_timer_setup [worst max ss]
set judged_timer_hold_ss [worst min ss]
set table [open $out_dir/${mode}_judged_classes.rpt w]
set excerpts [open $out_dir/${mode}_judged_paths.rpt w]
set ends [open $out_dir/${mode}_judged_failing.rpt w]
puts $table [format "%-22s %-8s %-6s %-5s %9s  %s" class clock corner check slack_ps endpoint]
report_classes {ss max setup ss min hold} $table $excerpts $ends
read_spef -max $out_dir/${mode}_ff_late.spef
read_spef -min $out_dir/${mode}_ff_early.spef
array unset credits
set judged_hold_ff [apart_worst min ff]
set judged_timer_hold_ff [worst min ff]
report_classes {ff min hold} $table $excerpts $ends
close $table
close $excerpts
close $ends
if {!$infinite} {
  confirm_windows ff
  read_spef -max $out_dir/${mode}_ss_late.spef
  read_spef -min $out_dir/${mode}_ss_early.spef
  confirm_windows ss
}
set infinite_difference [expr {max(abs($judged_setup - $sides_setup), abs($judged_hold_ff - $sides_hold_ff), \
                                   abs($judged_hold_ss - $sides_hold_ss))}]

# RECEIVER PINS
# The SPEF leaves out pin capacitance, which the glitch screen counts as
# ground on the victim.
set handle [open $out_dir/${mode}_pin_caps.csv w]
puts $handle "net,pin_ff"
foreach net [get_nets *] {
  puts $handle "[get_full_name $net],[get_property $net pin_capacitance]"
}
close $handle

# SUMMARY
set report [open $out_dir/${mode}.rpt w]
puts $report [format "%-32s %s" mode $mode]
puts $report [format "%-32s %s" layout $layout]
puts $report [format "%-32s %s" commit $::env(COMMIT)]
puts $report [format "%-32s %d" coupling_pairs $couplings]
puts $report [format "%-32s %s" setup_factor $setup_factor]
puts $report [format "%-32s %s" hold_factor $hold_factor]
puts $report [format "%-32s %.1f" lumped_setup_ss_ps $lumped_setup]
puts $report [format "%-32s %.1f" lumped_hold_ff_ps $lumped_hold_ff]
puts $report [format "%-32s %.1f" lumped_hold_ss_ps $lumped_hold_ss]
puts $report [format "%-32s %.2f" factor_one_difference_ps $agreement]
puts $report [format "%-32s %.1f" bound_setup_ss_ps $bound_setup]
puts $report [format "%-32s %.2f" folded_setup_difference_ps $folded_difference]
puts $report [format "%-32s %.1f" bound_hold_ff_ps $bound_hold_ff]
puts $report [format "%-32s %.1f" bound_hold_ss_ps $bound_hold_ss]
puts $report [format "%-32s %.1f" sides_apart_setup_ss_ps $sides_setup]
puts $report [format "%-32s %.1f" sides_apart_hold_ff_ps $sides_hold_ff]
puts $report [format "%-32s %.1f" sides_apart_hold_ss_ps $sides_hold_ss]
puts $report [format "%-32s %s" windows [expr {$infinite ? "infinite" : "timed"}]]
puts $report [format "%-32s %g" period_ps $period]
puts $report [format "%-32s %.1f" judged_setup_ss_ps $judged_setup]
puts $report [format "%-32s %.1f" judged_hold_ff_ps $judged_hold_ff]
puts $report [format "%-32s %.1f" judged_hold_ss_ps $judged_hold_ss]
puts $report [format "%-32s %.1f / %.1f / %.1f" sides_apart_uncredited_ps {*}$sides_timer]
puts $report [format "%-32s %.2f" credit_difference_ps $credit_difference]
puts $report [format "%-32s %.1f / %.1f / %.1f" judged_uncredited_ps $judged_timer_setup $judged_timer_hold_ff $judged_timer_hold_ss]
if {$infinite} { puts $report [format "%-32s %.2f" infinite_difference_ps $infinite_difference] }
close $report
set handle [open $out_dir/${mode}_port_credits.rpt w]
puts $handle "timing   corner common_clock_driver credit_ps"
puts $handle [join [lsort -unique $credit_lines] "\n"]
close $handle
puts [exec cat $out_dir/${mode}.rpt]
puts [exec cat $out_dir/${mode}_classes.rpt]

if {$infinite && $infinite_difference > $xtalk_agreement_ps} {
  fail [format "with every window infinite the judged timing parts from the sides apart by %.2f ps" $infinite_difference]
}
set misses {}
if {$judged_setup < 0} { lappend misses [format "setup %.1f ps at SS" $judged_setup] }
if {$judged_hold_ff < 0} { lappend misses [format "hold %.1f ps at FF" $judged_hold_ff] }
if {$judged_hold_ss < 0} { lappend misses [format "hold %.1f ps at SS" $judged_hold_ss] }
if {[llength $misses]} { fail "mode $mode under the judged bound: [join $misses {, }]" }
