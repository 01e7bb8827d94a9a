Integration
===========

Kanpur-CFM is handed to chip integration as one hardened slice, ``cfm_top``, which contains four copies of the hardened partition ``cfm_quad`` and 18 SRAMs. The compare ASIC places two slices for its 32 devices. The ports, registers and reset behaviour are defined in the interface chapter, and the specification chapter describes the design behind them.

Release 2.0 is signed off. Its release run R27, ``make -k signoff`` and then ``make handoff`` on a clean checkout of commit b0dd7d0, gave ``SIGNOFF PASS`` at both levels with an empty ``signoff/pending``, passed every own check and built the hand-off, whose every set read alone. Its first candidate, commit ab248ca (R26), was not signed off. The release before it is 1.3 (runs R15 and R20, commits eb92f80 and 9a51f36). Release 2.1 (commit def76cb, R29) carries release 2.0's layouts, views and hand-off unchanged, with a testbench that meets the release bars, and its manifest still names release 2.0, whose masks these are. Figures below come from release 1.3's runs where they describe its layout, and from R26 or R27 where they are marked so (``runs/``).

Views
-----

``make handoff`` builds the views that integration needs from the last build and its sign-off runs, collects them into ``build/handoff`` with a manifest, and then reads them alone (below). It fails, with one line for each cause, when a view is missing, is older than the database it is made from or differs from the file that a sign-off run read, and when a stage of either level was built from other inputs than those in the tree. Nothing in ``build/`` is committed. From release 1.3 on, the hand-off carries revision 2 of the top (Revisions).

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - file
     - contents
     - made by
   * - ``cfm_top/cfm_top.lef``
     - abstract of the slice: 862 signal pins on Metal2 at the south and north edges, each with its antenna figures, ``clk_core``, ``clk_cfg``, ``clk_up`` and ``scan_clk`` as clock pins, ``VDD`` and ``VSS`` as the 48 TopMetal2 stripes, blockages on Metal1 to TopMetal1 and on Via1 to TopVia2 over the die except round each pin, and ``SYMMETRY X Y``
     - ``scripts/abstract_top.tcl`` and ``scripts/abstract_lef.py`` on the top's last stage
   * - ``cfm_top/cfm_top_func_<corner>.lib``, ``cfm_top/cfm_top_shift_<corner>.lib``
     - timing views of the slice, one for each mode at ``slow``, ``typ`` and ``fast``, with that mode's clock pins as clocks and the routed clock latencies in every arc, each written in a session with only its own mode, corner and parasitics loaded
     - ``scripts/slice_views.tcl``
   * - ``cfm_top/cfm_top.gds``
     - the slice, with partitions and SRAMs merged
     - the top's last stage
   * - ``cfm_top/cfm_top.v``
     - final netlist, with ``cfm_quad`` as a macro
     - the top's last stage
   * - ``cfm_top/cfm_top_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - sign-off's parasitics of the top, the partitions as macros
     - ``build/signoff/cfm_top``
   * - ``cfm_quad/cfm_quad.lef``
     - abstract of the partition, with 325 signal pins on Metal2 at the die edge and their antenna figures, ``clk_core`` as its clock pin, ``VDD`` and ``VSS`` as TopMetal1 stripes, blockages on Metal1 to TopMetal1 and on Via1 to TopVia1 over the area except round each pin, and ``SYMMETRY X Y``
     - ``flow/views.tcl`` on the partition's last stage, then ``scripts/abstract_lef.py``, which cuts the blockages back, sets the pin uses and checks the pins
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
   * - ``cfm_quad/cfm_quad_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - sign-off's parasitics: slow with maximum RC, fast with minimum RC and typical with nominal RC
     - ``build/signoff/cfm_quad``
   * - ``<level>/sdc/<mode>_<corner>.sdc``
     - plain constraints of each level, mode and corner (below)
     - ``scripts/plain_sdc.tcl`` and ``scripts/plain_sdc.py``
   * - ``cfm_top/sdc/slice_<mode>_<corner>.sdc``
     - constraints of the slice's timing views of each mode used as one cell (below)
     - ``scripts/plain_sdc.py``
   * - ``trunk/trunk_report.txt``
     - the trunk report at the slow and fast corners
     - ``make trunk-report``
   * - ``MANIFEST.tsv``
     - every file with its sha256, source, run and stage stamp, the commit, the stamp of every stage of both levels against its inputs as they stand, and the checksums that the sign-off runs and the top's stages read
     - ``scripts/manifest.py``

The last stage of each level is the one that the Makefile names in ``LAST_STAGE_cfm_quad`` and ``LAST_STAGE_cfm_top``. The flow's own extraction (``<level>.spef`` in that stage) is a single corner and is not handed over. For flat timing, the partition's SPEF is read into each copy with ``read_spef -path u_quad<q>``, as the flat-timing check does.

The partition's abstract is the one that the top's layout, its GDS merge and its sign-off read. The router writes it with one blockage over the whole area on each layer, and ``scripts/abstract_lef.py`` then cuts each routing layer's blockage back round every pin shape on that layer by the layer's spacing in the technology LEF (0.21 um on Metal2, 1.64 um on TopMetal1), out to the die edge that the pin touches, so a router that honours blockages reaches each signal pin on Metal2 from outside. It blocks each cut layer whose two metals are both blocked (Via1 to TopVia1 in the partition, where TopVia2 stays open for the top's supply vias, and Via1 to TopVia2 in the slice), gives ``SYMMETRY X Y``, marks ``clk_core`` as a clock and the supplies as power and ground, and checks every pin against the routed netlist for name, direction and use. It fails when a blockage comes closer than the layer's spacing to a pin shape or a pin has no clear way in, from a die edge on its own layer or from the layer above. The slice's abstract is made the same way and is checked also for every signal pin on the die's edge, antenna figures on every signal pin, supply pins equal to the routed TopMetal2 stripes, and no shape of the slice on TopMetal2 apart from those stripes. The four address bits ``axil_awaddr[1:0]`` and ``axil_araddr[1:0]`` reach no cell, so their antenna figures are the pin's own metal alone. ``SYMMETRY X Y`` says that a mirrored block is legal, since a mirror keeps each layer's preferred direction. Both levels are placed in R0 all the same, and the slice must stay so (Two slices).

Plain constraints
~~~~~~~~~~~~~~~~~

The project's SDC files choose their figures by corner and set every I/O delay against the register nearest the mean clock arrival, through a helper of the sign-off command. The hand-off carries each level's constraints as a timing session resolves them on the routed layout with sign-off's parasitics of the corner: standard SDC commands only, no variables, no sourced files and no paths, and every I/O delay with the ``-reference_pin`` that the session chose. Each file says that it is generated and from which SDC. Where the three corners give the same text, one ``<mode>.sdc`` stands for all of them. Both levels' files differ by corner, the partition's because its latency and budgets are derived for each corner, and the top's because the register nearest the mean differs.

The reference registers are those that the router's timing session chooses. Sign-off's own session may choose another register within a picosecond of the same mean, which moves a port's slack by as much.

Slice timing views
~~~~~~~~~~~~~~~~~~

The slice's Liberty views are written from the routed top for each mode, from that mode's SDC (``constraints/cfm_top/func.sdc`` or ``shift.sdc``) less its driving cells, which would otherwise count in every arc. Each view is written in a session of its own with one corner's libraries, the partition's view of that corner and sign-off's parasitics of that corner loaded, and ``make handoff`` writes the six one after another. The mode's case analysis stays, so the ``func`` views have ``clk_core``, ``clk_cfg`` and ``clk_up`` as clocks, with ``test_mode`` and ``scan_en`` at 0, and the ``shift`` views have ``scan_clk`` alone, with ``test_mode``, ``scan_en`` and the three resets at 1. A chip flow reads the view of the mode that it times. Each clock pin carries its routed insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``. ``scripts/slice_views.tcl`` fails when the clocks of the SDC are not exactly the mode's clock pins. The router leaves exceptions with ``-through`` or ``-to`` out of a view, so the crossings between ``clk_core`` and ``clk_up``, which never reach a port, are not in it.

The clock tree paths run from each clock pin to the top's own registers. The partitions' clock pins (1.995 to 2.294 ns at slow) and the trees inside them are carried in the partitions' arcs instead, so the trunk report's insertion to the latest sink of both levels (4.151 ns at slow) is longer than these. Figures in ns at an ideal edge on the pin, from the views of R15:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - clock tree path, min to max
     - slow
     - typical
     - fast
   * - ``clk_core``
     - 3.503 to 3.923
     - 2.200 to 2.511
     - 1.469 to 1.715
   * - ``clk_cfg``
     - 3.614 to 3.674
     - 2.264 to 2.308
     - 1.536 to 1.567
   * - ``clk_up``
     - 3.750 to 3.965
     - 2.369 to 2.495
     - 1.600 to 1.678
   * - ``scan_clk``
     - 3.428 to 3.888
     - 2.147 to 2.459
     - 1.434 to 1.680

``slice_<mode>_<corner>.sdc`` gives the slice's constraints of each mode for these views used as one cell: every I/O delay counts from the clock at the slice's pin, moved by the routed arrival at the register that the plain SDC refers to. An input's maximum delay takes that register's late arrival and its minimum the early one, and an output the other way round, so that the view's slack is no larger than the slice's own. On seven ports checked at slow in R15, the ``func`` view's setup slack came out 0.03 to 0.18 ns under the routed top's. Derates are left out, because the view's arcs already carry them.

Reading the views alone
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` ends with ``scripts/handoff_check.py``, which reads each level's hand-off set in a fresh timing session of its own for every mode and corner, with the kit's libraries and nothing from ``build/`` but ``build/handoff``. The top's set reads the partition's hand-off abstract and Liberty. The check fails when the netlist does not link, when an SDC gives an error or a warning while it is read, when a SPEF leaves a net without parasitics, or when an endpoint is unconstrained. It then times each level in each mode at slow and fast and sets the worst setup and hold slack beside the figures of the sign-off run that the views come from. The slice's own abstract and Liberty are read in the same way, each mode's view in a session of its own with that mode's slice SDC, and each view must mark its mode's clock pins as clocks and no other pin. ``make checks-selftest`` shows the check failing on an SDC that sources a file and on a missing Liberty.

In the release run R15 every set read cleanly, and the open timer met each of sign-off's figures within 0.0005 ns. Worst slack in ns:

.. list-table::
   :header-rows: 1

   * - level and mode
     - setup at slow
     - hold at slow
     - setup at fast
     - hold at fast
   * - ``cfm_quad`` ``func``
     - 0.2430
     - 0.2069
     - 2.2516
     - 0.0327
   * - ``cfm_quad`` ``shift``
     - 22.2649
     - 0.2069
     - 24.9954
     - 0.0327
   * - ``cfm_top`` ``func``
     - 0.3333
     - 0.3121
     - 2.8848
     - 0.0425
   * - ``cfm_top`` ``shift``
     - 24.9511
     - 0.3243
     - 27.2215
     - 0.0911
   * - slice views as one cell, ``func``
     - 1.0739
     - 0.3147
     - 2.8862
     - 0.0585

The router's timer read the same sets within 0.0021 ns of these but for the partition's ``func`` setup at fast, which it put at 0.0682 ns less: for an output delay with a reference pin it takes that register's early arrival where sign-off takes the late one.

Placement
---------

The slice is a rectangle with its long side south. The four partitions stand in one row from west to east, ``u_quad0`` to ``u_quad3``, all in R0, between a south band that meets the capture, hold and expected-stream pins and a north band that holds the register block, the counters, the drain arbiter, the clock root and the two FIFO SRAMs at the north-east. A strip east of ``u_quad3`` carries the upload read path down to the south-east pins. Instance ``u_quad<q>`` serves devices 4q to 4q+3 and scan chains 6+6q to 11+6q.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - R15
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

Two slices
----------

The compare ASIC places two slices side by side, slice 0 to the west and slice 1 to the east, at the same height, both in R0. The abstract allows a mirror, but a slice mirrored about its vertical axis would turn its south pins into descending device order. Chip device n is device n mod 16 of slice n div 16, so the south edges carry devices 0 to 31 from west to east in one run:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - slice
     - chip devices
     - ``dev_cap``, ``dev_hold`` of
     - south pins, x from the slice's origin
   * - 0 (west)
     - 0 to 15
     - ``u_slice0``, devices 0 to 15
     - device 0 from 22.94 um, device 15's ``dev_hold`` at 3,958.46 um
   * - 1 (east)
     - 16 to 31
     - ``u_slice1``, devices 0 to 15
     - the same, shifted by the slice pitch

Each slice has its own expected-stream pins (``exp_*``, between its devices 7 and 8), its own upload port at its south-east end, its own AXI4-Lite port and its own scan chains, so the chip drives an expected stream into each slice and takes an upload stream from each. Nothing connects the two slices directly.

The east and west edges carry no pins, no cell stands within 10.08 um of them, and the TopMetal2 stripes stop 10.08 um inside them. In R15 the slice's signal wires come within 0.34 um of the east edge and no closer than 19.54 um to the west edge, so abutted slices keep about 10 um between their nearest shapes. The pitch from slice 0 to slice 1 is therefore the die width, 4,032.96 um, plus whatever channel the chip wants between them. A pitch that is a multiple of 0.48 um keeps the rows and the Metal2 tracks of both slices on one grid. Two abutted or spaced slices have not been laid out together or checked for DRC.

What the chip must reach at each slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the slice's origin at (X, Y):

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - where and what
   * - supply grid
     - 48 horizontal TopMetal2 stripes, 4.0 um wide, from x = X + 10.08 to X + 4,022.88 um: ``VSS`` centred at y = Y + 31.34 + 75.6 k um and ``VDD`` at y = Y + 69.14 + 75.6 k um for k = 0 to 23. The chip's TopMetal2 grid meets every stripe inside the die, at the same height. With both slices at the same height, one chip stripe can run through both.
   * - ``clk_core``
     - Metal2 pin at x = X + 2,016.48 um on the north edge, 120 MHz, with its routed insertion delay in the timing views (3.50 to 3.92 ns at slow). The chip's clock block must deliver it to both slices with any skew between them counted in the chip's own paths to both.
   * - ``clk_cfg``
     - x = X + 2,011.68 um, north edge, half rate from the same source, its rising edges aligned with alternate ``clk_core`` edges at each slice's pins
   * - ``clk_up``
     - x = X + 2,021.28 um, north edge, 100 MHz, unrelated to the others
   * - ``scan_clk``
     - x = X + 2,026.08 um, north edge, 25 MHz in shift
   * - resets and test pins
     - ``rst_cfg_n``, ``rst_core_n``, ``rst_up_n``, ``test_mode``, ``scan_en`` between x = X + 2,002.08 and 2,040.48 um on the north edge, all at 4.8 um pitch, with the clock pins among them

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
     - 7.5
     - chip clock block, 133 MHz
     - reference
   * - ``clk_cfg``
     - north
     - 15.0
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

These are the periods of the 133 MHz grade of releases 3.0 and 3.1. Release 2.1 is the 120 MHz grade, with ``clk_core`` at 8.333 ns and ``clk_cfg`` at 16.666 ns, exactly two ``clk_core`` periods, which meets the specification's longest period of 16.667 ns. A layout closed at 7.5 ns and 15.0 ns also closes at 8.333 ns and 16.666 ns, because every ``clk_core`` and ``clk_cfg`` setup check gains the change of period, the port budgets are the same in ns, ``clk_up`` is asynchronous and hold does not depend on the period. ``make grade-timing`` times release 3.0's layouts at 8.333 ns and 16.666 ns as the evidence of this. Each grade is built from its own commit (README, Releases). Each clock pin enters a test mux under the north pins (``u_clock_root.u_mux_core``, ``u_mux_cfg`` and ``u_mux_up``), which ``test_mode`` switches to ``scan_clk``.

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
     - slow (R15)
     - fast (R15)
   * - arrival at the region gates' clock pins
     - about 2.5 ns at slow (trunk budget)
     - 1.740 to 1.981 ns
     - 0.760 to 0.875 ns
   * - arrival at the partition ``clk_core`` pins
     - the partition's source latency at the corner
     - 1.995 to 2.294 ns
     - 0.866 to 1.008 ns
   * - spread of the four partition pins
     - at most 0.2 ns
     - 0.035 ns
     - 0.019 ns
   * - skew inside each region
     - 
     - 0.154 ns
     - 0.059 ns
   * - skew over every ``clk_core`` register of both levels
     - at most 0.6 ns
     - 0.366 ns
     - 0.180 ns
   * - insertion to the latest of 19,908 sinks
     - at most 5.1 ns
     - 4.151 ns
     - 1.781 ns
   * - ``clk_core`` flops behind a clock gate
     - at least 85%
     - 88.8%
     - 

``trunk/trunk_report.txt`` gives these figures for the build handed over, each partition's pin and gate arrival, and the verdict on each target.

What the chip must deliver
~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``clk_core`` at 133 MHz (7.5 ns) at the slice's pin, or at 120 MHz (8.333 ns) for release 2.1, driven as by an ``sg13g2_buf_8``. The slice's constraints reserve 0.25 ns of setup and 0.05 ns of hold uncertainty on it, and the jitter of the source must stay within them. The chip's clock plan must allow for the slice's insertion delay of at most 5.1 ns.
* ``clk_cfg`` from the same source at half the rate, with its rising edges aligned with alternate ``clk_core`` edges at the slice's pins. The paths between the two are timed inside the slice from edges that coincide at the pins, so any skew that the chip leaves between the two pins comes off their slack.
* ``clk_up`` at 100 MHz (10.0 ns), with no relation to the other two.
* ``scan_clk`` at 25 MHz (40.0 ns), in shift only.

Timing
------

Both levels set their port delays against the mean clock arrival at their own port registers, not at the clock pin. Every input is driven as by an ``sg13g2_buf_4`` and every clock pin as by an ``sg13g2_buf_8``, and every output carries 20 fF. Cell and net delays are derated by 5% early and late. Minimum delays are 0 ns throughout. Setup uncertainty is 0.25 ns on ``clk_core``, 0.50 ns on ``clk_cfg``, 0.30 ns on ``clk_up`` and 1.2 ns on ``scan_clk``, the same in ns at both grades, and hold uncertainty is 50 ps.

The project's own SDC files source the sign-off command's helper for ``at_mean_arrival``, which returns ``-clock`` with the clock before the tree is built and adds a ``-reference_pin`` at the mean register arrival once ``::clock_tree_built`` is set, and the partition's SDC reads ``SIGNOFF_ROLE`` to pick its corner's figures. The plain SDC files of the hand-off need neither (Views, Plain constraints).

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
     - 7.5
     - 7.5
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
     - 3.75
     - 3.75
     - 10.0
     - 10.0

In ``shift`` every budget is against ``scan_clk``. Each scan bit is timed in ``func`` on the clock of the chain it ends, so a chain end is never a crossing. The functional budgets are the specification's, and the scan budgets in both modes are the project's. In ``func`` the scan bits take half a period of their chain's clock (4.0 and 8.0 ns at release 2.1). The partition's own budgets are derived from the top and given in the constraints chapter. At the 133 MHz grade the partition assumes a ``clk_core`` latency of 2.62 ns at slow and 1.12 ns at fast, the mean over the four copies of the middle of early and late arrival at each clock pin, and its port budgets are the top's delivery plus 0.2 ns, derived from release 2.1's top at 7.5 ns (R32). The budget check holds them against the routed top, and passed in R34 with every assumption met at both corners. The closest were ``drn_record`` at slow, 0.002 ns inside its 3.83 ns, and the latency at slow, 0.053 ns from the 2.567 ns that the pins receive.

Grades
~~~~~~

Release 3.1 (commit d6f8947) is built for 133 MHz and is signed off at that grade alone. Its layouts also close at 120 MHz with ``clk_core`` at 8.333 ns and ``clk_cfg`` at 16.666 ns, as ``make grade-timing`` shows at both levels and flat (R35). A chip that runs the slice at 120 MHz can take release 3.1 with the plain SDC files of the hand-off rewritten for those periods, or release 2.1 (commit def76cb), which is signed off at 120 MHz and is rebuilt from its commit beside a lock folder made from its own limits, testbench and model (README, Rebuilding an earlier release). Each grade's views come from ``make handoff`` in a checkout of its commit.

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
     - ``set_max_delay -ignore_clock_latency`` from ``rst_core_n`` (7.5 ns), ``rst_cfg_n`` (15.0 ns) and ``rst_up_n`` (10.0 ns), one period of each pin's clock, and ``set_false_path -hold`` from the three
     - The pins are asynchronous and reach only their own synchroniser. Each route is bounded to one period of its clock, and the two stages retime the release.
   * - ``func``
     - ``set_max_delay -ignore_clock_latency`` of one ``clk_core`` period (7.5 ns) between ``clk_core`` and ``clk_up`` both ways, and ``set_false_path -hold`` both ways
     - The upload FIFO's Gray pointers, its flush handshake and the core reset state cross through two-stage synchronisers. One ``clk_core`` period keeps every bit of a pointer within one cycle of either clock, and hold has no meaning between unrelated clocks.

The layout's own ``flow.sdc`` keeps the hold checks on the ``clk_core`` and ``clk_up`` crossings, because in shift both trees carry ``scan_clk`` and those paths need hold repair. Paths between ``clk_core`` and ``clk_cfg`` are ordinary synchronous paths with no exception. No clock groups and no full false paths are used. Each crossing is listed with its synchroniser in the constraints chapter. Each bound is taken from its clock's period in the SDC, so the plain SDC files of each grade carry that grade's figures, and ``make bound-check`` checks them in CI.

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
   :widths: 28 14 20 19 19

   * - figure
     - limit
     - release 1.3 (R15, R20)
     - release 2.0 (R27), at 120 MHz
     - release 3.1 (R35), at 133 MHz
   * - static IR drop, partition
     - 1.5% (18 mV)
     - 0.089%, 1.065 mV
     - 0.081%, 0.967 mV
     - 0.096%, 1.154 mV
   * - static IR drop, top
     - 1.0% (12 mV)
     - 0.179%, 2.149 mV
     - 0.163%, 1.958 mV
     - 0.142%
   * - power on the sign-off workload, partition
     -
     - 33.90 mW
     - 18.44 mW
     - 19.95 mW
   * - power on the sign-off workload, slice
     - 145 mW, a goal of release 2.0
     - 180.17 mW, of which 147.18 mW in the macros, that is the two FIFO SRAMs and the four partitions, each counted at its own 33.90 mW
     - 108.55 mW, of which 85.34 mW in the macros
     - 116.68 mW, of which 91.04 mW in the macros; 875 pJ a ``clk_core`` cycle against 905 pJ
   * - power on the hotspot stretch, partition and the top's own cells without macros
     -
     - 48.01 mW, 31.16 mW (R22)
     - 32.77 mW, 21.22 mW (R29, on these layouts; 32.46 mW and 20.52 mW on R26's)
     - 34.55 mW, 23.62 mW

The workload is the testbench's ``workload`` run, in which all sixteen devices fail on each word, the rings fill behind a stalled upload and then drain. The hotspot stretch is the opening of the ``hotspot`` run, with every word valid and one device failing (specification, Power), from 366.625 ns to 83,671.2 ns at 7.5 ns (407.185 ns to 83,902.7 ns at 8.333 ns). Release 2.0 writes each skid buffer's body in place behind a clock gate per entry and gates each counter, so the partition's register clock pins draw 9.09 mW against 20.33 mW.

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

The lengths are those of the routed levels of R15, whose scan shift check passed 3,000 bits through the 30 chains. Each chain stays in one clock domain, holds at most 1,000 flops, and neither starts nor ends on a synchroniser's first stage. A partition's chains run through its own ``scan_in[5:0]`` and ``scan_out[5:0]`` to the slice's pins.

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
     - Partitions emptied (compare pipelines, skid buffers, rings, credits), every hold flag 1, counters, ``DROP_STICKY`` and ``FIFO_FULL_SEEN`` cleared, the top's merge buffers emptied.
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

Spare cells and metal-only changes
----------------------------------

Both levels hold spare cells for a late fix in metal only: 29 clusters in each partition and 38 in the top's bands and strip, each with two scan flops, NAND2, NOR2, AOI21, OAI21, AOI22, MUX2, XOR2 and inverters and buffers of two strengths. With their ties they take 2.05% of the partition's standard-cell area and 2.01% of the top's (R15). The floorplan chapter gives the plan, the regions and how a spare flop gets a clock. The spares are ordinary cells of the final netlists, so they are in the hand-off netlists (``cfm_quad.v``, ``cfm_quad_power.v``, ``cfm_top.v``), in the GDS and LVS, and in sign-off's power estimate, where their inputs are held by their ties. Their outputs drive nothing. Sign-off's structure check passes with them in and needs no entry for them, so none is listed.

A fix is written as a patch in netlist terms and applied by ``flow/spare_eco.tcl`` to the released database of its level:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - line
     - meaning
   * - ``gate NAME KIND [SPARE]``
     - a new gate of a kind of the spare plan, mapped onto the nearest free spare of that kind, or onto the one named
   * - ``net NAME``
     - a new net
   * - ``connect GATE PIN NET``
     - a pin of a new gate onto a new or an existing net. Every pin must be connected, but a flop's ``CLK``, which keeps the ungated clock that the flop was built with when it is left out
   * - ``move INSTANCE PIN NET``
     - a pin of an existing instance onto another net

``make spare-eco-quad QUAD_PATCH=FILE`` (or ``spare-eco-top TOP_PATCH=FILE``) checks the whole patch before anything is edited, frees each chosen spare's inputs from its ties, leaves a flop's clock in place unless the patch names another net for it, reconnects, destroys the wires of every touched net, routes them again incrementally and writes ``build/<level>/8_spare_eco``, leaving ``7_eco`` as it was. It adds, moves and removes no cell and inserts no diode or fill, and it fails on an unknown name, a used or missing spare, a net left without exactly one driver, a route or antenna violation, or a DEF component that differs from the start. Its report lists which spare took each gate and how far it lies from the pins it joins, the nets routed again, any other net whose wires the router moved, and setup and hold before and after. ``signoff/<level>_eco.toml`` then judges the result with ``[frozen]`` against the release's ``7_eco`` DEF, keeping the base layers, placement, clock tree, ports, pins, outline and logic, together with equivalence and timing (``make eco-trial``). At the top, spare flops are excepted from ``logic``, because a flop that a fix takes has its data, reset and scan pins moved off its ties. Its clock stays as built, so the clock tree is kept whole.

Run R16, ``make eco-trial`` on the build of R15, put one spare inverter pair in front of a register's ``D`` pin at each level, on a path with setup slack to spare. It is the record that the next fix starts from. Slack through the moved pin is the worst over all corners.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - ``cfm_quad``
     - ``cfm_top``
   * - register and the net that fed it
     - ``u_drain.capture_dev_q[0]``, from ``u_drain.access_dev_q[0]``
     - ``u_counters.g_device[13].fail_value[7]``, from ``net20951``, the output of the hold buffer ``hold21112``
   * - spares taken, and their distance from the pins they join
     - ``spare_northw01_inv_0`` at 9.05 um, ``spare_northw01_inv_1`` at 48.96 um
     - ``spare_north02_inv_0`` at 31.35 um, ``spare_north02_inv_1`` at 29.14 um
   * - free inverter spares of the level, before and after
     - 58, 56
     - 76, 74
   * - nets routed again
     - 4, the cluster's tie net among them
     - 4, the cluster's tie net among them
   * - other nets whose wires the router moved
     - none
     - none
   * - cells added, removed or moved, route and antenna violations
     - none
     - none
   * - setup slack through the moved pin, before and after
     - 7.273, 7.169 ns
     - 2.777, 2.632 ns
   * - hold slack through the moved pin, before and after
     - 0.199, 0.234 ns
     - 0.581, 0.632 ns
   * - worst slack of the level in the flow's extraction
     - unchanged, setup 0.245 and 0.708 ns, hold 0.216 and 0.041 ns (slow, fast)
     - unchanged, setup 0.371 and 2.841 ns, hold 0.271 and 0.055 ns (slow, fast)
   * - sign-off of frozen, equivalence and timing
     - passed, with no change to any of the seven kept items, 80 outputs and 3,988 register next states proved equal to the synthesized netlist, and setup +0.243 ns and hold +0.033 ns as in R15
     - passed, with no change to any of the seven kept items, 122 outputs and 4,611 register next states proved equal, and setup +0.333 ns and hold +0.042 ns as in R15

In R24 the top's trial also took a spare flop on the clock that it was built with. No clock net was routed again, the flop's clock arrived within 0.008 ns of the register that it samples, and ``frozen`` kept the clock tree.

Both sign-off runs end in ``SIGNOFF PARTIAL``, because they run only these checks, and equivalence is proved with ``scan_en`` at 0 as in the release's sign-off. A first patch at the top tapped ``_04939_``, the hold buffer's input, which left the buffer without a load and took 0.179 ns of hold slack out of the path. The stage noted the unloaded net, and the patch now names the net on the ``D`` pin itself. A fix on a path that hold repair has touched must name the net that the pin is on. ``make eco-trial`` took 8 minutes in R16.

Revision 2 of the top is the first real fix on the spares (R19, and as built from a clean checkout in R20). Its patch, ``eco/rev2/cfm_top.patch``, is generated by ``eco/rev2/patch_gen.py`` from release 1.2's final netlist and DEF and names the spare of every gate and the net that each moved pin is on. The stage ``build/cfm_top/8_rev2`` (``make rev2-layout``) runs only on databases whose checksums are release 1.2's (``eco/rev2/release.sha256``), with a copy of the spare ECO script that also takes a spare flop's clock pin, and fails if a net is left without a load. ``signoff/cfm_top_rev2.toml`` judges it whole, with ``[frozen]`` keeping the base layers, placement, ports, pins and outline of release 1.2's final DEF, ``equiv`` against the synthesis of the revised RTL and ``rtl`` against the revised RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - revision 2 (R20)
   * - gates and flops taken
     - 30 gates and one flop: 12 NAND2 and 7 NOR2, 2 AOI21, 2 AOI22 and 2 OAI21 each standing in for a NAND2 or NOR2, 5 MUX2 and one scan flop, all in ``north02`` to ``north04`` and ``north08`` to ``north10``
   * - pins moved
     - 20, one per ``DROP_STICKY`` bit, the write-strobe decode, and three pins of the read data
   * - nets routed again
     - 98, of which 19 are the spares' tie nets; the router moved the wires of 12 other nets
   * - cells added, removed or moved, route and antenna violations
     - none
   * - layers whose shapes differ from release 1.2's GDS
     - Metal1 to Metal5, TopMetal1, Via1 to Via4 and TopVia1 (11 masks); no base layer
   * - the flop's clock
     - ``clknet_leaf_315_clock_own_tree``, a leaf of ``u_counters`` with no gate above it; 4.101 ns at slow and 1.741 ns at fast with sign-off's parasitics, within 0.233 and 0.096 ns of the 17 registers that it talks to
   * - scan
     - the flop is in no chain, so the chains and their patterns are release 1.2's
   * - worst slack in the flow's extraction, before and after
     - setup at slow 0.371 to 0.261 ns, hold at fast 0.055 ns unchanged
   * - sign-off of the whole revised top, against release 1.2's
     - ``SIGNOFF PASS``, 31 checks; setup at slow +0.183 ns (+0.333), hold at fast +0.043 ns (+0.042), power 180.19 mW (180.17)

The flop stays out of scan because a stitch by metal would lengthen one chain of the top by one bit and change the patterns that release 1.2's chains were handed over with. Its value is not kept through a scan test, as for every register, and ``rst_core_n`` after the test clears it.

Revisions
---------

The registers exist in two revisions. Revision 1 is that of releases 1.0 to 1.2. Revision 2 was made on the spare cells of release 1.2's top, with every cell and its place kept, so release 1.3 differs from release 1.2 only in its metal and via masks. Release 2.0 is a new mask set with revision 2's registers in its RTL, and its manifest names the release and the revision.

``ID`` names the register revision, not the mask set. Releases 1.3 and 2.0 both read 0x43464D02, because software sees the same registers and behaviour in both. Telling the mask sets apart is the job of the chip's own identification register, which chip integration provides.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - register
     - revision 1
     - revision 2
   * - ``ID`` (0x000)
     - 0x43464D01
     - 0x43464D02
   * - ``DROP_STICKY`` (0x00C)
     - a write clears every bit of each byte whose strobe is set, whatever the data (erratum)
     - RW1C, a write clears exactly the bits written 1 in the bytes whose strobe is set
   * - ``STATUS`` (0x010) bit 6
     - reads 0
     - ``FIFO_FULL_SEEN``, RW1C, reset 0, set when the upload FIFO fills

Software tells the revisions apart by reading ``ID``. On revision 1, a write to ``DROP_STICKY`` clears every bit of each byte whose strobe is set, whatever the data. With devices 2 and 9 both dropped, a write of 0x00000004 with ``axil_wstrb`` 0xF clears both bits. Software on revision 1 must read ``DROP_STICKY`` before clearing and clear only whole bytes whose set bits have all been handled, or write with the strobe of the concerned byte alone. A drop that lands between the read and the write still shows in ``DROP_COUNT[d]``. The interface chapter (Registers, Erratum of revision 1) gives the exact rules of both revisions and of ``FIFO_FULL_SEEN``.

In release 1.3 the flop of ``FIFO_FULL_SEEN`` was a spare flop in no scan chain, and the masks made again were Metal1 to Metal5, TopMetal1, Via1 to Via4 and TopVia1, with no base layer (run record R20). In release 2.0 the flop is an ordinary register of the top, stitched into a chain like the others.

What is open
------------

Release 3.1 (commit d6f8947) is signed off at both levels, and ``signoff run --release`` passes at both (run record R35). One item stays on ``signoff/pending``:

* The top's own ``clk_core`` tree has not been shortened, and the partition assumes 2.53 ns of clock latency. Four attempts with a root of its own for the south band missed setup or hold elsewhere (R33).

These limits of the design and its checks remain:

* Skew over every ``clk_core`` register is 0.375 ns at slow against the 0.6 ns target (R35).
* The partition has the least room: +0.099 ns of setup at slow and +0.062 ns of hold at fast, and flat hold at fast is +0.046 ns (R35).
* The drain's bound of seven cycles counts only cycles without a plain read of another device. Plain reads of other devices on free banks can pass a device over for longer, and no check bounds that time (specification, Drain and credits).
* The top's ECO stage added 2,036 cells in R27, most of them hold buffers, against 1,043 in R26, and its power recovery took its own result back, so no top cell was downsized. The top's hold buffers draw 1.25 mW on the workload (1.21 mW in R26, 0.89 mW in R22) and were not taken back. The top's 3,064 hold cells in R27 pad 729 register data pins, 438 scan data pins and 440 logic inputs, and the drain arbiter's merge buffers, which take the partitions' records, have 476 of those data pins (858 cells) and 403 of the scan pins (511 cells). At fast the arbiter's registers are clocked 0.036 ns before the partitions' on average, so the padding covers the spread of both trees under the 5% derates, the 0.05 ns uncertainty and the top's hold margin of 0.05 ns, not a skew in the wrong direction. A top hold margin of 0.03 ns instead of 0.05 ns gave more hold cells and no saving (R27). The trunk's delay cells follow the partition's assumed latency. The ECO stage's downsizing gave no measurable power saving (R23).
* The partition's budgets were derived from the first top with the new counters, before the top was bounded by them; the bounded top now delivers every pin at least 0.27 ns inside its budget, and up to 2.97 ns inside on the events, so the partition is held to more than the top needs (R27).
* The router reads the partition's outputs up to 0.18 ns under sign-off, and its repair follows that reading. The final and ECO stages report sign-off's own timer beside it (R23).
* The abstracts' cut-backs were checked geometrically and by the top's own router. No chip-level router that refuses covered pins was run on them, and two slices side by side have not been laid out together.
* The floorplan check's chain rule is judged on the placed levels in CI. On the final DEFs the chains of the routed levels rest on the scan shift check, which passed all 36 chains in R26 and R27.
* A fix whose spare flop needs ``clk_cfg`` or ``clk_up`` still moves its clock pin to a leaf of that clock. The trial patches name nets of one layout and must be written again after every rebuild.
* The weaknesses of revision 2 as a metal-only change (its setup cost, its TopMetal1 masks and its gate patch bound to release 1.2's netlist) ended with release 1.3. In release 2.0 ``FIFO_FULL_SEEN`` is an ordinary register of the top and sits in a scan chain.
