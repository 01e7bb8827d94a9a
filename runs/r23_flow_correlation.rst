R23: the flow's timing against sign-off's, slews, and downsizing in the ECO stage
==================================================================================

Both levels were laid out from synthesis to the ECO stage on the RTL of commit 0df76ae, first with the flow as it stood there (release 1.3's flow) and then with the flow of commits 2407f2e to cd459fd, and each layout was judged by ``signoff run ... -j 4 --only slack,electrical``. The flow ran at four threads. The final layouts were built by ``make eco-quad`` and ``make eco-top`` at commit cd459fd, and came out equal, report for report, to the builds at 0563a84 and to the trial before them. Sign-off's folders are ``build/so_quad_timing_before`` and ``build/so_top_timing_before`` for release 1.3's flow and ``build/so_quad_timing`` and ``build/so_top_timing`` for the new one.

Release 1.3's flow read its figures from one nominal extraction of the router's own, and the partition's slow setup came within 2 ps of sign-off's only by chance: the two worst paths were different ones, an output in the flow and a bank input in sign-off, and on that bank input the flow read 0.176 ns less once its parasitics were scaled as sign-off's.

Causes and fixes
----------------

Corner RC. Sign-off extracts once and scales every capacitance for the corner, resistance left as extracted. The headers of its three files for one layout:

.. code-block:: text

   slow_1p08V_125C.spef   *C_UNIT 1.12 PF   *R_UNIT 1 OHM
   typ_1p20V_25C.spef     *C_UNIT 1 PF      *R_UNIT 1 OHM
   fast_1p32V_m40C.spef   *C_UNIT 0.88 PF   *R_UNIT 1 OHM

The flow now writes the same three files in its final and ECO stages, and its estimates take the same factors on capacitance.

Extraction. With the same rules file, the router's own extraction of release 1.3's partition read 4% more capacitance than sign-off's, and up to 12% more on long clock and bank nets. The open extractor that sign-off runs, given the flow's DEF, wrote sign-off's file net for net:

.. code-block:: text

   router against sign-off, nominal:   total fF 246151 235692
     clknet_3_2_0_clk_core_buffered5720     252.11    222.95
     clknet_1_0__f_clk_core_buffered5720    221.92    194.92
   open extractor against sign-off:    total fF 235692 235692

Via resistance. Sign-off's extraction script sets Cont 22, Via1 to Via4 20, TopVia1 4 and TopVia2 2.2 ohm, the technology LEF's values, which the flow already took. No difference came from it.

SPEF per corner. The flow read its one nominal file into both corners. Each scene now reads its corner's file.

Clock latency. The partition's constraints take the latency and the port budgets of the corner's role, and the flow timed the fast corner with the slow role's (latency 3.03 ns against 1.36 ns, ``evt`` budget 7.07 ns against 3.19 ns). Its fast setup read 0.708 ns where sign-off read 2.252 ns. Each corner now has a functional mode of its own.

The constraints after the tree. ``at_mean_arrival`` picked its reference register from arrivals without wires, because the stages read the constraints before the parasitics. In release 1.3's partition that register stood 7 ps from the mean arrival at slow and 17 ps at fast. The stages now read the parasitics, the constraints and the parasitics again, as sign-off does.

Derates on output delays. The router takes a reference register's early arrival against an output delay at setup and its late one at hold, with the reconvergence credit, where sign-off's timer takes the late arrival at setup and the early one at hold with none. The two therefore differ on every output by that register's derated spread. The flow cannot change that reading, so the final and ECO stages now also time their files in the open timer that sign-off runs, and report its figures beside the router's. By kind of endpoint on the final partition, the router's slack less sign-off's:

.. list-table::
   :header-rows: 1

   * - endpoints
     - slow setup (ns)
     - slow hold (ns)
     - fast setup (ns)
     - fast hold (ns)
   * - 8,264 register and macro inputs
     - -0.012 to +0.002
     - -0.030 to +0.005
     - -0.003 to +0.001
     - -0.013 to +0.001
   * - 3,984 recovery and removal
     - -0.002 to 0.000
     - -0.001 to +0.001
     - -0.001 to 0.000
     - -0.001 to -0.001
   * - 86 outputs
     - -0.180 to -0.043
     - -0.179 to -0.044
     - -0.080 to -0.011
     - -0.080 to -0.010

At the top the router read no register or macro input more than 4 ps over sign-off at either corner, and the outputs up to 0.417 ns under it. It read 187 endpoints 1.3 to 8.0 ns under sign-off at setup, 166 reset pins behind the ``clk_up`` and ``clk_cfg`` synchronisers and 21 inputs of ``u_regs``, which the flow's ``flow.sdc``, with the test pins free, times otherwise than sign-off's ``func.sdc``, and some other inputs up to 0.21 ns under.

Figures
-------

Worst slack of the ECO stage's report and sign-off's (the least over ``func`` and ``shift``), in ns. Release 1.3's flow had the router's figures alone.

.. list-table::
   :header-rows: 1

   * - level, corner, check
     - release 1.3's flow
     - its sign-off
     - new flow, router
     - new flow, open timer
     - its sign-off
   * - partition, slow, setup
     - +0.245
     - +0.243
     - +0.060
     - +0.115
     - +0.115
   * - partition, slow, hold
     - +0.216
     - +0.207
     - +0.289
     - +0.289
     - +0.289
   * - partition, fast, setup
     - +0.708
     - +2.252
     - +2.152
     - +2.217
     - +2.217
   * - partition, fast, hold
     - +0.041
     - +0.033
     - +0.076
     - +0.077
     - +0.077
   * - top, slow, setup
     - +0.374
     - +0.306
     - +0.053
     - +0.055
     - +0.055
   * - top, slow, hold
     - +0.295
     - +0.304
     - +0.331
     - +0.330
     - +0.330
   * - top, fast, setup
     - +2.703
     - +2.764
     - +2.638
     - +2.640
     - +2.640
   * - top, fast, hold
     - +0.078
     - +0.074
     - +0.067
     - +0.069
     - +0.069

The open timer's figures land within 1 ps of sign-off's on all eight. The router's land within 3 ps on the top's four and on the partition's two hold figures, and stand 55 ps and 65 ps under sign-off on the partition's setup, on the outputs ``evt_skip[2]`` and ``scan_out[5]``. From the ECO reports:

.. code-block:: text

   cfm_quad  slow setup_wns 0.060 hold_wns 0.289
             fast setup_wns 2.152 hold_wns 0.076
             open timer func slow setup_wns 0.115 setup_tns 0.000 hold_wns 0.289 hold_tns 0.000
             open timer func fast setup_wns 2.217 setup_tns 0.000 hold_wns 0.077 hold_tns 0.000
   cfm_top   slow setup_wns 0.053 hold_wns 0.331
             open timer func slow setup_wns 0.055 setup_tns 0.000 hold_wns 0.330 hold_tns 0.000
             open timer func fast setup_wns 2.640 setup_tns 0.000 hold_wns 0.069 hold_tns 0.000

With the parasitics, modes and reading order corrected but release 1.3's slew margins and ECO stage (commits 2407f2e and f54f7a2), sign-off read the partition at +0.332, +0.285, +2.227 and +0.075 ns and the top at +0.341, +0.254, +2.775 and +0.103 ns, and the open timer gave each of these to the picosecond.

Slews
-----

Sign-off's slews at slow on its own parasitics, over the pins of cells and ports, and the largest load on a drive-1 cell in sign-off's setup reports (five paths of each group, every mode and corner):

.. list-table::
   :header-rows: 1

   * - figure
     - partition before
     - partition after
     - top before
     - top after
   * - slowest pin (ns)
     - 1.602
     - 1.202
     - 2.433
     - 2.246
   * - pins over 1.0 ns
     - 204
     - 12
     - 1,191
     - 166
   * - pins over 1.75 ns
     - 0
     - 0
     - 6
     - 1
   * - largest load on a drive-1 cell on the reported paths
     - 203.0 fF, ``sg13g2_buf_1``, 1.280 ns, on the worst path at slow
     - 53.7 fF, ``sg13g2_nand3_1``, 0.745 ns, shift at slow
     - 182.2 fF, ``sg13g2_buf_1``, 0.746 ns at typical
     - 154.1 fF, ``sg13g2_buf_1``, 0.796 ns at slow

The top's largest after is ``load_slew12004``, which the downsizing took from ``sg13g2_buf_4`` and which stays within both margins. The top's slowest pin ends a net of 780 fF that runs 1,490 um from the north band to the south band down the channel between ``u_quad2`` and ``u_quad3``, where no cell stands.

ECO stage
---------

.. code-block:: text

   cfm_quad  cells downsized for power 1619, of which 88 given back
             power at slow with default activity, mW: start 66.022, after downsizing 64.880, end 64.944
             nets rerouted 3325 in 2 rounds
             cell pins over the slew margin at slow after each round: 77, 12
   cfm_top   cells downsized for power 3018, of which 535 given back
             power at slow with default activity, mW: start 17.587, after downsizing 17.361, end 17.553
             nets rerouted 7616 in 1 rounds
             cell pins over the slew margin at slow after each round: 167

The power figures are the router's at slow with its default activity, since the flow loads no typical views. At the top they cover its own cells and the FIFO SRAMs, the partitions having no power in their views. The downsizing took 1.1 mW (1.7%) off the partition and 0.2 mW off the top, and the repairs after it gave back 0.06 and 0.19 mW. On the same measure the whole layout, with sign-off's parasitics and ``func.sdc``, went from 60.71 to 64.48 mW in the partition and from 16.34 to 16.99 mW at the top: the new flow adds 924 cells to the partition (23,636 to 24,560) and 2,443 to the top (34,227 to 36,670), of which the ECO stage's repairs add 380 and 1,598. The default activity is no workload, and the SRAMs alone moved from 7.90 to 9.35 mW on it.

Sign-off's power on the workload (``signoff run signoff/cfm_quad.toml -j 4 --only power``, folder ``build/so_quad_power``) put the new partition at 34.082 mW, against 33.903 mW for release 1.3's layout of the same RTL (R20): 0.18 mW more, all of it in the clock network (8.507 to 8.689 mW), with logic at 1.505 against 1.551 mW and registers at 20.913 against 20.863 mW. On the workload the downsizing saves nothing that shows beside the other changes of the layout. The top's power was not run.

The setup margin of 0.03 ns was set from these runs. With 0.02 ns, the top's worst path read +0.0025 ns under zero in the router after the reroute and +0.0007 ns in sign-off, where the repair had left it at 0.02 ns. With 0.03 ns it ended at +0.053 ns in the router and +0.055 ns in sign-off. The downsizing takes the slack that the layouts had: sign-off's setup at slow went from +0.332 ns (commits 2407f2e and f54f7a2) to +0.115 ns in the partition and from +0.341 ns to +0.055 ns at the top.

Tries that were reverted:

* A second ECO round whenever pins stood over the slew margin. At the top it repaired 167 pins to 12, and its reroute took the worst setup from +0.055 to -0.117 ns in sign-off (``u_regs.write_word[7]`` to ``u_counters.g_device[9].drop_value[21]``), also with a setup repair in the round. The second round now runs only for pins within 5% of a limit.
* A load margin of 60% in the ECO stage (120 fF on a drive-1 cell). The partition's second round left 217 router violations on TopMetal1 and Metal5 before the detailed router was called more than once. It was not tried again.
* A load margin of 60% at every stage. The partition's global route stopped at -0.081 ns on ``scan_out[4]``, under the stage's limit of -0.05 ns, on an output that the router reads 0.18 ns under sign-off.

What was not run or stays open
------------------------------

* Only sign-off's ``slack`` and ``electrical`` ran on these layouts, and ``power`` on the partition. The top's power on the workload, the own checks that time both levels flat (``flat-timing``, ``budget-check``, ``trunk-report``) and the rest of ``make signoff`` were not run, and the budgets were not derived again.
* The router still repairs on its own reading of outputs, so it can pad an output for hold that sign-off does not need (``hold17486`` before ``evt_drop[1]`` in one trial, which cost that output 0.14 ns of setup), and the route stage's stop at -0.05 ns judges outputs that the router reads 0.18 ns low.
* The top keeps 166 pins over the slew margin after the ECO stage's reroute.
* The ECO stage changes some 3,300 nets of the partition and 7,600 of the top, and the partition's detailed route needed three calls to clear them.
* ``eco/rev2`` still reads the constraints into one functional mode and the flow's nominal parasitics, so revision 2's stages do not run on this flow.
* Run with ``make eco-quad``, ``make eco-top``, ``make trunk-top``, ``make place-quad``, ``make equiv``, ``make check-floorplan``, ``make early-quad``, ``make early-top`` and ``make spare-eco-quad`` at 0563a84 and again at cd459fd, all with status 0 (``equiv`` proved the new placement at 0563a84, and its stamp held at cd459fd). ``make ci`` was not run whole.
* The stages stop on a failed extraction or timer session: given a stage folder without a DEF, they ended with ``rc: extraction failed`` and ``open timing: session failed``.
