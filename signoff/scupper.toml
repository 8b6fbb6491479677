include = ["signoff/scupper.limits.toml", "signoff/scupper_common.toml"]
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
