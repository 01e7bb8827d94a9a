R07: own checks on the routed levels
====================================

The project's own checks ran on the routed partition (the electrical ECO's output of commit 9ae59db) and the routed top of R03, flat, with the sign-off command's extracted parasitics of each level at the slow and fast corners. Commit 28af2f1 made the flat session accept the ignored AXI4-Lite address bits, which the final netlist leaves unconnected; before it, every flat session stopped on them.

Flat timing, both levels together, in every mode:

.. code-block:: text

   flat_timing: func slow setup WNS -1.354 TNS -23.257 hold WNS -0.233 TNS -0.254
   flat_timing: func fast setup WNS 2.094 TNS 0.000 hold WNS -0.159 TNS -0.442
   flat_timing: shift slow setup WNS 23.787 TNS 0.000 hold WNS -0.917 TNS -10.726
   flat_timing: shift fast setup WNS 26.757 TNS 0.000 hold WNS -0.418 TNS -5.412

The setup miss is the top's upload read path of R05. The hold misses in ``func`` do not show in either level's own run, which times the partition by its view; they are the paths that only flat timing sees.

Trunk report, flat:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
     - target
   * - partition pin arrival
     - 1.950 to 2.221 ns
     - 0.853 to 0.987 ns
     -
   * - region gate clock pin
     - 1.326 to 1.503 ns
     - 0.593 to 0.685 ns
     -
   * - spread of the four partition pins
     - 0.018 ns
     - 0.015 ns
     - 0.2 ns
   * - insertion, latest of 19,904 sinks
     - 4.777 ns
     - 2.129 ns
     - 5.1 ns
   * - skew over 19,886 registers of both levels
     - 0.909 ns
     - 0.465 ns
     - 0.6 ns
   * - skew inside each region
     - 0.200 ns
     - 0.089 ns
     -
   * - gated share of ``clk_core`` flops
     - 90.1%
     -
     - 85%

The skew target fails at the slow corner. Each region is within 0.2 ns, so the spread is between the top's own registers and the partitions' registers, which the top's tree balanced to the partition's placed view (3.5 ns) rather than to the routed partition.

Budget check, flat: 1,763 partition pins over their budgets. The ``dev_cap`` inputs arrive at up to 3.558 ns against 3.49, the ``dev_hold`` outputs need up to 4.886 ns against 3.94, and the scan ports up to 4.484 and 5.536 ns against 4.0. Every ``exp_``, ``cfg_``, ``drn_`` and ``evt_`` pin is within its budget. The partition's budgets are to be derived again from these figures.

Targets: the partition's starting utilisation measures 53.6% against 53%, and the die 2.34:1 against about 2.2:1 (the floorplan chapter derives the outline that meets both). Channels of 24.96 um hold no cells, the long side is south with all 528 ``dev_`` pins on it, the pin order holds at both levels, and the gated share is 90.1%.

Not run here: the scan shift and four-state simulations were run on the placed and tree-built netlists (commit 1b45803) and not again on the routed ones.
