Integration
===========

Kanpur-CFM is handed to chip integration as one hardened slice, ``cfm_top``, which contains four copies of the hardened partition ``cfm_quad`` and 18 SRAMs. The compare ASIC places two slices for its 32 devices. The ports, registers and reset behaviour are defined in the interface chapter, and the specification chapter describes the design behind them.

The slice is signed off: the release run R10, ``make signoff`` on a clean checkout of commit b0ec429, gave ``SIGNOFF PASS`` at both levels and passed every one of the project's own checks. Layout figures below come from that run unless another is named (``runs/``).

Views
-----

``make handoff`` collects the views from the last build and its sign-off runs into ``build/handoff``. It builds nothing. It fails, with one line for each cause, when a view is missing, is older than the database it is made from or differs from the file that a sign-off run read, and when a stage of either level was built from other inputs than those in the tree. Nothing in ``build/`` is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - file
     - contents
     - made by
   * - ``cfm_quad/cfm_quad.lef``
     - abstract of the partition, with 325 signal pins on Metal2 at the die edge and their antenna figures, ``VDD`` and ``VSS`` as TopMetal1 stripes, and a blockage over the whole area on Metal1 to TopMetal1
     - ``flow/views.tcl`` on the partition's last stage
   * - ``cfm_quad/cfm_quad_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, each written in a session with only its own corner loaded, from the layout SDC without driving cells
     - ``flow/views.tcl``
   * - ``cfm_quad/cfm_quad.gds``
     - partition layout with the four banks merged
     - the partition's last stage
   * - ``cfm_quad/cfm_quad.v``
     - final netlist without supply pins or fill
     - the partition's last stage
   * - ``cfm_quad/cfm_quad_power.v``
     - the same netlist with ``VDD`` and ``VSS`` ports and every cell's supply pins, the banks' ``VDD!`` and ``VDDARRAY!`` on ``VDD`` and ``VSS!`` on ``VSS``
     - ``scripts/write_power_netlist.tcl`` on the final database
   * - ``cfm_quad/cfm_quad_slow.spef``, ``_fast.spef``
     - sign-off's parasitics, slow with maximum RC and fast with minimum RC
     - ``build/signoff/cfm_quad``
   * - ``cfm_top/cfm_top.gds``
     - the slice, with partitions and SRAMs merged
     - the top's last stage
   * - ``cfm_top/cfm_top.v``
     - final netlist, with ``cfm_quad`` as a macro
     - the top's last stage
   * - ``cfm_top/cfm_top_slow.spef``, ``_fast.spef``
     - sign-off's parasitics of the top, the partitions as macros
     - ``build/signoff/cfm_top``
   * - ``<level>/func.sdc``, ``<level>/shift.sdc``
     - constraints of each level by mode
     - ``constraints/``
   * - ``trunk/trunk_report.txt``
     - the trunk report at the slow and fast corners
     - ``make trunk-report``
   * - ``MANIFEST.tsv``
     - every file with its sha256, source, run and stage stamp, the commit, the stamp of every stage of both levels against its inputs as they stand, and the checksums that the sign-off runs and the top's stages read
     - ``scripts/manifest.py``

The last stage of each level is the one that the Makefile names in ``LAST_STAGE_cfm_quad`` and ``LAST_STAGE_cfm_top``. The flow's own extraction (``<level>.spef`` in that stage) is a single corner and is not handed over. For flat timing, the partition's SPEF is read into each copy with ``read_spef -path u_quad<q>``, as the flat-timing check does. No abstract or timing view of ``cfm_top`` is made.

Placement
---------

The slice is a rectangle with its long side south. The four partitions stand in one row from west to east, ``u_quad0`` to ``u_quad3``, all in R0, between a south band that meets the capture, hold and expected-stream pins and a north band that holds the register block, the counters, the drain arbiter, the clock root and the two FIFO SRAMs at the north-east. A strip east of ``u_quad3`` carries the upload read path down to the south-east pins. Instance ``u_quad<q>`` serves devices 4q to 4q+3 and scan chains 6+6q to 11+6q.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - R10
   * - die
     - 4,032.96 x 1,837.08 um, 2.20:1, 7,408,870 um2
   * - partition die
     - 974.40 x 1,462.86 um
   * - partition lower left corners
     - x = 10.08, 1,009.44, 2,008.80, 3,008.16 um, y = 98.28 um
   * - channels between partitions
     - 24.96 um, no cells
   * - upload strip east of ``u_quad3``
     - 40.32 um
   * - south band, north band
     - 86.94 um, 264.60 um

The floorplan chapter derives this outline from the partition's 53% starting utilisation and the die's 2.2:1. Each channel carries a hard placement blockage and only wires. Rows are cut 5 um around the FIFO SRAMs.

Pins
~~~~

Signal pins are on Metal2 at the die edge. The east and west edges carry no pins.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - edge
     - ports, west to east
     - spacing
   * - south
     - devices 0 to 15, each its 32 ``dev_cap`` bits in bit order and then its ``dev_hold`` bit, with the expected stream (``exp_*``, 93 pins) as one group between devices 7 and 8, and the upload port (``up_data``, ``up_valid``, ``up_ready``) as one group at the east end
     - each device pin under the matching pin of its partition, the expected stream over about 150 um centred on the channel between ``u_quad1`` and ``u_quad2``, displaced and upload pins at no less than 0.96 um
   * - north
     - the AXI4-Lite ports, ``rst_cfg_n``, ``rst_core_n``, ``clk_cfg``, ``clk_core``, ``clk_up``, ``scan_clk``, ``rst_up_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 4.8 um, ``clk_core`` at the centre of the edge and 20 um east of the middle channel, all pins west of the FIFO SRAMs

The south pins follow the order of the neighbouring block, so the capture and hold bits run straight through the south band into the partitions.

Layers
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - layer
     - use in the slice
   * - Metal1
     - cells' own wiring and the rails
   * - Metal2 to TopMetal1
     - signals of both levels, the partitions' TopMetal1 supply stripes and the top's TopMetal1 stripes in the bands and the strip
   * - TopMetal2
     - the slice's supply grid only, which is also its supply pins

No layer below TopMetal2 is left to the chip over the slice. TopMetal2 between the grid stripes carries nothing of the slice, and whether chip signals may cross there has not been checked.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 28 30

   * - clock
     - pin
     - period (ns)
     - source
     - relation
   * - ``clk_core``
     - north, centre
     - 8.333
     - chip clock block, 120 MHz
     - reference
   * - ``clk_cfg``
     - north
     - 16.666
     - chip clock block, same source
     - synchronous 2:1, rising edges aligned with alternate ``clk_core`` edges
   * - ``clk_up``
     - north
     - 10.0
     - test controller
     - asynchronous to both
   * - ``scan_clk``
     - north
     - 40.0
     - tester, shift only
     - replaces every clock while ``test_mode`` is 1

``clk_cfg`` is constrained at 16.666 ns, exactly two ``clk_core`` periods, which meets the specification's longest period of 16.667 ns. Each clock pin enters a test mux under the north pins (``u_clock_root.u_mux_core``, ``u_mux_cfg`` and ``u_mux_up``), which ``test_mode`` switches to ``scan_clk``.

Trunk and region gates
~~~~~~~~~~~~~~~~~~~~~~

After its mux, ``clk_core`` drives an ``sg13g2_buf_16`` at the north mouth of the channel between ``u_quad1`` and ``u_quad2``. One wire runs down that channel (on Metal4, the router's choice) to a second ``sg13g2_buf_16`` in the middle of the south band, which drives one ``sg13g2_buf_16`` for the west pair of partitions and one for the east pair, on Metal5 and Metal4. Each of these drives the two region gates of its pair. The region gate ``u_clock_root.g_region[q].u_gate`` (``sg13g2_slgcp_1``) stands 8 um below the ``clk_core`` pin of ``u_quad<q>`` and drives that pin alone. Inside the partition, one gate serves each device channel and one each bank. The top's own ``clk_core`` registers hang on a tree of their own behind ``clock_own_root``, which is balanced to the partitions' registers, and ``clk_cfg`` and ``clk_up`` hang on trees behind ``clock_cfg_root`` and ``clock_up_root``, padded to the top's ``clk_core`` registers. The floorplan chapter describes the trunk as built.

A region gate is open while any of its devices is enabled, while its partition reports ``evt_busy``, and while the top holds any of the partition's credits or records. It also stays open through a core reset until the hold flags have settled, and for ``GATE_LINGER`` (8) cycles after the last device is disabled.

The top delivers these arrivals, measured flat on both routed levels with sign-off's parasitics. The partition's constraints give its clock a source latency equal to the arrival at its pin at each corner, and its timing views carry it to the top, so a change to the trunk that moves the arrival needs new partition constraints and views.

.. list-table::
   :header-rows: 1
   :widths: 34 26 20 20

   * - figure
     - target
     - slow (R10)
     - fast (R10)
   * - arrival at the region gates' clock pins
     - about 2.5 ns at slow (trunk budget)
     - 1.573 to 1.791 ns
     - 0.711 to 0.821 ns
   * - arrival at the partition ``clk_core`` pins
     - the partition's source latency at the corner
     - 2.484 to 2.825 ns
     - 1.044 to 1.205 ns
   * - spread of the four partition pins
     - at most 0.2 ns
     - 0.022 ns
     - 0.016 ns
   * - skew inside each region
     - 
     - 0.204 ns
     - 0.080 ns
   * - skew over every ``clk_core`` register of both levels
     - at most 0.6 ns
     - 0.411 ns
     - 0.146 ns
   * - insertion to the latest of 19,908 sinks
     - at most 5.1 ns
     - 4.788 ns
     - 1.978 ns
   * - ``clk_core`` flops behind a clock gate
     - at least 85%
     - 88.8%
     - 

``trunk/trunk_report.txt`` gives these figures for the build handed over, each partition's pin and gate arrival, and the verdict on each target.

What the chip must deliver
~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``clk_core`` at 120 MHz (8.333 ns) at the slice's pin, driven as by an ``sg13g2_buf_8``. The slice's constraints reserve 0.25 ns of setup and 0.05 ns of hold uncertainty on it, and the jitter of the source must stay within them. The chip's clock plan must allow for the slice's insertion delay of at most 5.1 ns.
* ``clk_cfg`` from the same source at half the rate, with its rising edges aligned with alternate ``clk_core`` edges at the slice's pins. The paths between the two are timed inside the slice from edges that coincide at the pins, so any skew that the chip leaves between the two pins comes off their slack.
* ``clk_up`` at 100 MHz (10.0 ns), with no relation to the other two.
* ``scan_clk`` at 25 MHz (40.0 ns), in shift only.

Timing
------

Both levels set their port delays against the mean clock arrival at their own port registers, not at the clock pin. Every input is driven as by an ``sg13g2_buf_4`` and every clock pin as by an ``sg13g2_buf_8``, and every output carries 20 fF. Cell and net delays are derated by 5% early and late. Minimum delays are 0 ns throughout. Setup uncertainty is 3% of each period and hold uncertainty 50 ps.

Each SDC sources the sign-off command's helper (``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, which returns ``-clock`` with the clock before the tree is built and adds a ``-reference_pin`` at the mean register arrival once ``::clock_tree_built`` is set. A chip flow without the helper must give the same reference itself. The partition's SDC also reads ``SIGNOFF_ROLE`` to pick its corner's figures and takes the slow ones without it.

Port budgets
~~~~~~~~~~~~

Maximum delays outside the slice, in ns, against the clock named.

.. list-table::
   :header-rows: 1
   :widths: 34 14 13 13 13 13

   * - ports
     - clock in ``func``
     - ``func`` in
     - ``func`` out
     - ``shift`` in
     - ``shift`` out
   * - ``dev_cap``
     - ``clk_core``
     - 3.3
     -
     - 10.0
     -
   * - ``dev_hold``
     - ``clk_core``
     -
     - 3.75
     -
     - 10.0
   * - ``exp_data``, ``exp_mask``, ``exp_addr``, ``exp_valid``
     - ``clk_core``
     - 4.2
     -
     - 10.0
     -
   * - ``up_data``, ``up_valid``
     - ``clk_up``
     -
     - 4.0
     -
     - 10.0
   * - ``up_ready``
     - ``clk_up``
     - 4.5
     -
     - 10.0
     -
   * - ``axil_*``
     - ``clk_cfg``
     - 8.3
     - 8.3
     - 10.0
     - 10.0
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``clk_cfg``
     - 8.0
     - 8.0
     - 10.0
     - 10.0
   * - ``scan_in[5]``, ``scan_out[5]``
     - ``clk_up``
     - 4.5
     - 4.5
     - 10.0
     - 10.0
   * - the other ``scan_in`` and ``scan_out`` bits
     - ``clk_core``
     - 4.0
     - 4.0
     - 10.0
     - 10.0

In ``shift`` every budget is against ``scan_clk``. Each scan bit is timed in ``func`` on the clock of the chain it ends, so a chain end is never a crossing. The functional budgets are the specification's, and the scan budgets in both modes are the project's. The partition's own budgets are derived from the top and given in the constraints chapter. The budget check holds them against the routed top, and passed in R10 with no pin over budget.

Modes and exceptions
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 42 46

   * - mode
     - constraint
     - reason
   * - ``func``
     - case analysis ``test_mode`` 0 and ``scan_en`` 0
     - functional clock at each root mux, synchronised resets, functional data into every scan flop, gates on their own enables
   * - ``shift``
     - case analysis ``test_mode`` 1, ``scan_en`` 1, and ``rst_core_n``, ``rst_cfg_n``, ``rst_up_n`` 1
     - ``scan_clk`` at every root and every gate open. The tester holds the resets inactive, since in test mode the reset pins reach the registers directly.
   * - ``func``
     - ``set_max_delay -ignore_clock_latency`` from ``rst_core_n`` (8.333 ns), ``rst_cfg_n`` (16.666 ns) and ``rst_up_n`` (10.0 ns), and ``set_false_path -hold`` from the three
     - The pins are asynchronous and reach only their own synchroniser. Each route is bounded to one period of its clock, and the two stages retime the release.
   * - ``func``
     - ``set_max_delay -ignore_clock_latency`` 8.333 ns between ``clk_core`` and ``clk_up`` both ways, and ``set_false_path -hold`` both ways
     - The upload FIFO's Gray pointers, its flush handshake and the core reset state cross through two-stage synchronisers. One ``clk_core`` period keeps every bit of a pointer within one cycle of either clock, and hold has no meaning between unrelated clocks.

The layout's own ``flow.sdc`` keeps the hold checks on the ``clk_core`` and ``clk_up`` crossings, because in shift both trees carry ``scan_clk`` and those paths need hold repair. Paths between ``clk_core`` and ``clk_cfg`` are ordinary synchronous paths with no exception. No clock groups and no full false paths are used. Each crossing is listed with its synchroniser in the constraints chapter.

Power
-----

The slice has one supply, ``VDD`` at 1.2 V nominal (1.08 V slow, 1.32 V fast), and ground ``VSS``.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - level
     - pins
     - shape
   * - ``cfm_top``
     - ``VDD``, ``VSS``
     - horizontal TopMetal2 stripes, 4.0 um wide at 75.6 um pitch (offset 20.0 um), across the core
   * - ``cfm_quad``
     - ``VDD``, ``VSS``
     - vertical TopMetal1 stripes, 2.2 um wide at 75.6 um pitch (offset 13.6 um), joined to the rails and to Metal5 straps over each bank
   * - SRAMs
     - ``VDD!``, ``VDDARRAY!``, ``VSS!``
     - Metal4 pins under Metal5 straps, joined to ``VDD`` and ``VSS``

The chip's TopMetal2 grid joins the slice's TopMetal2 stripes, which are its supply pins. Inside the slice the stripes reach the top's TopMetal1 stripes and each partition's TopMetal1 pins through vias alone. The static IR-drop limit of 2.5% per rail is counted from those TopMetal2 pins, and the chip's own grid drop adds to it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - figure
     - limit
     - R10
   * - static IR drop, partition
     - 1.5% (18 mV)
     - 0.086%, 1.035 mV
   * - static IR drop, top
     - 1.0% (12 mV)
     - 0.196%, 2.346 mV
   * - power on the sign-off workload, partition
     -
     - 33.38 mW
   * - power on the sign-off workload, slice
     -
     - 178.08 mW, of which 145.08 mW in the SRAMs, each partition counted at its own 33.38 mW

The workload is the testbench's ``workload`` run, in which all sixteen devices fail on each word, the rings fill behind a stalled upload and then drain.

Test
----

Scan shift is the only test mode that is constrained. ``test_mode`` is static, and at 1 it puts ``scan_clk`` on every clock root and passes the reset pins straight through the reset synchronisers. ``scan_en`` at 1 shifts every chain and opens every clock gate through its test enable. These are the top's 32 gates, the four region gates among them, and the eight gates of each partition, as counted in the synthesized netlists (specification chapter, Floorplan and sizes). The resets must be held at 1 while the chains shift. The chains shift at 25 MHz (``scan_clk`` at 40 ns).

.. list-table::
   :header-rows: 1
   :widths: 26 22 32 20

   * - ``scan_in`` and ``scan_out`` bit
     - level
     - domain in ``func``
     - flops
   * - 0
     - ``cfm_top``
     - ``clk_cfg``
     - 121
   * - 1 to 4
     - ``cfm_top``
     - ``clk_core``
     - 987 to 989
   * - 5
     - ``cfm_top``
     - ``clk_up``
     - 532
   * - 6+6q to 11+6q
     - ``u_quad<q>``
     - ``clk_core``, region gate q
     - 664 each

The lengths are those of the routed levels of R10, whose scan shift check passed 3,000 bits through the 30 chains. Each chain stays in one clock domain, holds at most 1,000 flops, and neither starts nor ends on a synchroniser's first stage. A partition's chains run through its own ``scan_in[5:0]`` and ``scan_out[5:0]`` to the slice's pins.

Resets
------

Each reset is active low, may be applied alone and asynchronously, and is synchronised in its own domain inside the slice (``cfm_reset_sync``). Registers that drive ports take the reset at once, with or without a clock, and every reset is released on a clock edge of its own domain.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset alone
     - its own domain
     - the other domains
   * - ``rst_core_n``
     - Partitions emptied (compare pipelines, skid buffers, rings, credits), every hold flag 1, counters and ``DROP_STICKY`` cleared, the top's merge buffers emptied.
     - The offered upload record stays until taken, and the FIFO then discards the rest and restarts empty. Registers on ``clk_cfg`` keep their values.
   * - ``rst_cfg_n``
     - Every register returns to its reset value, ``DEV_ENABLE`` to 0 and ``HOLD_REACT`` to its cap. The AXI4-Lite ready outputs are 0, and a transfer in progress is abandoned without a response.
     - Devices are disabled as by a write of 0 to ``DEV_ENABLE``, and words already compared still become records. Counters, records and the upload are unchanged.
   * - ``rst_up_n``
     - ``up_valid`` is 0 while it is applied and until the FIFO has been flushed.
     - Records not yet taken are discarded and counted in ``DISCARD_COUNT``. The partitions keep their records and credits.

After power-up, the chip brings the slice up in this order:

#. Start ``clk_core``, ``clk_cfg`` and ``clk_up`` with ``test_mode`` and ``scan_en`` at 0.
#. Apply all three resets, in any order, and hold each for at least three rising edges of its own clock. The registers that another domain samples take their reset through two synchronous stages, so the reset reaches them only on the third edge after the pin falls.
#. Release the resets, in any order.
#. Wait until the hold flags have fallen, at most ``RESET_SETTLE`` + 4 (12) ``clk_core`` cycles after ``rst_core_n``, and until ``STATUS`` bit 4 reads 0, which ends the upload FIFO's restart.
#. Write ``HOLD_REACT`` with the sequencer's reaction, at most ``HOLD_REACT_MAX`` (4).
#. Enable devices in ``DEV_ENABLE``.

What is open
------------

Nothing is open at sign-off: ``signoff/pending`` is empty, and both levels and every own check passed in R10. These limits of the design and its checks remain:

* Flat setup slack is +0.057 ns at slow, far less than either level's own (+0.230 and +0.915 ns), because flat timing gives the partition's paths the top's real clock arrivals. A change to the trunk or to the top's tree must be judged flat.
* The partition's port budgets are derived from the routed top and never lowered (``doc/constraints.rst``). A new top layout needs ``make derive-budgets`` and the budget check again.
* Ten of the partition's mutants survive its bench. Seven change only when a channel clock gate opens, which shows at no port, and three cannot be told from the design (``doc/verification.rst``).
* The abstract marks ``clk_core`` as a signal pin, not a clock, has no ``SYMMETRY`` statement, and blocks Metal1 to TopMetal1 over the whole partition, so its pins are reached from the edge.
* The SDC handed over sources the sign-off command's helper for ``at_mean_arrival``, which a chip flow must give itself.
