include = "signoff/lane_quad.limits.toml"
design = "designs/lane_quad.json"

[files]
synth = "build/lane_quad/1_synth.v"
odb = "build/lane_quad/8_final.odb"
gds = "build/lane_quad/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lane_quad/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_quad/shift.sdc"]

# SKEW BUFFER MEMORIES
[[macro]]
name = "fakeram7_256x34"

# SEQUENCE MEMORIES
# The top's bench tests the partition in place, so its simulation needs the top's memories too.
[[macro]]
name = "fakeram_256x64"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["xbar_inject_fill[4]", "xbar_inject_fill[9]", "xbar_inject_fill[14]", "xbar_inject_fill[19]"]
reason = "the injection queue holds at most INJECT_DEPTH = 12 entries, so the top bit of each lane's 5-bit occupancy is always 0; the port keeps the elastic fill's width"

# POWER
[power]
workload = "test=workload"

# CLOCK PIN
[[timing.port]]
name = ["clk_core"]
driver = "BUFx4_ASAP7_75t_L"

# PHY LANES
[[timing.port]]
name = ["phy_*"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# CROSSBAR AND REGISTER BUS
[[timing.port]]
name = ["xbar_*", "reg_*"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# CORE RESET
[[timing.port]]
name = ["rst_core_n"]
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_L"

# SCAN CHAINS
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# DESIGN RULES
# Every mode's constraints set both over the whole design, and sign-off holds the SDC to them.
[timing]
max_slew_ns = 0.32
max_fanout = 80
