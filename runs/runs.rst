Runs
====

One row per run that reached a stage. Figures come from the run's own reports at the slow corner unless stated; empty cells were not measured by that run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - R01
     - b3439cc
     - cfm_quad
     - synthesis (SKID_DEPTH 8 to 16)
     - 0.00 to 0.03 (estimate)
     -
     -
     -
     -
     - 10,851 to 20,085
     -
   * - R01
     - 04feaa0
     - cfm_quad
     - project synthesis (SKID_DEPTH 8 to 16)
     -
     -
     -
     -
     -
     - 12,476 to 22,059
     -
   * - R02
     - 40b5cc4 flow, 516ea46 RTL
     - cfm_quad
     - detailed placement
     - +0.945
     - 0
     -
     -
     -
     - 20,128 placed
     - 388,773
   * - R02
     - 40b5cc4 flow, 516ea46 RTL
     - cfm_top
     - detailed placement, 2 unconstrained endpoints
     - +0.560 (estimate)
     - 0 (estimate)
     -
     -
     -
     - 23,781 placed
     - 470,913
   * - R03
     - 2983272
     - cfm_quad
     - final (routed, filled, GDS, views)
     - +0.804
     - 0
     - +0.045 (fast)
     - 803 gcells in report
     - 0
     - 22,682
     - 419,587
   * - R03
     - 2983272
     - cfm_top
     - final (routed, filled, GDS)
     - -0.486 (estimate)
     - -8.43 (estimate)
     - +0.017 (fast, estimate)
     - 2,632 gcells, congestion allowed
     - 0
     - 32,562
     - 568,511
   * - R04
     - 2983272 (scripts just before it)
     - cfm_quad
     - whole sign-off, FAIL (mutants, electrical, record)
     - +0.757
     - 0
     - +0.071 (fast)
     -
     - 0 (deck)
     - 22,682
     - 419,587
   * - R05
     - ef48eb3 (constraints), 2983272 (layout)
     - cfm_top
     - whole sign-off, FAIL (slack, electrical, antenna, gatesim, record), OPEN (levels)
     - -1.323 (partition by its view)
     - -5.52
     - -0.865 (shift, slow)
     -
     - 0 (deck)
     - 32,562
     - 568,511
   * - R06
     - 9ae59db
     - cfm_quad
     - electrical ECO and whole sign-off, OPEN (mutants) once two stale pending rows are removed
     - +0.757
     - 0
     - +0.042 (fast)
     -
     - 0 (deck)
     - 22,686
     - 419,645
   * - R07
     - 28af2f1
     - both, flat
     - own checks: flat timing, trunk report, budget check, targets
     - -1.354 (flat)
     - -23.26 (flat)
     - -0.233 (func, slow); -0.917 (shift, slow)
     -
     -
     -
     -
   * - R08
     - 1e0195b (trials on a copy)
     - cfm_top
     - trial fixes routed and checked by slack, electrical and clocks; not taken into the flow
     - -0.039 (best trial)
     -
     - -0.046 (shift, best trial)
     -
     - 0
     -
     -
   * - R09
     - b65f1a5 to a9e4df9
     - both
     - ECO stage of each level; own checks flat (trunk report, flat timing, budget check, targets all pass in round 4)
     - +0.216 (flat)
     - 0 (flat)
     - +0.049 (func, fast, flat)
     -
     - 0 (router)
     - 22,155 / 31,923
     - 414,959 / 555,446
   * - R10
     - b0ec429
     - cfm_quad
     - release run from a clean checkout: whole sign-off, SIGNOFF PASS
     - +0.230
     - 0
     - +0.063 (fast)
     -
     - 0 (deck)
     - 22,157
     - 414,988
   * - R10
     - b0ec429
     - cfm_top
     - release run from a clean checkout: whole sign-off, SIGNOFF PASS; own checks all pass (flat setup +0.057, hold +0.040)
     - +0.915 (partition by its view)
     - 0
     - +0.062 (fast)
     -
     - 0 (deck)
     - 31,923
     - 555,446
   * - R11
     - b0ec429
     - both
     - ``signoff run --release`` of each level on the R10 build: SIGNOFF PASS at both (28 and 30 checks, record among them)
     - as R10
     -
     - as R10
     -
     - 0 (deck)
     -
     -

   * - R12
     - 21eda30
     - both
     - release 1.1 run from a clean checkout: whole sign-off, SIGNOFF PASS at both (28 and 30 checks, lock among them); own checks all pass; ``make handoff`` with the read-alone check passes
     - as R10
     - 0
     - as R10
     -
     - 0 (deck)
     - as R10
     - as R10
   * - R13
     - 21eda30
     - both
     - ``signoff run --release`` of each level on the R12 build
     - as R10
     -
     - as R10
     -
     - 0 (deck)
     -
     -
   * - R14
     - 698f170
     - both
     - first run of 1.2 from a clean checkout: whole sign-off, SIGNOFF PASS at both (28 and 30); budget check and targets failed, fixed in 716120e, 1a01b26, b23830e and f48ad5a; not released
     - +0.158 / +0.523
     - 0
     - +0.067 / +0.029 (fast)
     -
     - 0 (deck)
     - 23,551 / 34,839
     - 429,556 / 581,590
   * - R15
     - eb92f80
     - both
     - release 1.2 run from a clean checkout: whole sign-off with the kit's Liberty, SIGNOFF PASS at both (28 and 30 checks); own checks all pass, spare report among them (flat setup +0.241, hold +0.043); ``make handoff`` with the read-alone check passes
     - +0.243 / +0.333
     - 0
     - +0.033 / +0.042 (fast)
     -
     - 0 (deck)
     - 23,636 / 33,767
     - 431,395 / 576,836
   * - R16
     - eb92f80, then f50fb75
     - both
     - ``make eco-trial`` on the R15 build: one spare inverter pair at each level, frozen (base layers, placement, clock tree, ports, pins, outline, logic), equivalence and timing pass at both
     - as R15
     -
     - as R15
     -
     - 0 (router)
     - as R15
     - as R15
   * - R17
     - eb92f80
     - both
     - ``signoff run --release`` of each level on the R15 build
     - as R15
     -
     - as R15
     -
     - 0 (deck)
     -
     -
   * - R18
     - f465107
     - both
     - release 1.2 rebuilt from a clean checkout to ``7_eco`` GDS: every database byte for byte R15's, the GDS equal on all 38 layers
     - as R15
     -
     - as R15
     -
     -
     - as R15
     - as R15
   * - R19
     - 1d04bfa and before
     - cfm_top
     - revision 2's gate patch tried on the released top: eight tries, the kept one with 30 gates and one flop, no router or antenna violation (flow extraction)
     - -4.025 to +0.261
     -
     - +0.055 (fast)
     -
     - 0 (router)
     - 33,767
     - 576,836
   * - R20
     - 7a055f7, handoff at d68d8c2
     - both, and revision 2 of the top
     - ``make -k signoff`` (release 1.2 and then revision 2) and ``make handoff``: ``SIGNOFF PASS`` for cfm_quad (28), cfm_top (30) and cfm_top_rev2 (31), every own check on both tops
     - +0.243 / +0.333 / +0.183
     - 0
     - +0.033 / +0.042 / +0.043 (fast)
     -
     - 0 (deck)
     - 23,636 / 33,767 / 33,767
     - 431,395 / 576,836 / 576,836
   * - R21
     - 7a055f7, then 9a51f36
     - cfm_top revision 2
     - ``signoff run --release`` of revision 2 on the R20 build: first run failed ``record`` (revision 2's row not yet committed), second passed, 32 checks
     - +0.183
     -
     - +0.043 (fast)
     -
     - 0 (deck)
     -
     -
   * - R22
     - 9a51f36 (R20's layouts of 7a055f7)
     - both, revision 2 of the top
     - power at typ before release 2.0, grouped by unit and kind: workload (R20) cfm_quad 33.90 mW, top's own cells 44.58 mW, slice 180.19 mW; hotspot stretch (``--only power``) cfm_quad 48.01 mW, top's own cells 46.45 mW, slice 238.49 mW with four copies as ``u_quad0``
     -
     -
     -
     -
     -
     - 23,636 / 33,767
     -
   * - R23
     - cd459fd
     - both
     - ECO stage with parasitics per corner, one slew margin and downsizing; sign-off's ``slack`` and ``electrical`` passed at both levels, ``power`` of the partition 34.082 mW; the flow's open timer within 1 ps of sign-off
     - +0.115 / +0.055
     - 0
     - +0.077 / +0.069 (fast)
     -
     - 0 (router)
     - 24,560 / 36,670
     - 435,808 / 588,829
   * - R24
     - a532566 (RTL of 0df76ae)
     - both, seventh of seven layouts
     - ``make eco-quad views-quad eco-top`` with spare flops clocked at build and budgets derived from the sixth layout, ``signoff run --only timing`` of both levels, own spare, budget, trunk and flat checks, ``make eco-trial``: budget check FAIL (latency 0.40 to 0.43 ns over the pins at slow, 20 pins over budget), every other check passed, the top's ECO trial once spare flops were excepted from ``frozen``'s logic
     - +0.350 / +0.645
     - 0
     - +0.078 / +0.017 (fast)
     -
     - 0 (router)
     - 23,127 / 34,419
     -
   * - R25
     - 9131447 to e6420c5
     - both, layouts of release 2.0 in the working build
     - ``make eco-quad views-quad eco-top`` with the new RTL and the flows of R23 and R24, sign-off's whole partition run and most of the top's on the first layout, the trunk padded to the assumed latency, budget check FAIL on 31 port pins with the latency held, every other own check passed on the last layout
     - +0.114 / +0.520 (sign-off, first layout)
     - 0
     - +0.083 / +0.018 (fast, sign-off, first layout)
     -
     - 0 (router)
     - 9,848 / 19,391 (synthesis)
     -
   * - R26
     - ab248ca
     - both, release 2.0
     - ``make -k signoff`` on a clean checkout to GDS and whole sign-off of both levels: SIGNOFF OPEN at both (28 and 29 passed) with the pending rows; own checks passed but the budget check (12 pins); ``make handoff`` and ``checks-selftest`` passed; ``make eco-trial`` after d4ca415
     - +0.249 / +0.272
     - 0
     - +0.059 / +0.104 (fast)
     -
     - 0 (deck)
     - 17,940 / 35,138
     - 389,737 / 575,912
   * - R27
     - 8a2f058 to b0dd7d0
     - both, release 2.0
     - working-build layouts with the kept counter increments, the budgets derived again and the top bounded by them (budget check FAIL on 29 pins without the bounds, PASS with them); ``make -k signoff`` on a clean checkout of b0dd7d0 to GDS and whole sign-off of both levels: SIGNOFF PASS at both (29 and 30 passed), every own check passed; ``make handoff``, ``make eco-trial``, ``checks-selftest`` and ``--release`` as in the record
     - +0.081 / +0.761
     - 0
     - +0.066 / +0.102 (fast)
     -
     - 0 (deck)
     - 18,202 / 37,723
     - 393,493 / 610,841
   * - R28
     - a062d40
     - both, testbench
     - sign-off's lock, design, bench, coverage and mutants checks of both levels in the working build with the replay after a core reset in ``reset_core``: bench passed at both; the partition's own testbench catches 27 of 30 and 14 of 20 mutants (13 of 20 in R27); mutant 94 fails the replay by sign-off's command file
     -
     -
     -
     -
     -
     -
     -
   * - R29
     - def76cb
     - both, release 2.1
     - ``make -k signoff`` on a clean checkout to GDS and whole sign-off of both levels: SIGNOFF PASS at both (29 and 30 passed), every own check passed; ``make handoff``, ``make eco-trial`` and ``checks-selftest`` passed; ``signoff run --release`` passed at both levels (30 and 31 passed; the partition's own testbench 27 of 30 and 14 of 20 mutants); hotspot power of both levels; GDS of both levels equal on every layer to b0dd7d0 laid out again
     - +0.081 / +0.761
     - 0
     - +0.066 / +0.102 (fast)
     -
     - 0 (deck)
     - 18,202 / 37,723
     - 393,493 / 610,841
   * - R30
     - b0dd7d0
     - both, release 2.0's layout laid out again
     - findings for the next layout read from the flow's logs and timer sessions: the top's power recovery taken back on the counters' crossing paths, the trunk delay cells, the partition's port budgets and its ten worst paths at 7.5 and 6.667 ns
     - +0.081 / +0.761
     -
     - +0.257 (slow) / +0.299 (slow)
     -
     -
     -
     -
   * - R31
     - b6c8e0d, aabee70
     - both, release 2.1's layouts
     - the testbench corrected for 7.5 ns and run in RTL at 8.333, 7.5 and 6.667 ns (12 of 12 at each, 64 of 64 ``clk_up`` phase bins); ``signoff run --release`` of both levels with it; mutant 94 fails the replay at 8.333 and 7.5 ns; ``make grade-timing``: the layouts at 7.5 ns, grouped failing endpoints, bank pins, delay cells and legs
     - -0.755 / -0.072 (at 7.5 ns)
     - -132.243 / -0.118 (at 7.5 ns)
     - +0.066 / +0.102 (fast)
     -
     -
     -
     -
   * - R32
     - 2594ff5
     - both
     - the 133 MHz grade: lock, design lists, constraints from the period with the bound check, budgets derived at 7.5 ns, the drain's registered choice with its lockstep check; ``make ci`` 12 of 12; the partition's flow closed at 7.5 ns
     - +0.139 (partition, flow)
     - 0
     - +0.072 (partition, flow, fast)
     -
     -
     - 17,893
     - 389,673
   * - R33
     - 9fd1e2d
     - both
     - both levels laid out at 7.5 ns: the bank hold on the partition's legs, the grouped and delay-cell reports at every stage, the counters' written word from a ``clk_core`` copy, the trunk and own-root padding changed; four attempts at a shorter top tree and a lower latency missed
     - +0.110 / +0.348
     - 0
     - +0.072 / +0.103 (fast)
     - 435 gcells (partition, before reroute)
     - 0
     - 18,398 / 36,931
     - 393,086 / 623,435
   * - R34
     - 9fd1e2d
     - both
     - release 3.0: ``make signoff`` (SIGNOFF PASS, 29 and 30 checks), ``--release`` (the partition's control mutant bar missed, and the top's levels with it), ``make handoff``, ``make eco-trial``, hotspot power, timing at 8.333 ns
     - +0.111 / +0.348
     - 0
     - +0.072 / +0.103 (fast)
     -
     - 0
     - 18,398 / 36,931
     - 393,086 / 623,435
   * - R35
     - 728ffd6
     - both
     - release 3.1's first candidate: ``make signoff`` (SIGNOFF PASS at both levels), ``--release`` passed at both levels, budget check failed on 4 of 22 assumptions
     - +0.105 / +0.217
     - 0
     - +0.061 / +0.105 (fast)
     -
     - 0
     - 17,996 / 37,577
     - 394,461 / 642,200
   * - R35
     - d6f8947
     - both
     - release 3.1: ``make signoff`` (SIGNOFF PASS, 29 and 30 checks, every own check passed), ``--release`` (SIGNOFF PASS, 30 and 31 checks), ``make handoff``, ``make eco-trial``, ``make checks-selftest``, hotspot power, timing at 8.333 ns, ``make load-bench``
     - +0.099 / +0.217
     - 0
     - +0.062 / +0.100 (fast)
     -
     - 0
     - 18,377 / 39,786
     - 393,961 / 654,547

   * - R36
     - 136ace6
     - testbench
     - ``.ci/run`` on a clean clone (14 passed, 0 failed) with the load bench's ``drain_order`` case, which passed at 7.5 and 8.333 ns; the drain whose round robin steps down fails it (``make load-fault``) and ``make drain-lockstep``, and passes the testbench with the partition checks (``runs/r36_drain_order.rst``)
     -
     -
     -
     -
     -
     -
     -

Placed cell counts and areas of R02 are standard cells counted in the placed DEF. Overflow is the number of congested gcells in the global router's report. The top's timing in R02, R03 and R05 uses the partition's timing views, so it is marked as an estimate. 

Releases
--------

Each release is named by the commit that its release run was made from. The repository carries no tags.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - runs
     - contents
   * - 1.0
     - 2911c8d
     - R10, R11 (on b0ec429, whose design files 2911c8d keeps)
     - the signed-off slice and the views of both levels
   * - 1.1
     - 21eda30
     - R12, R13
     - the same layout, with plain SDC files, a corrected partition abstract, the slice's own abstract and timing views, and the check that reads each set alone
   * - 1.2
     - eb92f80
     - R15, R16, R17
     - spare cells in both levels and the metal-only ECO stage, sign-off on the kit's Liberty, abstracts with blockages cut back round the pins, budgets derived again, a new layout of both levels
   * - 1.3
     - 9a51f36
     - R18, R19, R20, R21
     - revision 2 of the top as a metal-only change on release 1.2's spares (``ID`` 0x43464D02, ``DROP_STICKY`` cleared by data, ``STATUS`` bit 6 ``FIFO_FULL_SEEN``), which the hand-off carries; release 1.2's layouts unchanged
   * - 2.0
     - b0dd7d0
     - R22 to R27
     - a new mask set with revision 2's registers in the RTL, the skid buffer written in place and gated counters (workload power 108.55 mW against 180.19), the flow's faults of releases 1.2 and 1.3 corrected, the top's layout bounded by the partition's budgets; signed off in R27, after the first candidate ab248ca (R26) was not
   * - 2.1
     - def76cb
     - R28, R29, R30
     - release 2.0's layouts and hand-off unchanged, with the testbench's replay after a core reset and the interface chapter's rule that the slice repeats itself after one; the partition's own testbench meets the control mutant bar at a release
   * - 3.0
     - 9fd1e2d
     - R31 to R34
     - the 133 MHz grade: the drain's priority choice registered a cycle ahead, the bank pins' hold on the short legs, constraints whose bounds follow the period, a new layout of both levels; the partition's control mutant bar missed at a release
   * - 3.1
     - d6f8947
     - R35
     - the drain's wait counted only in cycles without a plain read, ``clk_core`` register writes held through a core reset, the load bench, budgets derived again, a new layout of both levels; both levels meet the release bars

CI
--

A CI trial before commit 2983272 failed the early sign-off of both levels on ``ODB-0167``, which reading the platform LEF in the flow fixed (R03). A trial of commit 6268a5c on a clean clone ended ``8 passed, 1 failed`` in about 11 minutes: the top's early run lacked the partition's typical-corner view, which ``early-top`` now waits for (9ae59db). A trial of commit e3b233f on a clean clone ended ``9 passed, 0 failed`` in about 9 minutes, the bench and mutants of the top being the longest step. With the partition checks as a step, a trial of commit 7952ef1 on a clean clone with an empty HOME ended ``10 passed, 0 failed`` in 8 minutes, the new step taking 22 s. With the kit-views check as a step, a trial of commit 3a08df6 on a clean clone with an empty HOME ended ``11 passed, 0 failed`` in 9 minutes. A trial of commit 8d3499b, after the release 1.2 records, ended ``11 passed, 0 failed`` in 8 minutes. With revision 2's bench and its ``DROP_STICKY`` test on both revisions as steps, a trial of commit 7a055f7 on a clean clone with an empty HOME ended ``13 passed, 0 failed`` in 13 minutes, revision 2's bench and mutants being the longest step. A trial of commit fc44c69, after the release 1.3 records, ended ``13 passed, 0 failed`` in 10 minutes. With revision 2 in ``rtl/``, ``tb/`` and ``model/`` and revision 2's own steps removed, a trial of commit ab3bcf6 on a clean clone with an empty HOME ended ``11 passed, 0 failed`` in 13 minutes, the top's bench and mutants being the longest step. A trial of commit 8c72f3b failed ``check-floorplan`` alone, because the counter gates moved the top's stitch and the chain case's fixed rename no longer changed the layout; the case now renames whichever flop heads chain 5 (6106cef). Trials of the release commit ab248ca and of b0fa283, after its records, on clean clones with an empty HOME ended ``11 passed, 0 failed`` in about 9 minutes. A trial of commit 1dba071, after release 2.0's signed-off records, on a clean clone with an empty HOME ended ``11 passed, 0 failed`` in 9 minutes 23 seconds; the partition's bench, coverage and mutants, which now run the extra bench with the partition checks too, were the longest step at 9 minutes. With the replay in ``reset_core``, ``make ci`` on a clean clone of commit 850e680 with an empty HOME, the step that installs packages left out, ended ``11 passed, 0 failed`` in 12 minutes 32 seconds, while the release run R29 shared the machine. With the testbench corrected for both grades, ``.ci/run`` on a clean clone of commit e0bfc7c with an empty HOME, packages included, ended ``11 passed, 0 failed`` in 12 minutes 43 seconds. With the 133 MHz grade, ``.ci/run`` on a clean clone of commit a3e659b with an empty HOME, packages included, ended ``12 passed, 0 failed`` in 14 minutes 38 seconds, the bound check among its steps, and on commit e7e1c97, after the release records, in 12 minutes 22 seconds. With the load bench's fault trial as a step, ``.ci/run`` on a clean clone of commit 136ace6 with an empty HOME ended ``14 passed, 0 failed`` in 7 minutes 55 seconds (R36). The trial of the landed commit is in the closing line of CI's own output.
