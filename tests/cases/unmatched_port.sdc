create_clock -name clk -period 1111 [get_ports clk]
set_input_delay -clock clk -max 420 [get_ports phy_cmd_vald]
