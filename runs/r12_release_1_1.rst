R12: release 1.1 run, make signoff and make handoff from a clean checkout
========================================================================

Commit 21eda30 was cloned into an empty folder beside the locked limits, with its own empty build folder, and ``make -k signoff`` and then ``make handoff`` ran there with an empty HOME. The first built both levels from synthesis to GDS, ran the whole sign-off of ``cfm_quad`` and then of ``cfm_top`` with ``--record``, and then the project's own checks. The second built the hand-off's own views, collected them and read them alone. Both make calls ended with status 0. ``make signoff`` took 52 minutes (16:20:59 to 17:13:07 UTC on 20 December 2026) and ``make handoff`` 87 s.

.. code-block:: text

   SIGNOFF PASS cfm_quad: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS cfm_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   handoff: 35 files in build/handoff, commit 21eda300eaf7 (clean), 14 stage stamps as built; sign-off build/signoff/cfm_top PASS, build/signoff/cfm_quad PASS

With the limits beside the clone, ``lock`` ran and passed at both levels. ``--record`` left ``runs/signoff.csv`` as it was, so the manifest marks the tree clean.

Nothing moved from R10
----------------------

The design files are those of release 1.0. Every figure of both sign-off reports equals R10's but the bench's run time (3.41 and 3.34 s against 3.43 and 3.26 s). The DEF of each level's last stage, the partition's abstract and its three timing views are byte for byte those of R10, and the trunk report is the same line for line. The GDS files differ only in the dates that the merge writes into each structure's header (1,296 bytes of the partition's), at the same sizes. The own checks gave R10's figures:

.. code-block:: text

   cfm_quad: SCAN PASS 6 chains, 600 bits checked
   cfm_top: SCAN PASS 30 chains, 3000 bits checked
   FOURSTATE PASS 1960 checks            (RTL)
   FOURSTATE PASS 1736 checks            (routed netlists)
   reset_crossing: PASS in 9.7 s
   trunk_report: PASS, 0 of 7 figures missed
   flat_timing: func slow setup WNS 0.057 TNS 0.000 hold WNS 0.222 TNS 0.000
   flat_timing: func fast setup WNS 2.737 TNS 0.000 hold WNS 0.040 TNS 0.000
   flat_timing: shift slow setup WNS 24.358 TNS 0.000 hold WNS 0.240 TNS 0.000
   flat_timing: shift fast setup WNS 27.017 TNS 0.000 hold WNS 0.071 TNS 0.000
   budget_check: PASS, 0 pins over budget, 0 not judged
   targets: PASS, 0 of 9 missed

The worst flat path
-------------------

Flat timing now writes its ten worst paths of each clock group. At slow in ``func`` the four worst are the same path in each partition:

.. code-block:: text

   check  slack  startpoint                                 endpoint                                  launch  capture
   setup  0.057  u_quad2/u_chan0.head_valid_q$_DFF_PN0_/Q   u_quad2/u_bank0.u_sram.u_macro/A_MEN      4.646   4.201
   setup  0.057  u_quad1/u_chan0.head_valid_q$_DFF_PN0_/Q   u_quad1/u_bank0.u_sram.u_macro/A_MEN      4.657   4.210

The path runs from device 0's head-valid flag through 23 cells of the allocator's grant into bank 0's enable, whose setup is 0.36 ns. Its data part takes 7.59 ns of the 8.333 ns period, and the bank's gated clock arrives 0.1 ns before the channel's. The launch column is the clock's late arrival and the capture column its early one, before the common part of the two trees is credited back.

R10 put the gap between this +0.057 ns and the partition's own +0.230 ns down to the top's real clock arrivals. That was wrong. In the partition alone, with the kit's Liberty, the same path has +0.059 ns, so the top's arrivals cost 2 ps. The rest is the Liberty: the flow and the own checks read the kit's standard-cell Liberty (revision 0.1.4), while sign-off reads the open flow's copy (revision 0.1.3). In one session of the partition with each in turn:

.. list-table::
   :header-rows: 1

   * - part of the path (ns)
     - kit, 0.1.4
     - open flow, 0.1.3 (sign-off)
   * - launch clock at ``head_valid_q``
     - 4.465
     - 4.447
   * - data, clock pin to ``A_MEN``
     - 7.589
     - 7.448
   * - capture clock at ``A_CLK``, less the period
     - 4.347
     - 4.361
   * - reconvergence credit
     - 0.042
     - 0.038
   * - slack
     - +0.059
     - +0.229

Hand-off
--------

``make handoff`` built the plain SDC files of both levels (all six of each level differ by corner), the two abstracts and the slice's three timing views, collected 35 files and read them alone:

.. code-block:: text

   level     mode   corner  check  open     sign-off  diff     router   diff
   cfm_quad  func   slow    setup  0.2300   0.2300    -0.0000  0.2288   -0.0012
   cfm_quad  func   fast    setup  2.3719   2.3718    +0.0001  2.3187   -0.0531
   cfm_quad  func   fast    hold   0.0630   0.0629    +0.0001  0.0627   -0.0002
   cfm_top   func   slow    setup  0.9146   0.9146    -0.0000  0.9129   -0.0017
   cfm_top   func   slow    hold   0.2618   0.2619    -0.0001  0.2595   -0.0024
   cfm_top   func   fast    hold   0.0617   0.0617    -0.0000  0.0625   +0.0008
   abstract  func   slow    setup  0.8818   -         -        0.8818   -
   abstract  func   fast    hold   0.0390   -         -        0.0390   -
   ...
   sessions: 30, 4 side by side, 146 s in all, check took 40 s
   PASS

Every one of the 16 sign-off figures was met within 0.0003 ns by the open timer. The router's timer was up to 0.053 ns away, on the partition's output delays with a reference pin at fast. Every netlist linked, every SDC read without a warning, every loaded net had parasitics and no endpoint was unconstrained. The sessions listed the reset synchronisers' first stages, bounded by ``set_max_delay`` alone, the four address inputs that reach no cell, the drivers without a load (16 SRAM output bits in each partition, 68 in the top) and the slice's four tied-off outputs, each as described in the checks chapter. The slice's views used as one cell gave setup +0.882 ns at slow and hold +0.039 ns at fast against its own constraints, which take each reference register's early or late arrival so as to read no better than the slice itself.

``make checks-selftest`` then ran in the clone and each check, the new ones among them, failed on its bad input for the stated reason. ``signoff run --release`` on this build is recorded in R13.

Not done
--------

Two slices were not laid out side by side, and no chip-level DRC was run on abutted slices. The slice's one-cell constraints were compared with the routed top on seven ports only.
