# Metal-only patch on the spare cells, read by flow/spare_eco.tcl.
#   gate NAME KIND [SPARE]   new gate of a spare kind of the plan, on the nearest free spare or the one named
#   net NAME                 new net
#   connect GATE PIN NET     pin of a new gate onto a new or existing net
#   move INSTANCE PIN NET    pin of an existing instance onto another net
# Every pin of a new gate must be connected, and each net touched must end with one driver.

# Trial with no effect on function: an inverter pair between _26921_/Y and _26923_/C on _13553_.
# Its paths run from registers to u_chan1.fail_c3_q inside the partition, with 3.46 ns of setup
# and 1.02 ns of hold slack over both corners, and the spare cluster dev03 lies within 20 um.
gate pair_first inv
gate pair_second inv
net pair_middle
net pair_out
connect pair_first A _13553_
connect pair_first Y pair_middle
connect pair_second A pair_middle
connect pair_second Y pair_out
move _26923_ C pair_out
