R34: release 3.0
================

A clean clone of commit 9fd1e2d with an empty build folder and an empty HOME ran ``make -k signoff`` (23:19:08 to 00:57:33 UTC, 98 minutes), four threads in the flow and eight in sign-off, the lock folder of the grade beside it. The layouts are those of R33: both levels' final netlists and DEF files are byte for byte the ones of the working build that R33 reports.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS cfm_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cfm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's DRC took 3,662 s of its run and the partition's 1,474 s. Every own check passed in the same make: scan shift through 6 and 30 chains, the four-state check on RTL and on both routed netlists, the reset crossing check, the trunk report (7 of 7), flat timing in both modes at both corners, the budget check (22 of 22 assumptions), the spare report (28 and 26 items) and the targets (9 of 9).

.. list-table:: Against release 2.1 (R27 and R29, at 8.333 ns)
   :header-rows: 1

   * - figure
     - release 2.1 at 8.333 ns
     - release 3.0 at 7.5 ns
   * - setup at slow: partition, top, flat
     - +0.081, +0.761, +0.078 ns
     - +0.111, +0.348, +0.110 ns
   * - hold at fast: partition, top, flat func, flat shift
     - +0.066, +0.102, +0.063, +0.060 ns
     - +0.072, +0.103, +0.072, +0.072 ns
   * - setup at fast: partition, top
     -
     - +2.151, +2.149 ns
   * - grouped failing endpoints at 7.5 ns
     - 476 in the partition, 4 at the top, 1,388 flat (R31)
     - none in the partition; at the top, none in func.sdc (R33)
   * - static IR drop: partition, top
     - 0.081%, 0.163%
     - 0.097%, 0.161%
   * - insertion at slow, fast
     - 4.775, 1.993 ns
     - 4.840, 2.017 ns
   * - skew at slow, fast
     - 0.461, 0.202 ns
     - 0.468, 0.172 ns
   * - partition pin spread at slow, fast
     - 0.035, 0.032 ns
     - 0.044, 0.027 ns
   * - gated share of ``clk_core`` flops
     - 96.9%
     - 96.9%
   * - synthesized cells: partition, top
     - 10,080, 21,359
     - 10,174, 21,648
   * - placed cells and cell area: partition
     -
     - 18,398, 393,086 um2
   * - placed cells and cell area: top
     -
     - 36,931, 623,435 um2
   * - ``workload`` power: slice, partition, top's own cells
     - 108.56, 18.45, 23.23 mW (R31)
     - 117.19, 20.09, 25.57 mW
   * - slice energy per ``clk_core`` cycle on ``workload``
     - 905 pJ
     - 879 pJ
   * - ``hotspot`` power: partition, top's own cells
     - 32.77, 21.22 mW
     - 34.33, 23.51 mW

The slice's ``workload`` figure is 117.19 mW against the goal of 145 mW. The run is 16,058 ``clk_core`` cycles at 7.5 ns against 14,616 at 8.333 ns, since its upload share runs on ``clk_up``, and the energy of a ``clk_core`` cycle fell by 2.8%. The hotspot runs used the window of R32 (366.625 to 83,671.2 ns) in ``signoff/cfm_quad_hotspot.toml`` and ``signoff/cfm_top_hotspot.toml``, ``--only power``; both passed their goals (48.0 and 31.16 mW).

Release bars
------------

``signoff run --release`` of each level, eight threads, on the same build:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 740 s
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
   SIGNOFF FAIL cfm_quad (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   FAIL  levels       0 of 1 items passed, 0 s
           fail cfm_quad: .../signoff_release/cfm_quad/report.json says FAIL
   SIGNOFF FAIL cfm_top (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

Every bench and gate-level run passed at both levels. The partition's own testbench caught 26 of 30 and 13 of 20. Its survivors and the case that would kill each are in the verification chapter (Mutant survivors): the four clock-gate mutants 93, 99, 107 and 108, which only a check of the edges that a gate passes sees and the partition checks catch, and 96, 102 and 105, which change no port. Of all mutants, 10, 13, 14 and 26 survived. The testbench is locked, so the bar stays open in ``signoff/pending``. The top's own testbench caught 28 of 30 and 17 of 20. Its survivors are 7 and 24 (all) and 103, 104 and 108 (control). Mutant 103 holds bit 0 of ``u_quad1.u_drain.wait_q`` at 1 (``rtl/cfm_quad_drain.sv:128``), so the count runs 1, 3, 5, 7 and never reaches ``DRAIN_WAIT``, and a passed-over device never takes its bank from a writer. The drain rule of the partition checks fails on it, and a run in which a hot-spot device keeps another device's read bank wanted for more than eight cycles while that device's ring holds records would show it at the ports, as a device passed over for more than seven cycles.

Hand-off and ECO trial
----------------------

In the same clone ``make -k handoff`` (status 0, 111 s) built the views of both levels and read each set alone. ``make -k eco-trial`` (status 0, 590 s) applied the trial patches to the spares of both released layouts and passed sign-off's ``frozen``, ``equiv`` and timing checks at both levels (10 of 10 each), with no antenna violation before or after. The top's patch names the counter bit's next-state net and tie-high of the rebuilt top (9fd1e2d). ``make -k checks-selftest`` (status 0, 47 s) rejected all 36 bad inputs, the bound check's among them. The pictures ``doc/images/cfm_top_route.png`` and ``cfm_quad_route.png`` were drawn from this build.

Evidence for 120 MHz
--------------------

``make grade-timing`` times the final layouts with copies of both levels' func and shift SDC whose ``clk_core_period`` alone is 8.333 ns, so ``clk_cfg`` is 16.666 ns, in the partition, abstract and flat sessions at both corners (24 sessions). Nothing fails at the first grade in any session, mode or corner:

.. list-table:: Worst setup and hold at 8.333 ns (and at 7.5 ns), func mode
   :header-rows: 1

   * - session
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - partition
     - +0.943 (+0.110)
     - +2.935 (+2.102)
     - +0.134
     - +0.072
   * - top, partition views
     - +0.707 (+0.346)
     - +2.806 (+2.144)
     - +0.333
     - +0.104
   * - flat
     - +0.603 (+0.110)
     - +2.802 (+2.149)
     - +0.134
     - +0.072

Shift mode does not change with the period (+24.224 ns and +0.072 ns flat). Every endpoint moved by exactly the change of period except those at the top's scan ports, which take half a period in func mode and moved by half of it, and the paths under ``set_max_delay``, whose bounds follow the period (37 endpoints in each top session, the worst +5.718 ns at 8.333 ns). At 8.333 ns the worst endpoint of the top and flat sessions is a ``clk_up`` path, ``up_ready`` into ``u_upload.up_data[41]`` (+0.603 ns flat), which does not depend on the ``clk_core`` period. No ``clk_core`` to ``clk_cfg`` path fails. The first run of the target on this build stopped on its own cross-check, which expected every ``clk_core`` path to move by the whole change and found 112 scan-port endpoints moving by half of it, and on its table of bounds left as written, which found none. Commit dfb594b gives the scan ports their half step and lists the endpoints under bounds that follow the period. The sessions themselves were run again unchanged, with the same figures, and the cross-check then found no disagreement.

At 7.5 ns in the same sessions, the partition's bank pins keep at least this much, at slow and at fast: ``A_DIN`` +1.071 and +4.900 ns of setup, +0.414 and +0.141 ns of hold; ``A_ADDR`` +0.780 and +4.733 ns, +0.604 and +0.154 ns; ``A_MEN`` +0.505 and +4.604 ns, +0.426 and +0.072 ns. The bank read keeps +0.138 ns at slow. The ``rst_core_n`` recovery into ``u_bank*.read_data_q`` keeps +1.523 ns at slow (-0.615 ns on release 2.1 at 7.5 ns, R31), and more than 2.5 ns at fast.

* The testbench at ``+period_ns=8.333`` on the 3.0 RTL (commit 2b7f84a, whose RTL is release 3.0's): all twelve runs passed (18 of 18 items) in a copy whose design lists carry 8.333 ns and 16.666 ns, every run taking 64 of 64 phase bins (``signoff run signoff/cfm_top.toml --only design,bench``).
* Gate simulation at 8.333 ns on both levels' synthesized and final netlists, in such a copy on the build whose netlists equal this run's: 24 of 24 for ``cfm_quad`` and 24 of 24 for ``cfm_top`` (``--only gatesim``).

What was not run
----------------

* The typical corner is timed by sign-off alone.
* The 8.333 ns evidence runs were made in copies outside the project, as in R31.
