include = "signoff/alavus_xbar.limits.toml"
design = "design.json"

# clk_axi is clk_core divided by 2 outside the block, so the constraints create it as a clock of its own port.
related_clocks = [["clk_core", "clk_axi"]]

# The partition's abstract and timing views; -D quad_views=... points an early run at other ones.
[vars]
quad_views = "build/lane_quad/views"

[files]
synth = "build/alavus_xbar/1_synth.v"
odb = "build/alavus_xbar/8_final.odb"
gds = "build/alavus_xbar/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/alavus_xbar/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alavus_xbar/shift.sdc"]

# SEQUENCE MEMORIES
[[macro]]
name = "fakeram_256x64"

# SKEW BUFFER MEMORIES
[[macro]]
name = "fakeram7_256x34"

# LANE QUADS
[[macro]]
name = "lane_quad"
lef = "$quad_views/lane_quad.lef"
gds = "build/lane_quad/final.gds"
lib = { slow = "$quad_views/lane_quad_slow.lib", typical = "$quad_views/lane_quad_typical.lib", fast = "$quad_views/lane_quad_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# CONSTANT AND UNREAD PORTS
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (0) or SLVERR (2) only, so the low bit of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is not decoded"

# TIED PARTITION OUTPUTS
[[crossing]]
scheme = "static"
from = [
  "u_quad_a_host.xbar_inject_fill[4]", "u_quad_a_host.xbar_inject_fill[9]", "u_quad_a_host.xbar_inject_fill[14]", "u_quad_a_host.xbar_inject_fill[19]",
  "u_quad_a_target.xbar_inject_fill[4]", "u_quad_a_target.xbar_inject_fill[9]", "u_quad_a_target.xbar_inject_fill[14]", "u_quad_a_target.xbar_inject_fill[19]",
  "u_quad_b_host.xbar_inject_fill[4]", "u_quad_b_host.xbar_inject_fill[9]", "u_quad_b_host.xbar_inject_fill[14]", "u_quad_b_host.xbar_inject_fill[19]",
  "u_quad_b_target.xbar_inject_fill[4]", "u_quad_b_target.xbar_inject_fill[9]", "u_quad_b_target.xbar_inject_fill[14]", "u_quad_b_target.xbar_inject_fill[19]"
]
reason = "the top bit of each lane's 5-bit injection fill (bits 4, 9, 14 and 19) is tied to 0 in the partition, since the queue holds at most 12 entries, so its timing view has no arc for it; the other 64 bits feed the arbiters' injection grant in clk_core and are timed"

# POWER
[power]
workload = "test=workload"

# CLOCK PINS
[[timing.port]]
name = ["clk_core", "clk_axi"]
driver = "BUFx4_ASAP7_75t_L"

# PHY LANES IN SHIFT
[[timing.port]]
name = ["phy_*"]
modes = ["shift"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# AXI4-LITE AND STATUS IN SHIFT
[[timing.port]]
name = ["s_axi_*", "status_*"]
modes = ["shift"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# RESETS
[[timing.port]]
name = ["rst_core_n"]
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["rst_axi_n"]
input_ns = [0.0, 0.8]
driver = "BUFx4_ASAP7_75t_L"

# SCAN CHAINS
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# DESIGN RULES
# Every mode's constraints set both over the whole design, and sign-off holds the SDC to them.
[timing]
max_slew_ns = 0.32
max_fanout = 80
