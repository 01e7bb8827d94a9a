Runs
====

One row per run that reached a stage. Figures come from the run's own reports at the slow corner unless stated; empty cells were not measured by that run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - R01
     - b3439cc
     - cfm_quad
     - synthesis (SKID_DEPTH 8 to 16)
     - 0.00 to 0.03 (estimate)
     -
     -
     -
     -
     - 10,851 to 20,085
     -
   * - R01
     - 04feaa0
     - cfm_quad
     - project synthesis (SKID_DEPTH 8 to 16)
     -
     -
     -
     -
     -
     - 12,476 to 22,059
     -
