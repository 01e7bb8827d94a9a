# Metal-only patch on the spare cells, read by flow/spare_eco.tcl.
#   gate NAME KIND [SPARE]   new gate of a spare kind of the plan, on the nearest free spare or the one named
#   net NAME                 new net
#   connect GATE PIN NET     pin of a new gate onto a new or existing net
#   move INSTANCE PIN NET    pin of an existing instance onto another net
# Every pin of a new gate must be connected, but a flop's CLK, which keeps the clock that the flop was
# built with when left out. Each net touched must end with one driver.
# Names are those of the released netlist, with the database's escapes.

# Trial with no effect on function: an inverter pair into the D input of a fail counter bit of
# device 13, on net19949 (the output of the hold cell hold20156, whose only load is that pin), and a spare flop
# that samples the same bit on the clock that it was built with and drives nothing. The flop's reset
# and scan pins go to existing tie nets, since spare ties are refused.
gate pair_first inv
gate pair_second inv
net pair_middle
net pair_out
connect pair_first A net19949
connect pair_first Y pair_middle
connect pair_second A pair_middle
connect pair_second Y pair_out
move u_counters.g_device\[13\].fail_value\[7\]$_DFF_P_ D pair_out
gate copy flop
net copy_q
connect copy D u_counters.g_device\[13\].fail_value\[7\]
connect copy RESET_B net942
connect copy SCE net7
connect copy SCD net7
connect copy Q copy_q
