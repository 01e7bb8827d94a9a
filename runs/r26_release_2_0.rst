R26: release 2.0 from a clean checkout
======================================

A clean clone of commit ab248ca with an empty build folder ran ``make -k signoff`` (08:10:52 to 09:21:19 UTC on 2026-12-21, 70 min, status 2), at four threads in the flow and eight in sign-off. It built both levels from synthesis to GDS, ran the whole sign-off of the partition and then of the top, each with ``--record``, and ran the own checks. ``make -k handoff`` then passed (90 s), and ``make -k checks-selftest`` passed. ``make -k eco-trial`` first stopped on the top's trial patch, whose net names were those of an earlier layout; commit d4ca415 changes only the patch, and the trial ran again in the same clone (below).

.. code-block:: text

   SIGNOFF OPEN cfm_quad (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN cfm_top (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record
   budget_check: FAIL, 12 pins over budget, 0 copies with the latency more than 0.1 ns from the trunk, 0 not judged
   trunk_report: PASS, 0 of 7 figures missed
   targets: PASS, 0 of 9 missed
   handoff: PASS, 36 sessions
   checks-selftest: 30 cases, every one rejected its bad input

``make -k signoff`` ended with status 2 because the budget check failed, and every other own check passed: scan shift through 36 chains, four-state on the RTL and the routed netlists, reset crossing, trunk report, flat timing in both modes at both corners, spare report and targets. Every item of sign-off that did not pass is on ``signoff/pending``: the partition's control mutant bar (13 of 20 against 14, R25), and with it the top's ``levels``. The goals passed at both levels: the partition's workload power under 33.90 mW, the slice's at most 145 mW and the top's own cells under 33.00 mW.

The layouts are those of R25's last build: the databases and DEF of both levels are byte for byte those of the working build at the same inputs.

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - partition, R20
     - partition, R26
     - top, R20 (revision 2)
     - top, R26
   * - setup at slow (ns)
     - +0.243
     - +0.249
     - +0.183
     - +0.272
   * - hold at fast (ns)
     - +0.033
     - +0.059
     - +0.043
     - +0.104
   * - static IR drop
     - 0.089%
     - 0.118%
     - 0.179%
     - 0.147%
   * - synthesized cells
     - 17,386
     - 9,862
     - 19,201
     - 19,393
   * - placed cells
     - 23,636
     - 17,940
     - 33,767
     - 35,138
   * - cell area (um2)
     - 431,395
     - 389,737
     - 576,836
     - 575,912
   * - power on the workload (mW), the top's with its partitions
     - 33.90
     - 18.38
     - 180.19
     - 107.63

The trunk report on both routed levels: insertion 4.770 ns at slow and 1.994 ns at fast (4.160 and 1.784 in R20), skew over every ``clk_core`` register 0.533 ns at slow and 0.216 ns at fast (0.374 and 0.183), partition pins within 0.019 ns (0.035), and 96.9% of 20,019 ``clk_core`` flops behind a gate (88.8%). Flat timing: setup +0.244 ns at slow and hold +0.060 ns at fast in both modes. The skew at slow rose by 0.16 ns and stands 0.067 ns under the target: the partition's registers meet the top's own at the mean, but the spread of the top's own tree and the spare flops on it widen the range.

Power by kind
-------------

Sign-off's power at typ, grouped by ``make power-breakdown`` (mW). The hotspot stretch was measured with ``signoff/cfm_quad_hotspot.toml`` and ``signoff/cfm_top_hotspot.toml`` (``--only power``) on the working build's layouts, which equal R26's. As in R22, the top's hotspot run counted no partition power, and the slice's total adds four copies of the partition's figure.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 12 12 12 14

   * - level, activity, run
     - clock tree
     - register clock pins
     - data switching
     - SRAM accesses
     - leakage
     - total
   * - partition, workload, R22
     - 8.507
     - 20.331
     - 2.085
     - 2.973
     - 0.007
     - 33.903
   * - partition, workload, R26
     - 4.436
     - 9.087
     - 1.881
     - 2.973
     - 0.007
     - 18.383
   * - top's own cells, workload, R22
     - 9.004
     - 15.863
     - 8.152
     - 11.553
     - 0.008
     - 44.581
   * - top's own cells, workload, R26
     - 6.632
     - 8.978
     - 6.927
     - 11.553
     - 0.008
     - 34.098
   * - partition, hotspot, R22
     - 8.584
     - 21.415
     - 3.441
     - 14.563
     - 0.007
     - 48.011
   * - partition, hotspot, R26
     - 4.655
     - 9.984
     - 3.254
     - 14.563
     - 0.007
     - 32.464
   * - top's own cells, hotspot, R22
     - 9.006
     - 15.394
     - 6.763
     - 15.275
     - 0.008
     - 46.447
   * - top's own cells, hotspot, R26
     - 6.372
     - 7.963
     - 6.189
     - 15.275
     - 0.008
     - 35.807

The slice draws 107.63 mW on the workload (180.19 in R20) and 165.66 mW on the hotspot stretch by sign-off's count of copies (238.49). A skid body now draws about 0.40 mW a channel and its head 0.29 mW, and the counters 1.04 mW. The SRAM accesses are unchanged. The ECO stage's downsizing gave no measurable saving (R23). Not taken back: the top's hold buffers draw 1.21 mW, against 0.89 mW in R22, because the one slew margin and the repair on extracted wires added cells, and the trunk's delay cells are now set by the partition's assumed latency.

ECO trial on the new base
-------------------------

``make -k eco-trial`` at d4ca415 in the same clone (status 0) mapped each level's trial patch onto its spares and judged the result with sign-off's ``frozen``, ``equiv`` and timing checks, which passed at both levels (10 of 10 each). At the top the patch takes a spare flop with no clock in the patch, and the flop keeps the leaf that it was built with:

.. code-block:: text

   copy             flop   spare_north15_flop_1       at  1531.44  1770.93  aim  1399.23  1810.04  distance  171.32 um
   copy keeps its clock on clknet_leaf_56_clock_own_tree
   nets rerouted 10, spare tie nets among them 3
   route_drc before 0 after 0, left by the router 0
   instances (DEF COMPONENTS) start 105838 end 105838 added 0 removed 0 changed 0

Not run: ``signoff run --release``, which cannot pass with rows on the pending list, and the open hand-off timer's comparison beyond the hand-off check's own 36 sessions.
