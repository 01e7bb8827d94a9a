include = ["signoff/cfm_quad.limits.toml", "signoff/cfm_quad.budgets.toml", "signoff/cfm_quad.setup.toml"]
design = "signoff/designs/cfm_quad.json"

[files]
synth = "build/cfm_quad/1_synth/cfm_quad.v"
def = "build/cfm_quad/7_eco/cfm_quad.def"
gds = "build/cfm_quad/7_eco/cfm_quad.gds"
