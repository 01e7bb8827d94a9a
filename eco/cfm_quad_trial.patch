# Metal-only patch on the spare cells, read by flow/spare_eco.tcl.
#   gate NAME KIND [SPARE]   new gate of a spare kind of the plan, on the nearest free spare or the one named
#   net NAME                 new net
#   connect GATE PIN NET     pin of a new gate onto a new or existing net
#   move INSTANCE PIN NET    pin of an existing instance onto another net
# Every pin of a new gate must be connected, but a flop's CLK, which keeps the clock that the flop was
# built with when left out. Each net touched must end with one driver.
# Names are those of the released netlist, with the database's escapes.

# Trial with no effect on function: an inverter pair into the D input of u_drain.capture_dev_q[0],
# which u_drain.access_dev_q[0] drives directly. The path is one register stage of the drain with
# most of the cycle to spare, and a spare cluster lies within 10 um.
gate pair_first inv
gate pair_second inv
net pair_middle
net pair_out
connect pair_first A u_drain.access_dev_q\[0\]
connect pair_first Y pair_middle
connect pair_second A pair_middle
connect pair_second Y pair_out
move u_drain.capture_dev_q\[0\]$_DFF_PN0_ D pair_out
