include = ["signoff/scupper.limits.toml", "signoff/scupper_common.toml", "signoff/scupper_bumps.toml"]
design = "design.json"
patience = 3

# Release 1.3 power recovery: 10% below release 1.2's 221.49 mW on the same
# workload, with each partition at 21.3 mW and the spine's own cells at
# 24.4 mW.
[[goal]]
figure = "power_mw"
max = 199.3

# Release 1.5 hold repair at its cause: about 10% below release 1.4's
# 7,423.7 um2 of cell area. At about 0.072 um2 a delay cell that is about
# 10,000 fewer hold cells, of which the 75 ps margin at the return
# registers accounted for about 6,700 and scan shift paths for the rest.
[[goal]]
figure = "cell_area_um2"
max = 6700

[files]
synth = "build/top/1_synth.v"
def = "build/top/6_final.def"
gds = "build/top/6_final.gds"

[[macro]]
name = "scupper_part"
lef = "build/part/scupper_part.lef"
gds = "build/part/6_final.gds"
lib = { slow = "build/part/scupper_part_slow.lib", fast = "build/part/scupper_part_fast.lib", typical = "build/part/scupper_part_typical.lib" }
