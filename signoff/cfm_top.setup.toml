related_clocks = [["clk_core", "clk_cfg"]]

# Sign-off times, simulates and estimates power with the kit's own Liberty, the files that the layout
# is closed on (constraints chapter, Kit views).
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[mode]]
name = "func"
sdc = ["constraints/cfm_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfm_top/shift.sdc"]

# the project's own scan budgets
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.75]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "cfm_quad"
lef = "build/cfm_quad/views/cfm_quad.lef"
gds = "build/cfm_quad/7_eco/cfm_quad.gds"
lib = { slow = "build/cfm_quad/views/cfm_quad_slow.lib", typical = "build/cfm_quad/views/cfm_quad_typ.lib", fast = "build/cfm_quad/views/cfm_quad_fast.lib" }

# resets and upload FIFO crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rst_up_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through the cfm_reset_sync of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_up_fifo.write_gray*", "u_up_fifo.accepted_gray*"]
modes = ["func"]
reason = "Gray pointers of the upload FIFO, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_up_fifo.flush_request*", "u_up_fifo.flush_ack*", "u_up_fifo.wants_flush*"]
modes = ["func"]
reason = "flush request and acknowledge of the FIFO restart, levels held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_core.stage2*"]
modes = ["func"]
reason = "the synchronised core reset, a level that stops the read side until the restart"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement; the RTL declares the scan ports and ties scan_out low"

[power]
mode = "func"

# AXI4-Lite ports that the register map leaves idle
[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "every response is OKAY, as the interface chapter states"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers sit at word addresses, so the byte-offset bits are ignored"
