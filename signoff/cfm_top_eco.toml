include = ["signoff/cfm_top.limits.toml", "signoff/cfm_top.setup.toml"]
design = "signoff/designs/cfm_top.json"

# the metal-only ECO trial on spare cells, judged against the release's layout
[files]
synth = "build/cfm_top/1_synth/cfm_top.v"
def = "build/cfm_top/8_spare_eco/cfm_top.def"
gds = "build/cfm_top/8_spare_eco/cfm_top.gds"

[frozen]
start = "build/cfm_top/7_eco/cfm_top.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "outline", "logic"]
except = ["spare_*_flop_*"]
reason = "a metal-only change on spare cells must leave every cell, its place and the base layers as released; a spare flop that the change takes has its data, reset and scan pins moved off its ties, and keeps the clock that it was built with"
