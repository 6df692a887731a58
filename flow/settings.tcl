# DESIGN
set top              host_layer
set site             asap7sc7p5t
set tap_master       TAPCELL_ASAP7_75t_R
set sram_master      fakeram7_128x64
set table_master     fakeregfile_128x64
set lanes            5

# Macro instances by hierarchical name. {lane} and {bank} are replaced by the
# lane (0 to 4) and bank (0, 1) before matching; backslashes are removed from
# instance names first.
set read_buffer_pattern  {*u_read_buffer*bank{bank}_lane{lane}*}
set write_buffer_pattern {*u_write_buffer*bank{bank}_lane{lane}*}
set table_patterns       {*u_read_tags* *u_write_table*}   ;# west to east

# Registers that must stay out of the scan chains (reset synchronizers).
set scan_exclude_patterns {*u_reset_sync.* *u_reg_reset_sync.*}
set sync_first_stage_pattern {*_sync.stage1*}   ;# first flop of every sync_cell

# FLOORPLAN
set core_utilization 0.52                ;# synthesized cells and macros over the core
set die_aspect       2.0                 ;# width over height
set core_margin      2.16                ;# die edge to core, eight rows
set frozen_core      {253.368 124.740}   ;# RTL freeze: 52% of the first full synthesis (8,651 um2 of cells)
set macro_halo       2.0                 ;# rows are cut this far around every macro
set pin_channel      8.0                 ;# between the facing macros of a pair
set south_share      0.55                ;# of the height left over by macro rows and the middle band
set table_center_x   28.404              ;# under a VSS column of the bump array
set channel_mouth    2.0                 ;# soft blockage past the ends of each pin channel
set tap_distance     25.0

# PINS
set pin_layer_vertical   M5
set pin_layer_horizontal M4
set pin_min_distance     2               ;# tracks
set pin_table            ""              ;# pin shapes of an earlier release, for a drop-in grade

# ROUTING
set signal_layers    M2-M7
set clock_layers     M4-M7
set patch_layers     M2-M4               ;# the metal revision routes its changed nets here alone
set anchor_clearance 0.0                 ;# um around the pin that a branch starts from, kept clear of the held wiring

# DECAP
set decap_target_pf        100.0         ;# whole block, about 1.2 pF per mW of load
set decap_table_pf         6.0           ;# each table
set decap_clock_buffer_pf  1.0           ;# each buffer that drives macro clock pins
set decap_port_register_ff 10.0          ;# each register on a PHY or media port
set decap_reach            10.0          ;# um from the shape that the share is for
set decap_tile             10.0          ;# um, for the rest, shared by the VDD drop

# POWER GRID
set supply_voltage   0.70                ;# TT, the corner that sign-off prices power at
set data_activity    0.25                ;# toggles per clk cycle on every data net
set clock_sink_ff    2.0                 ;# clock pin, leaf wire and tree share per register
set mesh_strap       {1.9 1.1 6.0}      ;# M8 and M9 width, spacing, pitch
set ladder_m7_pitch  10.8                ;# M7 straps of each net
set macro_strap_pitch 1.2                ;# M5 over the macros
set macro_grid_halo  1.5                 ;# core straps clear of every macro edge
set bump_pitch       40.176              ;# between neighbouring pads, 93 steps of the 0.432 um site and M1, M3, M5 track grid
set bump_rails       {VDD VSS}           ;# bottom row first, then alternating
set bump_order       rows                ;# rails alternate by row, or by pad along each row (checker)
set bump_pad         16.0
set ir_budget_pct    2.5                 ;# of the 3% limit; the levels above take the rest

# PLACEMENT
set place_density    0.60
set setup_margin     40.0                ;# repairs aim past the sign-off uncertainty for the CTS and routing losses
set hold_margin      15.0
set scan_chains_clk  7                   ;# chains on clk; one more on reg_clk
set port_cell_reach  20.0                ;# um from an input pin to its first cells

# SPARE CELLS
set spare_prefix     spare_
set spare_cells      {INVx2 4 BUFx2 2 NAND2x1 3 NOR2x1 2 AOI22x1 2 OAI22x1 2 XOR2x1 1 SDFHx1 2}   ;# one cluster, RVT
set spare_tie        TIELOx1             ;# one a cluster, on every spare input
set spare_grid       {8 3}               ;# columns and rows of clusters over the core
set spare_unit_cells 50                  ;# smaller units (the reset synchronizers) have the grid only

# CROSSTALK
set xtalk_setup_factor  2.0              ;# every coupling doubled on late paths
set xtalk_hold_factor   0.0              ;# and left out on early ones
set xtalk_agreement_ps  0.5              ;# coupled extraction at a factor of one against the lumped one
set xtalk_excerpt_ps    20.0             ;# worst paths under this slack are written out
set xtalk_repair        0                ;# rounds of ECO repair under the crosstalk bound
set xtalk_setup_margin  25.0                ;# a round's next extraction reads its worst ends 20 to 50 ps under the repair
set xtalk_hold_margin   3.0
set xtalk_hold_budget_pct 9.5            ;# of cell area in hold buffers, a half point under the target
set xtalk_hold_cells   {HB*xp67_ASAP7_75t_R}   ;# delay cells for hold repair in the rounds alone

# SUPPLY NOISE
set decap_unit_ff    0.62                ;# one DECAPx1 unit, INVx1's input at TT
set macro_bits       8192                ;# 128 words of 64 bits, SRAMs and tables alike
set macro_bit_ff     0.2                 ;# a latched bit cell's gates between the rails
set noise_step_ps    2.5
set noise_budget_mv  70.0                ;# VDD drop and VSS rise together at any cell
set macro_clock_lag  {}                  ;# macro name pattern and extra clock buffers at its pins

# GRADE
if {[info exists ::env(GRADE)] && [file exists flow/settings_$::env(GRADE).tcl]} {
  source flow/settings_$::env(GRADE).tcl
}

# VARIANT
if {[info exists ::env(VARIANT)] && $::env(VARIANT) ne ""} {
  if {![file exists flow/settings_$::env(VARIANT).tcl]} { error "SETTINGS: no flow/settings_$::env(VARIANT).tcl" }
  source flow/settings_$::env(VARIANT).tcl
}
