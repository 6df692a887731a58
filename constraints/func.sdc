# CLOCKS
# The 900 MHz grade; a faster grade sets clk_period_ps before it reads this file.
if {![info exists clk_period_ps]} { set clk_period_ps 1111 }
create_clock -name clk -period $clk_period_ps [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST PINS
# Scan shift and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# OCV DERATES
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
# The SRAM views are typical only, so they take twice the standard-cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]

source /opt/signoff/sdc.tcl

# PHY INTERFACE (clk)
set clk_ref [at_mean_arrival clk]
set phy_inputs [get_ports {phy_cmd_valid phy_cmd[*] phy_wrdata_valid phy_wrdata[*] phy_wrcrc[*]}]
set phy_outputs [get_ports {phy_ready phy_resp_valid phy_resp[*] phy_rddata_valid phy_rddata[*] phy_rdcrc[*] phy_rddata_poison}]
set_input_delay {*}$clk_ref -max 420 $phy_inputs
set_input_delay {*}$clk_ref -min 0 $phy_inputs
set_output_delay {*}$clk_ref -max 420 $phy_outputs
set_output_delay {*}$clk_ref -min 0 $phy_outputs

# MEDIA INTERFACE (clk)
set media_inputs [get_ports {media_req_ready media_rsp_valid media_rsp_write media_rsp_tag[*] media_rsp_last media_rsp_poison media_rsp_data[*]}]
set media_outputs [get_ports {media_req_valid media_req_write media_req_tag[*] media_req_addr[*] media_req_poison media_req_last media_req_data[*] media_rsp_ready}]
set_input_delay {*}$clk_ref -max 560 $media_inputs
set_input_delay {*}$clk_ref -min 0 $media_inputs
set_output_delay {*}$clk_ref -max 560 $media_outputs
set_output_delay {*}$clk_ref -min 0 $media_outputs

# REGISTER PORT (reg_clk)
set reg_clk_ref [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_error reg_rdata[*] reg_irq}]
set_input_delay {*}$reg_clk_ref -max 4500 $reg_inputs
set_input_delay {*}$reg_clk_ref -min 0 $reg_inputs
set_output_delay {*}$reg_clk_ref -max 4500 $reg_outputs
set_output_delay {*}$reg_clk_ref -min 0 $reg_outputs

# SCAN PORTS
# Chain pins are quiet in functional operation. They keep the budget of the
# interface beside them so that no endpoint is left untimed.
set scan_clk_ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_ref -max 420 $scan_clk_ports
set_input_delay {*}$clk_ref -min 0 $scan_clk_ports
set_output_delay {*}$clk_ref -max 420 $scan_clk_outputs
set_output_delay {*}$clk_ref -min 0 $scan_clk_outputs
set_input_delay {*}$reg_clk_ref -max 4500 [get_ports {scan_in[7]}]
set_input_delay {*}$reg_clk_ref -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_clk_ref -max 4500 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_clk_ref -min 0 [get_ports {scan_out[7]}]

# RESETS
# rst_n asserts asynchronously and is released through a two-flop synchronizer,
# and it also gates the five handshake outputs. Bound it to one clk period.
set_max_delay $clk_period_ps -ignore_clock_latency -from [get_ports rst_n]
# Removal and hold against an asynchronous edge are meaningless, so only the bound stays.
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n is released through its own synchronizer on reg_clk. Bound it to one reg_clk period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
# As for rst_n, no hold check against an asynchronous edge.
set_false_path -hold -from [get_ports reg_rst_n]

# CLOCK DOMAIN CROSSINGS
# Every clk to reg_clk crossing is a two-flop synchronizer or data held
# stable until a synchronized flag. One clk period bounds the skew between bits.
set_max_delay $clk_period_ps -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The same bound for crossings from reg_clk into clk.
set_max_delay $clk_period_ps -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold between unrelated clocks is not checked. The synchronizers handle capture.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# The same for crossings from reg_clk into clk.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
