R11: sign-off with the release bars
===================================

After R10 passed at both levels, ``signoff run --release`` ran on the same build in the clean clone of commit b0ec429, first for ``cfm_quad`` and then for ``cfm_top``, each with ``-j 8`` and a folder of its own, so that R10's reports stayed in place for the top's ``levels`` check.

.. code-block:: text

   SIGNOFF PASS cfm_quad: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS cfm_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

With the release bars an open item fails, and none was open. ``record`` now compares each level's figures with the rows that R10 wrote to ``runs/signoff.csv`` and passed, since the layouts are the same.
