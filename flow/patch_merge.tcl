source flow/settings.tcl

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)

# PATCHED DATABASE
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef
read_lef $platform/lef/$table_master.lef
read_def $build/patch/spliced.def
write_db $build/patch.odb

# MERGED CHECK
# The routing session cannot judge its own markers, so the rules are
# checked here on the merged wiring, over the area of every changed net.
set block [ord::get_db_block]
set names {}
set list [open $build/patch/changed_nets.txt]
lappend names {*}[split [string trim [read $list]] \n]
close $list
set list [open $build/patch/branch_nets.txt]
foreach row [split [string trim [read $list]] \n] { lappend names [lindex [split $row \t] 0] }
close $list
set area ""
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "PATCH MERGE: net $name is missing" }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] > 1} { error "PATCH MERGE: net $name has no wiring" }
    continue
  }
  set box [$wire getBBox]
  if {$area eq ""} {
    set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $area x0 y0 x1 y1
    set area [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                   [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
set margin [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
lassign $area x0 y0 x1 y1
set_thread_count $::env(THREADS)
drt::check_drc -output_file $build/patch/merged_drc.rpt \
  -box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
set markers 0
set report [open $build/patch/merged_drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $report
puts [format "PATCH MERGE: %d markers in %.1f x %.1f um around the changed nets" $markers \
        [expr {($x1 - $x0) / 1000.0}] [expr {($y1 - $y0) / 1000.0}]]
if {$markers > 0} { error "PATCH MERGE: $markers markers on the merged wiring (patch/merged_drc.rpt)" }
