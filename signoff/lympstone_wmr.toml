include = "signoff/lympstone_wmr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/lympstone_wmr/base/1_2_yosys.v"
odb = "build/flow/results/asap7/lympstone_wmr/base/6_final.odb"
gds = "build/flow/results/asap7/lympstone_wmr/base/6_final.gds"

# modes

[[mode]]
name = "func_200g"
sdc = ["constraints/func_200g.sdc"]

[[mode]]
name = "func_100g"
sdc = ["constraints/func_100g.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# port drivers and loads

# scan shift has no port budget in the specification; the scan ports are held
# to 40% of the scan period like the other slow interfaces
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# memories

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched by the flow after synthesis"
