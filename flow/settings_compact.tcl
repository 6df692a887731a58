# COMPACT DERIVATIVE
# The 900 MHz block on a 2:1 die of at most 28,000 um2, with the RTL, macros,
# ports and pin order of release 1.2. The plan and its budgets are in
# *Compact derivative of host_layer*.

# FLOORPLAN
# 422 rows and 4,300 sites: a die of 236.520 x 118.260 um (27,970.9 um2).
set frozen_core      {232.200 113.940}
set core_utilization 0.62                ;# of the first synthesis of the current RTL
set south_share      0.55                ;# of the height left over by macro rows and the middle band
set table_center_x   37.908              ;# under the west VSS pad of the die's middle row
set macro_halo       1.0                 ;# rows cut around every macro
set macro_grid_halo  1.0                 ;# core straps clear of every macro edge, within the row cut

# POWER GRID
# M7 straps twice as dense, since the step from M6 to M7 took 9 to 12 mV at
# the tables in the dynamic solve.
set ladder_m7_pitch  5.4

# Three pad rows fit the die. Alternating the rails pad by pad gives each
# rail pads in every row, where rows of VDD, VSS, VDD left VSS five pads.
# The top row starts on VSS, so that each end of the die has pads of both
# rails, where the checker left the east end without VDD and the west end
# without VSS for the peak of the clock edge.
set bump_order       phased
set bump_row_phase   {0 0 1}

# PINS
# Release 1.1's pins, each kept on its edge and in its order, carried to the
# new die by scripts/scale_pins.py.
set pin_table        flow/pins_compact.csv

# PLACEMENT
set place_density    0.75

# CLOCK TREE
# Leaves of 64 sinks spanned up to 22 x 40 um on this denser die, and after
# the ECO their pins reached 62.7 ps of slew at TT against the 60 ps limit.
set cts_cluster_size 48

# DECAP
# 100 pF does not fit. 60 pF takes about the share of the free rows that
# release 1.1's decap took.
set decap_target_pf  60.0

# CLOCK TREE
# The write table's clock comes after the read tag table's beside it, and the
# lane 0 SRAMs' after those of the other lanes, so that the macros at the
# west end of the die do not draw their rising-edge charge at once.
set macro_clock_lag  {*u_write_table* 5 *_lane0.u_ram 5}

# CROSSTALK
# The ECO repairs setup and hold under the crosstalk bound as well.
set xtalk_repair     6                   ;# rounds of repair under the crosstalk bound
