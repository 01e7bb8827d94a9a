R35: release 3.1
================

Release 3.1 mends two faults of release 3.0 in the RTL and lays both levels out again. The release run is ``make -k signoff`` on a clean clone of commit d6f8947 with an empty build folder and an empty HOME, followed in the same clone by ``signoff run --release`` of both levels, ``make -k handoff``, ``make -k eco-trial``, ``make -k checks-selftest``, ``make -k grade-timing`` and the hotspot power runs, four threads in the flow and eight in sign-off, the lock folder of the grade beside it.

Faults and mends
----------------

The partition's drain counted a device's wait in every cycle in which the device was eligible and not read, also when it read another device on a bank that no writer wanted. With three devices of each partition failing on every word and the upload running, the devices that became eligible together reached ``DRAIN_WAIT`` and took a writer's bank by priority, although the plain choice would have found each a free bank within four cycles. A device failing on every word never wins back a lost write, so its skid climbed to the hold reserve while its ring and the FIFO had room. A wait now counts only the cycles in which the drain makes no plain read, and a plain read of another device leaves it as it is (specification, Drain and credits).

A write to a ``clk_core`` register during ``rst_core_n`` was answered OKAY while the counters, held in the synchronous core reset, dropped its strobe. The register block now fires such a write only once the core's synchronous reset is released. Address and data are taken, the response waits, and the write takes effect after the release (interface chapter, Resets).

.. list-table:: ``make load-bench`` at 7.5 ns, release 3.0 (9fd1e2d) and 3.1
   :header-rows: 1

   * - case
     - release 3.0
     - release 3.1
   * - ``hold3_r0``
     - FAIL: ``dev_hold[10]`` rises 175 cycles after the first failing word, held 1.3%
     - pass: no hold in 400 cycles, 11.85 bank writes a cycle
   * - ``hold3_r4``
     - FAIL: ``dev_hold[10]`` rises 31 cycles after the first failing word, held 9.2%
     - pass: no hold in 400 cycles, 11.85 bank writes a cycle
   * - ``core_reset_write``
     - FAIL: ``FAIL_COUNT[0]`` and ``UPLOAD_COUNT`` answered OKAY in the reset, both read 0
     - pass: both answered 5 cycles after the release, both read 0x00001234
   * - ``load16_r0``, 400 cycles
     - 13.83 writes and 1.04 drain reads a cycle, held 12.0%
     - the same
   * - ``load16_r4``, 400 cycles
     - 10.67 writes, 1.04 reads, held 33.0%
     - 10.78 writes, 1.04 reads, held 32.1%

At 8.333 ns the five cases of release 3.1 pass with the same figures over 400 cycles. With all sixteen devices failing every bank has a writer in every cycle, so no plain read exists and the two rules read the same. A probe of the drain's ``starving_q`` and ``priority_bank`` in ``hold3_r0`` and ``hold3_r4`` found no priority read in the 400 cycles. In ``load16_r0`` each partition read by priority in 99 to 104 of them, and 50 to 97 of those took a writer's bank.

A first mend counted a wait only in the cycles in which the drain read nothing. It removed the holds too, but the locked testbench's ``hotspot`` failed: ``partition 0 uploaded 0.816 records per clk_up cycle with its four devices failing``, against 0.95. With four writers no plain read exists, and a device just read then needed four idle cycles before its next priority read.

Checks that depend on the drain rule
------------------------------------

* Locked testbench, ``hotspot``: the first records of partition 0 after a read of each device (each device read once before any twice), the partition's upload rate with its four devices failing (at least 0.95), and the backlog check (no device twice in a row while others have backlogs). All passed with the new rule (``make sim``: 1.000 records per ``clk_up`` cycle, devices 1, 2, 3, 0 after a read of device 0, at most 1 in a row), as on release 3.0. The first mend above failed the rate check.
* Locked reference model: it does not model the drain's order, and its predictions did not change.
* Partition checks (``tb/cfm_quad_checks.sv``): the DRAIN_WAIT rule and the bound now count a device's passed-over cycles only where the drain makes no plain read of another device. All twelve runs passed. With release 3.0's drain, eight runs failed (``drain read bank 1 for local device 0 ahead of the writer of device 3``), and with the wait increment removed six failed, on the ``DRAIN_WAIT`` rule and on the new bound (``passed over in 8 cycles without a plain read of another device``).
* ``make drain-lockstep``: release 2.1's drain takes the new rule by one substitution. All six seeds passed (134 to 836 priority reads a seed). Left with its own rule, seed 1 failed at cycle 55 on ``drn_dev``.
* ``make model``: ``alloc_pipeline.m`` holds a wait on a plain read of another device and clears it in a cycle without a credit, as the RTL does (814,792 states, no error). Its progress bound fails on a drain that reads nothing with one credit left, but not on a drain without the priority read, because at the model's size a ring of four records fills and frees its banks first. ``model/model.mk`` read the verifier's exit status after ``set -e`` had stopped the recipe, so ``make model-fault`` failed on a variant that reported its error; both loops now collect the status.

Layouts
-------

With the budgets of release 3.0, the partition's netlist grew to 10,342 cells and 341,880 um2, so its core grew one row (1,383.48 um, die 974.40 x 1,406.16 um) and its bank column rose 3.78 um. The cluster ``northw00`` then met the halo of ``u_bank3`` (``spares: cluster northw00 at 87 1360 finds 2 of 3 rows``), and the spare regions above the device area moved up the same row. With the budgets derived again (below), synthesis gives 10,265 cells and 341,300 um2, and the outline is release 3.0's again (974.40 x 1,402.38 um). The moved regions fit it too, with every region complete in the spare report.

The partition's ECO stage then stopped with ``rebuffer6703/X`` at 345 fF against a limit of 300 fF. Its second round repairs on global routes, while the detailed reroute of the first round had sent bank-crossing nets of small drivers round congestion over the banks: ``net9753`` went from 450 um and 91 fF at the final stage to 1,957 um and 335 fF. A round now gives the nets of every pin left within the margin of a limit the strong buffer of the first round, and rounds repeat up to four. The partition closes in three rounds, the top in one.

.. code-block:: text

   nets rerouted 1930 in 3 rounds
   cell pins over the slew margin at slow after each round: 38, 8, 0
   after: 0 pins within the margin, 0 of them over the limit

First candidate
---------------

The first candidate, commit 728ffd6, was run the same way in a clean clone. Sign-off gave ``SIGNOFF PASS`` at both levels (29 and 30 checks), ``signoff run --release`` passed both levels, and every own check passed but the budget check:

.. code-block:: text

   slow   dev_hold      4.490     4.595   -0.105  u_quad1/dev_hold[3]          FAIL
   slow   drn_record    3.830     3.875   -0.045  u_quad1/drn_data[33]         FAIL
   slow   scan_out      4.860     4.952   -0.092  u_quad0/scan_out[1]          FAIL
   fast   drn_record    1.780     1.783   -0.003  u_quad3/drn_data[36]         FAIL
   budget_check: FAIL, 4 of 22 assumptions not met, 27 pins over budget, 0 not judged

The new partition's outputs leave earlier than release 3.0's: ``dev_hold[3]`` 2.54 ns after the clock pin at slow against 3.34 ns, and 1.00 against 1.26 ns at fast. The top padded those paths for hold (two ``buf_8`` on ``dev_hold[3]``, two ``dlygate4sd3`` on ``drn_data[33]``) and took more of the cycle than the budgets gave it, although the flat design met timing (+0.105 ns setup, +0.057 ns hold). ``make derive-budgets`` derived the budgets again from that routed top: output budgets rose by up to 0.31 ns, and the slow latency went from 2.62 to 2.53 ns. On the next top the trunk, padded 0.05 ns over the latency on estimated wires, delivered 2.427 ns at the pins, 0.103 ns under, past the check's 0.1 ns. Routing takes 0.06 to 0.12 ns off the trunk (R33 and this run), so the trunk is now padded 0.10 ns over (commits c697164 and c765381). The pins then deliver 2.531 ns and the budget check passes all 22 assumptions. The top's ECO trial patch names the rebuilt top's nets.

Sign-off
--------

``make -k signoff`` on d6f8947 (15:01:54 to 15:58:33 UTC, 57 minutes, status 0):

.. code-block:: text

   SIGNOFF PASS cfm_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cfm_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   budget_check: PASS, 0 of 22 assumptions not met, 0 pins over budget, 0 not judged
   trunk_report: PASS, 0 of 7 figures missed
   targets: PASS, 0 of 9 missed

Every own check passed in the same make: scan shift through 6 and 30 chains, four-state on RTL and both routed netlists (1,960 and 1,736 checks), reset crossing, trunk report, flat timing in both modes at both corners, budget check, spare report (28 and 26 items) and targets. Both levels' final DEF files are byte for byte those of the working build from which the pictures ``doc/images/cfm_top_route.png`` and ``cfm_quad_route.png`` were drawn.

.. list-table:: Against release 3.0 (R34)
   :header-rows: 1

   * - figure
     - release 3.0
     - release 3.1
   * - setup at slow: partition, top, flat
     - +0.111, +0.348, +0.110 ns
     - +0.099, +0.217, +0.099 ns
   * - hold at fast: partition, top, flat func, flat shift
     - +0.072, +0.103, +0.072, +0.072 ns
     - +0.062, +0.100, +0.046, +0.042 ns
   * - assumed latency at slow, delivered
     - 2.62, 2.532 ns
     - 2.53, 2.531 ns
   * - static IR drop: partition, top
     - 0.097%, 0.161%
     - 0.096%, 0.142%
   * - insertion at slow, fast
     - 4.840, 2.017 ns
     - 4.710, 1.980 ns
   * - skew at slow, fast
     - 0.468, 0.172 ns
     - 0.375, 0.185 ns
   * - partition pin spread at slow, fast
     - 0.044, 0.027 ns
     - 0.018, 0.013 ns
   * - synthesized cells: partition, top
     - 10,174, 21,648
     - 10,265, 21,725
   * - placed cells and cell area: partition
     - 18,398, 393,086 um2
     - 18,377, 393,961 um2
   * - placed cells and cell area: top
     - 36,931, 623,435 um2
     - 39,786, 654,547 um2
   * - ``workload`` power: slice, partition, top's own cells
     - 117.19, 20.09, 25.57 mW
     - 116.68, 19.95, 25.65 mW
   * - ``hotspot`` power: partition, top's own cells
     - 34.33, 23.51 mW
     - 34.55, 23.62 mW
   * - mutants by the own testbench: partition all, control; top all, control
     - 86.7%, 65.0%; 93.3%, 85.0%
     - 86.7%, 75.0%; 93.3%, 80.0%

The top has 2,855 more placed cells than release 3.0's. Its DEF names 5,571 hold cells against 4,405 in release 3.0's top laid out again from 9fd1e2d, where the first candidate's paths from the earlier partition outputs showed the added hold cells.

Release bars and hand-off
-------------------------

In the same clone:

.. code-block:: text

   SIGNOFF PASS cfm_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cfm_top: 31 passed; not applicable: frozen, rebuilt, faults

The partition's locked testbench catches 26 of 30 and 15 of 20. Its survivors and those of the top (28 of 30, 16 of 20) are in the verification chapter (Mutant survivors). The top's control survivors 99 and 104 hold partition 1's drain from its priority read, which ``hotspot`` exercises in partition 0 alone. The same change in every partition fails ``hotspot`` (0.351 records per ``clk_up`` cycle) in a copy of the RTL.

``make -k handoff`` (82 s), ``make -k eco-trial`` (512 s, ``SIGNOFF PARTIAL`` with 10 of 10 checks passed at each level, as the stage intends), ``make -k checks-selftest`` (43 s, 66 bad inputs rejected) and ``make -k grade-timing`` (39 s) passed. The hotspot power runs (``signoff/cfm_quad_hotspot.toml`` and ``cfm_top_hotspot.toml``, ``--only power``) passed their goals.

Evidence for 120 MHz
--------------------

``make grade-timing`` on these layouts, func mode, worst setup at slow and hold at fast, at 8.333 ns (and at 7.5 ns): partition +0.932 (+0.099) and +0.062 ns, top with the partition's views +1.050 (+0.217) and +0.100 ns, flat +0.932 (+0.099) and +0.046 ns. The locked testbench passed all twelve runs at ``+period_ns=8.333`` on the 3.1 RTL (``workload`` 14,615 cycles), run in the simulator from the working tree with the design list's period replaced on the command line.

What was not run
----------------

* Gate simulation at 8.333 ns on the 3.1 netlists was not run; sign-off's gate simulation ran at 7.5 ns.
* The typical corner is timed by sign-off alone.
* ``make model``, ``make model-fault``, ``make drain-lockstep`` and ``make load-bench`` ran in the working tree on the release's RTL, not in the release clone. ``make load-bench`` also runs in CI.
* The top's control survivors 99 and 104 get no new test: a hot spot in partition 1 would need a change to the locked testbench, and no bench of the project's own is counted by the top's sign-off.

CI
--

``.ci/run`` on a clean clone of a64b219 (the release records on top of d6f8947) with an empty HOME ended ``13 passed, 0 failed`` in 8 minutes 23 seconds, the load bench among the steps.
