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
