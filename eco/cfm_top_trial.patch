# Metal-only patch on the spare cells, read by flow/spare_eco.tcl.
#   gate NAME KIND [SPARE]   new gate of a spare kind of the plan, on the nearest free spare or the one named
#   net NAME                 new net
#   connect GATE PIN NET     pin of a new gate onto a new or existing net
#   move INSTANCE PIN NET    pin of an existing instance onto another net
# Every pin of a new gate must be connected, and each net touched must end with one driver.

# Trial with no effect on function: an inverter pair between _29086_/Y and _29087_/B1 on _14623_.
# Its paths have 2.95 ns of setup and 0.83 ns of hold slack over both corners, and the spare
# cluster fifo03 lies within 20 um. The names come from synthesis, so a new route keeps them.
gate pair_first inv
gate pair_second inv
net pair_middle
net pair_out
connect pair_first A _14623_
connect pair_first Y pair_middle
connect pair_second A pair_middle
connect pair_second Y pair_out
move _29087_ B1 pair_out
