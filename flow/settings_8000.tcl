# PINS
set pin_table flow/pins_release_1_1.csv   ;# a drop-in for release 1.1 and 1.2

# CLOCK TREE
# The write table's clock comes after the read tag table's beside it, so that
# the two tables do not draw their rising-edge charge at once. Four buffers,
# since with five the write table's clock pin came 357.5 ps after the clk
# port at SS on this grade's longer tree, over the 350 ps limit.
set macro_clock_lag  {*u_write_table* 4}

# CROSSTALK
# The ECO repairs setup and hold under the crosstalk bound as well.
set xtalk_repair     6                   ;# rounds of repair under the crosstalk bound
