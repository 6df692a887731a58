source flow/common.tcl
set timing_corners {SS FF}
source flow/corners.tcl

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
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk reg_clk}} { lappend inputs $port }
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
      set seen {}
      foreach end [find_timing_paths -path_delay $delay -scenes $scene -from $from -to $to \
                     -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
        set clock [get_property $end endpoint_clock]
        if {$clock eq ""} continue
        set clock [get_name $clock]
        if {[dict exists $seen $clock]} continue
        dict set seen $clock 1
        set slack [get_property $end slack]
        set endpoint [get_full_name [get_property $end endpoint]]
        puts $table [format "%-22s %-8s %-6s %-5s %9.1f  %s" $class $clock [string toupper $scene] $check $slack $endpoint]
        if {$slack < $::xtalk_excerpt_ps} {
          puts $excerpts "== $class $clock [string toupper $scene] $check"
          sta::redirect_string_begin
          sta::report_path_end $end
          puts $excerpts [sta::redirect_string_end]
        }
      }
      if {![dict size $seen]} {
        puts $table [format "%-22s %-8s %-6s %-5s %9s" $class - [string toupper $scene] $check "no path"]
      }
    }
  }
  foreach {scene delay check} $checks {
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 -group_path_count 10000 \
                    -endpoint_path_count 1 -sort_by_slack] {
      puts $ends [format "%-3s %-5s %9.1f  %s" [string toupper $scene] $check [get_property $path slack] \
                    [get_full_name [get_property $path endpoint]]]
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

read_spef -coupling_reduction_factor $hold_factor $spef
set bound_hold_ff [worst min ff]
set bound_hold_ss [worst min ss]
report_classes {ff min hold ss min hold} $table $excerpts $ends
close $table
close $excerpts
close $ends

# SIDES APART
# For comparison only: late paths doubled and early paths at zero within one
# check, so that a setup check also sees its capture clock without coupling
# and a hold check its capture clock doubled.
read_spef -max -coupling_reduction_factor $setup_factor $spef
read_spef -min -coupling_reduction_factor $hold_factor $spef
set sides_setup [worst max ss]
set sides_hold_ff [worst min ff]
set sides_hold_ss [worst min ss]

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
close $report
puts [exec cat $out_dir/${mode}.rpt]
puts [exec cat $out_dir/${mode}_classes.rpt]

if {$agreement > $xtalk_agreement_ps} {
  fail [format "the coupled extraction at a factor of one parts from the lumped one by %.2f ps" $agreement]
}
if {$folded_difference > $xtalk_agreement_ps} {
  fail [format "the folded SPEF parts from the timer's coupling factor by %.2f ps" $folded_difference]
}
set misses {}
if {$bound_setup < 0} { lappend misses [format "setup %.1f ps at SS" $bound_setup] }
if {$bound_hold_ff < 0} { lappend misses [format "hold %.1f ps at FF" $bound_hold_ff] }
if {$bound_hold_ss < 0} { lappend misses [format "hold %.1f ps at SS" $bound_hold_ss] }
if {[llength $misses]} { fail "mode $mode under the bound: [join $misses {, }]" }
