R14: first release run with spares and the kit's Liberty, make signoff from a clean checkout
===========================================================================================

Commit 698f170 was cloned beside the locked limits, with its own empty build folder, and ``make -k signoff`` ran there (19:14:32 to 20:11:49 UTC on 20 December 2026, 57 minutes). It was the first whole run with the spare cells in both levels, both levels' sign-off reading the kit's standard-cell and 1P SRAM Liberty, the cut abstracts, the flow's estimates and extraction on the technology LEF's via resistance, and the ECO stage repairing hold. Both sign-off runs passed. Two of the project's own checks failed, so R14 is not a release run.

.. code-block:: text

   SIGNOFF PASS cfm_quad: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS cfm_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   budget_check: FAIL, 1 pins over budget, 0 not judged
     u_quad3   cfg_hold_react   input      4.303   4.200  cfg_hold_react[0] FAIL
   targets: FAIL, 1 of 9 missed
     partition starting utilisation                                      0.542               0.53  FAIL

Every other own check passed: scan shift through all 30 chains, the four-state runs, the reset crossings, the trunk report, flat timing (func setup +0.157 ns at slow, hold +0.067 ns at fast) and the spare report at both levels.

Causes and fixes
----------------

The budget check failed because the partition's budgets had been derived on the flow's own extraction, in a development build with no sign-off parasitics newer than its layout, while the release run times the flat levels on sign-off's parasitics. Sign-off's slow corner takes 1.12 times the extracted capacitance, and ``cfg_hold_react`` of ``u_quad3`` arrived 0.10 ns later than its budget. The budgets were derived again on sign-off's parasitics (``signoff run --only parasitics`` into ``build/signoff``) and the levels closed again, in two rounds, until the check passed (commit f48ad5a). The second round's partition build first stopped on an antenna violation of ``rst_core_n``, whose net placement's repair had split over a buffer beside the pin and one 270 um away, which the router could not repair (GRT-0243). The clock tree stage now puts a port buffer beside the pin of any input whose net has more than one load (commit 1a01b26).

The targets check measured the partition's starting utilisation on the floorplan database, which now holds the spares, placed after the core is sized for 53%. It now judges the design's own cells and prints the figure with the spares beside it: 0.530 (0.542 with them), commit 716120e.

On the same build
-----------------

With the targets fix checked out in the clone and the layout untouched, ``make targets`` passed (0 of 9 missed). ``make handoff`` then built and collected the 35 files, and its read-alone check failed on four figures, the partition's slow hold in both modes 0.0072 ns and its slow shift setup 0.0078 ns from sign-off, and the top's slow shift setup 0.0029 ns. The plain SDC's reference register for every I/O delay came from the router's own session, which chose ``u_chan3.skid_q[211]`` where sign-off chose ``exp_mask_c2_q[27]``, 7 ps later at slow. Every I/O delay of the plain SDC now takes sign-off's reference register from sign-off's written SDC of that mode and corner (commit b23830e). With that script copied into the clone, ``make handoff`` passed, every open-timer figure within 0.0005 ns of sign-off's.

``make eco-trial`` on the same build passed at both levels (frozen 7 of 7, equivalence and timing), and ``make checks-selftest`` saw all 20 checks reject their bad inputs.

Figures against R12
-------------------

Sign-off's figures of R14, where they move from R12 (slack in ns):

.. list-table::
   :header-rows: 1

   * - figure
     - R12 partition
     - R14 partition
     - R12 top
     - R14 top
   * - setup, func slow
     - +0.230
     - +0.158
     - +0.915
     - +0.523
   * - hold, func fast
     - +0.063
     - +0.067
     - +0.062
     - +0.029
   * - power (mW)
     - 33.38
     - 33.89
     - 178.08
     - 178.79
   * - placed cells
     - 22,157
     - 23,551
     - 31,923
     - 34,839
   * - cell area (um2)
     - 414,988
     - 429,556
     - 555,446
     - 581,590
   * - IR drop
     - 0.086%
     - 0.095%
     - 0.196%
     - 0.162%

The layout of R14 was not released, so the figures of release 1.2 are those of R15.
