include = "signoff/scupper_l4_part.limits.toml"
design = "designs/scupper_l4_part.json"

[files]
synth = "build/l4/part/1_synth.v"
def = "build/l4/part/6_final.def"
gds = "build/l4/part/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scupper_l4_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scupper_l4_part_shift.sdc"]

# Port budgets: one set for all eight placements and both orientations,
# derived in the specification, Port budgets. A minimum is the earliest
# change that the other side guarantees.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.040, 0.600]
output_ns = [-0.010, 0.650]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "ri_*"
modes = ["func"]
input_ns = [0.040, 0.650]

[[timing.port]]
name = "sb_*"
modes = ["func"]
input_ns = [0.040, 0.650]

[[timing.port]]
name = "sq_*"
modes = ["func"]
input_ns = [0.040, 0.650]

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
input_ns = [0.040, 4.0]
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

# Outline frozen with the four-lane netlist: 129.6 x 95.04 um, 53% starting
# utilization of the area that the macros leave.
[[goal]]
figure = "die_area_um2"
min = 12317.0
max = 12317.3

# Release 1.5 hold repair at its cause: about 2% below release 1.4's
# 5,887.8 um2 of cell area.
[[goal]]
figure = "cell_area_um2"
max = 5780
