# Shift has scenes of its own at both corners, so that repair covers the paths that only shift
# times: the clk_core and clk_up crossings from one scan_clk edge, and the ports against the mean
# arrival over all trees. Its constraints are read after the tree, since their port budgets count
# from the built tree.
if {[info exists shift_sdc] && [info exists ::clock_tree_built]} {
  set_mode shift
  read_sdc -mode shift $shift_sdc
  set_propagated_clock [all_clocks]
}
