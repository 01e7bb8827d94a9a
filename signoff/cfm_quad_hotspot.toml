include = ["signoff/cfm_quad.limits.toml", "signoff/cfm_quad.budgets.toml", "signoff/cfm_quad.setup.toml"]
design = "signoff/designs/cfm_quad.json"

[files]
synth = "build/cfm_quad/1_synth/cfm_quad.v"
def = "build/cfm_quad/7_eco/cfm_quad.def"
gds = "build/cfm_quad/7_eco/cfm_quad.gds"

# The hotspot run's opening stretch: every word valid and device 2 failing on each, from the first word
# until its first upload measurement ends. The times come from the run's STRETCH lines under
# scripts/power_dump.sv, as the bench prints no figure there.
[power]
workload = "test=hotspot"
from_ns = 407.185
to_ns = 83902.7

# under release 1.3's 48.01 mW on the same stretch (R22)
[[goal]]
figure = "power_mw"
max = 48.0
