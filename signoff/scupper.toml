include = ["signoff/scupper.limits.toml", "signoff/scupper_common.toml", "signoff/scupper_bumps.toml"]
design = "design.json"
patience = 3

# Release 1.3 power recovery: 10% below release 1.2's 221.49 mW on the same
# workload, with each partition at 21.3 mW and the spine's own cells at
# 24.4 mW.
[[goal]]
figure = "power_mw"
max = 199.3

[files]
synth = "build/top/1_synth.v"
def = "build/top/6_final.def"
gds = "build/top/6_final.gds"

[[macro]]
name = "scupper_part"
lef = "build/part/scupper_part.lef"
gds = "build/part/6_final.gds"
lib = { slow = "build/part/scupper_part_slow.lib", fast = "build/part/scupper_part_fast.lib", typical = "build/part/scupper_part_typical.lib" }
