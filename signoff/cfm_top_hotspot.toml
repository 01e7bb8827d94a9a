include = ["signoff/cfm_top.limits.toml", "signoff/cfm_top.setup.toml"]
design = "signoff/designs/$design.json"

# An older release's top is measured by naming its design list and layout with -D.
[vars]
design = "cfm_top"
synth = "build/cfm_top/1_synth/cfm_top.v"
layout = "build/cfm_top/7_eco/cfm_top"

[files]
synth = "$synth"
def = "$layout.def"
gds = "$layout.gds"

# the stretch of signoff/cfm_quad_hotspot.toml
[power]
workload = "test=hotspot"
from_ns = 366.625
to_ns = 83671.22


# the top's own cells under release 1.3's 31.16 mW on the same stretch (R22), macros aside
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 31.16
