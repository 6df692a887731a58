include = ["signoff/host_layer.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[vars]
build = "build/host_layer"                 # another layout: -D build=FOLDER
base = "build/base_ed287c0/src/build/host_layer"   # release 1.1, built again from its commit

[files]
synth = "$build/synth/host_layer.v"
def = "$build/final/host_layer.def"
gds = "$build/final/host_layer.gds"

# FROZEN
# The grade is laid out afresh on the current RTL as a drop-in for release 1.1
# and 1.2: the same die, pins, ports and M8/M9 grid.
[frozen]
start = "$base/final/host_layer.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V8", "V9"]
reason = "the 900 MHz grade takes the place of releases 1.1 and 1.2 in a chip without change, so outline, pins, ports and the top supply grid stay those of release 1.1"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["phy_*"]
modes = ["shift"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["media_*"]
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and the chains stitched after the floorplan"

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2", "u_port_reset_sync.stage1", "u_port_reset_sync.stage2"]
reason = "rst_n asserts asynchronously and is released through the two clk reset synchronizers"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.stage1", "u_reg_reset_sync.stage2"]
reason = "reg_rst_n asserts asynchronously and is released through the reg_clk reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_reset_sync.stage2"]
reason = "the clk domain's reset state reaches the register port through a two-flop synchronizer, so accesses during a clk reset end with reg_error"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.req_level", "u_register_port.ack_level", "u_register_file.irq"]
reason = "four-phase request and acknowledge levels of the register port, and the interrupt level, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.hold_address", "u_register_port.hold_write", "u_register_port.hold_wdata"]
reason = "request fields stay stable while the request level is up, and the clk side acts only after its synchronizer has seen the level"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.result_rdata", "u_register_port.result_error"]
reason = "the result stays stable until the acknowledge level changes, and the reg_clk side loads it only after its synchronizer has seen the change"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["phy_cmd[3]", "phy_cmd[6]", "phy_cmd[7]", "phy_cmd[56]", "phy_cmd[57]", "phy_cmd[58]", "phy_cmd[59]", "phy_cmd[60]", "phy_cmd[61]", "phy_cmd[62]", "phy_cmd[63]"]
reason = "reserved bits of the command word, which the interface note says are ignored"

[[allow]]
what = "unread_input"
names = ["reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "register write data bits that no register field holds; a write clears the counters whatever its data"
