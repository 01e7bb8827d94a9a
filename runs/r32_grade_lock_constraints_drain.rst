R32: the 133 MHz grade's lock, constraints, budgets and drain
=============================================================

Release 3.0 runs ``clk_core`` at 7.5 ns and ``clk_cfg`` at 15.0 ns. This run brings the lock, the design lists, the constraints and the partition's budgets to the grade, registers the drain's priority choice, and runs CI on the result (commits 78afa25 to 2594ff5). No layout of the grade is signed off here.

Lock and design lists
---------------------

The limits of the grade, the testbench and the reference model are copied unchanged from the lock. The testbench and the model equal those of release 2.1's corrected bench (0a9a977). ``signoff lock`` passed::

  pass files: 0 of 4 locked files are missing or changed
  pass pending: 0 pending rows are not on the locked list
  LOCK PASS

The lock's ``tb/pending``, whose one row is ``*``, is the bound on the project's pending list and is read by ``signoff lock`` where it lies. The sign-off command refuses a project with both ``tb/pending`` and ``signoff/pending`` (``SIGNOFF ERROR: there are two lists of open items``), so the project keeps its one list in ``signoff/pending`` and holds no copy of ``tb/pending``. Both design lists give ``clk_core`` 7.5 ns and ``clk_cfg`` 15.0 ns as period and target.

Release 2.1 is rebuilt beside a lock folder made from def76cb's own limits, testbench and model (README, Rebuilding an earlier release). In a clone of def76cb with such a folder, ``signoff lock`` passed with 0 of 4 files changed.

Constraints from the period
---------------------------

Each level's ``func.sdc`` sets ``clk_core_period`` once, and the top's sets ``clk_cfg_period`` to two of it. Every figure of R31's table "Figures written for 8.333 ns" now follows the period: the reset-route bounds, the FIFO's crossing bounds, the ``test_mode`` bound, the top's ``quad_period`` and its uncertainty at the partition pins, the func-mode scan budgets (half a period, so 3.75 ns and 7.5 ns for chain 0) and ``scan_en`` in the flow, and the four-state check's clocks, which take ``+period_ns`` from the top's design list. ``make bound-check`` (a step of CI) on the synthesized top gave::

  bound-check: ok    clk_core -> clk_up: 7.5 ns against clk_core 7.5 ns
  bound-check: ok    clk_up -> clk_core: 7.5 ns against clk_core 7.5 ns
  bound-check: ok    rst_cfg_n: 15 ns against clk_cfg 15 ns
  bound-check: ok    rst_core_n: 7.5 ns against clk_core 7.5 ns
  bound-check: ok    rst_up_n: 10 ns against clk_up 10 ns
  bound-check: ok    test_mode: 7.5 ns against clk_core 7.5 ns
  BOUNDS PASS: 13 bounds and periods agree

A copy of the top's ``func.sdc`` with the ``clk_core`` to ``clk_up`` bound written as 8.333 failed::

  bound-check: WRONG clk_core -> clk_up: 8.333 ns against clk_core 7.5 ns
  BOUNDS FAIL: 1 problems

The same case, as a timer-written SDC, is in ``make checks-selftest``. ``make grade-timing`` now times the layouts at the first grade's 8.333 ns, with ``clk_cfg`` following at 16.666 ns.

The ``hotspot`` run's opening stretch at 7.5 ns runs from 366.625 ns to 83,671.220 ns by its STRETCH lines (``scripts/power_dump.sv``, seed 1, the run passing with all 64 phase bins). Both hotspot configurations take it in place of 407.185 to 83,902.7 ns.

Budgets
-------

The partition's assumed latency now has one definition, the mean over the four copies of the middle of the early and late arrival at each ``clk_core`` pin (constraints chapter, Clock latency), and the derivation, the budget check and the chapter use it. The budgets were derived from the flat session of release 2.1's routed top at 7.5 ns, each at the top's delivery plus 0.2 ns. They are provisional: release 3.0's top derives them again.

.. list-table:: Budgets at slow (ns)
   :header-rows: 1

   * - group
     - derived at 8.333 ns (R27)
     - derived at 7.5 ns
   * - latency
     - 2.72
     - 2.62
   * - ``dev_cap``, ``dev_hold``
     - 4.75, 5.08
     - 4.59, 4.49
   * - ``exp``, ``cfg``
     - 4.67, 3.23
     - 3.28, 2.01
   * - ``rst_core_n``, ``drn_credit``
     - 4.25, 2.61
     - 2.81, 1.11
   * - ``drn_record``, ``evt``
     - 5.46, 6.02
     - 3.83, 3.80
   * - ``scan_in``, ``scan_out``
     - 6.15, 5.97
     - 5.30, 4.86

On release 2.1's partition at 7.5 ns, the new budgets turn the ``rst_core_n`` recovery into ``u_bank1.read_data_q[2]`` from -0.615 to +0.825 ns, ``scan_in`` from -0.422 to +0.428 ns, ``scan_out`` from -0.423 to +0.687 ns and ``dev_hold`` from -0.305 to +0.285 ns. The budget check on that build passed all 22 assumptions at slow and fast, each between -0.001 and +0.210 ns of its delivery. A derivation and a check on the same layout show little; the check on release 3.0's own top is the one that counts.

Drain
-----

The drain's priority choice is registered a cycle ahead from the next state (specification, Drain and credits), so the allocator's grant starts at ``priority_bank_q``. ``make drain-lockstep`` ran release 2.1's partition beside the new one on seeds 1 to 6, 100,000 cycles each, with every port equal in every cycle and 2,949 to 6,630 priority reads a seed. A copy that loaded the waiting flags from the present state failed at cycle 21 of seed 1. Synthesis of the partition at 7.5 ns went from -0.659 ns and -94.55 ns of total negative slack to -0.669 ns and -4.24 ns, the worst path now ending at an output port under the old budgets.

CI
--

``make ci`` in the working tree at 2594ff5, with an empty HOME, passed 12 of 12 (bench at 7.5 ns at both levels, partition checks, synthesis, the partition's flow through placement and its equivalence proof, early sign-off of both levels, the floorplan check and the bound check), the longest step ending at 825 s. The partition's flow closed at 7.5 ns on the first try with the present flow: its ECO stage reads +0.139 ns of setup at slow and +0.072 ns of hold at fast.

The new drain moved sign-off's mutant draw. By the partition's own testbench alone, which binds at a release, 26 of 30 (86.7%) and 13 of 20 (65.0%) were caught, under the control bar of 70%. With the partition checks as the extra bench, 29 of 30 and 17 of 20. The control survivors of the own testbench are 93, 99, 107 and 108 (clock gates, caught by the partition checks), 96 (bit 2 of the wait count's increment held at 1), 102 (``full_q`` without its reset) and 105 (``access_valid_q`` held at 0 in ``busy``). Mutant 96 sends a wait of 0 through 5, 6 and 7 to 4, the same four steps to ``DRAIN_WAIT`` as 1, 2 and 3, and only the comparison with ``DRAIN_WAIT`` reads the count, so by reading it changes nothing. The testbench is locked, so the release run's control bar is expected to miss.

What was not run
----------------

* No formal proof of the new drain against release 2.1; the lockstep check is simulation, with ``scan_en`` held at 0.
* The partition's sign-off bench was not run at 8.333 ns on the new RTL; the top's was (18 of 18) and the partition checks were (12 of 12).
* ``make drain-lockstep`` is not a step of CI.
