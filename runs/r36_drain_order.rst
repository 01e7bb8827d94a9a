R36: the drain's order between devices
======================================

The interface chapter now fixes the direction of the drain's round robin: both choices take the first candidate after the local device read last in the order 0, 1, 2, 3, 0 (Drain and credits). The load bench gained the case ``drain_order``, which checks that order at ``up_data``, and ``make load-fault``, which runs the case on a drain whose round robin steps down and must see it fail. No design file, constraint, flow step or layout changed, so release 3.1 (d6f8947, R35) stands.

The run is ``.ci/run`` on a clean clone of commit 136ace6 with an empty HOME, followed in the same clone by ``make load-bench`` at ``LOAD_PERIOD=8.333``, ``make drain-lockstep``, and three runs on changed copies made with ``sed``:

* the drain with ``index = last - DEV_W'(step)`` in place of ``index = last + DEV_W'(step)`` in its ``round_robin`` function (one line changed), in the testbench's twelve runs with the partition checks bound in (the file list of ``make partition-checks`` with the drain's path replaced) and in ``make drain-lockstep`` with ``RTL`` given on the command line;
* the load bench with the two read kinds swapped in ``drain_order``'s stimulus rule, in that case alone.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - result
   * - ``.ci/run``
     - ``14 passed, 0 failed`` in 475 s; ``load-bench`` and ``load-fault`` among them
   * - ``drain_order`` at 7.5 ns and at 8.333 ns
     - passed, 1,232 records; every partition took 0, 1, 2, 3 after the power-up and l + 1, l + 2, l + 3, l after device l, by plain and by priority reads
   * - ``make load-fault`` (the drain that steps down)
     - ``drain_order`` failed with 36 failures: ``after reset: partition 0 took local devices 2 1 0 3, not in the order 0, 1, 2, 3, 0`` and ``priority 0: partition 0 took local devices 3 2 1 0 0 1 2 3 and 56 more, expected 1 2 3 0 first``
   * - the testbench with the partition checks, the drain that steps down
     - all twelve runs passed, as before the new case
   * - ``make drain-lockstep``, the drain that steps down
     - every seed failed on ``drn_dev``: at cycles 18, 33, 38, 242, 18 and 14 of seeds 1 to 6
   * - ``make drain-lockstep``
     - all six seeds passed, 134 to 836 priority reads each
   * - ``drain_order`` with the read kinds swapped in its stimulus rule
     - failed on its stimulus, 32 times, e.g. ``plain 0: stimulus gave partition 0 4 plain reads among its first 4, expected 0``
   * - the other five load cases at 8.333 ns
     - passed

Open
----

* ``make drain-lockstep`` also catches the drain that steps down, at the partition ports, but it needs release 2.1's commit in the checkout and stays outside CI.
* The partition checks and the Murphi models do not check the direction of the drain's round robin, and the locked testbench and reference model cannot be changed. The order is checked at the top's ports by ``drain_order`` alone.
* The top's merge of the four partition streams is round-robin with its direction not stated in the interface chapter, and no test checks it.
