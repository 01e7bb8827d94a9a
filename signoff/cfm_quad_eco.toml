include = ["signoff/cfm_quad.limits.toml", "signoff/cfm_quad.budgets.toml", "signoff/cfm_quad.setup.toml"]
design = "signoff/designs/cfm_quad.json"

# the metal-only ECO trial on spare cells, judged against the release's layout
[files]
synth = "build/cfm_quad/1_synth/cfm_quad.v"
def = "build/cfm_quad/8_spare_eco/cfm_quad.def"
gds = "build/cfm_quad/8_spare_eco/cfm_quad.gds"

[frozen]
start = "build/cfm_quad/7_eco/cfm_quad.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "outline", "logic"]
reason = "a metal-only change on spare cells must leave every cell, its place and the base layers as released"
