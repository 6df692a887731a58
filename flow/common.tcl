source flow/settings.tcl

set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)

# LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef
read_lef $platform/lef/$table_master.lef

# LIBERTY
# Standard cells first, since the first file sets the units.
foreach vt {R L SL} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/$sram_master.lib
read_liberty $platform/lib/NLDM/$table_master.lib

proc run_hook {name} {
  if {[info exists ::env(HOOKS_DIR)] && [file exists $::env(HOOKS_DIR)/$name.tcl]} {
    source $::env(HOOKS_DIR)/$name.tcl
  }
}

proc load_stage {stage} {
  read_db $::build/$stage.odb
  read_flow_constraints
  source $::platform/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# The flow times scan_en as a live input on clk, so shift paths get repaired;
# the sign-off modes hold it by case analysis.
proc read_flow_constraints {} {
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock clk 0 [get_ports scan_en]
}

set_dont_use {DFFHQx4_* DFFLQx4_* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7*}

proc block {} { return [ord::get_db_block] }

proc plain_name {inst} { return [string map {\\ {}} [$inst getName]] }

proc macros_of {master} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  return $found
}

proc write_stage {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
}
