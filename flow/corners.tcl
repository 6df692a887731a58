# TIMING CORNERS
# common.tcl has read the SS views. The views of the other corners named in
# timing_corners are read beside them, and each corner becomes a scene of
# its own. The SRAM and table views are typical only, so every scene takes
# the same macro Liberty.
proc corner_libs {corner} {
  set lib_dir $::platform/lib/NLDM
  set libs {}
  foreach vt {R L SL} {
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
  }
  lappend libs $lib_dir/$::sram_master.lib $lib_dir/$::table_master.lib
  return $libs
}

foreach corner $timing_corners {
  if {$corner eq "SS"} continue
  foreach lib [corner_libs $corner] {
    if {![string match *fake* $lib]} { read_liberty $lib }
  }
}

proc define_corner_scenes {} {
  foreach corner $::timing_corners {
    define_scene [string tolower $corner] -liberty [corner_libs $corner]
  }
}

# Loads a stage with its corners. Behind the tree the mode file propagates
# the clocks and counts the port budgets from the mean arrival.
proc load_corner_stage {stage tree_built} {
  set ::clock_tree_built $tree_built
  read_db $::build/$stage.odb
  read_flow_constraints
  define_corner_scenes
  source $::platform/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# PORT BUDGETS ON THE STAGE'S WIRES
# Behind the tree the mode file counts the port budgets from the register
# nearest the mean clock arrival at every corner. Read with the database,
# before any wire was estimated and before the corners were defined, it took
# that register from ideal clock wires at one corner: on the release 1.1
# layout a flop 19.5 ps ahead of the mean at FF, so that every input was
# padded for hold against a clock edge that sign-off does not use. The mode
# file is read again on the stage's parasitics, which are then set once
# more, since a load set after them is not timed until they are.
proc stage_parasitics {args} {
  {*}$args
  if {$::clock_tree_built} {
    read_flow_constraints
    {*}$args
  }
}

# LAYER ADJUSTMENTS
# Capacity cuts of the global route, also used to map its congestion.
proc layer_adjustments {} {
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4-M7 0.20
  # M6 runs over the tables' pin channel, where one gcell row was a track
  # short after the reset bypass changed the placement. The layer is 19% used.
  set_global_routing_layer_adjustment M6 0.10
}

# COUPLED EXTRACTION
# Every coupling is kept as a coupling between its two nets, however small,
# so that a factor read with the SPEF scales all of it.
proc coupled_extraction {spef} {
  if {[info exists ::env(HOOKS_DIR)] && [file exists $::env(HOOKS_DIR)/xtalk_extract.tcl]} {
    run_hook xtalk_extract
  } else {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -coupling_threshold 0
  }
  write_spef $spef
}
