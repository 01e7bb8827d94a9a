R25: release 2.0's RTL and flow laid out together, and the budget contract
==========================================================================

The new skid buffer, the counter gates, the spare flop clocks, the flow's parasitics per corner, the one slew margin and the ECO stage's downsizing were first laid out together in the working build, from synthesis to the ECO stage of both levels, with ``make eco-quad views-quad eco-top``. Each layout took about eight minutes at four threads. These are the runs that decided the release's floorplan, its trunk balance and its open budget row, in the order they were made.

Outline
-------

The new skid buffer takes the partition from 17,386 to 9,848 synthesized cells, and its cell area from 372,173 to 336,531 um2. At 53% the floorplan then sized the partition 68.04 um shorter, and the spare plan of release 1.3 stopped the first layout (``spares: cluster chana00 ... finds 0 of 3 rows``). The top's core height is now held at the released 1,814.40 um, so the die, its pins and the partitions' origins stay as in release 1.3 and the north band takes the rest (332.64 um). The partition's spare regions above its device region moved down with the bank column, and the top's north region starts above the partitions. In the last layout the north region's two rows of clusters left a drain arbiter register 300.6 um from the nearest ``aoi21`` against the plan's 300 um, so the region has three rows (18 clusters).

First layout, release 1.3's flow
--------------------------------

With the flow as it stood, both levels routed with no violation. The partition's drain-to-bank address path read -0.086 ns at global route through a hold delay cell at the macro pin and +0.215 ns after the ECO stage, so the partition's route gate now stops a layout only below -0.1 ns. Sign-off's whole run of the partition (``build/so_int1/cfm_quad``) passed 27 checks, with ``mutants`` open on the pending row and ``record`` failing only on the figures that the new RTL moves. The top's run without ``drc``, ``lvs`` and the bench passed 22 checks.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - sign-off, first layout
     - partition
     - top
     - release 1.3 (R20)
   * - setup at slow (ns)
     - +0.114
     - +0.520
     - +0.243, +0.183
   * - hold at fast (ns)
     - +0.083
     - +0.018
     - +0.033, +0.043
   * - power on the workload (mW)
     - 17.868
     - 103.55 for the slice
     - 33.90, 180.19
   * - synthesized cells
     - 9,848
     - 19,391
     - 17,386, 19,201

The partition's power fell by 47% and the slice's by 43%, against the goal of 20%.

Budgets
-------

With the flows of R23 and R24 merged, the budget check on the rebuilt top failed the latency at every copy: the partition assumed 2.720 ns at slow, and the trunk delivered 2.418 to 2.477 ns. The next rebuild, with one more counter change, delivered 3.100 ns with the same budgets. The balance step padded the trunk until the partitions' registers met the top's own registers plus 0.2 ns, so the pin arrival followed the depth of the top's own tree (4.594 ns at slow before padding in this layout, 3.561 to 4.101 ns in R24), and a long delay cell, about 0.7 ns at slow, was taken for any gap over 0.5 ns and overshot. That is why no derivation held on the next rebuild in R24.

The balance step now pads the trunk to the slow latency that ``constraints/cfm_quad/budgets.tcl`` assumes, pads the top's own root to the partitions' registers less the allowance where those are later, and takes a long delay cell only for a gap longer than its delay. On the next layout the balance reported:

.. code-block:: text

   balance: clock_trunk_delay 2.758 ns against 2.720 ns after 3 delay cells
   balance: slow partition pins 2.758 ns against an assumed 2.720 ns, partitions 4.575 and own registers 4.594 ns

and the budget check found every copy's pin within 0.04 ns of the assumed latency at slow and 0.03 ns at fast. It still failed 31 port pins, which exceed the budgets of R24's sixth layout by up to 0.70 ns at slow (``evt_*``, ``exp_*``, ``drn_valid``, ``scan_out``). Budgets derived from this top, with the 0.2 ns port margin, stopped the partition at global route:

.. code-block:: text

   grt slow setup_wns -0.230 setup_tns -1.660 hold_wns 0.090 hold_tns 0.000
   Error: run_route.tcl, 18 route: setup slack -0.230 ns at global route, under -0.1 ns

The worst of those paths ends on ``evt_skip``: the partition launches its event flops on the channel gate's clock 0.36 ns after its reference register, and the top takes 7.19 ns of the cycle from the partition's pin to a counter's top bit at slow. In the flat session the whole path meets (+0.177 ns from ``u_quad2/u_chan2.evt_drop_q`` to ``u_counters.g_device[10].drop_value[31]``), so the split between the levels, not the path, leaves no room for the margin. The counters were rewritten so that the event selects between the count and its increment (commit 9131447), but synthesis folded the choice back into the increment's carry, and the top's time on ``evt`` moved only from 7.31 to 7.19 ns. The budgets committed are therefore R24's, and ``budget-check`` stands in ``signoff/pending`` with these figures.

Own checks on the last layout
-----------------------------

.. code-block:: text

   slow insertion, latest of 20345 sinks                   4.825     5.1 ns PASS
   slow skew over 20327 registers of both levels           0.310     0.6 ns PASS
   gated share of 20019 clk_core flops                      96.9      85 %  PASS
   flat_timing: func slow setup WNS 0.076 TNS 0.000 hold WNS 0.294 TNS 0.000
   flat_timing: func fast setup WNS 2.673 TNS 0.000 hold WNS 0.060 TNS 0.000
   cfm_top: SCAN PASS 30 chains, 3000 bits checked
   FOURSTATE PASS 1960 checks
   reset_crossing: PASS in 12.2 s
   targets: PASS, 0 of 9 missed

Not run here: DRC and LVS of the merged layouts, and sign-off's whole run of the top, which the release run makes.
