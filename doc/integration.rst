Integration
===========

Kanpur-CFM is handed to chip integration as one hardened slice, ``cfm_top``, which contains four placed copies of the hardened partition ``cfm_quad`` and the 18 SRAMs. The compare ASIC places two slices for its 32 devices. The ports, registers and reset behaviour that the chip sees are defined in the interface chapter, and the specification chapter describes the design behind them.

Hand-off
--------

Each item is rebuilt by the make flow from a clean checkout into ``build/``, which is not committed. The constraints are kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - item
     - file
     - use
   * - partition abstract
     - ``build/cfm_quad/views/cfm_quad.lef``, written from the routed partition
     - placement and routing of the four instances in the top
   * - partition timing views
     - ``build/cfm_quad/views/cfm_quad_slow.lib``, ``cfm_quad_typ.lib``, ``cfm_quad_fast.lib``, each written from the routed partition and its extraction in a session of its own corner
     - timing of the top at each corner
   * - partition layout
     - ``build/cfm_quad/6_final/cfm_quad.gds``
     - merged into the top layout
   * - top layout
     - ``build/cfm_top/6_final/cfm_top.gds``
     - the slice, with partitions and SRAMs merged
   * - netlists
     - ``build/cfm_quad/6_final/cfm_quad.v``, ``build/cfm_top/6_final/cfm_top.v``
     - the top's netlist instantiates ``cfm_quad`` as a macro
   * - constraints
     - ``constraints/<level>/func.sdc``, ``constraints/<level>/shift.sdc``
     - functional and scan shift modes of each level
   * - trunk report
     - ``build/cfm_top/reports/cfm_top_trunk.rpt``
     - clock arrival at each partition pin and region gate, the spread of the partition pins and the mean arrival at the top's registers, at the slow and fast corners, and the layers of the trunk's wires

Timing views are written for three corners: ``slow_1p08V_125C`` (setup), ``fast_1p32V_m40C`` (hold) and ``typ_1p20V_25C``. The SRAMs have no Liberty at -40 C, and their ``fast_1p32V_m55C`` views stand in at the fast corner. Figures that rest on the partition abstract instead of its layout are estimates.

The hand-off comes from the best routed database. Until sign-off passes at both levels, the README states that the slice is not signed off, and the open items are listed in ``signoff/pending``.

How the top uses the partition
------------------------------

The top instantiates ``cfm_quad`` four times, as ``u_quad0`` to ``u_quad3`` from west to east, with no parameter overrides. All constants come from ``cfm_pkg``, and the four copies and the top agree on sizes by construction. Instance ``u_quad<q>`` serves devices 4q to 4q+3 and scan chains 6+6q to 11+6q. The partition's RTL stays among the top's sources, so the top's testbench exercises all four copies.

Clock latency
~~~~~~~~~~~~~

Each partition's single clock pin, ``clk_core``, is driven by region gate q at tap q of the trunk. The partition's constraints give its clock a source latency equal to the trunk's arrival at that pin at each corner, and its timing views carry the latency to the top. The top must deliver that arrival, with the four partition pins within 0.2 ns of each other, and the trunk report shows whether it does. A change to the trunk that moves the arrival requires new partition constraints and views.

The routed top delivers 1.86 to 2.10 ns at the slow corner and 0.80 to 0.92 ns at the fast corner, with the four pins 0.006 and 0.007 ns apart (run R03). The partition's constraints still assume 2.8 ns at the slow corner, so they and the views must be redone for the built trunk before the budgets can be held against it.

Port budgets
~~~~~~~~~~~~

Both levels set their port delays against the mean clock arrival at the port registers of that level, not at the clock pin. The partition's ``dev_*`` budgets are the top's budgets plus the top's south-band delay at each corner. Its ``exp_*``, ``drn_*``, ``cfg_*`` and ``evt_*`` ports are budgeted from the registers in the top that launch and capture them. The constraints chapter lists the figures, and the budget check compares them with the delays of the routed top at both corners.

Power
~~~~~

The partition's supply pins are TopMetal1 stripes. The top joins them from its TopMetal2 grid, which is the layer that the chip's grid connects to. Signals of both levels stay on Metal1 to TopMetal1. The static IR-drop limit of 2.5% per rail is shared as 1.5% in the partition and 1.0% in the top, so the chip's grid drop comes on top of 2.5% at the slice's TopMetal2 pins.

Using the slice in the chip
---------------------------

The slice's port budgets, input drivers and output loads are the specification's limits for ``cfm_top``, and its constraints set them. Budgets count from the mean clock arrival at the slice's port registers. The chip's clock planning must include the slice's insertion delay, which is at most 5.1 ns.

The following must hold at the chip level:

* ``clk_cfg`` comes from the same source as ``clk_core`` at half the rate, with rising edges aligned with alternate ``clk_core`` edges. Paths between the two are timed inside the slice.
* ``clk_up`` may be asynchronous to both.
* The south pins follow the neighbouring block's order, device 0 in the west to device 15 in the east, each device's capture bits followed by its hold flag. The expected stream lies between devices 7 and 8, and the upload port at the east end. Clocks, resets, AXI4-Lite and scan pins are on the north edge.
* ``HOLD_REACT`` must be written with the sequencer's reaction, at most ``HOLD_REACT_MAX``, before devices are enabled.
* ``test_mode`` is static. In scan shift, ``scan_clk`` drives all clock roots and the 30 chains are shifted through ``scan_in`` and ``scan_out``.
* Each reset may be applied alone, asynchronously, and is synchronised inside the slice.

Make targets
------------

The make include that names the tools is kept under ``tools/``, whose README says which tool runs each step. Each target builds what it needs from the checkout.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - target
     - result
   * - ``synth-quad``
     - synthesized partition netlist in ``build/cfm_quad/1_synth``
   * - ``synth-top``
     - synthesized top netlist in ``build/cfm_top/1_synth``, with ``cfm_quad`` as a macro
   * - ``place-quad``
     - partition floorplan, pins, macros, power grid, scan flops, global placement, stitched chains and detailed placement in ``build/cfm_quad/2_floorplan`` and ``3_place``
   * - ``place-top``
     - the same steps for the top in ``build/cfm_top``
   * - ``cts-quad``, ``cts-top``
     - the clock tree of each level in ``4_cts``, at the top with the trunk, the region gates and the balanced south band split
   * - ``route-quad``, ``route-top``
     - global and detailed routing with antenna repair in ``5_route``
   * - ``final-quad``, ``final-top``
     - fill, final extraction, the routed DEF, netlist and SPEF in ``6_final``, and a picture of the routed level
   * - ``gds-quad``, ``gds-top``
     - the merged GDS of each level, the top's with the partition's GDS and the SRAMs
   * - ``views-quad-slow``, ``views-quad-typ``, ``views-quad-fast``
     - the partition's abstract (with the slow view) and its timing view at each corner in ``build/cfm_quad/views``
   * - ``trunk-top``
     - the trunk report of the routed top
   * - ``bench``
     - the sign-off command's lock, design and testbench checks at both levels
   * - ``sim``
     - each testbench run in the simulator alone, with its log and figures
   * - ``model``
     - the Murphi models ``record_path`` and ``alloc_pipeline`` (run outside CI)
   * - ``equiv``
     - equivalence of the placed partition netlist with its RTL
   * - ``early``
     - the sign-off command's early check of each level's constraints and taps on the placed design
   * - ``check-floorplan``
     - the floorplan and scan check of the placed design and the flow settings
   * - ``ci``
     - what CI runs on each landing
   * - ``signoff``
     - both levels rebuilt from a clean checkout to GDS, the sign-off command at each level, and the project's scripts
