# Metal-only patch on the spare cells, read by flow/spare_eco.tcl.
#   gate NAME KIND [SPARE]   new gate of a spare kind of the plan, on the nearest free spare or the one named
#   net NAME                 new net
#   connect GATE PIN NET     pin of a new gate onto a new or existing net
#   move INSTANCE PIN NET    pin of an existing instance onto another net
# Every pin of a new gate must be connected, and each net touched must end with one driver.
# Names are those of the released netlist, with the database's escapes.

# Trial with no effect on function: an inverter pair into the D input of u_chan0.enable_c2_q, which
# u_chan0.enable_c1_q drives directly. The path is a register stage of the device enable with most of
# the cycle to spare, and the spare cluster chanb02 lies within 15 um.
gate pair_first inv
gate pair_second inv
net pair_middle
net pair_out
connect pair_first A u_chan0.enable_c1_q
connect pair_first Y pair_middle
connect pair_second A pair_middle
connect pair_second Y pair_out
move u_chan0.enable_c2_q$_DFF_PN0_ D pair_out
