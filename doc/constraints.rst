Constraints
===========

Kanpur-CFM is timed at two levels, ``cfm_top`` and the partition ``cfm_quad``, and in two modes at each level. In the functional mode (``func``) the record path runs on ``clk_core``, the registers on ``clk_cfg`` and the upload port on ``clk_up``. In scan shift (``shift``) ``scan_clk`` drives every register of both levels. The partition is timed on its own with budgets derived from the top, so that the partition's views and the top's timing describe the same boundary.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - level
     - mode
     - file
   * - ``cfm_top``
     - ``func``
     - ``constraints/cfm_top/func.sdc``
   * - ``cfm_top``
     - ``shift``
     - ``constraints/cfm_top/shift.sdc``
   * - ``cfm_quad``
     - ``func``
     - ``constraints/cfm_quad/func.sdc``
   * - ``cfm_quad``
     - ``shift``
     - ``constraints/cfm_quad/shift.sdc``
   * - both
     - synthesis and layout
     - ``constraints/<level>/flow.sdc``

The sign-off configurations ``signoff/cfm_top.toml`` and ``signoff/cfm_quad.toml`` name the mode files. The flow files are described under Synthesis and layout.

Clocks
------

Setup uncertainty is 3% of each period and hold uncertainty is 50 ps. Every clock is created on its port.

.. list-table::
   :header-rows: 1

   * - clock
     - level
     - port
     - mode
     - period (ns)
     - setup, hold uncertainty (ns)
   * - ``clk_core``
     - both
     - ``clk_core``
     - ``func``
     - 8.333
     - 0.25, 0.05
   * - ``clk_cfg``
     - top
     - ``clk_cfg``
     - ``func``
     - 16.666
     - 0.50, 0.05
   * - ``clk_up``
     - top
     - ``clk_up``
     - ``func``
     - 10.0
     - 0.30, 0.05
   * - ``scan_clk``
     - top
     - ``scan_clk``
     - ``shift``
     - 40.0
     - 1.20, 0.05
   * - ``scan_clk``
     - partition
     - ``clk_core``
     - ``shift``
     - 40.0
     - 1.20, 0.05

``clk_cfg`` is created at 16.666 ns, exactly two ``clk_core`` periods, because its rising edges are aligned with every other ``clk_core`` edge. A period of 16.667 ns would slip 1 ps every two ``clk_core`` cycles, and the timer would then check the crossing paths against a 1 ps window. The specification's 16.667 ns is a longest period, so the shorter figure meets it. Paths between ``clk_core`` and ``clk_cfg`` are timed as ordinary synchronous paths, with no exception.

``clk_up`` is asynchronous to both. Its crossings are bounded as described under Exceptions.

The test muxes at the clock roots (``u_clock_root.u_mux_core``, ``u_mux_cfg`` and ``u_mux_up``, each a ``sg13g2_mux2_2``) are set by case analysis on ``test_mode``, and the selected clock propagates through them. No generated clock is needed. The region gates (``u_clock_root.g_region[q].u_gate``) and the partition's channel and bank gates are ``sg13g2_slgcp_1`` cells, whose gating check comes from the cell's Liberty. The region gate's check is the one that sees the 2 ns early tap clock.

Every input is driven by ``sg13g2_buf_4`` and every clock port by ``sg13g2_buf_8``. Every output carries 20 fF. Cell and net delays are derated by 5% early and late at both levels.

Modes
-----

Each mode is selected by case analysis on the test pins.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - held by case analysis
     - effect
   * - top
     - ``func``
     - ``test_mode`` 0, ``scan_en`` 0
     - functional clock at each root, synchronised resets, functional data into every scan flop, gates on their own enables
   * - top
     - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1, ``rst_core_n``, ``rst_cfg_n`` and ``rst_up_n`` 1
     - ``scan_clk`` at each root, chains shifting, every gate open
   * - partition
     - ``func``
     - ``scan_en`` 0
     - as at the top
   * - partition
     - ``shift``
     - ``scan_en`` 1, ``rst_core_n`` 1
     - as at the top

The resets are held inactive in shift because the tester holds them while it shifts. In test mode the reset synchronisers pass the pins straight to the registers, and a reset that moved during shift would clear the chains. The resets are timed in ``func``, so no mode leaves them untimed.

Port budgets of the top
-----------------------

Every budget counts from the mean clock arrival at the port registers of its own level. Each SDC obtains the reference from ``at_mean_arrival`` after its clocks, case analysis, drivers and loads are set. Before the clock tree is built this is the ideal clock. Minimum delays are 0 ns throughout.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input (ns)
     - output (ns)
     - source
   * - ``dev_cap``
     - ``clk_core``
     - 3.3
     -
     - specification
   * - ``dev_hold``
     - ``clk_core``
     -
     - 3.75
     - specification
   * - ``exp_data``, ``exp_mask``, ``exp_addr``, ``exp_valid``
     - ``clk_core``
     - 4.2
     -
     - specification
   * - ``up_data``, ``up_valid``
     - ``clk_up``
     -
     - 4.0
     - specification
   * - ``up_ready``
     - ``clk_up``
     - 4.5
     -
     - specification
   * - ``axil_*``
     - ``clk_cfg``
     - 8.3
     - 8.3
     - specification
   * - ``scan_in``, ``scan_out``
     - ``clk_core`` in ``func``
     - 4.0
     - 4.0
     - project
   * - every data port
     - ``scan_clk`` in ``shift``
     - 10.0
     - 10.0
     - project

The scan budget in shift is a quarter of the scan period and applies to every data port, since the functional registers shift with the chains. In ``func`` the scan ports get half a ``clk_core`` period. Nothing samples them in that mode, but the scan data pins keep their timing checks and the chain ends still drive ``scan_out``, so the ports need a budget to stay constrained. The scan outputs of the ``clk_up`` chain are bounded like any other ``clk_up`` to ``clk_core`` path.

Budgets of the partition
------------------------

The partition's figures are the top's delays outside the partition, so that a path split at the partition pin adds up to the top's budget or to one cycle. The figures come from the floorplan's distances and from the kit's Liberty. The delays used are listed below.

.. list-table::
   :header-rows: 1

   * - element
     - slow
     - typical
     - fast
   * - ``sg13g2_buf_4`` stage driving 250 um of wire (45 fF)
     - 0.22
     - 0.14
     - 0.09
   * - clock to output of ``sg13g2_dfrbpq_1``
     - 0.34
     - 0.21
     - 0.14
   * - ``sg13g2_slgcp_1`` clock to gated clock (30 fF)
     - 0.31
     - 0.21
     - 0.14
   * - buffered route, per mm
     - 0.9
     - 0.57
     - 0.38

The typical and fast delays are 0.63 and 0.42 of the slow ones for both the buffers and the flops. The same ratios turn the slow-corner estimates below into the typical and fast figures.

Clock latency
~~~~~~~~~~~~~

The partition's clock has a source latency equal to the trunk's arrival at its ``clk_core`` pin. The specification budgets the trunk to reach the taps at 2.5 ns at the slow corner, and the region gate adds 0.3 ns, so the latency is 2.8 ns. It is 1.8 ns at typical and 1.2 ns at fast. The shift mode uses the same figures, because ``scan_clk`` runs down the same trunk. These are estimates. Once the top's tree is built, the trunk report's arrival at each partition pin replaces them, and the partition's views are written again.

South band
~~~~~~~~~~

A capture bit enters at the die's south edge, passes the top's port buffer and crosses the south band to the partition's south edge. The band is about 100 um high, and the pins of devices 6 to 9 are packed up to about 150 um outward. Two buffer stages over about 250 um give 0.45 ns at slow, 0.28 ns at typical and 0.19 ns at fast. A hold flag takes the same route out.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

The ``exp_*``, ``cfg_*``, ``drn_*``, ``evt_*`` and ``rst_core_n`` ports connect to registers in the top. Each budget is the top register's clock to output or setup time plus the route to the farthest partition, with margin left to the top for fan-out, its own logic and the derate. These figures are applied at every corner as slow-corner values. That overstates the top's delays at typical and fast, which only makes the partition's paths harder.

* ``exp_*`` comes from the top's C1 register in the middle of the south band. The outer partitions' pins are about 1.6 mm away, which gives 0.34 + 1.44 = 1.78 ns. The budget is 2.5 ns.
* ``cfg_dev_enable`` and ``cfg_hold_react`` come from the ``clk_core`` shadow registers in ``u_counters`` in the north band, up to about 2 mm away. This gives 0.34 + 1.8 = 2.14 ns, and the budget is 3.0 ns.
* ``drn_credit`` comes from the drain arbiter in the middle of the north band, about 1.6 mm away. This gives 1.78 ns, and the budget is 2.5 ns.
* ``drn_valid``, ``drn_dev`` and ``drn_data`` go to the arbiter's merge buffers. The route and setup give 1.44 + 0.20 = 1.64 ns. The budget is 3.0 ns, which leaves room for the merge buffers' write select.
* ``evt_*`` goes to the counters, up to about 2 mm away. Route and setup give 2.0 ns. The budget is 4.0 ns, which leaves the counters 2 ns for their input logic.
* ``rst_core_n`` comes from ``u_rst_core`` through its test bypass mux and a 2 mm route, which gives 0.34 + 0.2 + 1.8 = 2.34 ns. The budget is 3.0 ns. It is timed in the partition by recovery and removal.

The scan ports get half a period in ``func``, as at the top. In shift, every data port of the partition gets the top's 10 ns plus up to 2 mm of route between the top's pins or registers and the partition's edge, which rounds to 12 ns.

The partition's minimum delays stay at 0 ns. The shortest path from the top at the fast corner, a clock to output of 0.14 ns and a short route, is smaller than the 0.6 ns skew allowed between the registers of the two levels, so no credit is taken for it.

Partition figures
~~~~~~~~~~~~~~~~~

The table gives the maximum delays that the partition's SDC sets, and what remains of the cycle for the partition at the slow corner after the setup uncertainty. All partition ports are timed on ``clk_core`` in ``func`` and on ``scan_clk`` in ``shift``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - derivation
     - slow (ns)
     - typical (ns)
     - fast (ns)
     - partition's share at slow (ns)
   * - ``clk_core`` source latency
     - in
     - trunk and region gate
     - 2.8
     - 1.8
     - 1.2
     -
   * - ``dev_cap``
     - in
     - 3.3 + south band
     - 3.75
     - 3.58
     - 3.49
     - 4.33
   * - ``dev_hold``
     - out
     - 3.75 + south band
     - 4.20
     - 4.03
     - 3.94
     - 3.88
   * - ``exp_*``
     - in
     - C1 register and route
     - 2.5
     - 2.5
     - 2.5
     - 5.58
   * - ``cfg_*``
     - in
     - shadow registers and route
     - 3.0
     - 3.0
     - 3.0
     - 5.08
   * - ``drn_credit``
     - in
     - arbiter register and route
     - 2.5
     - 2.5
     - 2.5
     - 5.58
   * - ``drn_valid``, ``drn_dev``, ``drn_data``
     - out
     - route to the merge buffers
     - 3.0
     - 3.0
     - 3.0
     - 5.08
   * - ``evt_*``
     - out
     - route to the counters
     - 4.0
     - 4.0
     - 4.0
     - 4.08
   * - ``rst_core_n``
     - in
     - reset synchroniser and route
     - 3.0
     - 3.0
     - 3.0
     - 5.08
   * - ``scan_in``, ``scan_out``
     - in, out
     - half a period, ``func``
     - 4.0
     - 4.0
     - 4.0
     - 4.08
   * - every data port
     - in, out
     - 10 + route, ``shift``
     - 12.0
     - 12.0
     - 12.0
     - 26.8

The SDC selects the corner's column from ``SIGNOFF_ROLE``, which the sign-off command sets in each session. Without it, as in synthesis and layout, the slow column is used. ``signoff/cfm_quad.toml`` holds the partition to the fast column, the least of the three, as its port limits.

Exceptions
----------

Each exception has its reason in a comment above it in the SDC.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - level, mode
     - constraint
     - reason
   * - top, ``func``
     - ``set_max_delay -ignore_clock_latency`` from ``rst_core_n`` (8.333 ns), ``rst_cfg_n`` (16.666 ns) and ``rst_up_n`` (10.0 ns), and ``set_false_path -hold`` from the three
     - The pins are asynchronous and reach only their ``cfm_reset_sync`` in this mode. Each route is bounded to one period of its own clock, and the two stages retime the release, so no hold check applies.
   * - top, ``func``
     - ``set_max_delay -ignore_clock_latency`` 8.333 ns between ``clk_core`` and ``clk_up`` both ways, and ``set_false_path -hold`` both ways
     - The crossings below pass through two-stage ``cfm_sync`` synchronisers. One ``clk_core`` period keeps every bit of a Gray pointer within one cycle of either clock. Hold has no meaning between unrelated clocks.
   * - top, ``flow.sdc``
     - ``set_max_delay -ignore_clock_latency`` 8.333 ns and ``set_false_path -hold`` from ``test_mode``
     - ``test_mode`` is static. The bound keeps its fan-out to the reset and clock muxes buffered.

No clock groups and no full false paths are used. The crossings between ``clk_core`` and ``clk_up`` are these:

.. list-table::
   :header-rows: 1

   * - source register
     - synchroniser
     - direction
     - content
   * - ``u_up_fifo.write_gray``
     - ``u_up_fifo.u_sync_write_gray``
     - ``clk_core`` to ``clk_up``
     - write pointer, Gray coded
   * - ``u_up_fifo.flush_request``
     - ``u_up_fifo.u_sync_flush_request``
     - ``clk_core`` to ``clk_up``
     - restart request
   * - ``u_rst_core.stage2``
     - ``u_up_fifo.u_sync_core_running``
     - ``clk_core`` to ``clk_up``
     - core reset state
   * - ``u_up_fifo.accepted_gray``
     - ``u_up_fifo.u_sync_accepted_gray``
     - ``clk_up`` to ``clk_core``
     - accepted pointer, Gray coded
   * - ``u_up_fifo.flush_ack``
     - ``u_up_fifo.u_sync_flush_ack``
     - ``clk_up`` to ``clk_core``
     - restart acknowledge
   * - ``u_up_fifo.wants_flush``
     - ``u_up_fifo.u_sync_wants_flush``
     - ``clk_up`` to ``clk_core``
     - read side waits for a restart

No path runs between ``clk_cfg`` and ``clk_up``. Each crossing and the reset pins are listed under ``[[crossing]]`` in ``signoff/cfm_top.toml`` for the ``func`` mode. In shift every register is on ``scan_clk`` and the resets are held, so that mode has no crossing.

Synthesis and layout
--------------------

``flow.sdc`` of each level sources that level's ``func.sdc`` and then frees the test pins. ``scan_en`` is given a 4.0 ns input budget on ``clk_core`` in place of its case analysis, so the scan data paths are timed at the functional rate and get hold repair from the same clock tree that shift uses. At the top ``test_mode`` is freed too and bounded as listed under Exceptions. ``scan_clk`` is not created in the flow, so that each root mux carries one clock for the tree builder. The tree is the same in shift, and the sign-off shift mode times it at 40 ns. The flow file must be read again after the clock tree is built, so that ``at_mean_arrival`` returns a reference pin.

Checks
------

The sign-off command's early check runs the ``sdc``, ``constrained`` and ``exceptions`` checks on both modes at all three corners. On the synthesized netlists of both levels every item of those checks passes, with the partition's views of the placed partition in the top's run. ``check_setup -verbose`` on the partition's placed database, with chains stitched, reports nothing in any of its three files. At the top it lists the three reset pins as inputs without input delay and the two ``level1`` registers of the reset synchronisers as unconstrained, because the timer counts only clocked paths there. Both are covered by the reset bounds above.

The crossing structure, slack, clock latency at the port registers and the partition figures against the routed top are judged only on the routed design. The budget check compares the partition's assumed latency and budgets with the arrival and required times of the flat top at each partition pin at the slow and fast corners.
