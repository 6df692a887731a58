# PINS
set pin_table flow/pins_release_1_1.csv   ;# a drop-in for release 1.1 and 1.2
