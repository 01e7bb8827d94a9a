R21: release bars of revision 2
===============================

``signoff run signoff/cfm_top_rev2.toml --release -j 8`` ran on the build of R20 in its clean clone.

The first run (02:59:52 to 03:13:44 UTC on 2026-12-21, at 7a055f7) passed 31 checks and failed ``record``: ``runs/signoff.csv has no row for cfm_top_rev2: run once with --record, and commit it``. R20's ``make signoff`` had written that row with ``--record`` in the clone's tree, but the row was not committed, and it had been set aside so that ``make handoff`` would run on a clean tree. Commit 9a51f36 commits it, with the record of R20, and changes no file that a stage or a sign-off run reads otherwise.

The second run, at 9a51f36 (03:17:08 to 03:33:20 UTC, 16 min 12 s), passed:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 218 s
   PASS  drc          3 of 3 items passed, 814 s
   PASS  lvs          11 of 11 items passed, 784 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cfm_top_rev2: 32 passed; not applicable: rebuilt, faults

At a release the sign-off command leaves IHP's extra DRC rules out for a design of over 10,000 cells, as its help says. R20's whole run checked them on the same GDS, and they passed there.
