include = ["signoff/cfm_quad.limits.toml", "signoff/cfm_quad.budgets.toml", "signoff/cfm_quad.setup.toml"]
design = "signoff/designs/cfm_quad.json"

[files]
synth = "build/cfm_quad/1_synth/cfm_quad.v"
def = "build/cfm_quad/7_eco/cfm_quad.def"
gds = "build/cfm_quad/7_eco/cfm_quad.gds"

# power of the workload run, under release 1.3's 33.90 mW (R20)
[[goal]]
figure = "power_mw"
max = 33.9
