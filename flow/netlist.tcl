source flow/common.tcl
read_db $build/place.odb
write_verilog -remove_cells [list $tap_master] $build/place.v
