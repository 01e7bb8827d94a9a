R02: placement of both levels at SKID_DEPTH 12
==============================================

The placement flow of commit 40b5cc4 was run again on both levels after ``SKID_DEPTH`` went from 14 to 12 (516ea46). Nothing in the flow settings changed, so the partition's core width stayed at 990.24 um and only its height followed the smaller netlist. The top was placed over the partition's abstract and slow timing view, so its timing is an estimate.

The partition's floorplan log gives the new outline and bank positions::

  floorplan: 17260 cells of 364375 um2, 4 macros
  floorplan: die 1010.40 x 1398.60 um, core 990.24 x 1375.92 um, aspect 0.72
  macros: u_bank0.u_sram.u_macro MX at 10.08 404.46

The top's floorplan follows from the shorter partition::

  floorplan: 18115 cells of 413611 um2, 6 macros
  floorplan: die 4176.96 x 1784.16 um, core 4156.80 x 1761.48 um, aspect 2.34

Both levels placed with positive slack on wires estimated from the placement and ideal clocks. The partition's worst paths are still the bank reads into their read registers (``u_bank3.read_data_q[57]``). The top's setup repair started from -2.724 ns on ``u_up_fifo.sram_write_data[27]`` and ended at +0.356 ns before the final report.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cfm_quad`` at depth 14
     - ``cfm_quad`` at depth 12
     - ``cfm_top`` at depth 14
     - ``cfm_top`` at depth 12
   * - die (um)
     - 1,010.40 x 1,493.10
     - 1,010.40 x 1,398.60
     - 4,176.96 x 1,878.66
     - 4,176.96 x 1,784.16
   * - cells of the netlist
     - 19,883
     - 17,260
     - 17,949
     - 18,115
   * - worst slack on ``clk_core`` (ns)
     - +0.823
     - +0.945
     - +0.309 (estimate)
     - +0.560 (estimate)
   * - total negative slack (ns)
     - 0
     - 0
     - 0 (estimate)
     - 0 (estimate)
   * - unconstrained endpoints
     - 0
     - 0
     -
     - 2

The depth 14 figures are those recorded with commit 40b5cc4.

What failed or was left unchecked:

* The top's placement check reports 2 unconstrained endpoints, and the placement stage requires zero. The log does not name them, and they were not traced.
* The die is now 2.34:1, outside the 2.2:1 target within 0.1, and the targets check measures a starting utilisation of 53.6% against 53% (commit 1b45803). The outline was not derived again for the new depth.
* The top was placed with a working copy of its flow SDC that lacks the two ``clk_up`` scan cuts which commit 2983272 added to ``constraints/cfm_top/flow.sdc``.
* The floorplan check logs under ``build/cfm_*/reports/`` date from the depth 14 placement and were not rerun for this record.
