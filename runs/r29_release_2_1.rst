R29: release 2.1 on release 2.0's layouts
=========================================

Release 2.1 is commit def76cb. It adds the replay after a core reset to ``reset_core`` (a062d40, R28) and the interface chapter's rule that the slice repeats itself after a core reset (def76cb). Its design files, constraints, flow and sign-off configuration are those of release 2.0 (b0dd7d0), so its layouts must be release 2.0's. This run is its release run.

Make signoff
------------

A clean clone of def76cb with an empty build folder and an empty HOME ran ``make -k signoff`` (16:14:22 to 17:44:46 UTC on 2026-12-21, 90 min, status 0), at four threads in the flow and eight in sign-off. R27 took 70 minutes. The top's DRC took 3,551 s of its sign-off here, most of it in the deck's rules that run on one core, against 1,107 s in the release run that followed on the same GDS. R27's record does not give that check's time, so the cause of the difference was not found.

.. code-block:: text

   SIGNOFF PASS cfm_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cfm_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   cfm_quad: SCAN PASS 6 chains, 600 bits checked
   cfm_top: SCAN PASS 30 chains, 3000 bits checked
   FOURSTATE PASS 1960 checks
   FOURSTATE PASS 1736 checks
   reset_crossing: PASS in 15.8 s
   trunk_report: PASS, 0 of 7 figures missed
   flat_timing: func slow setup WNS 0.078 TNS 0.000 hold WNS 0.290 TNS 0.000
   flat_timing: func fast setup WNS 2.847 TNS 0.000 hold WNS 0.063 TNS 0.000
   flat_timing: shift slow setup WNS 24.182 TNS 0.000 hold WNS 0.290 TNS 0.000
   flat_timing: shift fast setup WNS 26.968 TNS 0.000 hold WNS 0.060 TNS 0.000
   targets: PASS, 0 of 9 missed

The budget check and the spare report passed as in R27. Sign-off's ``--record`` left ``runs/signoff.csv`` unchanged, since every recorded figure equals R27's. The partition's mutants check passed with 29 of 30 and 18 of 20, and noted 90.0% and 70.0% by its own testbench alone.

In sign-off's gate-level runs, ``reset_core`` passed on the synthesized and the final netlist of both levels from all ones and from sign-off's random starts (seeds 1 to 3). Each of these 16 runs compared 2401 cycles of ``dev_hold`` and 690 records after the core reset with no difference.

Mutant 94 by sign-off's command file
------------------------------------

The partition's mutants folder of this run (``build/signoff/cfm_quad/mutants``, the clone's build folder being ``/var/cache/kanpur-rel21``) holds sign-off's command file for each run of the mutants' netlist. With the arguments of its ``reset_core`` run from all ones (``test=reset_core.again.log.cmd``) and mutant 94 on::

  cd /work/rel21 && prlimit --fsize=50000000 --core=0 --stack=1000000000 /var/cache/kanpur-rel21/signoff/cfm_quad/mutants/bench0/test=reset_core.sh +verilator+seed+1 +verilator+rand+reset+1 +test=reset_core +period_ns=8.333 +signoff_mutant=94

the run failed the replay, with 193 differences, and ended ``BENCH FAIL``::

  ERROR at 100666000 ns, clk_core cycle 12082: replay: dev_hold c3cc in cycle 89 after the release, cccc after the power-up reset
  replay: 2401 cycles of dev_hold and 690 records compared after the core reset, 193 differ

With ``+signoff_mutant=150``, no mutant, the same file compared the same cycles and records with no difference and ended ``BENCH PASS``.

Layouts against release 2.0
---------------------------

R27's build did not survive a change of machine, so release 2.0 was laid out again to GDS from a clean clone of b0dd7d0 (``make`` of both levels' ECO-stage GDS, 13:51 to 14:03 UTC, status 0). The project's layer comparison, ``scripts/gds_layers.py --expect-none``, held each level's GDS of this run against it:

.. code-block:: text

   gds_layers PASS no difference in 34 layers or in the cell structure      (cfm_quad)
   gds_layers PASS no difference in 38 layers or in the cell structure      (cfm_top)

Every layer has the same shape count on both sides and no shape added or removed, and no cell or instance differs. The files' digests differ, because each GDS carries the time at which it was written. Every sign-off figure recorded in ``runs/signoff.csv`` also equals R27's, so these are release 2.0's layouts.

Hand-off, ECO trial and self-test
---------------------------------

In the same clone: ``make -k handoff`` (status 0, 136 s) built the views of both levels and read each set alone. ``make -k eco-trial`` (13 min) passed sign-off's ``frozen``, ``equiv`` and timing checks at both levels (10 of 10 each), with the top's patch on ``spare_north15_flop_0``, which keeps its clock on ``clknet_leaf_71_clock_own_tree``, and 0 routing violations before and after at both levels. The make's status was not kept, because the script that ran the steps was stopped while it ran; its log holds no error. ``make -k checks-selftest`` (status 0, 50 s) passed, all 30 cases rejecting their bad inputs.

Hotspot power
-------------

``signoff run signoff/cfm_quad_hotspot.toml --only power`` and ``signoff/cfm_top_hotspot.toml`` ran on these layouts (four jobs, about four minutes each, both passed), and ``make power-breakdown`` grouped them by kind (mW, typ corner). The top's breakdown counted each partition with the workload figure of its own run, as sign-off's top report does.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - level, run
     - clock tree
     - register clock pins
     - data switching
     - SRAM accesses
     - leakage
     - total
   * - partition, R26
     - 4.655
     - 9.984
     - 3.254
     - 14.563
     - 0.007
     - 32.464
   * - partition, R29
     - 4.774
     - 9.988
     - 3.437
     - 14.563
     - 0.007
     - 32.769
   * - top's own cells, R26
     - 6.372
     - 7.963
     - 6.189
     - 15.275
     - 0.008
     - 35.807
   * - top's own cells, R29
     - 6.671
     - 7.969
     - 6.569
     - 15.275
     - 0.009
     - 36.492

R26's figures are of its own layouts (ab248ca). These are the first hotspot figures on release 2.0's final layouts. By sign-off's count of copies the slice draws 167.57 mW on the hotspot stretch (165.66 in R26, 238.49 in R22), and the top's hotspot report gives 110.27 mW with each partition at its workload figure. Both levels stay under release 1.3's hotspot figures (48.01 and 46.45 mW, R22). A first breakdown that took the partitions' hotspot figure for the top's block failed its own check against the top's report (167.57 against 110.27 mW) and was run again as above.

Release bars
------------

``signoff run --release`` ran in the same clone after the steps above, one level at a time with eight jobs, each into a folder of its own (``build/signoff_release/<level>``).

The partition (18:01:33 to 18:15:22 UTC, exit 0) passed all 30 checks, DRC, LVS and ``record`` among them:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 826 s
   SIGNOFF PASS cfm_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults

At the release only the partition's own testbench counts. It caught 27 of 30 mutants (90%, bar 85%) and 14 of 20 control mutants (70%, bar 70%). The control survivors are 93, 99, 108 and 109, which change only when a clock runs, and 102 and 106, which are equivalent to the design (verification chapter, Mutant survivors). The survivors of all mutants are 11 and 25, gate mutants that the partition checks catch, and 12, which is equivalent. The control bar is met with no mutant to spare.

The top (18:15:22 to 18:36:28 UTC, exit 0) passed all 31 checks, its own mutants (28 of 30, 16 of 20), DRC, LVS and ``levels`` among them, the last reading the partition's release run beside it:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
           pass cfm_quad: .../signoff_release/cfm_quad/report.json says PASS
   SIGNOFF PASS cfm_top: 31 passed; not applicable: frozen, rebuilt, faults

Release 2.1 therefore meets every release bar at both levels on release 2.0's layouts, where release 2.0 missed the partition's control mutant bar and, through it, the top's ``levels`` (R27).

Not checked
-----------

The step that installs packages in ``.ci/run`` was not part of this run, which ran ``make`` directly. Sign-off's proofs of mutants 102 and 106 stay undecided, so their equivalence rests on the verification chapter's arguments. The hand-off's manifest still names release 2.0, whose masks these are.
