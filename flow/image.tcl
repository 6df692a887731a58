set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(IMAGE_DEF)

set resolution 0.1
if {[info exists ::env(IMAGE_RESOLUTION)]} { set resolution $::env(IMAGE_RESOLUTION) }

# Where the signal routes are to show, the session drops its copy of the
# supply wires and the fillers.
if {[info exists ::env(IMAGE_SIGNALS_ONLY)]} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    }
  }
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
}
save_image -resolution $resolution $::env(IMAGE_PNG)
