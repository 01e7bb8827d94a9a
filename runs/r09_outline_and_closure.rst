R09: the 2.2:1 outline, the pipelined upload side and the contract between the levels
=====================================================================================

These runs took both levels to the outline of 53% starting utilisation and 2.2:1 and closed the layout's own timing, the trunk report, flat timing and the budget check on it, one cause at a time. Each layout ran from synthesis to the ECO stage on 4 threads; a whole pass of both levels takes about eight minutes. Figures are the flow's own at the slow corner unless stated, and the own checks' on the routed netlists of both levels with the flow's extraction.

Upload and merge paths
----------------------

At the partition core width of 954.24 um (commits b65f1a5, 7c92e2b), the top with the RTL of R05 stopped at the global-route gate:

.. code-block:: text

   grt slow setup_wns -2.813 setup_tns -11.566
   u_up_fifo.u_sram_high.u_macro  ->  u_upload.prefetch_data[55]   -2.813  (B_DOUT 6.99 ns, then 4.3 ns of wire)
   u_drain_arb.g_buffer[1].fill[2] ->  u_up_fifo.sram_write_data[27]  -2.208

Placing the registers at the FIFO RAM pins after global placement (7324daf) moved the write register under the RAMs and left the merge's 4 mm path to it (placement slack -1.013 ns), and the read register was not found, because timing-driven placement had put two buffers between each read pin and its flop (global route -1.523, then -2.411 ns with the cells held). The RTL change of e2de60c (a read register that feeds only a landing register, and registered heads in the merge buffers) and a search through strings of repeaters (7ed8cf6) placed 530 cells under the RAM pins:

.. code-block:: text

   grt slow setup_wns 0.204 setup_tns 0.000 hold_wns 0.312
   final slow setup_wns 0.420  fast hold_wns 0.056

Sign-off's slack and antenna checks then passed at the top (the diodes beside the partition inputs hold the rule), and its electrical check found 10 pins over the slew limit on nets that the flow's extraction read under it. The top now takes the ECO stage too.

Shift, skew and outline
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - first routed top
     - with shift scenes, ECO, tie cells counted
     - target
   * - flat func hold, slow / fast (ns)
     - +0.164 / +0.056
     - +0.186 / +0.085
     - >= 0
   * - flat shift hold, slow / fast (ns)
     - -0.085 / -0.061
     - +0.186 / +0.085
     - >= 0
   * - skew over both levels, slow / fast (ns)
     - 0.523 / 0.221
     - passed
     - <= 0.6
   * - partition starting utilisation
     - 0.538
     - 0.528
     - 0.53 +- 0.005
   * - die
     - 4,032.96 x 1,833.30 um
     - 4,032.96 x 1,837.08 um (7,408,810 um2)
     - about 2.2:1, <= 7,420,000 um2

The shift misses were the AXI4-Lite outputs against the mean arrival over every register of both levels, which the layout's func repair does not see; the tree, route, final and ECO stages now time shift in scenes of their own. The utilisation check counted about 850 tie cells (6,150 um2) that the floorplan's tie repair adds and the outline's derivation did not; the floorplan now counts them and the south band is 11 um lower, which keeps the die under the goal.

Budgets between the levels
--------------------------

With the hand budgets, 1,466 partition pins were over budget on the first routed pair. Deriving the budgets from the flat top (0400fd5) and closing the partition against them took three further rounds, because the top's paths into the partition move by up to 1 ns between layouts where it has slack to spare:

.. list-table::
   :header-rows: 1

   * - round
     - change
     - pins over budget
   * - 1
     - budgets from the first flat top, hand estimates as a cap
     - 166 (rst_core_n 3.583 against 2.80 ns, drn_credit, cfg, dev_hold)
   * - 2
     - no cap, never under the previous derivation
     - 9 (dev_hold, drn_credit, scan_out)
   * - 3
     - top hold margin 0.05 ns, which removed 0.5 ns of hold cells on dev_hold outputs
     - 3 (drn_credit, dev_hold)
   * - 4
     - derived again and closed (a9e4df9)
     - 0

On the layout of round 4 the trunk report, flat timing, budget check and targets pass:

.. code-block:: text

   trunk_report: PASS, 0 of 7 figures missed
   flat_timing: func slow setup WNS 0.216 TNS 0.000 hold WNS 0.218 TNS 0.000
   flat_timing: func fast setup WNS 2.750 TNS 0.000 hold WNS 0.049 TNS 0.000
   flat_timing: shift slow setup WNS 24.550 TNS 0.000 hold WNS 0.219 TNS 0.000
   flat_timing: shift fast setup WNS 27.018 TNS 0.000 hold WNS 0.062 TNS 0.000
   budget_check: PASS, 0 pins over budget, 0 not judged
   targets: PASS, 0 of 9 missed

The partition closes against the derived budgets with little room: slow setup +0.217 ns and fast hold +0.014 ns after its ECO stage. Not run on these layouts here: the whole sign-off of either level, which R10 records.
