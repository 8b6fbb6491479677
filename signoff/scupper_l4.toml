include = ["signoff/scupper_l4.limits.toml", "signoff/scupper_common.toml", "signoff/scupper_l4_bumps.toml"]
design = "designs/scupper_l4.json"
patience = 3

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
