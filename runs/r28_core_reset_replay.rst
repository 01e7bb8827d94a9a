R28: replay after a core reset
==============================

Release 2.0 met every sign-off check, but ``signoff run --release`` of the partition failed its mutants check (R27). At a release only the partition's own testbench counts, and it caught 13 of 20 control mutants against a bar of 14. The top's release run then failed ``levels`` alone, because it reads the partition's. Mutant 94, the allocator's round-robin pointers without their reset, was the one control survivor that a port test could reach. The interface chapter left the order between devices free, and no run compared two passes of one pattern.

A DRAM tester repeats a pattern after a core reset and compares the new fail stream with the earlier pass, so the interface chapter now requires the slice to repeat itself after a core reset (Resets, Repeating after a core reset, def76cb). ``reset_core`` now records its first 2400 cycles after the power-up reset and replays them after a core reset taken mid-run (a062d40). The design, flow and layout are unchanged.

Replay
------

Each word, its captures, the AXI4-Lite inputs, ``dev_hold``, the AXI4-Lite outputs and every record taken are stored cycle by cycle, counted from the release. Before the core reset, local device 1 of every partition writes once to every bank, which moves every bank's pointer to 1. The configuration is set back to that of the power-up reset, and the core reset is released on the same ``clk_cfg`` phase. Recorded words then replace drawn ones, so the replay does not depend on the simulator's seed, which the gate-level runs change. The testbench compares ``dev_hold`` and the AXI4-Lite outputs cycle by cycle, the upload stream record by record, and the 49 counter words at the end. The AXI4-Lite outputs count from the first cycle in which the recording's port was out of ``rst_cfg_n``, because the power-up release comes with ``rst_cfg_n`` and the core reset does not.

The stimulus was built in three steps.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - stimulus
     - result
   * - bank 0 of every partition wanted by all four devices in one word, then partitions 0 and 2 failing every word for 120 cycles
     - passed on the RTL and with mutant 94 on. The drain cannot read a bank that a writer wants, so all four records were in the rings before the drain read any of them, and the upload order did not move. After the first contest the devices stripe over the banks and never meet again.
   * - the same, with the AXI4-Lite outputs compared from the release
     - failed on the RTL in cycles 0 to 3: after the power-up reset ``rst_cfg_n`` still held the port's ready outputs at 0
   * - in partition q, local device d writes (q - d) mod 4 records, so all four want bank q before bank q has taken any record; then every device fails on every word for 60 cycles
     - passed on the RTL, failed with mutant 94 on (below)

The devices granted last keep their skid buffers fuller through the burst and raise their hold flags first. A check that any flag of a partition rose during the burst, tried first, fired on the RTL, because every device is held at some point of the burst. The testbench instead requires that the flags that rise first in each partition are some of its devices but not all (``1100`` in every partition on the RTL). A copy with a burst of 2 cycles failed that check in all four partitions, and the check that the recording holds at least 200 records (56 taken). A copy without the lining-up words still passed it, with one device a partition held first, so the check does not show that the contest took place. Mutant 94 shows that it does.

Mutant 94
---------

In the partition's mutants run of this testbench, sign-off's command file for ``reset_core`` with mutant 94 on, from all ones as sign-off runs its mutants, failed the replay. The mutated register is bank 1's pointer, which kept 1 through the core reset, so partition 1 granted in the order 2, 3, 0, 1 and its devices 0 and 1 were held instead of 2 and 3::

  ERROR at 100666000 ns, clk_core cycle 12082: replay: dev_hold c3cc in cycle 89 after the release, cccc after the power-up reset
  ERROR at 100813000 ns, clk_core cycle 12100: replay: record 25 after the release is ae7d842c09122406, 8e7d842c0050a084 after the power-up reset

The same command file with no mutant on compared 2401 cycles of ``dev_hold`` and 690 records with no difference. The RTL passed the run from random starts with seeds 1 and 2.

Bench and mutants
-----------------

``make bench-quad`` and ``make bench-top`` ran sign-off's lock, design, bench, coverage and mutants checks in the working build with this testbench, at four threads each.

.. list-table::
   :header-rows: 1

   * - figure
     - R27
     - R28
   * - ``cfm_quad`` bench
     - 15 of 15
     - 15 of 15, 454 s
   * - ``cfm_quad`` coverage by its own testbench, lines and branches
     - 99.3% and 98.9%
     - 99.3% and 98.9%
   * - ``cfm_quad`` mutants by its own testbench, all and control
     - 27 of 30, 13 of 20
     - 27 of 30, 14 of 20
   * - ``cfm_quad`` mutants with the partition checks as the extra bench
     - 29 of 30, 17 of 20
     - 29 of 30, 18 of 20
   * - ``cfm_top`` bench
     - 18 of 18
     - 18 of 18, 262 s
   * - ``cfm_top`` mutants, check
     - passed
     - passed

The partition's control survivors of its own testbench are now 93, 99, 108 and 109, which change only when a clock runs and which the partition checks catch, and 102 and 106, which are equivalent to the design (verification chapter, Mutant survivors). Sign-off's proof of mutant 102 reached its conflict limit after five frames with no failing output, and its proof of mutant 106 stopped at its CPU time limit of 20 s without an answer. Neither proof decided, so the equivalence of both rests on the verification chapter's arguments.

Not run here
------------

The gate-level runs of the replay and the release runs are in R29. The ``reset_core`` run takes about 1 s on the RTL, and the bench's twelve runs stay under their time bound.
