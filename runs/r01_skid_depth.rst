R01: first synthesis of cfm_quad and the choice of SKID_DEPTH
=============================================================

The partition RTL of commit b3439cc was synthesized alone at the slow corner (1.08 V, 125 C) with the technology LEF, four threads and a scratch SDC of 4 ns port delays, once for each skid depth, by changing only the package constant in a scratch copy. The cell counts include buffers and ties. The gated share counts flops behind a channel or bank gate of the partition; every partition flop is also behind its region gate at the top.

.. list-table::
   :header-rows: 1

   * - SKID_DEPTH
     - cells
     - flops
     - gated share
     - estimated slack (ns)
   * - 8
     - 10,851
     - 3,008
     - 86.7 %
     - 0.03
   * - 12
     - 14,552
     - 3,984
     - 90.0 %
     - 0.02
   * - 14
     - 17,910
     - 4,472
     - 91.1 %
     - 0.00
   * - 16
     - 20,085
     - 4,964
     - 91.9 %
     - 0.02

The partition's estimate is about 17,000 cells, so ``SKID_DEPTH`` is set once to 14 (17,910 cells, 5% over). This gives ``HOLD_REACT_MAX`` = 6: the hold reserve is 5 + 6 = 11 entries and two entries of working occupancy remain above it. The locked limits plan 34,000 cells for the partition, twice the estimate of the Kanpur-CFM requirements, so the size check has room to spare at any depth.

The slack figures are synthesis estimates without placement and are not judged. The tightest path is the drain's wait counter through the allocator grant to the skid shift select, which fans out to every skid entry (60 bits times 14 per channel).
