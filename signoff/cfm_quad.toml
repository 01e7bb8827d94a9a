include = ["signoff/cfm_quad.limits.toml", "signoff/cfm_quad.budgets.toml"]
design = "signoff/designs/cfm_quad.json"

[files]
synth = "build/cfm_quad/1_synth/cfm_quad.v"
def = "build/cfm_quad/7_eco/cfm_quad.def"
gds = "build/cfm_quad/7_eco/cfm_quad.gds"

[[mode]]
name = "func"
sdc = ["constraints/cfm_quad/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfm_quad/shift.sdc"]

# drivers and loads, as the top's cells present them
[[timing.port]]
name = "clk_core"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the bench runs the partition where it stands in the top
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement; the RTL declares the scan ports and ties scan_out low"

[power]
mode = "func"
