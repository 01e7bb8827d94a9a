R30: findings for the next layout
=================================

Release 2.1 carries release 2.0's layouts unchanged, so these findings feed the next layout and a faster speed grade. R27's build did not survive a change of machine, so they were read from release 2.0 laid out again from commit b0dd7d0 in a clean clone, whose GDS have the same geometry as release 2.1's (R29). Figures are at the slow corner in func mode unless stated. The timer sessions on the final DEF and per-corner parasitics gave the same worst slacks as the flow's own timing of both levels (partition +0.081 ns setup, top +0.761 ns setup and +0.299 ns hold at slow, +2.882 ns and +0.102 ns at fast), so they time the same layout. The sessions themselves are not kept in the project.

Power recovery at the top
-------------------------

The recovery runs only in the top's ECO stage. It began at +0.204 ns. Its sizing pass resized 3,368 cells for 0.3% of the area and left +0.035 ns, but the timing after it read -1.672 ns, -103.5 ns in total, over 204 endpoints, the worst at ``u_counters.g_device[10].fail_value[31]``. The stage then took the whole recovery back. The ECO report shows no cell left downsized and no hold buffer added, and power at slow with default activity stayed at 16.427 mW through the recovery (16.501 mW at the end of the stage).

Every ``clk_cfg`` to ``clk_core`` endpoint of the top lies in ``u_counters``. There are 1,688 of them, 3 to 44 cells deep (median 27), with 14,570 cells in their fan-in, 1,732 of them registers. In the finished layout they hold the top's worst setup paths with 0.761 ns or more to spare (``g_device[3].fail_value[31]``), and 41 are within 1.0 ns of failing. A recovery that leaves this fan-in at its size should therefore complete. The fan-in draws 4.37 of 19.79 mW in the timer's session at default activity. Scaling R23's recovery, which saved 0.23 mW and gave 0.19 mW back in later repairs, by the 78% of the power outside the fan-in gives an expected saving of 0.03 to 0.18 mW by the flow's measure. This is an estimate. A trial of the recovery on the finished layout with and without the fan-in held did not finish, and no saving was measured.

Trunk delay cells
-----------------

The balance step puts six ``sg13g2_buf_2`` (``clock_trunk_delay_0`` to ``_5``) ahead of ``clock_trunk_north``, and one (``clock_own_delay_0``) ahead of the top's own root::

  balance: clock_trunk_delay 2.740 ns against 2.720 ns after 6 delay cells
  balance: slow partition pins 2.717 ns against an assumed 2.720 ns, partitions 4.486 and own registers 4.325 ns

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - delay of the six trunk cells (ns)
     - 0.698
     - 0.292
   * - delay of the own-root cell (ns)
     - 0.133
     - 0.056
   * - power of the six trunk cells, default activity (mW)
     - 0.0091
     - 0.0144
   * - mean arrival at the partition clock pins (ns)
     - 2.620
     - 1.116
   * - partition registers against the top's own registers (ns)
     - +0.071
     - +0.028
   * - the same without the trunk cells, first order (ns)
     - -0.588
     - -0.247

The cells bring the partition pins to the 2.72 ns latency that the partition is closed against, and the two levels' registers within 0.07 ns of each other. They do not set the insertion delay, because the top's own tree is the longer branch (25 levels, up to 4.31 ns). Dropping them saves about 0.01 mW but misses the partition's latency by about 0.66 ns. The next layout should keep them and shorten the top's own tree, so that the assumed latency and the padding come down together.

Port budgets of the partition
-----------------------------

The partition's port paths keep +0.213 ns (``rst_core_n``, the recovery check of ``u_bank1.read_data_q[2]``) to +2.690 ns (``drn_credit``) under its budgets. The top, timed with the partition's slow timing view, delivers each group 0.460 ns (``dev_cap``) to 2.425 ns (``evt``) inside its budget. The budget derivation leaves 0.2 ns, so the committed budgets were derived from an earlier top layout than the final one. The proposal is each budget at the top's delivery plus 0.2 ns, which is the derivation's own rule.

.. list-table:: Budgets at slow (ns)
   :header-rows: 1

   * - group
     - budget
     - partition slack
     - top margin
     - proposed
     - partition slack at 7.5 ns, proposed
     - at 6.667 ns, proposed
   * - ``dev_cap`` (in)
     - 4.75
     - +2.020
     - 0.460
     - 4.50
     - +1.437
     - +0.604
   * - ``exp_*`` (in)
     - 4.67
     - +1.927
     - 1.592
     - 3.28
     - +2.484
     - +1.651
   * - ``cfg_*`` (in)
     - 3.23
     - +1.301
     - 1.428
     - 2.01
     - +1.688
     - +0.855
   * - ``rst_core_n`` (in)
     - 4.25
     - +0.213
     - 1.641
     - 2.81
     - +0.820
     - -0.013
   * - ``drn_credit`` (in)
     - 2.61
     - +2.690
     - 1.699
     - 1.12
     - +3.347
     - +2.514
   * - ``scan_in`` (in)
     - 6.15
     - +0.405
     - 0.899
     - 5.46
     - +0.262
     - -0.571
   * - ``dev_hold`` (out)
     - 5.08
     - +0.675
     - 0.909
     - 4.38
     - +0.542
     - -0.291
   * - ``drn_*`` record (out)
     - 5.46
     - +1.396
     - 1.966
     - 3.70
     - +2.323
     - +1.490
   * - ``evt_*`` (out)
     - 6.02
     - +1.255
     - 2.425
     - 3.80
     - +2.642
     - +1.809
   * - ``scan_out`` (out)
     - 5.97
     - +0.557
     - 1.177
     - 5.00
     - +0.694
     - -0.139

Under the present budgets ``rst_core_n``, ``scan_in``, ``dev_hold`` and ``scan_out`` fail at 7.5 ns. Under the proposal all ten groups pass at 7.5 ns, and the same four fail at 6.667 ns, so that grade also needs the top to deliver them earlier. The budget check holds the assumed latency of 2.72 ns against each copy's late pin arrival, 2.757 to 2.795 ns in R29, within its 0.1 ns. The middles of early and late arrival lie 0.080 to 0.115 ns below the latency, so it should be derived again with the budgets. The top-side figures come from the partition's timing view. The flat session of the budget check could not be run on this build outside sign-off, but the budget check of R29's ``make signoff`` ran it on the same layout and gives the top 0.361 ns (``dev_cap``, ``u_quad2/dev_cap[67]``) to 2.971 ns inside the budgets at slow,. The view's figures lie about 0.1 ns above the flat ones, by the clock stub inside the partition, so the proposed budgets should be taken from the flat session when they are derived.

Worst paths of the partition
----------------------------

The ten worst setup endpoints all end at ``A_DIN`` pins of the bank macros and start at two drain registers. The clock, latency, uncertainty and port delays stay as written, so the slack at a shorter period moves by exactly the change of period.

.. list-table:: Slack (ns)
   :header-rows: 1

   * - start
     - end
     - 8.333
     - 7.5
     - 6.667
   * - ``u_drain.credit_held_q``
     - ``u_bank2`` ``A_DIN[20]``
     - +0.081
     - -0.752
     - -1.585
   * - ``u_drain.credit_held_q``
     - ``u_bank2`` ``A_DIN[9]``
     - +0.087
     - -0.746
     - -1.579
   * - ``u_drain.credit_held_q``
     - ``u_bank2`` ``A_DIN[18]``
     - +0.121
     - -0.712
     - -1.545
   * - ``u_drain.credit_held_q``
     - ``u_bank2`` ``A_DIN[12]``
     - +0.146
     - -0.687
     - -1.520
   * - ``u_drain.wait_q[7]``
     - ``u_bank3`` ``A_DIN[7]``
     - +0.158
     - -0.675
     - -1.508
   * - ``u_drain.wait_q[7]``
     - ``u_bank3`` ``A_DIN[16]``
     - +0.172
     - -0.661
     - -1.494
   * - ``u_drain.wait_q[7]``
     - ``u_bank3`` ``A_DIN[17]``
     - +0.182
     - -0.651
     - -1.484
   * - ``u_drain.credit_held_q``
     - ``u_bank1`` ``A_DIN[2]``
     - +0.199
     - -0.634
     - -1.467
   * - ``u_drain.wait_q[7]``
     - ``u_bank3`` ``A_DIN[6]``
     - +0.208
     - -0.625
     - -1.458
   * - ``u_drain.wait_q[7]``
     - ``u_bank3`` ``A_DIN[1]``
     - +0.215
     - -0.618
     - -1.451

Next come ``rst_core_n`` into ``u_bank1.read_data_q[2]`` (+0.213 ns), the first skid head register, ``u_chan3.head_q[13]`` (+0.243 ns, 16th), and ``scan_in[2]`` into a body entry's scan pin (+0.405 ns). The worst path is 44 cells long. Near its end an ``sg13g2_inv_1`` drives 0.141 pF in 0.598 ns, and a hold delay cell (``sg13g2_dlygate4sd3_1``) adds 0.971 ns. Those two cells alone take more than the 0.752 ns that the path lacks at 7.5 ns, so the write side can reach 7.5 ns if the macros' hold is met without a delay cell on the setup path.

The bank read sets the floor. The macro's clock-to-output is 6.845 ns at slow with the late derate. The read register ``u_bank2.read_data_q[59]`` passes at 8.333 ns by +0.880 ns, at 7.5 ns by +0.047 ns, and fails at 6.667 ns by 0.786 ns. 7.5 ns (133 MHz) is therefore the fastest grade in reach with a one-cycle macro read. 6.667 ns (150 MHz) needs a read over two cycles, a faster macro or a higher supply at the slow corner.

Against the earlier reading
---------------------------

An earlier reading of R27's logs, on the machine that held them, is not kept. Where its figures differ from this one, these stand, because they can be traced to the files named above.

.. list-table::
   :header-rows: 1

   * - figure
     - earlier reading
     - this reading
   * - recovery: resized cells, failing slack, endpoints, worst endpoint
     - 3,368, -1.672 ns, 204, ``g_device[10].fail_value[31]``
     - the same
   * - crossing endpoints, depth, fan-in
     - 1,688, 26 to 43 cells, about 14,490
     - 1,688, 3 to 44 (median 27), 14,570
   * - expected saving with the counters' fan-in held
     - 0.34 to 0.66 mW, basis not kept
     - 0.03 to 0.18 mW, estimated, not measured
   * - trunk cells and delay
     - six ``sg13g2_buf_2`` and one, 0.700 and 0.294 ns
     - the same cells, 0.698 and 0.292 ns
   * - trunk power
     - 0.0209 and 0.0041 mW
     - 0.0091 mW (six) and 0.0017 mW (one) at slow
   * - assumed partition latency
     - 2.42 or 2.12 ns
     - 2.72 ns (the committed budget)
   * - port slack of the partition
     - +0.213 to +2.690 ns
     - the same
   * - top margin inside the budgets
     - 0.36 to 2.42 ns
     - 0.460 to 2.425 ns by the partition's view; 0.361 ns at ``dev_cap`` in the flat budget check (R29)
   * - ten worst endpoints
     - five macro pins, four skid heads, ``scan_in[2]``
     - ten macro ``A_DIN`` pins
   * - failure at 7.5 and 6.667 ns
     - 0.40 to 0.73 and 1.21 to 1.54 ns
     - 0.618 to 0.752 and 1.451 to 1.585 ns
   * - read limit
     - drain read register, fails at 6.667 ns by 0.736 ns
     - ``u_bank2.read_data_q[59]``, fails at 6.667 ns by 0.786 ns

Not read
--------

R27's own logs, hold and the fast corner in the port and path findings, the typical corner, shift mode of the partition, the top's flat timing session, and workload power. The own checks of sign-off were run on this layout only in R29.
