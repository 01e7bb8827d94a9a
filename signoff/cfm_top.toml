include = ["signoff/cfm_top.limits.toml", "signoff/cfm_top.setup.toml"]
design = "signoff/designs/cfm_top.json"

[files]
synth = "build/cfm_top/1_synth/cfm_top.v"
def = "build/cfm_top/7_eco/cfm_top.def"
gds = "build/cfm_top/7_eco/cfm_top.gds"
