R10: release run, make signoff and make handoff from a clean checkout
=====================================================================

Commit b0ec429 was cloned into an empty folder with its own build folder, and ``make -k signoff`` then ``make handoff`` ran there. The first built both levels from synthesis to GDS, ran the whole sign-off of ``cfm_quad`` and then of ``cfm_top`` with ``--record``, and then the project's own checks. Both make calls ended with status 0. The whole run took 53 minutes, from 12:57:42 to 13:50:51 UTC on 20 December 2026.

.. code-block:: text

   SIGNOFF PASS cfm_quad: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS cfm_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

``lock`` is not applicable in the clone, because the sign-off command compares the limits with a locked copy that stands beside the project's own working tree only. ``signoff lock`` passes there on the same commit. ``record`` wrote each level's figures to ``runs/signoff.csv``, which this record commits.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``cfm_quad``
     - ``cfm_top``
   * - setup slack, worst corner (ns)
     - +0.230 (slow)
     - +0.915 (slow)
   * - hold slack, worst corner (ns)
     - +0.063 (fast)
     - +0.062 (fast)
   * - clock skew, latency at its own registers (ns)
     - 0.204, 4.353
     - 0.409, 4.268
   * - static IR drop
     - 0.086% (1.035 mV)
     - 0.196% (2.346 mV)
   * - power in the workload run (mW)
     - 33.38
     - 178.08, of which 145.08 in the SRAMs
   * - DRC, LVS, antenna
     - 0, clean, pass
     - 0, clean, pass
   * - coverage, lines and branches
     - 99.29%, 98.86%
     - 99.69%, 98.40%
   * - mutants, all and control
     - 86.7%, 70.0% (bars 85%, 70%)
     - 93.3%, 75.0%
   * - cells of the netlist, placed
     - 17,366, 22,157
     - 19,115, 31,923
   * - die (um)
     - 974.40 x 1,462.86
     - 4,032.96 x 1,837.08 (7,408,870 um2)

The top's setup and hold are timed with the partition's views. Its ``levels`` check passed on the partition's run of the same build, and its ``goals`` check on the die area of at most 7,420,000 um2.

Own checks
----------

.. code-block:: text

   cfm_quad: SCAN PASS 6 chains, 600 bits checked
   cfm_top: SCAN PASS 30 chains, 3000 bits checked
   FOURSTATE PASS 1960 checks            (RTL)
   FOURSTATE PASS 1736 checks            (routed netlists)
   reset_crossing: PASS in 10.0 s
   trunk_report: PASS, 0 of 7 figures missed
   flat_timing: func slow setup WNS 0.057 TNS 0.000 hold WNS 0.222 TNS 0.000
   flat_timing: func fast setup WNS 2.737 TNS 0.000 hold WNS 0.040 TNS 0.000
   flat_timing: shift slow setup WNS 24.358 TNS 0.000 hold WNS 0.240 TNS 0.000
   flat_timing: shift fast setup WNS 27.017 TNS 0.000 hold WNS 0.071 TNS 0.000
   budget_check: PASS, 0 pins over budget, 0 not judged
   targets: PASS, 0 of 9 missed

The flat checks read sign-off's parasitics of each level. Trunk report figures at slow and fast: partition pins 2.484 to 2.825 and 1.044 to 1.205 ns, a spread of 0.022 and 0.016 ns; skew over the 19,890 ``clk_core`` registers of both levels 0.411 and 0.146 ns; insertion 4.788 and 1.978 ns; skew inside each region 0.204 and 0.080 ns; 88.8% of the ``clk_core`` flops behind a gate.

The flat setup slack of +0.057 ns is much less than either level's own (+0.230 and +0.915 ns), because flat timing sees the partition's paths with the top's real clock arrivals rather than its view. It is the figure with the least room in this release. (R12 found this cause wrong: the top's arrivals cost the path 2 ps, and the rest is the newer standard-cell Liberty that the flat check reads.)

Hand-off
--------

``make handoff`` collected 18 views and wrote ``build/handoff/MANIFEST.tsv`` with each file's checksum, source and stage stamp. The manifest marks the tree dirty: the only change was ``runs/signoff.csv``, which the sign-off runs' ``--record`` had just written.

``signoff run --release`` of each level on this build is recorded in R11.
