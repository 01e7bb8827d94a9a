R33: both levels laid out at 7.5 ns
===================================

Both levels were laid out again at 7.5 ns and 15.0 ns on the registered drain choice and the budgets of R32, in the build of the working tree, four threads in the flow. The last candidate is commit 9fd1e2d, whose release run is R34. Figures are at slow in func mode unless stated.

Partition
---------

The drain's choice is registered, so the grant starts at ``u_drain.priority_bank_q``. The bank pins' hold is taken on the short legs (``flow/bank_hold.tcl``): before setup repair, each leg register whose path to a bank pin misses hold gets a delay cell on its own output, ahead of every load on the way to the banks, sized from the hold miss at fast and bounded by the leg's setup room less 0.1 ns. The legs are ``u_chan*.head_q``, ``u_alloc.write_ptr_q``, ``u_drain.read_ptr_q`` and ``u_alloc.last_q``, whose grant path into ``A_DIN`` missed the macro's hold margin by up to 0.017 ns at fast ahead of the point where the drain's choice joins. The hold repair then runs with the grant cone's nets held, and a delay cell that a repair leaves with a drain register in its fan-in is taken out. The grouped endpoint report and the delay-cell report run at every stage, and a stage fails on a delay cell on the grant cone.

.. list-table:: The partition at each stage
   :header-rows: 1

   * - stage
     - setup WNS, TNS
     - hold slow, fast
     - failing groups
     - bank read
     - delay cells to bank pins, on the grant cone
   * - placement
     - met
     -
     - none
     - +0.155
     -
   * - clock tree
     - +0.131, 0
     - +0.119, -0.014
     - none
     - +0.131
     - 743, 0
   * - global route
     - +0.128, 0
     - +0.186, +0.013
     - none
     - +0.128
     - 778, 0
   * - final
     - +0.138, 0
     - +0.100, +0.048
     - none
     - +0.138
     - 0 on the grant cone
   * - ECO
     - +0.110, 0
     - +0.134, +0.072
     - none
     - +0.138
     - 843, 0

The 843 cells are 702 on ``head_q``, 74 on ``write_ptr_q``, 51 on ``read_ptr_q``, 12 on ``last_q`` and 4 on the request flops ahead of the round robin. Release 2.1's partition had 627 such cells, 487 on the grant cone, and the report failed it (``FAIL 487 delay cells on the grant cone``). Sign-off's ``--only slack,electrical,clocks,sdc,constrained,exceptions`` passed all six checks, with setup +0.11054 ns and hold +0.071688 ns, within 1 ps of the flow. Global routing flagged 435 congested gcells before its own reroute (1,632 before the RTL change) and left none to the detailed router, which ended with no violation.

The worst path now ends at the new register, from ``u_chan2.head_valid_q`` through the grant and the next non-empty flags into ``u_drain.priority_bank_q[3]`` (+0.110 ns). The bank read keeps +0.138 ns, the request-to-``pop`` path into the skid heads +0.635 ns and the bank enables +0.505 ns. ``pop`` and the wires to banks 2 and 3 are buffered by the flow's repairs alone; no buffering of the flow's own was added, because each of these paths keeps at least 0.5 ns. The worst ``A_DIN`` path of ``u_bank2`` keeps 1.19 ns with a ``buf_2`` driving 0.199 pF at 0.637 ns of slew.

Top
---

The counters decode ``write_word`` from a ``clk_core`` copy, so only the strobe crosses from ``clk_cfg`` ahead of the carry chains (specification, Counters). The worst crossing path went from +0.396 ns in the same flow without the copy to +0.932 ns after the final stage, against -0.072 ns on release 2.1's layout. The power recovery holds the 14,220 cells that feed the counters' registers.

.. list-table:: The top at each stage (the flow's own SDC, with the bounds at the partition pins, and func.sdc as sign-off reads it)
   :header-rows: 1

   * - stage
     - setup, flow SDC
     - setup, func.sdc
     - hold, fast
   * - clock tree
     - -0.625
     -
     - +0.061
   * - global route
     - -0.417
     -
     - +0.014
   * - final
     - -0.479
     - +0.347
     - +0.013
   * - ECO
     - -0.244
     - +0.348
     - +0.103

Every endpoint under 0 in the flow's own SDC is a ``scan_out`` port fed from a partition pin, whose start the flow sets from the partition's budget. The flat session and sign-off time those paths from the partition's real pins, and the budget check passes them. Sign-off's slack and electrical checks passed, setup +0.348 ns and hold +0.103 ns, equal to the flow's func-mode figures.

Balance and the budget check
----------------------------

Three changes to the padding came from the budget check and the trunk report on these layouts:

* The routed trunk reached the partition pins 0.061 and 0.116 ns under its padding on estimated wires, and the budget check holds the latency within 0.1 ns. The trunk is now padded 0.05 ns over the latency.
* Routing took 0.13 ns off the top's own registers and 0.12 ns off the partitions' from their estimates. With the own registers padded to 0.2 ns under the partitions', the spread of register middles reached 0.659 ns (the drain arbiter's slots and the east strip's spares earliest). They are now padded to 0.05 ns under.
* ``TRUNK_PADDING=0`` leaves the trunk bare for a derivation of a lower latency (below).

.. list-table:: Own checks on the last candidate
   :header-rows: 1

   * - check
     - slow
     - fast
   * - trunk report: insertion, skew, pin spread
     - 4.840, 0.468, 0.044 ns
     - 2.017, 0.172, 0.027 ns
   * - gated share
     - 96.9%
     -
   * - budget check: latency delivered against 2.62 and 1.12 ns
     - 2.567 ns (+0.053)
     - 1.107 ns (+0.014)
   * - budget check: closest port group
     - ``drn_record`` +0.002 ns
     - ``scan_out`` +0.088 ns
   * - flat timing, func: setup, hold
     - +0.110, +0.134 ns
     - +2.149, +0.072 ns
   * - flat timing, shift: setup, hold
     - +24.224, +0.134 ns
     - +27.047, +0.072 ns

Every group of the budget check passed at both corners. Scan shift through all chains, the four-state check on RTL and both netlists, the reset crossing check, the spare report (28 and 26 items) and the targets (9 of 9) passed on the same build.

The top's tree and the partition's latency
------------------------------------------

The top's own ``clk_core`` tree is still 25 levels deep with the tree builder's latency from 2.07 to 4.11 ns, and the partition still assumes 2.62 ns. The south band's registers (the expected-stream register, the region enables and the south spares, 129 in all) hang on the own root, and the builder reaches them round the east end of the partitions. Four attempts to shorten the tree were made, each on the partition of this record:

.. list-table::
   :header-rows: 1

   * - attempt
     - tree
     - result
   * - a root of its own for the south band, trunk bare (``TRUNK_PADDING=0``)
     - 19 levels; trunk at the pins 1.58 ns
     - ``exp_data`` into ``u_bcast.data_c1`` -0.187 ns after the final stage
   * - the same, trunk padded to 2.62 ns
     - 19 levels
     - ``exp_data`` -0.142 ns after the ECO stage
   * - the south root held 0.1 ns short of the north root's target, trunk bare, budgets derived again (latency 1.47 ns at slow, 0.65 ns at fast)
     - insertion 3.628 ns, skew 0.563 ns
     - the top closed (setup +0.754 ns, budget check, trunk report and flat timing passed) on the earlier partition with views under the new budgets, but the partition laid out against them missed hold by 0.039 ns at fast on the grant cone into ``u_bank2`` ``A_DIN[45]``, setup by 0.003 ns into ``u_drain.drn_data_q[14]``, and a load limit by 0.058 pF
   * - the south root held 0.1 ns short, trunk padded to 2.62 ns
     - 20 levels, latency 1.77 to 3.12 ns
     - ``exp_data`` -0.085 ns after the ECO stage

The cause of the ``exp_data`` misses was traced in the third attempt. The ``exp_*`` ports count their minimum input delay of 0 from a register of the north tree. The south tree splits from it at the root mux, so the 5% derates alone ask for about 0.14 ns of hold delay at fast, and the global routes put the south tree's clock nets at 1.6 to 1.8 times their extracted capacitance (``clock_south_tree`` on Metal3 at global route, on Metal5 once routed). The clock-tree and route stages' hold repairs therefore put two to four delay cells on each ``exp`` input, and once extracted the south registers sat up to 0.6 ns ahead of the reference, so setup failed. The latency and the tree stay open (``signoff/pending``, README): the best figures are 19 levels with the top closed, and a latency of 1.47 ns with the top closed on an earlier partition, limited by the south band's inputs and by the partition's grant cone hold at the lower latency.

Power recovery
--------------

With the counters' fan-in held, the recovery on the last candidate downsized no cell (17.596 mW at slow with default activity before and after it), so its saving there is 0 mW. The flow's own SDC read negative slack at the partition pins' bounds (-0.244 ns at the end of the stage) while the recovery ran, which is the likely reason. It was not examined further. On the first top of the south root, with release 2.1's partition and positive slack in the flow's SDC, the same recovery downsized 1,989 cells and saved 0.269 mW (19.124 to 18.855 mW), of which the repairs after it gave most back (19.034 mW at the end of the stage). R30 had only estimated 0.03 to 0.18 mW.

What was not run
----------------

* The typical corner was not timed by the own checks.
* The first-order legs and pins of R31 were not repeated; the delay-cell report replaces them.
* The attempts' layouts were not signed off beyond the figures above.
