include = ["signoff/cfm_quad.limits.toml", "signoff/cfm_quad.budgets.toml", "signoff/cfm_quad.setup.toml"]
design = "signoff/designs/cfm_quad.json"

[files]
synth = "build/cfm_quad/1_synth/cfm_quad.v"
def = "build/cfm_quad/7_eco/cfm_quad.def"
gds = "build/cfm_quad/7_eco/cfm_quad.gds"

# The hotspot run's opening stretch: every word valid and device 2 failing on each, from the first word
# until its first upload measurement ends. The times come from the run's STRETCH lines under
# scripts/power_dump.sv at 7.5 ns, as the bench prints no figure there.
[power]
workload = "test=hotspot"
from_ns = 366.625
to_ns = 83671.22

# under release 1.3's 48.01 mW on the same stretch (R22)
[[goal]]
figure = "power_mw"
max = 48.0
