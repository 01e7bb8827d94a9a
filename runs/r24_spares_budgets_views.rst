R24: spare flops clocked at build, budgets in both directions, slice views by mode
==================================================================================

Both levels were laid out seven times on main's RTL of commit 0df76ae, at four threads, with ``make eco-quad views-quad eco-top`` from synthesis to GDS each time, and judged with ``signoff run --only timing`` of each level (``build/signoff_quad`` and ``build/signoff_top``), ``make spare-report``, ``make budget-check``, ``make trunk-report`` and ``make derive-budgets``. The first layout carried release 1.3's budgets, and the second, third and seventh were closed against the budgets derived from the layout before them. The fourth to sixth kept the third's budgets and tried two changes of the clock tree stage: the fourth stopped at the top's ECO stage on an antenna violation, the fifth mended that, and the sixth differs from the fifth only in the names of some port buffers (below). For comparison, a copy of 0df76ae without any change of this run was laid out and extracted once in a scratch folder (the base layout below). The run ended on the seventh layout, on which ``make eco-trial`` and the slice's views of each mode were also run.

Spare flops
-----------

Every spare flop's ``CLK`` is connected at the floorplan to the ungated ``clk_core`` net (the partition's port, the top's root mux output), and the tree builder gave each its leaf. On the seventh layout no spare flop has a gate above it, at either corner, and ``make spare-report`` passed at both levels (28 and 26 items). Arrival is the late rising edge with sign-off's parasitics, and the offset is from the mean of the level's own ``clk_core`` registers.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``cfm_quad``
     - ``cfm_top``
   * - spare flops, leaves, leaves with spares only
     - 58, 32, 23
     - 76, 48, 15
   * - arrival at slow, offset from the mean
     - 4.298 to 4.381 ns, -0.062 to +0.021 ns from 4.360 ns
     - 3.644 to 4.042 ns, -0.254 to +0.143 ns from 3.899 ns
   * - arrival at fast, offset from the mean
     - 3.341 to 3.378 ns, -0.048 to -0.011 ns from 3.389 ns
     - 1.517 to 1.707 ns, -0.141 to +0.049 ns from 1.658 ns

The offsets were of the same size on the other layouts, the widest -0.284 to +0.388 ns at the top at slow on the first. The report fails on a bad input as intended: ``spare_flop_unclocked.def`` (a flop on its tie and one on no net) fails ``flop clocks``, the table ``spare_flop_gated_slow.tsv`` fails ``flop arrivals``, and the routed top with one flop moved below slot gate (1,3) and one clock pin opened fails ``spare_clocks.tcl`` on both flops.

The partition's tree has 4,046 sinks where the base layout's had 3,988. It had 787 buffers on the base layout and 809 to 986 on the others, and the top's ``clk_core`` tree 1,642 against 1,597 to 1,716. The spread from one layout to the next is as large as any growth, so the spares' share of the tree could not be told apart. Sign-off's power on the ``workload`` run (``--only power``) was 34.467 mW for the partition and 44.288 mW for the top's own cells on the seventh layout, against 33.903 and 44.311 mW on the base layout, which puts the slice at 182.16 against 179.92 mW. The trunk report passed on every layout from the second on that reached its final stage. The base layout and the first missed its skew at slow (0.954 and 0.695 ns against 0.6 ns), in both cases between registers of the drain arbiter's buffers at the top.

Budgets
-------

The derivation now takes what the top delivers, with no floor at the previous figure, and sets the latency to the middle of the four copies' pin arrivals. The check holds that latency within 0.1 ns of the trunk's late arrival at every copy's pin. Distances below are assumed latency less that arrival, at slow, over the four copies:

.. list-table::
   :header-rows: 1
   :widths: 12 24 16 16 16 16

   * - layout
     - partition's budgets
     - pin arrival (ns)
     - latency (ns)
     - distance (ns)
     - pins over budget
   * - base
     - release 1.3
     - 2.369 to 2.424
     - 3.03
     - +0.606 to +0.661
     - 2
   * - 1
     - release 1.3
     - 2.760 to 2.824
     - 3.03
     - +0.206 to +0.270
     - 1
   * - 1
     - derived from 1
     - 2.760 to 2.824
     - 2.80
     - -0.024 to +0.040
     - 0
   * - 2
     - derived from 1
     - 2.175 to 2.196
     - 2.80
     - +0.603 to +0.625
     - 0
   * - 3
     - derived from 2
     - 2.746 to 2.804
     - 2.19
     - -0.614 to -0.556
     - 8
   * - 6
     - derived from 2
     - 2.682 to 2.756
     - 2.19
     - -0.566 to -0.492
     - 5
   * - 6
     - derived from 6
     - 2.682 to 2.756
     - 2.72
     - -0.036 to +0.038
     - 0
   * - 7
     - derived from 6
     - 2.286 to 2.325
     - 2.72
     - +0.395 to +0.434
     - 20

On the layout that it was derived from, every derivation passes the check, with the worst bit of each port group 0.20 to 0.21 ns inside its budget and the latency within 0.04 ns. The loop did not converge. Each new partition changes the partition's views, the top is laid out again, and the pin arrival moved by up to 0.6 ns from one layout to the next. The balance step pads the trunk until the partitions' mean register arrival meets the top's own registers plus 0.2 ns, so the pin arrival follows the depth of the top's own tree, whose mean before padding was 3.561 to 4.101 ns at slow over the seven layouts. The port budgets moved with it: ``drn_credit`` at slow was delivered at 2.311 to 3.143 ns and ``exp_data`` at 3.458 to 4.260 ns. The seventh layout misses 20 pin budgets by up to 0.600 ns, yet its flat timing meets every path (setup +0.350 ns at slow, hold +0.064 ns at fast, both modes), and sign-off's timing passes at both levels, because the top's repair times the partition's view as it is. The budget check therefore reports a contract that a rebuild breaks, not a timing failure. The committed budgets are those derived from the sixth layout, which the seventh was closed against.

Two flow faults showed on the way. On the third layout, and by its arrivals on the first, the partition's clock port buffer had been moved 550 um inward by the tree builder, which then put a root buffer of its own on the port's net, so the region gate (``sg13g2_slgcp_1``) drove a long wire into the partition. The clock tree stage now fixes the buffer behind each clock port and keeps the port's net from the tree builder (``flow/cts.tcl``). It leaves the region gate a short wire, but not the pin arrival stable. On the fourth layout the top's ``scan_in[28]`` reached its only buffer 744 um from the pin and broke the antenna rule, which stopped the ECO stage, so a port whose buffer lies more than 100 um away now gets one at its pin as well. Those buffers were named after the port, ``scan_in[10]_port`` and the like, and sign-off's parasitics check then reported 42 port nets as partly annotated on the fifth layout. Names without the brackets passed.

Sign-off timing
---------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - layout
     - partition setup, hold (ns)
     - top setup, hold (ns)
     - trunk insertion, skew at slow (ns)
     - other failures
   * - 1
     - +0.329, +0.084
     - +0.051, +0.088
     - 4.995, 0.695
     - trunk skew
   * - 2
     - +0.363, +0.056
     - +0.174, +0.082
     - 4.228, 0.494
     - top slew at slow, 2.579 ns on ``remap17900/B1`` (limit 2.507)
   * - 3
     - +0.401, +0.054
     - -0.012, +0.048
     - 4.721, 0.313
     - 
   * - 6
     - +0.168, +0.094
     - -0.256, +0.057
     - 4.641, 0.554
     - 
   * - 7
     - +0.350, +0.078
     - +0.645, +0.017
     - 4.117, 0.427
     - none

The top's misses on the third and sixth layouts lay 0.16 and 0.47 ns under the flow's own figures, on a path into a partition's configuration pin and one into the upload FIFO: the flow extracts at nominal where sign-off's slow corner takes 1.12 times the capacitance, and the top's ECO stage keeps only 0.05 ns. They are left to the correction of the flow's extraction.

Views
-----

On the seventh layout ``scripts/slice_views.tcl`` wrote six views, ``cfm_top_func_<corner>.lib`` and ``cfm_top_shift_<corner>.lib`` at slow, typ and fast, each in a session of its own with sign-off's parasitics of that corner, and ``scripts/plain_sdc.py`` wrote ``slice_func_<corner>.sdc`` and ``slice_shift_<corner>.sdc``. The ``func`` views have ``clk_core``, ``clk_cfg`` and ``clk_up`` as clocks and the ``shift`` views ``scan_clk`` alone. ``scripts/handoff_check.py --parts abstract`` read the slice's abstract with each view and its slice SDC alone, six sessions in each of the two timers, and passed, with the four tied-off ``axil_bresp`` and ``axil_rresp`` outputs the only pins without a timing group in either mode. The ``func`` view at slow read as the ``shift`` view failed, with ``scan_clk`` not a clock and the three functional clocks named, and ``slice_views.tcl`` given ``shift.sdc`` as ``func`` wrote nothing.

Clock tree paths of the views, min to max in ns at an ideal edge on the pin:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - view and clock pin
     - slow
     - typical
     - fast
   * - ``func``, ``clk_core``
     - 3.409 to 3.908
     - 2.130 to 2.510
     - 1.410 to 1.720
   * - ``func``, ``clk_cfg``
     - 3.529 to 3.581
     - 2.219 to 2.255
     - 1.508 to 1.536
   * - ``func``, ``clk_up``
     - 3.631 to 3.767
     - 2.284 to 2.365
     - 1.522 to 1.595
   * - ``shift``, ``scan_clk``
     - 3.427 to 3.927
     - 2.138 to 2.519
     - 1.417 to 1.729

Worst slack of the views used as one cell: ``func`` setup +1.067 ns at slow and hold +0.019 ns at fast, ``shift`` setup +24.871 ns at slow and hold +0.018 ns at fast, the same in both timers.

ECO trial
---------

``make eco-trial SIGNOFF_JOBS=4`` ran on the seventh layout. The partition's patch is the inverter pair of R16 into ``u_drain.capture_dev_q[0]``, on ``spare_northw01_inv_0`` and ``_1``. The top's patch now also takes a spare flop that samples ``u_counters.g_device[13].fail_value[7]`` and drives nothing, and leaves the flop's ``CLK`` out. The stage took ``spare_north09_flop_1`` and reported:

.. code-block:: text

   copy             flop   spare_north09_flop_1       at  1531.44  1759.59  aim  1361.25  1768.99  distance  179.59 um
   copy keeps its clock on clknet_leaf_428_clock_own_tree
   nets rerouted 10, spare tie nets among them 3
   note: net copy_q is left without a load
   instances (DEF COMPONENTS) start 85300 end 85300 added 0 removed 0 changed 0

No clock net was routed again. With sign-off's parasitics the flop's clock arrives 0.008 ns before that of the register that it samples at slow (3.926 against 3.934 ns) and 0.001 ns after it at fast, and its ``D`` has +6.654 ns of setup at slow and +0.261 ns of hold at fast. Both levels' worst slack is unchanged. The partition's run passed ``frozen``, ``equiv`` and timing. The top's run passed ``equiv`` and timing and, in ``frozen``, kept the base layers, placement, clock tree, ports, pins and outline, but failed ``logic`` on the flop, whose data, reset and scan pins had left their ties: ``fail logic: 1 changes: spare_north09_flop_1 (its cell or an input differs)``. ``signoff/cfm_top_eco.toml`` now lists spare flops under ``except`` with that reason, and ``--only frozen`` then passed (``build/signoff_eco/cfm_top_frozen``).

Not run
-------

The whole ``make signoff`` and ``make handoff`` were not run. The first was left out to stay within this run's share of the machine (four threads and about 12 GB), with DRC and LVS of the merged GDS the largest part, and the hand-off still names revision 2's stage and sign-off run. The views were therefore written by the slice view and plain SDC targets of ``scripts/handoff.mk`` alone, with the hand-off's stage and sign-off run set to this layout on the command line, and read by ``scripts/handoff_check.py`` outside ``make``. The manifest was not built. ``make checks-selftest`` was not run whole, because its hand-off and GDS cases need ``build/handoff`` and revision 2's top. Its other cases of this run were run one by one and each rejected its bad input for the stated reason. Power was measured once on each of two layouts, so the 2.2 mW that the spare clocks cost carries the layouts' own variation. DRC, LVS, IR drop, the bench, gate simulation and the rest of sign-off were not run on these layouts. Of sign-off, only the timing, logic (``equiv``, ``rtl``, ``structure``, ``crossings``), layout (``placement``, ``macros``, ``grid``, ``routing``, ``antenna``) and power groups ran on the seventh layout, each into a folder of its own under ``build``, and all passed.
