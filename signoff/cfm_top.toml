include = ["signoff/cfm_top.limits.toml", "signoff/cfm_top.setup.toml"]
design = "signoff/designs/cfm_top.json"

[files]
synth = "build/cfm_top/1_synth/cfm_top.v"
def = "build/cfm_top/7_eco/cfm_top.def"
gds = "build/cfm_top/7_eco/cfm_top.gds"

# power of the workload run: the slice at most 145 mW, about 20% under release 1.3's 180.19 mW, and
# the top's own cells under release 1.3's 33.00 mW (R20), macros aside
[[goal]]
figure = "power_mw"
max = 145.0

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 33.0
