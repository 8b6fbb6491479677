include = ["signoff/scupper.limits.toml", "signoff/scupper_common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/top/1_synth.v"
def = "build/top/6_final.def"
gds = "build/top/6_final.gds"
