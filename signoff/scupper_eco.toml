# Release 1.2: the top after the ECO that clears err_sync by a status packet
include = ["signoff/scupper.limits.toml", "signoff/scupper_common.toml"]
name = "scupper"
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/top/1_synth.v"
def = "build/eco/top/6_final.def"
gds = "build/eco/top/6_final.gds"

# The ECO's own targets: a change of a few gates in free sites, with no
# cell of the base moved.
[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

# Written by flow/eco/frozen_table.py from the ECO stage's report.
[frozen]
start = "build/top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_55504_",
  "_55505_",
]
reason = "the 2 gates are the old next-state logic of the changed registers, which nothing reads after the ECO"
