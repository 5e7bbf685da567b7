# Tresco-HDM top level: implementation side of the sign-off configuration
include = ["signoff/tresco_hdm.limits.toml", "signoff/tresco_hdm.power.toml"]
design = "designs/tresco_hdm.json"
patience = 4

[vars]
lane_views = "build/hdm_lane/views"

[files]
synth = "build/tresco_hdm/1_synth.v"
odb = "build/tresco_hdm/6_final.odb"
gds = "build/tresco_hdm/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tresco_hdm/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tresco_hdm/shift.sdc"]

# Ports that the specification gives no budget: clocks and resets take the link's driver,
# and the scan ports carry nothing in func, where they get a nominal 100 ps outside
[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# SRAM macros: the kit ships no usable model for these, so ours stand in
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["models/fakeram7_64x21.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

# Hardened decode lane, placed four times
# CI checks the synthesized top on the placed lane's early views (-D lane_views=build/hdm_lane/views_early)
[[macro]]
name = "hdm_lane"
lef = "$lane_views/hdm_lane.lef"
gds = "build/hdm_lane/6_final.gds"
lib = { slow = "$lane_views/hdm_lane_ss.lib", typical = "$lane_views/hdm_lane_tt.lib", fast = "$lane_views/hdm_lane_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports with the top's own outputs tied low"
