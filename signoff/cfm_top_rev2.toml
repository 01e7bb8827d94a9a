include = ["signoff/cfm_top.limits.toml", "signoff/cfm_top.setup.toml"]
design = "signoff/designs/cfm_top_rev2.json"

# revision 2: a metal-only change on the spare cells of release 1.2's top, judged against its own RTL
[files]
synth = "build/rev2/1_synth/cfm_top.v"
def = "build/cfm_top/8_rev2/cfm_top.def"
gds = "build/cfm_top/8_rev2/cfm_top.gds"

[frozen]
start = "build/cfm_top/7_eco/cfm_top.def"
keep = ["base_layers", "placement", "ports", "pins", "outline"]
reason = "only metal and via masks are made again: every cell of release 1.2 stays where it was, and its ports, pins and outline stay as released"
