source flow/common.tcl
load_stage floorplan

# CORE GRID
# Rails on M1 and M2, a ladder on M5 to M7, and the main mesh on M8 and M9,
# where the bumps land. Signals stay on M7 and below.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# A rail reaches M5 only through stacks of two- and three-cut vias, about
# 22 ohm each, so M5 straps stand 1.35 um apart to keep rail runs short.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $ladder_m7_pitch -offset 2.0
lassign $mesh_strap mesh_width mesh_spacing mesh_pitch
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen spaces V6 cuts 34 nm apart by default and the deck wants 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Without a wider cut pitch the M8 to M9 vias break the wire checks in the GDS.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# M5 straps cross the M4 supply pins of every SRAM and table. The core
# straps stop short of each macro, because a core strap pair 0.26 um from
# a pin column left pins inside a supply strip's span without an M5 track
# to reach them.
define_pdn_grid -name macros -macro -cells [list $sram_master $table_master] -grid_over_boundary \
  -halo $macro_grid_halo
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen -failed_via_report $build/pdn_failed_vias.rpt

run_hook pdn
write_stage pdn
