R17: sign-off with the release bars, release 1.2
================================================

After R15 passed at both levels, ``signoff run --release`` ran on the same build in the clean clone of commit eb92f80, first for ``cfm_quad`` (22:01:01 to 22:09:48 UTC) and then for ``cfm_top`` (to 22:23:16), each with ``-j 8`` and a folder of its own (``build/release/<level>``), so that R15's reports stayed in place for the top's ``levels`` check and for the hand-off.

.. code-block:: text

   SIGNOFF PASS cfm_quad: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS cfm_top: 31 passed; not applicable: frozen, rebuilt, faults

With the release bars an open item fails, and none was open. The limits stood beside the clone, so ``lock`` ran and passed, and ``record`` compared each level's figures with the rows of ``runs/signoff.csv`` that R15's ``--record`` had written, and passed. Both levels read the kit's standard-cell and 1P SRAM Liberty, as in R15.
