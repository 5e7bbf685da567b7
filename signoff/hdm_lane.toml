# Decode lane partition: implementation side of the sign-off configuration
include = "signoff/hdm_lane.limits.toml"
design = "designs/hdm_lane.json"

[files]
synth = "build/hdm_lane/1_synth.v"
odb = "build/hdm_lane/6_final.odb"
gds = "build/hdm_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hdm_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hdm_lane/shift.sdc"]

# Lane port budgets: the lane's ports face top registers across the die, so inputs arrive
# up to 350 ps after the mean clock edge and results must be out 400 ps before the next
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.35]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# In shift the same top registers drive the inputs, so they keep func's earliest arrival
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The lane is tested where it stands, so the top's macros need their models here too
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["models/fakeram7_64x21.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports with scan_out tied low"
