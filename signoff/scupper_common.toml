# Top level sign-off settings of both variants

[[mode]]
name = "func"
sdc = ["constraints/scupper_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scupper_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched by location after placement and restitched by clock leaf once the tree is built"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
stages = 3
reason = "the reset pin is asynchronous and clears only the two-flop synchronizer, whose output only the reset tree's trunk register samples, so every other register takes the assertion after a further stage"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan shift the reset pin is held inactive by the tester"
