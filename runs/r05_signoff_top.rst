R05: whole sign-off of cfm_top (not finished)
=============================================

The sign-off command was run on every check of ``signoff/cfm_top.toml`` with the routed top of R03, the partition's views and its passed layout checks of R04. The run stopped during the DRC deck without writing a report, so mutants, the gate-level bench, DRC, ``levels`` and ``record`` have no result. The figures below come from the run's log, and every timing figure rests on the partition's timing views, not on flat timing.

.. code-block:: text

   FAIL  structure    4 of 6 items passed
   FAIL  crossings    5 of 6 items passed
   FAIL  antenna      0 of 1 items passed
   FAIL  electrical   9 of 19 items passed
   FAIL  slack        37 of 42 items passed

The checks that passed are ``lock``, ``design``, ``size``, ``placement``, ``bench`` (18 of 18 items), ``equiv``, ``coverage``, ``rtl``, ``parasitics``, ``corners``, ``grid``, ``routing``, ``lvs``, ``clocks``, ``constrained``, ``exceptions``, ``sdc``, ``macros``, ``power`` and ``ir``.

Failures
--------

Setup fails at the slow corner on the upload read path, from the FIFO SRAM's read data into the prefetch register, and the same register inputs carry the worst slew::

  setup/func/slow_1p08V_125C: -1.3227 ns, u_up_fifo.u_sram_high.u_macro/B_DOUT[22] to u_upload.prefetch_data[54]$_DFF_P_/D; 12 of 10042 endpoints miss, by 6.144 ns in all
  slew/func/slow_1p08V_125C: 11 pins over; worst u_upload.prefetch_data[54]$_DFF_P_/D 4.196 ns (at most 2.507)
  capacitance/func/slow_1p08V_125C: 5 pins over; worst load_slew12306/X 347.8 fF (at most 300)

The path runs from the FIFO SRAMs at the north-east down the upload strip, and the flow's final report did not show it among its worst paths (R03). The two timings differ in extraction and in the SDC, and the difference was not traced.

Three output paths from ``u_quad3`` miss their budget at ``scan_out`` by up to 0.050 ns, which is the scan budget of R03 again. In ``shift``, hold fails on the Gray pointer crossing of the upload FIFO at every corner::

  hold/shift/slow_1p08V_125C: -0.86492 ns, u_up_fifo.accepted_gray[2]$_DFFE_PP_/Q to u_up_fifo.u_sync_accepted_gray.stage1[2]$_DFF_PP0_/D; 12 of 10030 endpoints miss

In ``shift`` every clock root selects ``scan_clk``, so the synchroniser's first stage is timed against its source there as an ordinary hold path.

The other failures:

* ``antenna``: one net breaks a rule, ``net5079`` on Metal3 at ``u_quad1/exp_mask[11]`` (ratio 423.24, at most 200). The flow's own antenna check reported none (R03).
* ``structure``: ``axil_bresp`` and ``axil_rresp`` are constant, and ``axil_araddr[1:0]`` and ``axil_awaddr[1:0]`` are unread. Both follow the interface, in which every response is OKAY and address bits 1..0 are ignored, and they need ``[[allow]]`` entries with their reasons.
* ``crossings``: ``u_upload.up_data[27]`` on ``clk_up`` reaches ``scan_out[5]`` on ``clk_core`` through the ``clk_up`` scan chain, which has no ``[[crossing]]`` entry.

.. list-table::
   :header-rows: 1

   * - figure
     - flow (R03)
     - sign-off
   * - setup WNS, slow corner (ns)
     - -0.486
     - -1.323
   * - setup endpoints missing
     -
     - 12 of 10,042
   * - hold WNS, ``func`` at the fast corner (ns)
     - 0.017
     - passed
   * - hold WNS, ``shift`` at the slow corner (ns)
     -
     - -0.865
   * - antenna nets
     - 0
     - 1

What failed or was left unchecked:

* The run did not finish, so DRC, mutants, the gate-level bench, ``levels`` and ``record`` were not judged. ``levels`` cannot pass while the partition fails (R04).
* An earlier run of only the slack and electrical checks, on an earlier build of the top, gave -0.527 ns of setup on ``u_drain_arb.last_grant[0]`` to ``u_up_fifo.sram_write_data[27]`` and -1.95 ns of hold in ``shift``. It is superseded by this run.
* Flat timing of both levels and the budget check on the routed top have not been run.
