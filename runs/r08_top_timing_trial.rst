R08: trial fixes for the top's timing, not taken into the flow
==============================================================

Three changes to the top's back end were tried on a copy of the R03 databases (commit 1e0195b), aimed at the misses of R05 and R07. Each trial ran from placement, was judged at global route, and two were routed and checked by sign-off's slack, electrical and clocks checks.

* Upload read path: each of the 64 ``u_upload.prefetch_data`` flops was moved, after global placement, under the SRAM ``B_DOUT`` pin that it samples, with any buffer the placer had added on the way. A placement region for them was tried first and pushed other north-band logic south: nets crossing between the bands rose from 178 to 314, placement slack fell from +0.56 to -3.53 ns, and detailed routing diverged (over 100,000 violations at its fifth iteration), so that run was stopped.
* Shift hold: ``clk_up`` was given its own root buffer behind its mux, as ``clk_cfg`` has, and padded towards ``clk_core``.
* Skew: the partition's latency was read from both of its view's clock-tree tables at the slew that reaches its pin, and the earlier of the partitions and the top's own registers was padded. Routing added about 0.2 ns to the top's ``clk_core`` tree and 0.13 ns to ``clk_up`` over the placement estimate, and nothing to the trunk.

.. list-table::
   :header-rows: 1

   * - figure
     - R03, R05, R07
     - trial 1 (no allowance for routing)
     - trial 2 (allowance on trunk and ``clk_up``)
     - trial 3 (``clk_up`` at ``clk_core`` + 0.07)
   * - global route setup WNS / TNS (ns)
     - -0.875 / -2.851
     - -0.218 / -0.256
     - -0.899 / -1.570
     - -1.101 / -2.291, stopped at the gate
   * - sign-off setup, slow (ns)
     - -1.323 (upload path)
     - -0.039 (``u_drain_arb`` to ``sram_write_data``)
     - -0.382 (same path)
     -
   * - sign-off shift hold (ns)
     - -0.865
     - -0.046 (``clk_up`` early)
     - -0.165 (``clk_up`` late)
     -
   * - sign-off slew, pins over
     - 11, worst 4.196 ns
     - 12, worst 3.529 ns
     - 7, worst 3.868 ns
     -
   * - flat skew slow / fast (ns)
     - 0.909 / 0.465
     - 0.821 / 0.420
     - 0.472 / 0.230
     -

The read-side move gives the upload path +2.2 ns in every trial. The skew of trial 2 meets the 0.6 ns target with insertion at 4.449 ns. What remains is the path from the drain arbiter's buffer slots to the FIFO's write register, which swings between -0.9 and -1.65 ns at global route from one repair to the next and carries most of the slew misses, and the ``clk_up`` balance, which landed 0.11 ns early in one trial and 0.15 ns late in the other.

None of the trials is taken into the flow: the last one stopped at the global-route gate, so the flow would not reach GDS, and none passed sign-off. The layout of R03 to R07 stays the committed one. The next work is to keep the read-side move and the skew padding of trial 2, shorten or pipeline the drain-arbiter to FIFO path (an RTL change with this record as its reason), and give the ``clk_up`` synchroniser paths hold repair in shift rather than rely on balancing alone.
