Own checks
==========

Sign-off judges each level of Kanpur-CFM on its own and leaves some of the specification's targets unmeasured. It does not shift the scan chains, it times ``cfm_top`` through the partition's timing view rather than flat, and it does not compare the partition's budgets with what the top delivers. The checks below cover these gaps. Each one runs from ``make`` in the project's root, writes under ``build/checks`` and exits non-zero on a miss. A check whose input is missing, whose report cannot be read or whose tool fails also exits non-zero and names the cause, so no check passes by skipping.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - target
     - scripts
     - pass rule
   * - ``scan-sim``
     - ``scan_chains.py``, the simulator
     - every chain of both levels is traced, and the pattern shifted in appears at its ``scan_out`` after exactly the chain's length
   * - ``four-state``
     - ``four_state_tb.sv``, the simulator
     - no control output is X or Z after its reset has acted
   * - ``drain-lockstep``
     - ``drain_lockstep_tb.sv``, the simulator
     - every port of the partition equals release 2.1's, with the present wait rule substituted in its drain, in every cycle of each seed, and each seed has a drain priority read
   * - ``load-bench``
     - ``cfm_load_tb.sv``, the simulator
     - in each of the six cases every record and counter matches the bench's own count, no hold flag rises while three devices of each partition fail on every word, a ``clk_core`` register written during ``rst_core_n`` reads back after the release, and each partition's drain reads its local devices in the order 0, 1, 2, 3, 0 from the device read last, by plain and by priority reads
   * - ``load-fault``
     - ``cfm_load_tb.sv``, the simulator
     - the load bench's ``drain_order`` case fails on a copy of the drain whose round robin steps down, for the order of its plain reads and of its priority reads
   * - ``trunk-report``
     - ``clock_arrivals.tcl``, ``trunk_report.py``
     - every clock tree figure of the specification is met at the slow and fast corners
   * - ``flat-timing``
     - ``flat_timing.tcl``
     - no negative setup or hold slack in ``func`` or ``shift`` at either corner
   * - ``budget-check``
     - ``partition_pins.tcl``, ``clock_arrivals.tcl``, ``budget_check.py``
     - every partition port's budget is at least what the top delivers, and the partition's clock latency lies within 0.1 ns of the latency that the top delivers
   * - ``targets``
     - ``outline_targets.tcl``, ``check_floorplan.tcl``, ``targets.py``
     - each outline, channel, pin order and gating target is met
   * - ``spare-report``
     - ``spare_report.py``, ``spare_clocks.tcl``
     - every region holds every kind of spare, every register is within the plan's bound of a spare of each kind, every spare is tied off as planned, apart from those that a patch names as used, and every spare flop is clocked from a leaf with no clock gate above it
   * - ``handoff-check``
     - ``handoff_check.py``, ``handoff_read.tcl``
     - each level's hand-off set reads alone and times as sign-off did, and the slice's own views read and time as one cell (Hand-off views)
   * - ``gds_layers.py``
     - ``gds_layers.py``
     - a metal-only change differs from the released GDS only on metal and via layers, and every layer that differs is listed
   * - ``checks-selftest``
     - all of the above, and the checks that ``make handoff`` makes on the abstracts and the plain SDC files
     - each check fails on its bad input in ``tests/cases`` for the expected reason

``own-checks`` runs ``scan-sim``, ``four-state``, ``reset-crossing``, ``trunk-report``, ``flat-timing``, ``budget-check``, ``targets`` and ``spare-report``, and ``make handoff`` the hand-off check. ``make signoff`` runs ``own-checks`` after both levels' sign-off. ``drain-lockstep``, ``load-bench`` and ``load-fault`` run on their own, the last two as steps of ``make ci``. ``gds_layers.py`` is run by hand on a metal-only change against its release. The timing scripts take OpenROAD commands and share ``timing_session.tcl``, which loads a level for one corner. The router's command from ``tools/tools.mk`` runs them.

Inputs
------

Each check takes the latest database of a level, in the order ``7_eco``, ``6_final``, ``5_route``, ``4_cts``, ``3_place``, or for a revision of the top the stage that ``TOP_FINAL_STAGE`` names, with the sign-off run of that revision (``SIGNOFF_RUN_cfm_top``). Its netlist is written afresh into ``build/checks/netlists`` for every run. Parasitics of a routed level are sign-off's extraction of the corner where it is newer than the level's final database, and the flow's own SPEF otherwise. Every loaded net must then carry parasitics, so a stale SPEF fails the session.

The top is timed in one of two sessions. The flat session links both levels' routed netlists (``link_design -hier``) and reads the partition's SPEF into each copy with ``read_spef -path``. It is used once both levels are routed and extracted. Before that, the abstract session times the top's latest database with the partition's Liberty view of the corner, and a separate session on the partition's database supplies the arrivals inside it, measured from its ``clk_core`` pin. The trunk report prints which session was used.

Scan shift
----------

``scan_chains.py`` follows each ``scan_in`` port through buffers and inverters from one ``SCD`` pin to the next until it reaches a ``scan_out`` port. A chain that forks, stops, loops or ends on a shared ``scan_out`` fails. At the top, a chain that enters a partition copy continues with the length and polarity found in the partition's own netlist, so all 30 chains of ``cfm_top`` run through both netlists. The script then writes a testbench that holds ``test_mode``, ``scan_en`` and the resets at 1 and clocks ``scan_clk`` (``clk_core`` in the partition) at 40 ns.

Every chain is shifted at once for its longest length plus 100 cycles, from an unknown start. The first 100 bits of each pattern are checked at ``scan_out``, starting exactly one chain length after they entered. These bits are 16 alternating bits, a single one behind gaps of 1 to 8 zeros, and the output of a 16-bit LFSR seeded per chain, so a chain that is one flop longer or shorter fails. The gate-level run uses the kit's cell and SRAM models without timing.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops per chain
   * - ``cfm_quad`` (``7_eco``)
     - 6
     - 664
   * - ``cfm_top`` own (``7_eco``)
     - 6
     - 121 (``clk_cfg``), 989, 989, 989, 987, 532 (``clk_up``)
   * - ``cfm_top`` through the copies
     - 24
     - 664

Both levels pass, with 600 and 3,000 bits checked.

The run has no delays, so it cannot find a hold fault in the chains. That is left to the ``shift`` mode of sign-off and of the flat timing.

Four-state reset
----------------

``four_state_tb.sv`` holds four copies of ``cfm_top`` from an all-X start. Three copies receive one reset each and the fourth receives all three together, 5 ``clk_core`` cycles after the start. Every test input other than the clocks is held at a known value, with ``test_mode`` and ``scan_en`` at 0. It runs once on the RTL and once on the routed netlists of both levels with the kit's cell models (``+netlist``). In the netlist ``scan_out`` is the last flop of a chain, which may hold data with no reset in ``func``, so that run does not check ``scan_out``.

.. list-table::
   :header-rows: 1

   * - reset
     - outputs checked
     - checked from
     - checked until
   * - ``rst_core_n`` alone
     - ``dev_hold``
     - 6 ``clk_cfg`` cycles after assertion
     - release
   * - ``rst_cfg_n`` alone
     - ``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid``, ``axil_rvalid``
     - as above
     - release
   * - ``rst_up_n`` alone
     - ``up_valid``
     - as above
     - release
   * - all three
     - all of the above and ``scan_out``
     - as above
     - 200 ``clk_core`` cycles after release

A reset applied alone leaves the other domains unknown, and the specification lets its outputs follow them after release, so those copies are checked only while the reset is held. Each output is sampled at every falling edge of ``clk_core``. The design's own assertions are turned off with ``$assertoff``, because they fire on the unknown state before the first reset. The run passes 1,960 checks in under a second. The netlist is not run in four states.

Clock trunk
-----------

``clock_arrivals.tcl`` reports the rising-edge arrival of ``clk_core`` (early and late) at every register and SRAM clock pin, at each copy's ``clk_core`` pin and at the clock pin of the region gate that drives it. The region gate is found by walking back from a register of the copy, through buffers and the partition's own gates, to the first ``sg13g2_slgcp_1`` outside the copy. In the flat session the copy's pin is hierarchical, so the latest arrival at the loads inside the copy on the gate's net stands in for it. ``trunk_report.py`` prints one table for each corner and judges these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - rule
     - target
   * - partition pin spread
     - largest minus smallest midpoint arrival at the four ``clk_core`` pins
     - at most 0.2 ns
   * - insertion
     - latest late arrival at any register or SRAM clock pin of both levels
     - at most 5.1 ns
   * - skew
     - largest minus smallest midpoint arrival over every ``clk_core`` register of both levels
     - at most 0.6 ns
   * - gated share
     - ``clk_core`` flops with at least one clock gate between them and the port, counted from both netlists
     - at least 85%

The midpoint is halfway between the early and late arrival, as in the SDC's ``at_mean_arrival`` reference. Region skew is printed for each copy and is not judged apart from the skew over both levels. A flop counts as gated when any gate lies on its clock path, so every partition flop counts through its region gate. The report also prints how many partition flops sit behind a channel or bank gate.

Flat timing
-----------

``flat_timing.tcl`` reads the sign-off SDC of the top (``constraints/cfm_top/func.sdc`` or ``shift.sdc``) in the flat session, with the tree marked as built so that port budgets count from the mean register arrival. It prints setup and hold WNS and TNS for each mode and corner and reports the three worst paths of each group when slack is negative. It also writes ``build/checks/flat/<mode>_<corner>_paths.tsv`` with the ten worst setup and hold paths of each clock group: start, end, slack, the clock's late (setup) or early (hold) arrival at the launching register and its arrival at the capturing pin. A port has no launching register, and its column is empty. A run that writes no such report fails. It needs the routed netlists of both levels and parasitics for both corners.

Budgets
-------

The partition's budgets are read from ``constraints/cfm_quad/func.sdc`` for each corner by running the file with its commands recorded instead of applied, and ``SIGNOFF_ROLE`` set to the corner. The top's side is measured at each copy's pins. In the abstract session these are the pins of the partition view. In the flat session the pins are hierarchical, so the leaf pins on each port's net inside the copy stand in for them, which charges the wire inside the copy to the top.

* For an input, the delivered delay is the latest data arrival at the pin less the reference.
* For an output, it is the clock period plus the reference less the earliest required time at the pin.
* The reference is the midpoint arrival at the copy's ``clk_core`` pin plus the mean arrival at the partition's registers measured from that pin, which is the mean register arrival that the partition's SDC counts from.

A port passes when its budget is at least the delivered delay. A port without a budget (``scan_en``, which both levels hold by case analysis in ``func``) is skipped, and a budgeted port that the top leaves untimed fails. Ports are grouped as in the budget derivation (constraints chapter, Budgets of the partition). The report is one table over both corners, with a row for the latency and for each group: corner, group, assumed, delivered, distance and worst pin. A group's distance is its budget less the delivered delay at its worst pin over the four copies, and the group fails when that is negative. A group with no pin at some copy fails. ``build/checks/budget/pins.tsv`` holds every pin's row.

The partition's assumed source latency is held to the latency that the top delivers by the definition of the constraints chapter (Clock latency), the mean over the copies of the middle of early and late arrival at each ``clk_core`` pin. ``clock_arrivals.tcl`` measures the pins in the same session as the ports (``build/checks/budget/trunk_<corner>.tsv``). The latency passes when it lies within 0.1 ns of that figure, above or below, at slow and at fast, and its worst pin is the copy furthest from it. A corner without that table fails.

Targets
-------

``outline_targets.tcl`` measures the partition's starting utilisation on its floorplan database, as standard-cell area over the core less the SRAMs and their 10 um halos. On the top's latest database it measures the die's aspect ratio, whether the wide side is south and carries every ``dev_`` pin, and the width of each channel between the copies and the cells inside it. The south pin order of both levels comes from ``scripts/check_floorplan.tcl``, which the target runs on each level's DEF, and the gated share from the trunk report, so ``trunk-report`` must run first.

.. list-table::
   :header-rows: 1

   * - target
     - rule
   * - starting utilisation
     - 0.53 within 0.005
   * - outline
     - aspect 2.2 within 0.1, long side south
   * - channels
     - at most 25 um, with no cell in them
   * - south pin order
     - the floorplan check's pin order line is ``ok`` at both levels
   * - gated share
     - as in the trunk report

Spare cells
-----------

``spare_report.py`` reads a level's final DEF and its spare plan (``flow/cfm_quad_spares.tsv``, ``flow/cfm_top_spares.tsv``) and writes ``build/checks/spares/<level>.txt`` with a table of the same figures in ``<level>.tsv``. A spare is an instance named ``spare_<cluster>_<kind>_<n>``, and its region is the plan's rectangle that holds its whole outline, whatever its cluster name says. The registers are every flop and latch of the level that is not a spare (masters ``sg13g2_*df*``, ``sg13g2_dlh*`` and ``sg13g2_dll*``). The delay cells ``sg13g2_dlygate*`` are not registers. At the top these are the top's own registers, because each copy of the partition carries its own spares. Distances are Manhattan, between cell centres.

.. list-table::
   :header-rows: 1

   * - item
     - pass rule
   * - names
     - every ``spare_`` instance is named for a region, cluster and kind of the plan, has its kind's master (``sg13g2_tielo`` and ``sg13g2_tiehi`` for the ties) and is placed
   * - placement
     - every spare lies wholly inside a region
   * - region
     - every kind of the plan is present in the region
   * - registers
     - the level has registers, and all are placed
   * - distance
     - for each kind, the largest distance from any register to its nearest spare of that kind is within the plan's bound
   * - inputs tied
     - every spare input is on a net driven by exactly one tie cell of the same cluster
   * - outputs open
     - every spare output is unconnected or alone on its net
   * - flop ties
     - ``D``, ``SCD`` and ``SCE`` of a spare flop are on a tie-low, ``RESET_B`` on a tie-high
   * - flop clocks
     - ``CLK`` of every spare flop is on a net that a cell or a port drives and no tie
   * - flop arrivals (with ``--clocks``)
     - every spare flop of the DEF has a row in each corner's table of ``spare_clocks.tcl``, with a clock arrival and no gate above it, and every row is a spare flop of the DEF
   * - scan
     - no ``SCD``, ``SCE`` or ``Q`` of a spare flop is on a net with a scan port or with the ``SCD`` or ``SCE`` pin of another register
   * - tie nets
     - each tie net has at most 8 inputs, all of spares of its own cluster
   * - patches (with ``--patch``)
     - every spare that a ``gate`` line names is in use and of the line's kind, and no spare is named twice

The clock pin of a spare flop (``--clock-pin``, ``CLK`` by default) is judged by ``flop clocks`` alone and never makes the flop count as used. With ``--clocks CORNER TABLE`` for each corner, the report lists every spare flop with its leaf, gate and late arrival, and its offset from the mean arrival at the level's own ``clk_core`` registers, with the range of offsets at each corner.

A metal-only change uses spares, which would then fail ``inputs tied`` and ``outputs open``. Each ``--patch FILE`` (the option can be repeated) reads a patch in the format of ``flow/spare_eco.tcl``, whose lines ``gate NAME KIND SPARE`` name the spares that the change may use. A spare is in use when one of its inputs other than a flop's clock is on a net that no tie cell drives, or when one of its outputs drives a pin. A used spare that a patch names for its own kind is accepted whole and left out of ``inputs tied``, ``outputs open``, ``flop ties`` and ``scan``, because its pins are now the patch's. A used spare that no patch names fails as before. The ``patches`` item fails on a gate line without a spare, since the report can only accept named spares, and on a named spare that is missing from the DEF, of another kind, named twice or still unused.

The report lists the named spares with their kind, cluster, gate and patch line, and gives the free spares of each kind per region beside the found ones. The found counts, the ``region`` items and the distances still count every spare, used or free, as they did before any change was made. The table gains ``free`` and ``used`` rows.

The spare share is reported and not judged. It is the area of the spares and their ties over the level's standard-cell area, both from the cell LEF sizes, without fill and decap. SRAMs and the partition's copies are left out and listed. The report also fails when the DEF, plan or LEF is missing, when the DEF lacks its units, ``COMPONENTS`` or ``NETS``, when a line of those sections cannot be read, and when the number of components or nets read differs from the count at the head of the section.

GDS layers
----------

``gds_layers.py`` holds two GDS files of one design against each other, layer by layer and cell by cell, with KLayout's layout comparison. It is used to show that a rebuild gives the released layout, and to list the masks that a metal-only change makes again. Cells are paired by name below the top cell (``--top``, by default the only top cell of the first file), and nothing is flattened. Shapes are compared by geometry. The net and instance names that the DEF reader stores as GDS properties are compared in a second pass and reported on their own line, since no mask carries them.

Each layer is named from ``--map``, which is the kit's ``sg13g2.lyp`` by default. The platform's ``sg13g2.map``, which the GDS step reads, is also accepted, but it names the metal and via layers only, so the cells' base layers fail on it. A layer is classed by its name before the purpose.

.. list-table::
   :header-rows: 1

   * - class
     - layers
   * - metal
     - ``Metal1`` to ``Metal5``, ``TopMetal1`` and ``TopMetal2``, every datatype
   * - via
     - ``Via1`` to ``Via4``, ``TopVia1`` and ``TopVia2``
   * - base
     - every other layer, such as ``Activ``, ``GatPoly``, ``Cont``, the implants and wells, ``prBoundary`` and ``TEXT``

The table gives every layer that holds shapes in either file, with its shapes in each file as placed in the chip and the shapes added and removed. A change inside a cell counts once for every placement of that cell, and an instance that is added or removed counts every shape that it places. The routed vias are instances of via cells, so a new via shows as an added instance and as shapes on its two metals and its cut. An instance whose name is found in both files at different places is reported as moved. Cells other than the top whose own shapes differ are listed with their placement count. ``--tsv`` writes the same figures.

.. list-table::
   :header-rows: 1

   * - option
     - fails when
   * - ``--expect-none``
     - any layer, cell, instance or name differs
   * - ``--expect-only LAYER...``
     - a layer outside the list differs, or a cell or instance is added, removed or moved that draws on a layer outside the list. A list item is a layer name of the map (``Metal2.drawing``) or the name before the purpose (``Metal2``).
   * - every run
     - a file is missing or unreadable, the top cell is missing from either file, a layer with shapes has no name in the map, or ``--expect-only`` names a layer that the map does not have

The comparison reads what the GDS holds and nothing else. It cannot tell whether a changed wire connects what the patch meant, which is left to LVS and the equivalence check, and a difference in the file's header, such as its dates, is not seen. Both files are loaded whole, which took 7 to 8 s and 360 MB for the top.

Spare clocks
~~~~~~~~~~~~

``spare_clocks.tcl`` reads a level's final database and parasitics with the Liberty of one corner and ``constraints/<level>/func.sdc``. ``make spare-report`` runs it on both levels at slow and at fast and writes ``<level>_clocks_<corner>.tsv`` and ``<level>_flops_<corner>.tsv`` beside the spare tables, before ``spare_report.py`` reads the second. A leaf is a tree buffer (``clkbuf*``) that drives at least one ``CLK`` pin, and it has room while its net has fewer than eight pins besides its own. The gate of a leaf is the first clock gate (``sg13g2_lgcp_1`` or ``sg13g2_slgcp_1``) on the way from the leaf's input up to the clock port, or ``-`` where there is none. At a root mux the walk follows the input that carries the clock, which the SDC's case analysis makes the functional one. In the partition the walk ends at its own ``clk_core`` pin, so the region gate that drives each copy at the top is not shown there.

For each cluster and clock, the clocks table gives the nearest leaf with room and the nearest leaf with room and no gate. The spare flops are clocked from the ungated ``clk_core`` tree at build, so the table serves a fix whose flop needs another clock.

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``cluster``, ``clock``
     - the cluster of each ``spare_<cluster>_flop_0`` and a clock with leaves in the level
   * - ``leaf``, ``distance_um``, ``fanout``, ``arrival_ns``, ``gate``
     - the nearest leaf with room, its Manhattan distance from the flop (origin to origin), the pins on its net besides its own, the late arrival of the rising edge at its output, and its gate
   * - ``ungated_leaf``, ``ungated_distance_um``, ``ungated_fanout``, ``ungated_arrival_ns``
     - the same figures for the nearest leaf with room and no gate

The flops table has one row for every spare flop. A flop is ``used`` once its ``D`` is on a net that no tie drives or its ``Q`` drives a pin, and ``free`` otherwise. The header line gives the corner, the clock and the mean late arrival at the level's own ``clk_core`` registers, spares and macros aside.

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``spare``, ``state``
     - the flop, and whether it is used or free
   * - ``net``, ``leaf``, ``gate``, ``clock``
     - the net on its ``CLK``, the cell that drives that net, the leaf's gate and the clock
   * - ``arrival_ns``, ``mean_ns``, ``offset_ns``
     - the late arrival of the rising edge at ``CLK``, the registers' mean and the difference
   * - ``registers``
     - for a used flop, the flops that start the timed paths into ``D`` or end those out of ``Q``, without ports, macros and the spare flop itself
   * - ``earliest_ns``, ``latest_ns``
     - the earliest and latest clock arrival among these flops
   * - ``skew_ns``
     - the largest difference between the spare flop's arrival and theirs

The script fails when the ``CLK`` of any spare flop is unconnected, on a net without a driver or on a tie, when its leaf sits behind a gate, when the tree above the leaf does not reach a port, or when no clock reaches the flop. It also fails when a leaf of the level does not reach a port, and when the level has no leaf or no spare cluster. Each run prints, for every clock, the number of leaves and of register clock pins on them, and how many of each sit behind a gate.

Results
-------

In the release run R15 every check ran on the routed levels (``7_eco``) with sign-off's parasitics, in the flat session, and passed. An earlier run on the partially routed top, with the budgets before their derivation from the routed top, is in R07.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - ``scan-sim``
     - pass
     - 6 and 30 chains, 600 and 3,000 bits
   * - ``four-state``
     - pass
     - 1,960 checks on the RTL, 1,736 on the routed netlists
   * - ``reset-crossing``
     - pass
     - 67 and 1,622 startpoints, all tied inactive in the other domain's reset
   * - ``trunk-report``
     - pass
     - pin spread 0.035 and 0.019 ns, insertion 4.151 and 1.781 ns, skew 0.366 and 0.180 ns (slow, fast), 88.8% of ``clk_core`` flops gated
   * - ``flat-timing``
     - pass
     - ``func`` setup +0.241 ns at slow, hold +0.043 ns at fast; ``shift`` hold +0.324 and +0.066 ns
   * - ``budget-check``
     - pass
     - no pin over budget at either corner, the closest ``dev_cap[33]`` of ``u_quad3`` 0.172 ns under its budget at fast
   * - ``targets``
     - pass
     - 0 of 9 missed: utilisation 53.0% with the spares aside (54.2% with them), 2.20:1, channels 24.96 um with no cells
   * - ``spare-report``
     - pass
     - 638 and 836 spare cells with their ties in 29 and 38 clusters, every kind in every region, worst distance from a register to its nearest spare 228.9 um (``buf``, bound 240 um) and 281.9 um (``invx4``, bound 300 um), share 2.05% and 2.01%
   * - ``handoff-check``
     - pass
     - 30 sessions, every sign-off figure met within 0.0005 ns by the open timer

Hand-off views
--------------

``make handoff`` checks what it hands over at three points. ``abstract_lef.py`` turns the router's abstract of each level into the one that is used and handed over. It cuts each routing layer's blockage back round every pin on that layer by the layer's spacing and out to the die edge, blocks the cut layers between blocked metals and adds ``SYMMETRY X Y``. It fails on any pin whose name or direction differs from the routed netlist, on a use other than signal for a pin that is not a named clock or supply, on a blockage closer than the layer's spacing to a pin shape, on a pin without a clear way in, and on a LEF line that it cannot read. The partition's abstract is made so by its view rule, since the top's layout reads it, and the hand-off checks that file again unchanged. For the slice it also fails on a signal pin off the die's edge, a signal pin without antenna figures (the inputs that reach no cell are named and must have none of their own), supply pins that differ from the routed TopMetal2 stripes, any other shape on TopMetal2 and a layer without its blockage. ``plain_sdc.py`` fails on a command outside SDC, a variable, a nested query other than an object query, a path or an environment variable in a written SDC.

``handoff_check.py`` then reads ``build/handoff`` alone. Each level, mode and corner gets a fresh session that reads the technology and cell LEF and the kit's Liberty that the flow and sign-off read, the level's hand-off netlist, SDC and SPEF, and at the top the partition's hand-off abstract and Liberty, and nothing else from ``build/``. A session fails on a link error, on any warning or error while the SDC is read, on a loaded net without parasitics and on an unconstrained endpoint. Three kinds of finding are listed and not failed: an endpoint that the timer calls unconstrained but that a ``set_max_delay`` bounds (the reset synchronisers' first stages), an input port that reaches no cell, and a driver without a load, which the SPEF leaves out. Every session runs twice, in the router and in the open timer that sign-off runs. The open timer's worst setup and hold slack at slow and fast must be within 0.001 ns of sign-off's worst of setup, output and recovery (or hold, output hold and removal) for that mode and corner, and the router's are shown beside it. The router's timer takes a reference pin's early arrival for an output delay, and was 0.068 ns from sign-off on the same files in R15.

The slice's own abstract and Liberty are linked in a wrapper of two slices with every pin brought out, in one session for each mode and corner, with that mode's view (``cfm_top_<mode>_<corner>.lib``) alone. Their pins must match the netlist's ports and each other in name and direction, the mode's clock pins must be clocks and no other pin may be one (``clk_core``, ``clk_cfg`` and ``clk_up`` in ``func``, ``scan_clk`` in ``shift``, as ``--clocks`` gives them), and the outputs without a timing group must be exactly the tied-off ones. The wrapper is timed at slow and fast against ``slice_<mode>_<corner>.sdc`` and must leave no endpoint unconstrained other than those tied-off outputs. Its slack is reported with no sign-off figure beside it.

Self-test
---------

``checks-selftest`` runs each check on a small bad input and passes only if every one fails, and fails for the stated reason.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - expected failure
   * - ``scan-sim``
     - ``scan_enable_tied.v``, two chains, one flop's ``SCE`` tied low
     - a wrong bit on ``scan_out[1]``
   * - ``four-state``
     - ``four_state_no_reset.sv``, a top whose ``up_valid`` has no reset
     - ``up_valid`` is X
   * - ``trunk-report``
     - ``trunk_pins_apart.tsv``, partition pins 0.5 ns apart
     - the pin spread fails, the other timing figures pass
   * - ``budget-check``
     - ``budget_pins_over.tsv`` and its budgets, one configuration pin 0.4 ns over, with the trunk of ``budget_trunk.tsv``
     - ``cfg_dev_enable[0]`` fails
   * - ``budget-check``, latency
     - ``budget_pins_within.tsv``, every pin within its budget, with ``budget_trunk_early.tsv``, whose pin middle is 0.75 ns under the assumed latency
     - the latency fails at slow
   * - ``budget-check``, latency on the middle
     - the same pins with ``budget_trunk_late.tsv``, whose late arrival equals the assumed latency and whose middle is 0.15 ns under it
     - the latency fails at slow
   * - ``derive-budgets``
     - ``derive_pins_no_evt.tsv``, four copies without ``evt`` pins, with the trunk of ``trunk_pins_apart.tsv``
     - no ``evt`` pin of ``u_quad0``
   * - ``derive-budgets``, session
     - ``derive_pins_view.tsv``, every group, with each copy clocked 0.1 ns after the trunk table's middle, as a pin table of the abstract session would be
     - the clock of ``u_quad0`` is not the flat session's
   * - ``flat-timing``
     - no parasitics given
     - the missing SPEF is named
   * - ``targets``
     - a report of the wrong form
     - a line not read
   * - ``spare-report``
     - ``spare_region_no_flop.def`` with its plan, two regions of one cluster each, the east one built without its flop
     - region ``east`` fails with ``flop`` missing, every other item passes
   * - ``spare-report``, flop clocks
     - ``spare_flop_unclocked.def``, with the plan of ``spare_patch_unused.tsv``, one spare flop clocked from its tie and one with ``CLK`` on no net
     - ``flop clocks`` fails on both, every other item passes
   * - ``spare-report``, flop arrivals
     - ``spare_flop_gated.def`` with ``spare_flop_gated_slow.tsv``, a slow table that puts one spare flop behind a gate
     - ``flop arrivals`` fails on that flop, every other item passes
   * - spare clocks
     - the routed top with its first spare flop moved to a leaf below slot gate (1,3) of the drain arbiter and the clock pin of the next one opened, made at run time by ``spare_flop_gated.tcl``
     - the first flop fails with the slot gate named, and the second as unconnected (two cases)
   * - ``spare-report`` with a patch
     - ``spare_patch_unused.def`` with its plan and ``spare_patch_unused.patch``, whose first gate names the nand2 that the DEF has wired in and whose second names a flop whose inputs are still on its ties
     - ``patches`` fails on the unused flop, the used nand2 is accepted and every other item passes
   * - ``gds_layers.py``
     - a copy of the routed top's GDS with one box added on ``Activ``, made by the self-test because the file is about 70 MB, held against the original with only metal and via layers allowed
     - ``Activ.drawing`` fails as a base layer
   * - abstract pins
     - the partition's abstract against ``abstract_quad_no_scan_en.v`` and ``abstract_quad_evt_busy_input.v``
     - ``scan_en`` missing from the netlist, ``evt_busy`` of the wrong direction
   * - abstract layout
     - ``abstract_small_block_pin_inside.lef``, ``abstract_small_block_signal_on_topmetal2.txt``
     - a pin off the die's edge, a routed wire on TopMetal2
   * - abstract blockages
     - ``abstract_small_block_covered.lef``, a cut abstract with ``d_in[0]`` left under the Metal2 blockage, and ``abstract_small_block_pin_inside.lef``, whose ``d_in[1]`` stands inside the die
     - ``d_in[0]`` covered on Metal2, ``d_in[1]`` without a way in
   * - ``kit-views``
     - the constraints chapter's table of kit views with a line added
     - the table is out of date
   * - plain SDC
     - ``handoff_sdc_sources.sdc``, which sources a file
     - ``source`` is no SDC command
   * - ``handoff-check``
     - ``handoff_sdc_sources.args``, the partition's slow ``func`` SDC replaced by ``handoff_sdc_sources.sdc``
     - the sourced file is refused with a warning
   * - ``handoff-check``
     - ``handoff_missing_liberty.args``, the partition's fast Liberty left out
     - the missing Liberty is named, and the top's fast sessions are not run
   * - ``handoff-check``, mode views
     - ``handoff_view_of_other_mode.args``, the slice's ``func`` view at slow read as its ``shift`` view
     - ``scan_clk`` is not a clock of it, and the functional clocks are named as no clocks of the mode
   * - slice views
     - the routed top's ``shift.sdc`` given to ``slice_views.tcl`` as the ``func`` SDC
     - its clocks are not those of ``func``, and no view is written

The three hand-off cases need a built ``build/handoff``, the spare clock, slice view and GDS cases a routed top. In R15 the self-test ran 20 cases, those above without the patch, GDS, spare-clock and ``rev2-on-rev1`` cases and one each for the budget derivation, the reset crossing (below) and the manifest, and every one failed for its stated reason. In R20's build, after ``make handoff``, it ran all 24 cases, and every one failed for its stated reason.

The timing sessions themselves, as opposed to the scripts that judge their output, are only seen to fail on missing or stale inputs.

Reset assertion across clk_cfg and clk_core
-------------------------------------------

``clk_cfg`` and ``clk_core`` come from one source, and the paths between them are timed like any other. A register that the other domain samples must therefore change only at its own clock edge. If its reset were asserted asynchronously, its output could move inside the setup window of the sampling flop, which neither the timing checks nor a zero-delay run can show. Such registers take the synchronously asserted ``rst_sync_n`` of ``cfm_reset_sync`` as data, so synthesis ties their ``RESET_B`` inactive. Only registers that no other domain samples take ``rst_async_n``.

``reset_crossing.tcl`` reads the synthesized netlist of ``cfm_top`` with the slow Liberty, the partition's slow timing view and ``constraints/cfm_top/func.sdc``. Where the view is not built, the partition is linked through its LEF as a black box and the log says so, because paths through it are then not seen. The script finds every endpoint with a timed path from ``clk_cfg`` to ``clk_core`` and back, and lists all startpoints of each endpoint. From each asynchronous pin of a startpoint register (``RESET_B``, ``SET_B``) it walks back through combinational cells to the sources below.

.. list-table::
   :header-rows: 1

   * - source of the asynchronous pin
     - verdict
   * - tie-high cell
     - pass
   * - register whose own asynchronous pins are tied high or driven only from such registers
     - pass
   * - input port
     - fail
   * - register whose own asynchronous pin is reached from a port, such as a synchroniser's ``stage2``
     - fail
   * - tie-low cell, undriven net, or cell without a timing view
     - fail

A startpoint that is a macro pin fails, because the register behind it cannot be inspected. An input port startpoint is listed and passes. The walk ignores case analysis, so ``test_mode`` counts as a port wherever it reaches a reset pin. The check also fails when either direction has no timed path, or when a search returns its limit of 100,000 paths.

``make reset-crossing`` prints the result of each direction and the log in ``build/checks/reset_crossing`` lists every startpoint with its source. On the synthesized netlist of R15, with the partition's view, the check passed in 13.1 s.

.. list-table::
   :header-rows: 1

   * - direction
     - endpoints
     - startpoints
     - startpoint registers
     - asynchronous pin
   * - ``clk_cfg`` to ``clk_core``
     - 1,637
     - 67
     - ``write_word`` (10), ``write_data`` (32), ``write_bytes`` (4), ``write_strobe``, ``dev_enable`` (16), ``hold_react`` (4)
     - ``RESET_B`` tied high on all 67
   * - ``clk_core`` to ``clk_cfg``
     - 32 (``axil_rdata``)
     - 1,622
     - fail, drop and skip counters (1,536), ``upload_count`` and ``discard_count`` (64), ``drop_sticky`` (16), ``status`` (6)
     - ``RESET_B`` tied high on all 1,622

The same counts are found with the partition as a black box, because every partition pin is timed on ``clk_core`` alone. The registers inside the partition and the netlists after synthesis are not checked.

For the self-test, ``tests/cases/reset_crossing_async.v`` holds four flops. ``u_flag`` on ``clk_cfg`` takes ``RESET_B`` from ``rst_cfg_n`` through a buffer, and ``u_word`` beside it is tied high. Both are sampled through one AND gate by ``u_seen`` on ``clk_core``, which is tied high and feeds ``u_echo`` on ``clk_cfg``. The check must fail on ``u_flag`` with the port named, and pass ``u_word`` and ``u_seen``.
