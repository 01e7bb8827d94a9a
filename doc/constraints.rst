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
   * - ``cfm_quad``
     - both, generated
     - ``constraints/cfm_quad/budgets.tcl``

The sign-off configurations ``signoff/cfm_top.toml`` and ``signoff/cfm_quad.toml`` name the mode files. The flow files are described under Synthesis and layout, and the generated budgets under Budgets of the partition.

Clocks
------

Every clock is created on its port. Each level's ``func.sdc`` sets each period once (``clk_core_period``, ``clk_cfg_period``, ``clk_up_period``) and takes every bound, port figure and partition pin figure that follows the period from it (Exceptions, Port budgets of the top). Setup uncertainty stays at the first grade's 3% in ns, so it is 3.3% of ``clk_core`` and ``clk_cfg`` at the 133 MHz grade, because jitter and the tree's margin do not shrink with the period. Hold uncertainty is 50 ps.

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
     - 7.5
     - 0.25, 0.05
   * - ``clk_cfg``
     - top
     - ``clk_cfg``
     - ``func``
     - 15.0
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

``clk_cfg`` is created at exactly two ``clk_core`` periods, because its rising edges are aligned with every other ``clk_core`` edge. At the 120 MHz grade that is 16.666 ns and not the specification's 16.667 ns. A period of 16.667 ns would slip 1 ps every two ``clk_core`` cycles, and the timer would then check the crossing paths against a 1 ps window. The specification's figure is a longest period, so the shorter one meets it. The 133 MHz grade's 15.0 ns is exact. Paths between ``clk_core`` and ``clk_cfg`` are timed as ordinary synchronous paths, with no exception.

``clk_up`` is asynchronous to both. Its crossings are bounded as described under Exceptions.

The test muxes at the clock roots (``u_clock_root.u_mux_core``, ``u_mux_cfg`` and ``u_mux_up``, each a ``sg13g2_mux2_2``) are set by case analysis on ``test_mode``, and the selected clock propagates through them. No generated clock is needed. The region gates (``u_clock_root.g_region[q].u_gate``), the top's slot and counter gates and the partition's channel, body and bank gates are ``sg13g2_slgcp_1`` cells, whose gating check comes from the cell's Liberty. The region gate's check is the one that sees the 2 ns early tap clock.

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
     - 3.75
     - 3.75
     - project
   * - every data port
     - ``scan_clk`` in ``shift``
     - 10.0
     - 10.0
     - project

The scan budget in shift is a quarter of the scan period and applies to every data port, since the functional registers shift with the chains. In ``func`` the scan ports get half a period of the clock of their chain (3.75 ns, and 7.5 ns for chain 0 on ``clk_cfg``), and chain 5 keeps the ``clk_up`` input figure. Nothing samples them in that mode, but the scan data pins keep their timing checks and the chain ends still drive ``scan_out``, so the ports need a budget to stay constrained. The scan outputs of the ``clk_up`` chain are bounded like any other ``clk_up`` to ``clk_core`` path.

Budgets of the partition
------------------------

The partition's clock latency and port budgets are what the routed top delivers at the partition's pins, plus a margin left for the top to move. They follow the top in both directions, so a figure falls when the top delivers less. ``make derive-budgets`` times both routed levels flat at the slow and fast corners in the budget check's sessions, and ``scripts/derive_budgets.py`` turns the tables that the check judges into two generated files. ``constraints/cfm_quad/budgets.tcl`` holds the latency and budgets of each role, and ``func.sdc`` and ``shift.sdc`` take every figure from it. ``signoff/cfm_quad.budgets.toml`` holds the matching port entries and is included from ``signoff/cfm_quad.toml``. Neither file is edited by hand. Both are derived again whenever the top's layout changes, and the partition is then closed against them. The committed figures are a provisional derivation from release 2.1's top under the 7.5 ns constraints, to be derived again from the layouts of release 3.0. The script's output, ``derived.txt`` beside the budget check's tables, lists each figure with what the top delivered, its worst pin, the margin kept, and the figure that it replaces with the change.

The SDC selects the role's figures from ``SIGNOFF_ROLE``, which the sign-off command sets in each session. Without it, as in synthesis and layout, the slow figures are used. The sign-off entries hold each group to the least of its three figures. All partition ports are timed on ``clk_core`` in ``func`` and on ``scan_clk`` in ``shift``.

What the top delivers
~~~~~~~~~~~~~~~~~~~~~

Each port figure starts from the worst that the top delivers over the four copies at a corner. The derivation runs only on the flat routed levels. It fails on a trunk table from the abstract session, and on a pin table whose clock at a copy differs from the trunk table's, which is how a pin table of the abstract session shows. The view's figures lay about 0.1 ns above the flat ones on release 2.0's layout (R30).

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - figure
     - table
     - delivered
   * - ``clk_core`` source latency
     - ``budget/trunk_<corner>.tsv``
     - mean over the four copies of the middle of early and late arrival at each ``clk_core`` pin (Clock latency)
   * - input budget
     - ``budget/pins_<corner>.tsv`` and ``budget/cfm_quad_<corner>.tsv``
     - latest arrival at the pin less the reference, for the worst bit of the group
   * - output budget
     - the same
     - one period plus the reference less the required time at the pin, for the worst bit
   * - shift budget
     - ``budget/pins_<corner>.tsv``
     - the top's shift budget plus the top's route from its own ports, as below

The shift mode takes the same latency, because ``scan_clk`` runs down the same trunk.

The reference of a port budget is the middle of early and late clock arrival at the copy's pin plus the mean clock arrival at the partition's registers behind that pin, which is where ``at_mean_arrival`` puts it in the partition's own timing. A delivered figure is therefore the delay that the partition's SDC must set for a path split at the pin to add up to the top's budget or to one cycle.

No check times the partition's pins in shift. There the paths that matter are those from and to the top's own ports, since the internal interfaces come from registers of the top and take far less than the top's 10 ns. ``dev_cap``, ``dev_hold``, ``scan_in`` and ``scan_out`` connect to the top's ports, and the route of each is its ``func`` figure less the top's ``func`` budget for that port. The shift input figure is 10 ns plus the larger route of ``dev_cap`` and ``scan_in``, and the output figure 10 ns plus the larger of ``dev_hold`` and ``scan_out``.

The check sessions time the slow and fast corners only. The typical figure is interpolated as fast + 0.362 × (slow − fast). The kit's typical and fast delays are 0.63 and 0.42 of the slow ones for buffers and flops, and 0.362 is (0.63 − 0.42) / (1 − 0.42).

Clock latency
~~~~~~~~~~~~~

The partition's assumed ``clk_core`` source latency at a corner is the mean over the four copies of the middle of the early and late arrival at each copy's ``clk_core`` pin. The derivation, the budget check and this chapter use this definition and no other. It follows from what the latency does:

* Every port budget counts from the partition's mean register arrival, which ``at_mean_arrival`` takes midway between early and late. The latency moves that reference and the port's data alike, so it moves no port's slack.
* The latency sets the absolute arrivals that the partition's own runs report. The partition applies it as one figure to its early and late clocks, so its reference register lies at the latency plus the middle of the partition's own tree. The derivation and the check put the same reference at the pin's middle plus that tree, so with this definition the partition reports its port times as the top sees them. A latency on the late arrival would put them half the early-to-late spread later, 0.15 ns at slow on release 2.1.
* ``flow/balance.tcl`` pads the trunk until the mean of the four pins' middles reaches the slow latency. A latency defined on the late arrival would ask for that spread again as delay cells at every layout.

The figure is rounded to the nearest 10 ps and keeps no margin. The budget check holds it within 0.1 ns of what the routed top delivers by the same definition, at slow and at fast. Within that the partition's reports place its registers within 0.1 ns of the top's, and the trunk is padded by less than one ``sg13g2_buf_2`` (0.12 ns at slow) too much or too little.

Margins
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - figure
     - margin (ns)
     - reason
   * - ``clk_core`` source latency
     - 0
     - The latency moves no port's slack (Clock latency).
   * - ``func`` budgets
     - 0.2
     - Routing added about 0.2 ns to the top's ``clk_core`` tree in the trial layouts of run record R08, and each delivered figure moves with the difference between the top's and the partition's register arrivals.
   * - ``shift`` budgets
     - 2.0
     - 5% of the scan period. The shift figures are estimated from ``func``, and the partition keeps about 27 ns of the 40 ns shift cycle, so the wide margin costs it nothing.

One bound applies. A budget is never less than the top's own budget for the port that feeds the pin: 3.3 ns for ``dev_cap``, 3.75 ns for ``dev_hold``, half a ``clk_core`` period for the scan ports and 10 ns in shift, which the script reads from ``signoff/cfm_top.toml`` and its limits. A delivered figure can fall under it where the partition's registers are clocked later than the top's, and balancing the two levels' trees would take that credit away. Port figures are rounded up to 10 ps.

Up to release 1.3 a budget was also never less than the same figure of the previous derivation. The top's paths into and out of the partition move by up to 1 ns from one layout to the next where the top has slack to spare (``rst_core_n`` went from 2.60 to 3.58 ns at slow between two layouts), and keeping the worst of the layouts seen left the assumed latency 0.7 ns over what the trunk of R15 delivered. Each derivation now takes the layout in hand alone. The previous figures (``--previous``) are only printed beside the new ones. A top that moves a path after the derivation shows in the budget check, and the derivation and the partition's closure are then repeated until the check passes. In R24 this did not settle, because each new partition brought a new top whose trunk moved by up to 0.6 ns. The estimates below no longer bound a budget. An output's delivered figure is read from the flat required time, which already holds the top's setup uncertainty, and the partition's SDC takes the uncertainty off again, so every output budget is about 0.25 ns more pessimistic than it needs to be.

The top's layout holds its side of every partition pin to the budgets. The partition is closed against them, but its timing views give the top the partition's actual pin times, so whatever room the partition keeps under a budget shows at the top as slack, and the top's hold repair and power recovery spent it. In run R27 the partition was closed against budgets derived from the top, and the next top, built on the new views without bounds, took up to 0.56 ns more of the cycle than the budgets allow on ``scan_out``, ``dev_hold``, ``drn_valid`` and ``cfg_hold_react``, where a delay cell had taken the place of a ``dev_hold`` output buffer. The top's ``flow.sdc`` therefore starts a path at each output pin of every copy at the latest time that the output's budget allows, and ends one at each input pin at the latest arrival that the input's budget assumes. Both count from the copy's clock pin plus the mean clock arrival at the partition's registers behind it, which is the budget check's reference. That figure is measured at slow and fast in sessions of the routed partition under its own constraints, as the budget check measures it, and written beside its views (``build/cfm_quad/views/cfm_quad_registers.tcl``). Before the clock tree the reference is the ideal edge. The bounds take the figures of each scene's corner, are late bounds only, and lie 0.03 ns inside the budgets for the difference between the top's view-based timing and the flat timing that the check reads. At an input pin the bound replaces the view's own setup check, which the partition's closure under the same budget covers. The view's hold check stays. The budget check passed on the first top built with the bounds (R27), with the nearest pin 0.22 ns inside its budget at slow.

Estimates
~~~~~~~~~

These budgets were set before the top was routed, and are kept here for comparison. They came from the floorplan's distances and the kit's Liberty. For ``dev_cap`` and ``dev_hold`` they were the top's budget plus two buffer stages across about 250 um of south band. For the internal interfaces they were the clock to output of the top's register plus the route to the farthest partition, with room for the top's fan-out and logic. The shift figure was the top's 10 ns plus 2 mm of route.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``dev_cap``
     - in
     - 3.75
     - 3.58
     - 3.49
   * - ``dev_hold``
     - out
     - 4.20
     - 4.03
     - 3.94
   * - ``exp_*``
     - in
     - 2.5
     - 2.5
     - 2.5
   * - ``cfg_*``
     - in
     - 3.0
     - 3.0
     - 3.0
   * - ``rst_core_n``
     - in
     - 3.0
     - 3.0
     - 3.0
   * - ``drn_credit``
     - in
     - 2.5
     - 2.5
     - 2.5
   * - ``drn_valid``, ``drn_dev``, ``drn_data``
     - out
     - 3.0
     - 3.0
     - 3.0
   * - ``evt_*``
     - out
     - 4.0
     - 4.0
     - 4.0
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4.0
     - 4.0
     - 4.0
   * - every data port, ``shift``
     - in, out
     - 12.0
     - 12.0
     - 12.0

The partition's minimum delays stay at 0 ns. The shortest path from the top at the fast corner, a clock to output of 0.14 ns and a short route, is smaller than the 0.6 ns skew allowed between the registers of the two levels, so no credit is taken for it.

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
     - ``set_max_delay -ignore_clock_latency`` from ``rst_core_n``, ``rst_cfg_n`` and ``rst_up_n``, each at its clock's period (7.5, 15.0 and 10.0 ns), and ``set_false_path -hold`` from the three
     - The pins are asynchronous and reach only their ``cfm_reset_sync`` in this mode. Each route is bounded to one period of its own clock, and the two stages retime the release, so no hold check applies.
   * - top, ``func``
     - ``set_max_delay -ignore_clock_latency`` of one ``clk_core`` period (7.5 ns) between ``clk_core`` and ``clk_up`` both ways, and ``set_false_path -hold`` both ways
     - The crossings below pass through two-stage ``cfm_sync`` synchronisers. One ``clk_core`` period keeps every bit of a Gray pointer within one cycle of either clock. Hold has no meaning between unrelated clocks.
   * - top, ``flow.sdc``
     - ``set_max_delay -ignore_clock_latency`` of one ``clk_core`` period and ``set_false_path -hold`` from ``test_mode``
     - ``test_mode`` is static. The bound keeps its fan-out to the reset and clock muxes buffered.

``make bound-check``, a step of CI, writes the top's ``func.sdc`` and ``flow.sdc`` as the timer resolves them for the synthesized top and fails unless each of these bounds equals its clock's period and ``clk_cfg`` equals two ``clk_core`` periods. A bound of 8.333 ns on the ``clk_core`` to ``clk_up`` crossing is its failing case in ``make checks-selftest``.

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

Sign-off extracts a layout once with the kit's rules and times each corner on a copy of those parasitics whose capacitance is scaled, by 1.12 at slow (max RC) and 0.88 at fast (min RC), with the resistance left as extracted. The flow does the same. Its final and ECO stages extract the routed DEF with the open extractor and the same rules file, and write the nominal parasitics and a file for each corner (``<level>.spef``, ``<level>_slow.spef`` and ``<level>_fast.spef``), which every scene of that corner reads. The router's own extraction read 4% more capacitance than sign-off's over the partition and 8 to 12% more on its long bank and clock nets, which cost 0.18 ns of setup on the partition's worst path. The wire estimates of placement, the clock tree and global routing take the platform's values with the same factors on capacitance. Each via has the technology LEF's resistance (20 ohm on Via1 to Via4) in the estimates and the extraction alike, as in sign-off's extraction, where the platform's wire values set a tenth of that.

Each corner is timed in a functional mode of its own (``func_slow``, ``func_fast``), because the partition's constraints take the clock latency and port budgets of the corner's role from ``budgets.tcl``, as sign-off's session at that corner does. With the slow role at both corners the flow's fast setup on the partition's outputs read 1.5 ns under sign-off's. Behind the clock tree the constraints are read after the parasitics, and the parasitics once more after them, because ``at_mean_arrival`` picks its reference register from the arrivals that it finds. Read before them, it took arrivals without wires, and its register in release 1.3's partition stood 7 ps from the mean at slow and 17 ps at fast.

The final and ECO stages also time their DEF and parasitics in the open timer that sign-off runs, one session for each corner and mode, and report its figures beside the router's. The two timers read an output delay against a reference register differently. The router takes the register's early arrival at setup and its late one at hold, and sign-off's timer the late and the early, so the router reads the partition's outputs 0.18 ns under sign-off at slow and 0.08 ns at fast, and the top's by up to 0.18 ns at fast (run record R23). On register and macro inputs the router reads no slack more than 6 ps over sign-off's, and mostly the same. The router repairs on its own reading, so its repairs keep the outputs that much further from both checks than sign-off needs, hold buffers on outputs among them.

``flow.sdc`` of each level sources that level's ``func.sdc`` and then frees the test pins. ``scan_en`` is given half a ``clk_core`` period as its input budget in place of its case analysis, so the scan data paths are timed at the functional rate and get hold repair from the same clock tree that shift uses. At the top ``test_mode`` is freed too and bounded as listed under Exceptions. ``scan_clk`` is not created in the flow, so that each root mux carries one clock for the tree builder. The tree is the same in shift, and the sign-off shift mode times it at 40 ns. The flow file must be read again after the clock tree is built, so that ``at_mean_arrival`` returns a reference pin. At the top, ``flow.sdc`` also bounds the top's side of each partition pin by the partition's budgets (Budgets of the partition).

Slew and load margins
~~~~~~~~~~~~~~~~~~~~~

Repair holds each slew to a share of its pin's Liberty limit, which is 2.507 ns on the cells at every corner and 0.595 ns on the SRAM inputs at slow, and each load to a share of the driver's limit, 300 fF for a cell of drive 1. Both levels keep 60% of the slew limit in hand, so slews stay at 1.0 ns or less on the cells at slow, and 30% of the load limit, so a drive-1 cell drives at most 210 fF.

The slew margin was chosen from the slews that sign-off measured at slow on the layouts of release 1.3's flow, rebuilt on the current RTL (run record R23). With the top's former 30%, sign-off read 2.43 ns on one cell input, six inputs over 1.75 ns and 1,191 over 1.0 ns. With the partition's 60%, the slowest input was at 1.60 ns and 204 were over 1.0 ns, and on the partition's worst path a ``sg13g2_buf_1`` drove 203 fF at 1.28 ns, after which a ``sg13g2_buf_4`` took 0.61 ns. In the slow Liberty a ``sg13g2_buf_4`` into 13 fF takes 0.12 ns from a sharp edge, 0.27 ns from a 0.33 ns edge and 0.48 ns from a 1.26 ns edge, so an edge of 1.0 ns costs the stage that it reaches about 0.3 ns, the delay of a whole stage, and a slower edge costs more.

The clock tree and global-route stages repair to the margins on estimated wires, and the detailed routes make some nets far slower than their estimates: on one layout of the partition 30 pins were over 1.0 ns on the global routes and 137 once extracted, up to 1.6 ns on a ``sg13g2_buf_1`` that drove 250 fF. The ECO stage therefore repairs slews and loads to the same margins once more on the extracted wires, before it routes the changed nets again. That reroute still leaves some pins over the margin, which the stage counts in its report: 12 in the partition and 166 at the top in R23. The slowest, at 2.25 ns, ends a net of 780 fF that runs 1,490 um from the north band to the south band down the channel between two partitions, where no cell stands.

ECO stage
~~~~~~~~~

On the routed layout the ECO stage first buffers the nets within 5% of a limit beside their drivers and repairs setup to its margin. It then makes every cell with slack smaller, sizes only, until the paths reach the same margin, repairs slews and loads to the margins above and hold to the route stage's margin, and routes the nets of the changed cells again with all other cells locked. A net that the reroute leaves within 5% of a limit gets one more round of the same repairs on the new extraction.

The setup margin is 0.03 ns at both levels. On the same wires the router reads the setup slack of no register or macro input more than 3 ps over sign-off's at either corner, and that of every output under it. The rest covers the nets that the ECO stage routes again: with a margin of 0.02 ns, the reroute after the downsizing took 22 ps from the top's worst path, which sign-off then read at +0.0007 ns (R23). The margin of 0.2 ns that the partition kept before covered the flow's nominal extraction, which sign-off's slow corner exceeds by 12%.

.. include:: kit_views.rst

Views that stay the open flow's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off now reads the kit's standard-cell Liberty at every corner and the kit's 1P SRAM Liberty, named in each level's ``signoff/<level>.setup.toml``. Three views are not pointed at the kit's file, and none of them can change a verdict:

* The technology LEF and the cell LEF are the open flow's for the flow and for sign-off alike. The kit's technology LEF names its via rules ``viaTop1Array`` and ``viaTop2Array`` where the flow's DEFs use ``viagen56`` and ``viagen67``, so sign-off cannot read the DEFs with it (ODB-0167). The two copies also differ in TopMetal1's pitch (2.28 against 3.28 um), a TopMetal2 spacing table and a Metal2 wire extension, and the cell LEFs only in ``BUSBITCHARS``. DRC and LVS judge the merged GDS with the kit's rule deck and extraction, not the LEF. The routing check reads the LEF, and the only TopMetal2 shapes are the top's supply stripes, 4.0 um wide at 75.6 um pitch, far from any spacing of either table.
* The 1P SRAM's GDS that the merge takes is the kit's. The open flow's copy differs only by a boundary box on layer 189/4 and a header date, and DRC leaves the SRAMs out as black boxes.
* Sign-off writes the gate simulation's cell models itself and its log names no Liberty. The two revisions of the cell Liberty describe the same functions (only the notation of the flops' reset changed), so the models cannot differ in function.

Checks
------

The sign-off command's early check runs the ``sdc``, ``constrained`` and ``exceptions`` checks on both modes at all three corners. On the synthesized netlists of both levels every item of those checks passes, with the partition's views of the placed partition in the top's run. ``check_setup -verbose`` on the partition's placed database, with chains stitched, reports nothing in any of its three files. At the top it lists the three reset pins as inputs without input delay and the two ``level1`` registers of the reset synchronisers as unconstrained, because the timer counts only clocked paths there. Both are covered by the reset bounds above.

The crossing structure, slack, clock latency at the port registers and the partition figures against the routed top are judged only on the routed design. The budget check compares the partition's assumed latency and budgets with the arrival and required times of the flat top at each partition pin at the slow and fast corners.
