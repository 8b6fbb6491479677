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

# Port budgets: one set for all eight placements and both orientations,
# derived in the specification, Port budgets. A minimum is the earliest
# change that the other side guarantees.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.030, 0.600]
output_ns = [-0.010, 0.650]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "ri_*"
modes = ["func"]
input_ns = [0.030, 0.650]

[[timing.port]]
name = "sb_*"
modes = ["func"]
input_ns = [0.030, 0.650]

[[timing.port]]
name = "sq_*"
modes = ["func"]
input_ns = [0.030, 0.650]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.015, 0.600]

[[timing.port]]
name = "ro_*"
modes = ["func"]
output_ns = [-0.010, 0.690]

[[timing.port]]
name = "pn_*"
modes = ["func"]
output_ns = [-0.010, 0.690]

[[timing.port]]
name = "fn_*"
modes = ["func"]
output_ns = [-0.010, 0.690]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.030, 4.0]
output_ns = [-0.010, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.015, 4.0]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched by location after placement and restitched by clock leaf once the tree is built"

# Release 1.3 power recovery: 10% below release 1.2's 23.70 mW on the same
# workload.
[[goal]]
figure = "power_mw"
max = 21.3

# Release 1.5 hold repair at its cause: about 2% below release 1.4's
# 4,646.2 um2 of cell area.
[[goal]]
figure = "cell_area_um2"
max = 4550
