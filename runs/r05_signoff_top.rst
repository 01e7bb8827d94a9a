R05: whole sign-off of cfm_top
==============================

The sign-off command ran every check of ``signoff/cfm_top.toml`` on the routed top of R03, with the partition as its abstract, timing views and GDS of R03. A first attempt stopped in DRC when the session that started it ended, after 33 minutes and with no report. The second run (commit ef48eb3 for the constraints and configuration, which time the scan chain ends on their own domain's clock and list the idle AXI4-Lite bits) finished in 63 minutes with FAIL.

.. code-block:: text

   FAIL  antenna      1 nets break an antenna rule: net5079 on Metal3 at u_quad1/exp_mask[11] (ratio 423.24, at most 200.00)
   FAIL  electrical   slew/func/slow_1p08V_125C: 11 pins over; worst u_upload.prefetch_data[54]/D 4.196 ns (at most 2.507)
   FAIL  electrical   capacitance/func/slow_1p08V_125C: 5 pins over; worst load_slew12306/X 347.8 fF (at most 300)
   FAIL  slack        setup/func/slow_1p08V_125C: -1.3227 ns, u_up_fifo.u_sram_high.u_macro/B_DOUT[22] to u_upload.prefetch_data[54]/D
   FAIL  slack        output_setup/func/slow_1p08V_125C: -0.050197 ns, u_quad3/scan_out[1] to scan_out[25]
   FAIL  slack        hold/func/slow_1p08V_125C: -0.19617 ns, scan_in[5] to u_rst_up.stage1/SCD
   FAIL  slack        hold/shift/slow_1p08V_125C: -0.86492 ns, u_up_fifo.accepted_gray[2]/Q to u_up_fifo.u_sync_accepted_gray.stage1[2]/D
   FAIL  gatesim      synth/test=records,seed=1: BENCH FAIL, clk_core cycle 1: dev_hold efff while rst_core_n is applied
   OPEN  levels       cfm_quad has no passing run
   ERROR record       runs/signoff.csv has no row for cfm_top

Everything else passes: DRC (0 markers), LVS, routing, grid, IR drop (0.143%), power (175.5 mW with each partition at its own 33.6 mW), structure, crossings, equivalence, RTL match, coverage (lines 99.7%, branches 98.4%), mutants (28 of 30 and 15 of 20), the bench with both goals, clocks, sdc, constrained and exceptions. The first attempt had also failed structure and crossings; the configuration of ef48eb3 cleared both.

Causes and what follows:

* The upload read path runs from the FIFO SRAMs at the north-east corner to ``u_upload.prefetch_data``, which the placer put about 1.5 mm south along the east strip, towards the upload pins. The SRAM's 6.4 ns clock-to-output leaves no room for that wire, and its slew exceeds the limit. The RTL already has a queue and an output register after ``prefetch_data``, so the fix is in placement: keep the prefetch registers at the SRAM pins and let the queue cross the strip.
* In ``shift`` every root carries ``scan_clk``, and the ``clk_up`` tree is far shorter than ``clk_core``'s, so the FIFO's pointer synchronisers see the difference as hold. ``clk_cfg`` was padded to ``clk_core``'s insertion; ``clk_up`` was not.
* The ``func`` hold miss into ``u_rst_up.stage1`` comes from ef48eb3, which times ``scan_in[5]`` on ``clk_up`` after this layout was made, so the flow had no chance to repair it.
* The antenna net is an ``exp_mask`` input of a partition whose diode the flow did not place; the flow's own check passed it.
* The gate-level failure is a bench check that judged the hold flags in the first cycle of reset, before the reset had passed the partitions' clock gates from a random start. Commit a83dc90 judges them from the fourth cycle; a rebuild of that gate-level bench passed every run from three starts, but no whole run has been made since.

The partition's views in this run come from R03, before the electrical ECO of R06, and the top's own ``clk_core`` registers were balanced to the partition's placed view, which the flat skew of R07 shows.
