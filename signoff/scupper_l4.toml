include = ["signoff/scupper_l4.limits.toml", "signoff/scupper_common.toml", "signoff/scupper_l4_bumps.toml"]
design = "designs/scupper_l4.json"
patience = 3

# Release 1.5 hold repair at its cause: about 10% below release 1.4's
# 7,548.9 um2 of cell area. At about 0.072 um2 a delay cell that is about
# 10,000 fewer hold cells, of which the 75 ps margin at the return
# registers accounted for about 6,700 and scan shift paths for the rest.
[[goal]]
figure = "cell_area_um2"
max = 6800

[files]
synth = "build/l4/top/1_synth.v"
def = "build/l4/top/6_final.def"
gds = "build/l4/top/6_final.gds"

[[macro]]
name = "scupper_part"
lef = "build/l4/part/scupper_part.lef"
gds = "build/l4/part/6_final.gds"
lib = { slow = "build/l4/part/scupper_part_slow.lib", fast = "build/l4/part/scupper_part_fast.lib", typical = "build/l4/part/scupper_part_typical.lib" }
report = "build/l4/signoff/scupper_l4_part/report.json"
