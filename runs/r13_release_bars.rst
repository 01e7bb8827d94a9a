R13: sign-off with the release bars, release 1.1
================================================

After R12 passed at both levels, ``signoff run --release`` ran on the same build in the clean clone of commit 21eda30, first for ``cfm_quad`` (17:14:34 to 17:21:50 UTC) and then for ``cfm_top`` (to 17:36:36), each with ``-j 8`` and a folder of its own, so that R12's reports stayed in place for the top's ``levels`` check and for the hand-off.

.. code-block:: text

   SIGNOFF PASS cfm_quad: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS cfm_top: 31 passed; not applicable: frozen, rebuilt, faults

With the release bars an open item fails, and none was open. The limits stood beside the clone, so ``lock`` ran and passed, and ``record`` compared each level's figures with the rows of ``runs/signoff.csv`` and passed. The two levels pass one check more than in R11, which is ``lock``.
