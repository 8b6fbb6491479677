include = "signoff/scupper_part.limits.toml"
design = "designs/scupper_part.json"

[files]
synth = "build/part/1_synth.v"
def = "build/part/6_final.def"
gds = "build/part/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scupper_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scupper_part_shift.sdc"]

# Port budgets: one set for all eight placements and both orientations.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

# The spine's memories appear only in the bench, which tests the partition where it stands.
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"
