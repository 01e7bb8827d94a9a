R04: whole sign-off of cfm_quad
===============================

The sign-off command ran every check of ``signoff/cfm_quad.toml`` on the routed partition of R03. The database was built by the back-end scripts as they stood just before commit 2983272. The stages are the same, and only some clock tree net names differ from those that the committed scripts give. The verdict is FAIL on three checks, and every other check passes.

.. code-block:: text

   mutants  all: 83.333 % (at least 85), 25 of 30 caught
   mutants  control: 65 % (at least 70), 13 of 20 caught
   electrical  slew/func/slow_1p08V_125C: 2 pins over; worst remap5140/A 2.6 ns (at most 2.507)
   electrical  capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew6642/X 308.2 fF (at most 300)
   record  runs/signoff.csv has no row for cfm_quad

The surviving mutants are in the channel gate enable and linger logic, a clock gate's test pin, two round-robin pointers, a reset on ``u_alloc.last_q`` and the drain's wait counter compare. Commit 55a57eb raised the catch from 20 of 30 and 11 of 20. The electrical misses are the same pins in ``shift``, and the flow has no repair stage on the routed database yet. The record check fails because a level is recorded only once it passes.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - bar
   * - setup slack, slow corner
     - 0.757 ns
     - at least 0
   * - hold slack, fast corner
     - 0.071 ns
     - at least 0
   * - clock skew
     - 0.23 ns
     -
   * - DRC violations
     - 0
     - 0
   * - LVS
     - 52,377 instances, 23,174 nets, 327 ports compared, no fault
     -
   * - antenna
     - 0 nets
     - 0
   * - static IR drop
     - 0.096% (1.15 mV on VSS)
     - at most 1.5%
   * - power on ``workload``
     - 33.6 mW
     -
   * - cells, buffers and ties aside
     - 16,730
     - 34,000 planned
   * - equivalence with the synthesized netlist
     - 3,988 registers and 80 outputs proved
     -
   * - bench
     - 15 of 15 items, ``write_per_cycle`` 16.0, ``upload_per_cycle`` 1.0
     - 15.0 and 0.95
   * - gate-level bench
     - 24 of 24 items, from three seeds and all ones
     -
   * - coverage
     - lines 99.3%, branches 98.9%
     - 90%

With sign-off's extraction the partition has less setup slack than the flow reported in R03 (0.757 against 0.804 ns) and more hold slack (0.071 against 0.045 ns).

What failed or was left unchecked:

* Mutants and electrical fail as above, so the partition is not signed off and the top cannot pass its ``levels`` check.
* Equivalence is proved with ``scan_en`` at 0 only, and the six ``scan_out`` bits are not compared. The chains are covered by the scan shift check instead.
* DRC and LVS treat the banks as black boxes, and density was not checked.
