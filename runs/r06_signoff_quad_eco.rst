R06: electrical ECO and whole sign-off of cfm_quad
==================================================

The electrical ECO stage (commit 9ae59db) ran on the routed partition of R03 and the sign-off command then ran every check on its output, with ``--record``. R04 had failed two slew pins and one capacitance pin at the slow corner, on nets that cross the bank column.

.. code-block:: text

   R04  slew/func/slow_1p08V_125C: 2 pins over; worst remap5140/A 2.6 ns (at most 2.507)
   R04  capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew6642/X 308.2 fF (at most 300)
   R06  electrical   19 of 20 items passed (the 20th: the pending row for electrical now covers nothing)

The stage lists every pin within 5% of its limit, because the flow's extraction read those nets at 2.52 ns and 300 fF where sign-off read 2.60 ns and 308 fF. It buffered four nets at their drivers, locked every other cell during legalisation and rerouted eight nets.

.. list-table::
   :header-rows: 1

   * - figure
     - R04
     - R06
   * - pins over slew, slow
     - 2
     - 0
   * - pins over capacitance, slow
     - 1
     - 0
   * - setup slack, slow
     - 0.757 ns
     - 0.757 ns
   * - hold slack, fast
     - 0.071 ns
     - 0.042 ns
   * - cell area
     - 419,587 um2
     - 419,645 um2

Every other check passed as in R04, DRC, LVS, antenna and IR drop included. The verdict was FAIL only on two pending rows that now covered nothing (electrical, and record, whose row the run itself wrote to ``runs/signoff.csv``) and OPEN on the mutant bars. With those rows removed, the partition stands OPEN on its mutants alone. The hold slack at fast lost 29 ps on the ``rst_core_n`` removal path into ``u_chan1``, which the rerouted neighbours most likely cause; this was not traced.
