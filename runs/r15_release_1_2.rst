R15: release 1.2 run, make signoff and make handoff from a clean checkout
========================================================================

Commit eb92f80 was cloned beside the locked limits into an empty folder, with its own empty build folder, and ``make -k signoff`` and then ``make handoff`` ran there. The first built both levels from synthesis to GDS with the spares in, ran the whole sign-off of ``cfm_quad`` and then of ``cfm_top`` with ``--record``, and then the project's own checks. Both make calls ended with status 0. ``make signoff`` took 57 minutes (20:49:39 to 21:47 UTC on 20 December 2026) and ``make handoff`` 79 s.

.. code-block:: text

   SIGNOFF PASS cfm_quad: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS cfm_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   trunk_report: PASS, 0 of 7 figures missed
   flat_timing: func slow setup WNS 0.241 TNS 0.000 hold WNS 0.313 TNS 0.000
   flat_timing: func fast setup WNS 2.876 TNS 0.000 hold WNS 0.043 TNS 0.000
   flat_timing: shift slow setup WNS 24.944 TNS 0.000 hold WNS 0.324 TNS 0.000
   flat_timing: shift fast setup WNS 27.214 TNS 0.000 hold WNS 0.066 TNS 0.000
   budget_check: PASS, 0 pins over budget, 0 not judged
   cfm_quad PASS 26 items            (spare report)
   cfm_top PASS 24 items             (spare report)
   targets: PASS, 0 of 9 missed
   handoff: 35 files in build/handoff, commit eb92f80b0d79 (dirty), 14 stage stamps as built; sign-off build/signoff/cfm_top PASS, build/signoff/cfm_quad PASS

Scan shift passed through all 30 chains (3,000 bits), the four-state runs and the reset crossings passed. Both sign-off runs read the kit's standard-cell Liberty at every corner and the kit's 1P SRAM Liberty, as their logs name. ``--record`` rewrote ``runs/signoff.csv`` with the new figures, which is the one change in the clone's tree and why the manifest marks it dirty. That file is committed after the run.

The read-alone check of the hand-off passed, every open-timer figure within 0.0005 ns of sign-off's, now that every I/O delay of the plain SDC takes sign-off's reference register (R14).

One library
-----------

With sign-off, the flow and the own checks on the kit's Liberty, the partition's worst setup path and the flat check's are the same path: ``u_drain.wait_q[10]`` into bank 3's ``A_DIN[33]``, +0.243 ns in the partition's sign-off and +0.241 ns flat in each of the four copies. The 2 ps between them are the top's clock arrivals, which the flat check takes from the routed trunk and the partition from its source latency budget. R12's gap of 0.17 ns, the Liberty revision, is gone.

Figures moved from R12
----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 20 20 26

   * - figure
     - R12
     - R15
     - reason
   * - partition setup, slow (ns)
     - +0.230
     - +0.243
     - the kit's Liberty took 0.17 ns off the old worst path; the layout was closed again with the spares, slews under 1 ns and setup repaired to 0.2 ns in the ECO stage
   * - top setup, slow (ns)
     - +0.915
     - +0.333
     - a new top layout over the cut abstract and new partition views: a drain-arbiter path with a ``buf_1`` driving 247 fF (the top keeps the 30% slew margin)
   * - flat setup, slow (ns)
     - +0.057
     - +0.241
     - as the partition, now on one library
   * - partition hold, fast (ns)
     - +0.063
     - +0.033
     - new layout, hold repaired again on the extracted wires in the ECO stage to 0.03 ns
   * - top hold, fast (ns)
     - +0.062
     - +0.042
     - as above, to 0.05 ns
   * - flat hold, fast, func and shift (ns)
     - +0.040, +0.071
     - +0.043, +0.066
     - new layouts
   * - power, partition and top (mW)
     - 33.38, 178.08
     - 33.90, 180.17
     - more repair and hold buffers and longer wires; the spares, their inputs tied, add leakage only
   * - placed cells, partition and top
     - 22,157, 31,923
     - 23,636, 33,767
     - 638 and 836 spare cells, port buffers, hold buffers of the ECO stage
   * - cell area (um2)
     - 414,988, 555,446
     - 431,395, 576,836
     - 8,840 and 11,583 um2 of spares
   * - row utilisation after routing
     - 59.4%, 48.5%
     - 61.8%, 50.3% (60.5%, 49.3% without spares)
     - as above
   * - synthesized cells, partition
     - 17,366
     - 17,386
     - synthesis reads the new budgets
   * - trunk: insertion at slow and fast (ns)
     - 4.788, 1.978
     - 4.151, 1.781
     - the balance step meets the partition's longer internal tree with fewer delay cells
   * - trunk: skew at slow and fast (ns)
     - 0.411, 0.146
     - 0.366, 0.180
     - new top layout
   * - trunk: partition pin spread at slow and fast (ns)
     - 0.022, 0.016
     - 0.035, 0.019
     - new top layout
   * - static IR drop, partition and top
     - 0.086%, 0.196%
     - 0.089%, 0.179%
     - new layouts

Unchanged: the die and outline, the pins, the starting utilisation (53.0% without the spares, 54.2% with them), the gated share (88.8%), coverage and mutants at both levels, DRC and LVS clean.

What stayed open
----------------

The flow's extraction is nominal where sign-off's slow corner takes 1.12 times the capacitance. In R15 the flow's ECO report gives the partition +0.245 ns at slow, 2 ps from sign-off, but on one development layout sign-off read 0.125 ns under the flow, and the ECO stage's 0.2 ns setup margin is kept for that. The top's worst path has a ``buf_1`` on a 247 fF net, which the partition's 60% slew margin would have repaired; the top keeps 30%. The partition's hold margin at fast is 0.033 ns.
