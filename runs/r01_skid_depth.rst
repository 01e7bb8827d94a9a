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

The project's synthesis script was then run on the same RTL with the partition's flow constraints, at the same depths (scratch copies of the package for all but the committed value). It maps the skid buffers larger than the scratch run did:

.. list-table::
   :header-rows: 1

   * - SKID_DEPTH
     - cells
     - logic cells (no buffers or ties)
     - flops
   * - 8
     - 12,476
     - 12,088
     - 3,008
   * - 12
     - 17,264
     - 16,734
     - 3,984
   * - 13
     - 18,453
     - 17,752
     - 4,228
   * - 14
     - 19,887
     - 19,164
     - 4,472
   * - 16
     - 22,059
     - 21,119
     - 4,964

The partition's estimate is about 17,000 cells. The scratch run pointed to 14, which was committed first (502358f). The project's own synthesis, which is what every later stage uses, puts 12 nearest (17,264 cells, 1.6% over), so ``SKID_DEPTH`` is set to 12 and stays there. This gives ``HOLD_REACT_MAX`` = 4: the hold reserve is 5 + 4 = 9 entries and two entries of working occupancy remain above it. The locked limits plan 34,000 cells for the partition, twice the estimate of the Kanpur-CFM requirements, so the size check has room to spare at any depth.

The top with the partition as a black box synthesizes to 17,969 cells (16,637 logic cells, 4,474 flops), against an estimate of about 10,000 of its own. The difference is mostly registers that the specification calls for: 50 counters of 32 bits, four credit buffers of eight 62-bit records, and the upload stage. Nothing is added or removed to meet the estimate.

The slack figures are synthesis estimates without placement and are not judged. The tightest path is the drain's wait counter through the allocator grant to the skid shift select, which fans out to every skid entry.
