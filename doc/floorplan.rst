Floorplan
=========

Kanpur-CFM is laid out as the top level ``cfm_top`` over four copies of the hardened partition ``cfm_quad``. The partitions stand in a row from west to east, ``u_quad0`` to ``u_quad3``, between a south band that meets the capture, hold and expected-stream pins and a north band that holds the register block, the counters, the drain arbiter, the clock root and the upload FIFO. Each partition is placed and abstracted first, and the top is placed over the partition's abstract and timing view.

The flow under ``flow/`` is one OpenROAD Tcl script per stage, with the settings of each level by stage in ``flow/cfm_quad.tcl`` and ``flow/cfm_top.tcl``. Every macro, port and chain is found by query on the netlist, so the scripts follow the RTL's names without a list of instances. The commands that run the scripts come from ``tools/``.

All figures in this chapter come from the netlists synthesized from the current RTL at ``SKID_DEPTH`` 12 and are recomputed by the flow on each run (run R02). Timing at the top rests on the partition's timing view, so those figures are estimates.

Partition
---------

Outline
~~~~~~~

The starting utilisation is 53%, counted as standard-cell area over the core area less the bank footprints and their halos. The cell area is that of the synthesized netlist with every flop counted at the size of its scan twin, because the flops are swapped before placement and the swap adds about 19% to the cell area of this design, and with each tie cell counted once for every input it holds, because the floorplan's tie repair gives each constant input a tie cell of its own (about 850 in the partition, most of them on the banks' BIST inputs). The core width is fixed and the height follows from the utilisation.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - quantity
     - value
     - source
   * - cells of the netlist
     - 9,848
     - synthesis
   * - cell area, flops as scan flops, a tie cell for each constant input
     - 336,531 um2
     - ``A``
   * - bank footprint with a 10 um halo above, below and east
     - 794.48 x 211.34 um
     - ``B`` = 4 x 167,905 um2
   * - core width
     - 954.24 um
     - ``W``, see the top's outline
   * - core height, (A / 0.53 + B) / W rounded up to 3.78 um rows
     - 1,372.14 um
     - 363 rows
   * - core margin, west and east
     - 10.08 um
     - 21 sites
   * - core margin, south and north
     - 11.34 um
     - 3 rows from the die origin
   * - die
     - 974.40 x 1,394.82 um
     -

The figures are those of release 2.0, whose skid buffer took the netlist from 17,366 to 9,848 cells and the cell area from 372,173 to 336,531 um2. Releases 1.0 to 1.3 had a core of 1,440.18 um (381 rows) and a die of 974.40 x 1,462.86 um, on which the targets check measured a starting utilisation of 53.0% (run R09). Before the tie cells were counted, the floorplan sized the core for 53% and the check measured 53.6 to 53.8%, the tie cells' 6,150 um2.

The margins keep the rows and the tracks of Metal1 to Metal5 (0.48 um in x, 0.42 um in y) on one grid from the die origin, so the partition's pins land on the top's tracks.

Banks
~~~~~

The four ``RM_IHPSG13_1P_512x64_c2_bm_bist`` banks (784.48 x 191.34 um, pins on the south edge in R0) stand in one column flush with the west core edge. They are paired so that each pair faces one logic channel, which holds both banks' write muxes and read registers next to the pins. The two banks of a pair are mirrored against each other, so only R0 and MX are used.

.. list-table::
   :header-rows: 1
   :widths: 30 14 20 36

   * - instance
     - orientation
     - lower left (um)
     - pins face
   * - ``u_bank3.u_sram.u_macro``
     - R0
     - 10.08, 1,217.16
     - channel B below
   * - ``u_bank2.u_sram.u_macro``
     - MX
     - 10.08, 945.00
     - channel B above
   * - ``u_bank1.u_sram.u_macro``
     - R0
     - 10.08, 740.88
     - channel A below
   * - ``u_bank0.u_sram.u_macro``
     - MX
     - 10.08, 468.72
     - channel A above

Each logic channel is 80 um between the facing pin edges, of which 60 um carry rows after the 10 um halos. The backs of banks 1 and 2 are 10 um apart. A north channel of 40 um above ``u_bank3`` leads the north pins to the crossbar strip. Positions are rounded down to the row grid, so the channels come out a little wider than set.

The parts of the core are these:

- The device channels fill the south part below ``u_bank0``, about 447 um high and the full core width, in pin order from west to east.
- The crossbar strip runs east of the bank column, 195.8 um wide, and holds the allocator, the merge crossbar and the drain. It joins both logic channels and the north channel.
- The two logic channels and the north channel take the bank-side logic and the drain's port registers.

Pins
~~~~

Signal pins are on Metal2 at the die edge.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - edge
     - ports, west to east
     - spacing
   * - south
     - local device 0 and 1, then ``exp_data``, ``exp_mask``, ``exp_addr`` and ``exp_valid`` with ``clk_core`` after the first 46 of these 93 bits, then local device 2 and 3
     - 1.44 um in the stream, ``clk_core`` at the centre of the edge, devices spread evenly over a quarter each (6.3 um)
   * - north
     - ``rst_core_n``, ``scan_en``, ``scan_in``, ``scan_out``, ``cfg_dev_enable``, ``cfg_hold_react``, ``drn_credit``, ``drn_valid``, ``drn_dev``, ``drn_data``, ``evt_fail``, ``evt_drop``, ``evt_skip``, ``evt_busy``
     - 1.92 um, centred on the edge

Each device group holds its 32 capture bits in bit order followed by its hold flag. Buses are placed in bit order.

Top level
---------

Outline
~~~~~~~

The die is meant to be about 2.2:1 with its long side south. Its width is four partitions, three channels, the upload strip and the margins. Its height is the partition, the two bands and the margins. The partition's core width of 954.24 um gives that aspect at the height that 53% sets, as derived below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - quantity
     - value
     - note
   * - partition die
     - 974.40 x 1,394.82 um
     - from its abstract
   * - channels between partitions
     - 24.96 um
     - at most 25 um, on the site grid
   * - upload strip east of ``u_quad3``
     - 40.32 um
     -
   * - south band
     - 86.94 um
     - 23 rows
   * - north band
     - 332.64 um
     - what the partitions leave of the core, at least 260 um for the FIFO RAMs (219.77 um) and their channel
   * - core
     - 4,012.80 x 1,814.40 um
     - 480 rows
   * - die
     - 4,032.96 x 1,837.08 um
     - 2.20:1, 7,408,810 um2

Outline at 53% starting utilisation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline that meets both the partition's 53% starting utilisation and the die's 2.2:1 follows from the partition's core area and the top's fixed additions. The partition needs a core of C = A / 0.53 + B = 372,173 / 0.53 + 671,620 = 1,373,833 um2. The top adds 216 um of width to four partition cores (two partition margins of 10.08 um each, three channels, the upload strip and the die margins) and 396.90 um of height to one (two partition margins of 11.34 um, the two bands and the die margins), as in the table above. With a partition core of W x H and W H = C, the die is (4 W + 216) x (H + 396.90), and 2.2:1 gives

``2.2 H^2 + 657.2 H - 4 C = 0``, so H = 1,438.2 um and W = C / H = 955.3 um.

The core width is 954.24 um, the nearest width on the site grid below, and the height is then 1,440.18 um in whole rows. The die is 4,032.96 x 1,837.08 um (7,408,810 um2, 2.20:1), under the limits' goal of 7,420,000 um2.

Release 2.0 keeps this outline, its pins and the partitions' origins, so that the slice fits the chip's floorplan as before. Its partition is 68.04 um (18 rows) shorter at the same 53%, and the top's core height is held at 1,814.40 um, so the north band grows from 264.60 to 332.64 um. The partitions' north pins stand 68.04 um lower, and the top's spare region in the north band starts just above them.

The first derivation left out the tie cells (A = 364,375 um2) and kept a south band of 98.28 um, which gave W = 954.0 um. Counting the tie cells at that band raised the die to about 7,455,000 um2, over the goal, and the south band was lowered by three rows. The band holds the port buffers, the expected-stream register, the trunk's branches and the region gates, which leave it room.

Partitions and RAMs
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 14 22 30

   * - instance
     - orientation
     - lower left (um)
     - note
   * - ``u_quad0`` to ``u_quad3``
     - R0
     - x = 10.08, 1,009.44, 2,008.80, 3,008.16, y = 98.28
     - plain channels between them
   * - ``u_up_fifo.u_sram_high.u_macro``
     - R0
     - 2,631.84, 1,602.72
     - pins face south
   * - ``u_up_fifo.u_sram_low.u_macro``
     - R0
     - 3,336.96, 1,602.72
     - flush with the north-east corner

The two ``RM_IHPSG13_2P_512x32_c2_bm_bist`` are placed about 20 um apart. Rows are cut 5 um around every macro, and a hard placement blockage covers each channel between partitions, which carries wires only. The strip east of ``u_quad3`` carries the upload read path from the FIFO RAMs down to the south-east pins.

Pins
~~~~

Every capture and hold pin of device d is placed under the matching pin of its partition, so the south band carries those bits straight up. The expected stream (93 pins) spans 150 um centred on the channel between ``u_quad1`` and ``u_quad2``. The pins of devices 6 and 7 that it displaces are pushed west, and those of devices 8 and 9 east, at no less than 0.96 um. The upload port (``up_data``, ``up_valid``, ``up_ready``) takes the east end of the south edge at 0.96 um, and device 15's pins give way to it in the same way.

The north edge holds, from west to east, the AXI4-Lite ports, ``rst_cfg_n``, ``rst_core_n``, ``clk_cfg``, ``clk_core``, ``clk_up``, ``scan_clk``, ``rst_up_n``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` at 4.8 um. ``clk_core`` is at the centre of the edge, 20 um east of the middle channel that the trunk follows. The pins end west of the FIFO RAMs.

Clock trunk
-----------

The trunk is built by ``flow/trunk.tcl`` before the tree builder runs, and is kept as built. ``clk_core`` passes its test mux under the north clock pins and drives a ``sg13g2_buf_16`` at the north mouth of the channel between ``u_quad1`` and ``u_quad2``. One wire runs down that channel to a second ``sg13g2_buf_16`` in the middle of the south band, which drives one ``sg13g2_buf_16`` for the west pair of partitions and one for the east pair. Each of these drives the two region gates of its pair, and each region gate stands under its partition's ``clk_core`` pin and drives that pin alone. The trunk nets take a rule of twice the width and twice the spacing.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - part
     - as built
   * - channel run
     - Metal4, chosen by the router
   * - band branches
     - Metal5 and Metal4
   * - region gates
     - ``sg13g2_slgcp_1``, 8 um below each partition's ``clk_core`` pin
   * - the top's own ``clk_core`` registers
     - a tree of their own behind ``clock_own_root`` beside the mux
   * - ``clk_cfg`` and ``clk_up``
     - trees behind ``clock_cfg_root`` and ``clock_up_root`` beside their muxes

The south band's own registers (the expected-stream register, the region gates' enable registers and the south spare flops, 129 in all) hang on the same root, and the tree builder reaches them round the east end of the partitions, so that branch sets the depth of the top's ``clk_core`` tree. A root of their own at the channel's south mouth took the tree from 21 to 19 levels at 7.5 ns, but its registers came out 0.6 ns ahead of the top's reference register once routed, and the inputs of the expected stream missed setup (R33).

The plan put the channel run on TopMetal1. The built trunk leaves the layer to the router, because closing the lower layers in the channel for the trunk made the nets that cross the channel detour round it and cost slack at global route (run R03).

After the tree is built, ``flow/balance.tcl`` aligns the trees. The partitions' register arrival is the arrival at each partition pin plus the middle of the earliest and latest register in the partition's timing view at the slew that reaches the pin. Delay cells first go ahead of the trunk until the mean arrival at the four partition pins reaches the slow latency that ``constraints/cfm_quad/budgets.tcl`` assumes, so that the contract between the levels holds whatever depth the top's own tree comes out at. When the top's tree gets shorter, the latency is brought down with it: the top is laid out once with ``TRUNK_PADDING=0``, which leaves the trunk bare, the budgets are derived from that layout, and the partition is closed against them (constraints chapter, Clock latency). Where the partitions' registers are then later than the top's own plus 0.2 ns, left for what routing adds to the top's own tree, delay cells go ahead of ``clock_own_root`` until they meet. A long delay cell, about 0.7 ns at slow, is taken only for a gap longer than its own delay, so padding stops within a short cell of its target. Until release 2.0 the trunk was padded to the top's own registers, and the pin arrival moved by up to 0.65 ns from one rebuild to the next (R24, R25). ``clk_cfg`` and ``clk_up`` are then padded to the top's ``clk_core`` registers behind their root buffers, so that the padding counts in shift, where ``scan_clk`` runs down all three trees.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - level
     - layer
     - use
   * - both
     - Metal1
     - rails along the rows, 0.44 um
   * - partition
     - Metal5
     - straps over each bank, 2.0 um at 15 um pitch, crossing its Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``)
   * - partition
     - TopMetal1
     - stripes of 2.2 um at 75.6 um pitch, joined to the rails and to the bank straps, and made the partition's supply pins
   * - top
     - Metal5
     - straps over each FIFO RAM as in the partition
   * - top
     - TopMetal1
     - stripes of 2.2 um at 75.6 um pitch in the bands and the strip
   * - top
     - TopMetal2
     - the chip's grid, 4.0 um at 75.6 um pitch, joined to the top's TopMetal1 stripes and to the partitions' TopMetal1 pins, and made the top's supply pins

``VDD!`` and ``VDDARRAY!`` join ``VDD``, and ``VSS!`` joins ``VSS``. The top joins a partition with vias alone, since the partition brings its own stripes.

Layers
------

Signals are routed on Metal2 to TopMetal1. Metal1 carries only the cells' own wiring and the rails, and TopMetal2 carries only the chip's grid. The partition's abstract blocks Metal1 to TopMetal1 over its whole area, so the top's signals run in the bands, the channels and the strip.

Scan
----

Every flop is swapped for its scan twin (``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1`` and the other sizes and kinds alike) after the floorplan and before the power grid. The twin's ``SCE`` pin joins ``scan_en``. A flop that has no twin stops the flow.

The chains are stitched after the first global placement. The flops are grouped by the clock port that their clock pin reaches through buffers, clock gates and the functional input of the test muxes. Each domain gets one chain, and the rest go one at a time to the domain whose chains are longest. Within a domain the flops are ordered in bands 60 um high from north to south, alternately west to east and east to west, and cut into chains of equal length. No chain starts or ends on a synchroniser's first stage, so the first and last flops of a chain that are not first stages take its two ends. The chain ports are the ``scan_in`` bits that drive nothing and the ``scan_out`` bits that synthesis tied off, which in ``cfm_top`` are bits 5 to 0, the other bits being the partitions' own chains. ``scan_en`` gets its buffer tree in the repair after stitching.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - level
     - flops
     - chains
   * - ``cfm_quad``
     - 3,984
     - six on ``clk_core``, 664 flops each
   * - ``cfm_top``
     - 4,607
     - one on ``clk_cfg`` (121), four on ``clk_core`` (987 to 989), one on ``clk_up`` (532)

Spare cells
-----------

Both levels carry spare cells for metal-only fixes after the base layers are frozen. They are placed in clusters by ``flow/spares.tcl`` from each level's plan, ``flow/cfm_quad_spares.tsv`` and ``flow/cfm_top_spares.tsv``, after the scan swap and before the power grid, so that global placement and every later stage work around them. Each cluster is a block three rows high at one point of its region's grid, placed FIRM on the row and site grid. The non-flop spares and the tie nets are marked dont-touch, so that no repair resizes or buffers them. The flops are left free, because a dont-touch flop stops the tree builder.

Mix
~~~

Every cluster holds the same 16 spares. The mix follows the cells that the routed netlists use most and the gates that a late fix most often needs, which are a register, a gate to qualify or combine an enable, a select, an inversion and a buffer to drive a longer wire.

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 58

   * - kind
     - cell
     - count
     - reason
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 2
     - the flop that every register of the design uses after the scan swap (3,984 in the partition, 4,607 at the top), with reset
   * - ``nand2``, ``nor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - the commonest two-input gates (840 and 233 in the partition, 1,332 and 951 at the top)
   * - ``aoi21``, ``oai21``, ``aoi22``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_a22oi_1``
     - 1 each
     - the complex gates of the merge and counter logic (``a22oi`` 3,611 and ``o21ai`` 2,788 in the partition)
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
     - a select, which synthesis mostly writes as AOI22 here
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - 1
     - a compare or a parity bit
   * - ``inv``, ``invx4``
     - ``sg13g2_inv_1``, ``sg13g2_inv_4``
     - 2, 1
     - the commonest cell of the partition (4,736), in two strengths
   * - ``buf``, ``bufx4``
     - ``sg13g2_buf_1``, ``sg13g2_buf_4``
     - 1 each
     - the commonest cell of the top (8,842), a small one for a delay and a larger one for a long wire

A cluster also holds five ``sg13g2_tielo`` and one ``sg13g2_tiehi``, so that no tie holds more than eight inputs, the cells' fanout limit. With the ties, a cluster is 22 cells and 304.8 um2.

Amount
~~~~~~

The spares take about 2% of each level's standard-cell area. That is what the partition's rows can spare without moving the outline, whose height follows from the 53% starting utilisation (the placed utilisation rises from 55.7% to 57.0%). It gives 464 spare gates and 58 spare flops in the partition and 608 gates and 76 flops at the top, and every region at least one cluster of each kind.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - ``cfm_quad``
     - ``cfm_top``
   * - clusters
     - 29
     - 38
   * - spare cells, ties included
     - 638
     - 836
   * - spare area (ties)
     - 8,839.8 um2 (1,262.8)
     - 11,583.1 um2 (1,654.7)
   * - share of the routed standard-cell area
     - 2.06%
     - 1.99%

Regions
~~~~~~~

Each region is a rectangle of rows that the level's own logic uses, with a regular grid of cluster centres, centre = x0 + (i + 0.5)(x1 - x0) / columns and likewise in y. No region reaches into a channel, a macro halo or the rows under the partition's north pins, where the port buffers and the drain's port registers stand. A cluster under the first north pin kept ``rst_core_n``'s port buffer from its pin and left an antenna violation that the router could not repair, so the north channel is split round the pins with 20 um to spare.

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 12 26

   * - level
     - region
     - rectangle (um)
     - grid
     - logic
   * - ``cfm_quad``
     - ``dev``
     - 10.08, 11.34 to 964.32, 390.68
     - 5 x 3
     - device channels
   * - ``cfm_quad``
     - ``xbar``
     - 804.56, 390.68 to 964.32, 1,387.26
     - 1 x 5
     - crossbar strip: allocator, merge, drain
   * - ``cfm_quad``
     - ``chana``, ``chanb``
     - 10.08 to 804.56, between the bank halos
     - 3 x 1 each
     - logic channels: write muxes and read registers
   * - ``cfm_quad``
     - ``northw``, ``northe``
     - 10.08 to 373.00 and 601.00 to 804.56, 1,354.24 to 1,387.26
     - 2 x 1, 1 x 1
     - north channel
   * - ``cfm_top``
     - ``south``
     - 10.08, 11.34 to 4,022.88, 93.28
     - 16 x 1
     - port registers and buffers, trunk branches
   * - ``cfm_top``
     - ``north``
     - 10.08, 1,498.10 to 2,626.84, 1,825.74
     - 6 x 3
     - register block, counters, drain arbiter, clock roots
   * - ``cfm_top``
     - ``fifo``
     - 2,636.84, 1,566.14 to 4,022.88, 1,597.72
     - 4 x 1
     - below the FIFO RAMs: upload FIFO and drain arbiter
   * - ``cfm_top``
     - ``strip``
     - 3,987.56, 98.28 to 4,022.88, 1,561.14
     - 1 x 6
     - upload path

.. image:: images/cfm_quad_spares.png
   :width: 360
   :alt: the partition's spare clusters among its registers

.. image:: images/cfm_top_spares.png
   :width: 640
   :alt: the top's spare clusters in its bands and strip

The pictures show each level's outline, its macros (blue), its registers (outlined) and its spare cells (red), drawn from the routed DEF of run R27 by ``scripts/spare_picture.py``, which ``make spare-report`` runs into ``build/checks/spares``. In the partition, the drain's port registers in the north channel stand in the gap that the north pins leave between the clusters.

The rectangles are those of release 2.0, whose partition is 68.04 um shorter and whose north band is 332.64 um high (Outline). The north region has three rows of clusters, because two rows over the taller band left a drain arbiter register 300.6 um from the nearest ``aoi21`` (R25), so the top holds 44 clusters, 2.20% of its cell area in R27 (2.33% in R26). The plan also gives the largest distance from any register to the nearest spare of each kind, Manhattan between cell centres: 240 um in the partition and 300 um at the top. In the partition the bound is set by the drain's port registers under the north pins, up to 230 um from a cluster. At the top the south band's grid pitch of 251 um and the north band's of 437 x 130 um set it.

Connections
~~~~~~~~~~~

Every spare input but a flop's clock is tied through a tie cell of its own cluster, and every output is left open. Each spare flop has ``D``, ``SCD`` and ``SCE`` tied low and ``RESET_B`` tied high, so it never resets and only ever loads 0. Spare flops are left out of the scan chains and out of the floorplan check's count of scan flops. Names are ``spare_<cluster>_<kind>_<n>``, with ``<cluster>`` the region and a two-digit index (``spare_dev07_nand2_1``), and the ties and their nets are ``spare_<cluster>_tielo_<n>``, ``spare_<cluster>_low_<n>`` and the like, so an ECO script finds each by name.

Each spare flop's ``CLK`` is connected at the floorplan to the ungated ``clk_core`` net: the partition's ``clk_core`` port, and at the top the output of the root mux ``u_clock_root.u_mux_core``, whose loads the trunk script later moves onto the top's own tree. The tree builder then treats the spare flops as sinks like any other register, and every cluster gets a leaf with no clock gate above it. A leaf behind a gate stops whenever the gate's enable is low, so a flop there would lose a set or a clear, and gating the counters leaves few ungated leaves in the top's north band. A fix takes the flop with its clock already in place, and changes no wire of the tree.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - spare flop clocks, run R24
     - ``cfm_quad``
     - ``cfm_top``
   * - spare flops, and the leaves that clock them
     - 58 on 32 leaves
     - 76 on 48 leaves
   * - leaves with spare flops only
     - 23
     - 15
   * - clusters whose two flops share one leaf
     - 26 of 29
     - 28 of 38
   * - late arrival at slow, against the mean of the level's ``clk_core`` registers
     - 4.298 to 4.381 ns, -0.062 to +0.021 ns from 4.360 ns
     - 3.644 to 4.042 ns, -0.254 to +0.143 ns from 3.899 ns
   * - the same at fast
     - 3.341 to 3.378 ns, -0.048 to -0.011 ns from 3.389 ns
     - 1.517 to 1.707 ns, -0.141 to +0.049 ns from 1.658 ns

The partition's arrivals include its assumed source latency. ``make spare-report`` gives each spare flop's leaf, gate and arrival at slow and fast from ``scripts/spare_clocks.tcl``, and fails if a flop's clock is unconnected, on a tie or behind a gate (checks chapter, Spare clocks). The same script still gives, for each cluster and clock, the nearest leaf with room and the nearest with room and no gate, which a fix that needs ``clk_cfg`` or ``clk_up`` takes by moving the flop's clock pin.

The clock costs power. Sign-off's power on the ``workload`` run was 34.47 mW in each partition and 44.29 mW in the top's own cells on the last layout of R24, against 33.90 and 44.31 mW on a layout of the same RTL with the spare flops on their ties, so the 308 spare flops of the slice and their leaves cost about 2.2 mW, nearly all of it in the partitions. Each figure comes from one layout, and carries that layout's own variation.

Placement
---------

Global placement is timing-driven, at a target density of 0.66 in the partition and 0.60 at the top, with the constraints of ``constraints/<level>/flow.sdc``. At the top, ``flow/pin_registers.tcl`` then places every register that samples a FIFO RAM output or drives a RAM input under its pin, with the buffers between them, and holds them there through setup repair. The read register and the write register of the FIFO thus stand beside the RAM pins, and the long wires to the upload port and from the merge buffers start or end at a register (run R09). After the stitch, the design is repaired for slew, capacitance and fanout and legalised. Setup is then repaired on the legal placement and the design legalised again. The first legalisation moves a few cells by more than 200 um (at most 211.5 um in the partition and 706.4 um at the top), and a setup repair run before it was lost there.

Timing is reported at the slow corner with the 5% derate and the uncertainty of the constraints, on wires estimated from the placement and ideal clocks. At the top, each partition is its timing view written from the routed partition, which leaves out the trunk, so the top's figures are estimates.

Checks
------

``scripts/check_floorplan.tcl`` reads a placed DEF and the level's settings and fails with one line for each rule that is missed. ``make check-floorplan`` runs it on both levels, and then on a copy of the partition's DEF with ``u_bank0`` turned to R180, which must fail on the orientation rule alone.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - rule
     - limit
   * - utilisation
     - partition set to start at 53%, and placed at 53% to 70% of the rows, top at most 70%
   * - halos
     - no cell within 10 um of a bank or 5 um of a top-level macro
   * - macro orientation
     - R0 or MX
   * - channels
     - partitions at most 25 um apart, no cell in a channel
   * - die
     - 2.0:1 to 2.4:1 with the long side south
   * - pin sides
     - capture, hold, expected stream and upload (at the top) or ``clk_core`` (in the partition) on the south edge, all other ports on the north edge
   * - south pin order
     - devices west to east, each its capture bits in bit order and then its hold flag, the expected stream as one group between the two halves, the upload as one group at the east end
   * - clocks
     - ``clk_core`` within 5 um of the edge's centre, the top's other clocks within 30 um
   * - expected stream at the top
     - at most 160 um, centred within 10 um of the middle channel
   * - scan chains
     - every flop a scan flop and on a chain, one clock domain per chain, at most 1,000 flops, no chain starting or ending on a synchroniser's first stage, six chains per level, ``scan_en`` reaching every scan enable through buffers
   * - layers
     - signal layers within Metal1 to TopMetal1 and ending at TopMetal1, signal pins within them, supply pins on TopMetal1 (partition) or TopMetal2 (top)
   * - RAM delay select
     - every ``*_DLY`` pin driven by a tie-high cell

The placement stage itself writes ``build/<level>/reports/<level>_place_checks.rpt`` with the number of unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supply pins, which must all be zero.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - after detailed placement
     - ``cfm_quad``
     - ``cfm_top``
   * - die (um)
     - 974.40 x 1,462.86
     - 4,032.96 x 1,837.08
   * - cells of the netlist
     - 17,386
     - 19,115
   * - standard cells placed, of which buffers, and spares with their ties
     - 21,227, 2,635, 638
     - 26,504, 6,916, 836
   * - standard-cell area (um2)
     - 401,314
     - 506,437
   * - starting utilisation
     - 53.0%
     -
   * - worst slack on ``clk_core`` (ns)
     - +0.560
     - +0.484 (estimate)
   * - total negative slack (ns)
     - 0
     - 0 (estimate)
   * - unconstrained endpoints
     - 0
     - 2
   * - picture after routing
     - ``build/cfm_quad/reports/cfm_quad_route.png``
     - ``build/cfm_top/reports/cfm_top_route.png``

Placed cells and areas are counted in the placed DEF of the release run R15, spares and their ties included. The target for placed timing is a worst slack of no less than -0.42 ns on ``clk_core``, and both levels meet it. In the partition the worst paths are the banks' reads into their read registers, which the SRAM's clock-to-output sets. The top's placement check counts 2 unconstrained endpoints against the required zero. They are the ``D`` pins of ``u_rst_core.level1`` and ``u_rst_cfg.level1``, the first stages of the fully synchronous reset copies, which sample the reset pins. Those pins carry no input delay and are bound only by ``set_max_delay -ignore_clock_latency`` (constraints chapter, Exceptions), which the timer's setup check does not count as a constraint. Sign-off's ``constrained`` check counts the bound and passes on the routed top. The placement gate is applied to the partition only.

After routing and the ECO stage the partition holds 23,636 cells of 431,395 um2 and the top 33,767 cells of 576,836 um2 (R15, sign-off's count), of which 8,840 and 11,583 um2 are spares. The rows are then 61.8% and 50.3% full, and 60.5% and 49.3% without the spares.
