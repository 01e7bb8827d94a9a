# Metal-only patch on the spare cells, read by flow/spare_eco.tcl.
#   gate NAME KIND [SPARE]   new gate of a spare kind of the plan, on the nearest free spare or the one named
#   net NAME                 new net
#   connect GATE PIN NET     pin of a new gate onto a new or existing net
#   move INSTANCE PIN NET    pin of an existing instance onto another net
# Every pin of a new gate must be connected, and each net touched must end with one driver.
# Names are those of the released netlist, with the database's escapes.

# Trial with no effect on function: an inverter pair into the D input of a fail counter bit of device
# 13, on net net20951 (a hold buffer's output, whose only load that pin is), with 2.8 ns of setup
# slack at slow, and the spare cluster north02 within 30 um.
gate pair_first inv
gate pair_second inv
net pair_middle
net pair_out
connect pair_first A net20951
connect pair_first Y pair_middle
connect pair_second A pair_middle
connect pair_second Y pair_out
move u_counters.g_device\[13\].fail_value\[7\]$_DFF_P_ D pair_out
