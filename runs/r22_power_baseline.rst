R22: power baseline of release 1.3
==================================

Release 1.3's layouts were measured before any change of release 2.0, with sign-off's power at typ (1.20 V, 25 C) on two activities, and the per-instance power of each level was grouped by unit and by kind with ``scripts/power_breakdown.py``. No layout, RTL or configuration of the release was changed. The layouts are R20's (a build of 7a055f7, whose design files 9a51f36 keeps): the partition's ``7_eco`` and revision 2's top, ``8_rev2``. R20's build folder was only read.

The kinds are the clock tree (buffers, gates, root muxes and trunk cells, internal and net power), register clock pins (the internal power of flops, which also holds the energy of their D and Q toggles), data switching (every other cell's internal and net power, and the nets that flops and SRAMs drive), SRAM accesses (the macros' internal power) and leakage. Cells that synthesis left unnamed are placed in the unit whose registers or macros they feed, through the routed netlist, and the clock tree is also split over the units whose clock pins it drives, in proportion to their count. Every grouping matched its run's figures within 1 uW.

Old releases beside their own lock
----------------------------------

Release 1.3 was checked out in a clone of the repository beside a lock folder made from that commit's own copies of the four locked files, ``LOCK`` below being the folder that ``signoff lock`` reads for that clone. The same clone checked against today's lock fails, because revision 2's bench and model are locked now.

.. code-block:: text

   git clone <repository> old13/kanpur
   git -C old13/kanpur checkout 9a51f36
   for file in signoff/cfm_quad.limits.toml signoff/cfm_top.limits.toml tb/cfm_tb.sv model/cfm_ref_model.sv; do
     mkdir -p $LOCK/$(dirname $file)
     git -C old13/kanpur show 9a51f36:$file > $LOCK/$file
   done
   cd old13/kanpur && signoff lock

.. code-block:: text

   pass files: 0 of 4 locked files are missing or changed
   LOCK PASS

Beside a copy of today's lock (a second clone at 9a51f36, status 1):

.. code-block:: text

   fail files: 2 of 4 locked files are missing or changed: model/cfm_ref_model.sv, tb/cfm_tb.sv
   pass pending: 0 pending rows are not on the locked list
   LOCK FAIL

``signoff run signoff/cfm_quad.toml --only lock`` gave ``PASS lock`` in the first clone and ``FAIL lock`` with the same two files in the second, where ``make signoff`` would stop at the partition. Releases 1.0 (2911c8d), 1.1 (21eda30) and 1.2 (eb92f80) hold the same four files at the same paths, so the same commands rebuild them with their own commit.

Activities
----------

The ``workload`` run is sign-off's own, R20's figures: all sixteen devices failing on every word, over the whole run (121,683.6 ns). The ``hotspot`` run's opening stretch has every word valid and device 2 failing on each, from the first word until its first upload measurement of 8,100 ``clk_up`` cycles ends. The bench prints no figure there, so ``scripts/power_dump.sv``, run beside the bench by the simulator, printed the times of ``stream_on`` rising and ``up_measure`` falling:

.. code-block:: text

   STRETCH stream_ns 407.185
   STRETCH measured_ns 83902.700

``signoff/cfm_quad_hotspot.toml`` and ``signoff/cfm_top_hotspot.toml`` take these as ``from_ns`` and ``to_ns``. The bench's times do not depend on its random numbers, which differ between simulators. The RTL run gave ``u_drain.wait_q[6]`` the toggle rate and duty of sign-off's netlist run to the last digit (3.39898e7 a second, 0.1416), and a skid bit sign-off's toggle rate with a duty of 0.074 against 0.093.

Device 2 is channel 2 of partition 0, so the failing device lies in ``u_quad0``, the copy whose power the partition's run reports (``signoff/designs/cfm_quad.json`` names ``dut.u_quad0``).

Both hotspot runs ran in the 9a51f36 clone, whose build folder held copies of R20's final DEF and GDS of both levels, the partition's views, the revision's synthesis and its patched sources, with each run's ``--out`` under the working build:

.. code-block:: text

   signoff run signoff/cfm_quad_hotspot.toml -j 3 --only power --out build/hotspot/cfm_quad
   PASS  power        3 of 3 items passed, 200 s
           note: activity is counted from 407.185 to 83902.7 ns of the run's 179591
   figures: power_mw=48.011

   signoff run signoff/cfm_top_hotspot.toml -j 3 --only power --out build/hotspot/cfm_top \
     -D design=cfm_top_rev2 -D synth=build/rev2/1_synth/cfm_top.v -D layout=build/cfm_top/8_rev2/cfm_top
   PASS  power        5 of 5 items passed, 181 s
           note: the power of cfm_quad is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=46.447

The power check needs no other check's output: it extracts the typical parasitics and simulates the final netlist itself, and annotated 100% of the pins at both levels. The top's figure holds no partition power. Sign-off took no partition run beside it, neither the partition's hotspot run in its own folder nor the same run linked at ``build/signoff/cfm_quad``, presumably because that run holds the power check alone and its verdict is ``PARTIAL``. The breakdown adds four times the partition's 48.011 mW (``--uncounted-block``), which is how sign-off counts copies in the workload.

Workload
--------

``make power-breakdown POWER_QUAD_RUN=<R20>/signoff/cfm_quad POWER_TOP_RUN=<R20>/signoff/cfm_top_rev2 POWER_QUAD_LEF=<R20>/cfm_quad/views/cfm_quad.lef POWER_BREAKDOWN_DIR=build/r22/workload`` grouped R20's runs. Figures are mW. The partition (33.903 mW, ``u_quad0``):

.. csv-table::
   :header: "unit", "clock tree", "register clock pins", "data switching", "SRAM accesses", "leakage", "total"
   :align: right

   "fill, tap and antenna cells", 0.000, 0.000, 0.000, 0.000, 0.000, 0.000
   "spare cells", 0.000, 0.000, 0.000, 0.000, 0.000, 0.000
   "clock tree buffers", 8.452, 0.000, 0.000, 0.000, 0.000, 8.452
   "hold buffers", 0.000, 0.000, 0.230, 0.000, 0.000, 0.230
   "repair buffers", 0.000, 0.000, 0.732, 0.000, 0.001, 0.733
   "port buffers", 0.000, 0.000, 0.184, 0.000, 0.000, 0.184
   "channel 0 skid head", 0.000, 0.289, 0.010, 0.000, 0.000, 0.299
   "channel 0 skid body", 0.000, 3.281, 0.031, 0.000, 0.001, 3.313
   "channel 0 compare", 0.000, 0.522, 0.102, 0.000, 0.000, 0.624
   "channel 0 formatter", 0.000, 0.178, 0.038, 0.000, 0.000, 0.216
   "channel 0 rest", 0.000, 0.092, 0.001, 0.000, 0.000, 0.093
   "channel 1 skid head", 0.000, 0.289, 0.009, 0.000, 0.000, 0.297
   "channel 1 skid body", 0.000, 3.275, 0.025, 0.000, 0.001, 3.301
   "channel 1 compare", 0.000, 0.520, 0.076, 0.000, 0.000, 0.596
   "channel 1 formatter", 0.000, 0.177, 0.051, 0.000, 0.000, 0.228
   "channel 1 rest", 0.000, 0.092, 0.001, 0.000, 0.000, 0.093
   "channel 2 skid head", 0.000, 0.288, 0.010, 0.000, 0.000, 0.298
   "channel 2 skid body", 0.000, 3.275, 0.025, 0.000, 0.001, 3.300
   "channel 2 compare", 0.000, 0.512, 0.084, 0.000, 0.000, 0.596
   "channel 2 formatter", 0.000, 0.179, 0.036, 0.000, 0.000, 0.215
   "channel 2 rest", 0.000, 0.092, 0.001, 0.000, 0.000, 0.092
   "channel 3 skid head", 0.000, 0.288, 0.009, 0.000, 0.000, 0.297
   "channel 3 skid body", 0.000, 3.288, 0.020, 0.000, 0.001, 3.309
   "channel 3 compare", 0.000, 0.516, 0.118, 0.000, 0.000, 0.634
   "channel 3 formatter", 0.000, 0.181, 0.025, 0.000, 0.000, 0.206
   "channel 3 rest", 0.000, 0.093, 0.001, 0.000, 0.000, 0.094
   "clock gates", 0.055, 0.000, 0.000, 0.000, 0.000, 0.055
   "bank 0", 0.000, 0.221, 0.010, 0.742, 0.000, 0.973
   "bank 1", 0.000, 0.221, 0.016, 0.743, 0.000, 0.980
   "bank 2", 0.000, 0.222, 0.011, 0.744, 0.000, 0.977
   "bank 3", 0.000, 0.221, 0.010, 0.743, 0.000, 0.975
   "allocator and crossbar", 0.000, 0.500, 0.025, 0.000, 0.000, 0.526
   "drain", 0.000, 0.766, 0.136, 0.000, 0.000, 0.902
   "expected stream", 0.000, 0.724, 0.059, 0.000, 0.000, 0.783
   "partition control", 0.000, 0.031, 0.000, 0.000, 0.000, 0.031
   "total", 8.507, 20.331, 2.085, 2.973, 0.007, 33.903

The top, revision 2 (180.193 mW, each partition copy at 33.903 mW):

.. csv-table::
   :header: "unit", "clock tree", "register clock pins", "data switching", "SRAM accesses", "leakage", "partitions", "total"
   :align: right

   "fill, tap and antenna cells", 0.000, 0.000, 0.000, 0.000, 0.000, 0.000, 0.000
   "spare cells", 0.000, 0.005, 0.000, 0.000, 0.000, 0.000, 0.006
   "clock tree buffers", 8.587, 0.000, 0.000, 0.000, 0.001, 0.000, 8.587
   "hold buffers", 0.000, 0.000, 0.891, 0.000, 0.001, 0.000, 0.892
   "repair buffers", 0.000, 0.000, 4.781, 0.000, 0.001, 0.000, 4.782
   "port buffers", 0.000, 0.000, 0.975, 0.000, 0.000, 0.000, 0.975
   "partitions", 0.000, 0.000, 0.001, 0.000, 0.000, 135.612, 135.613
   "broadcast", 0.000, 0.580, 0.181, 0.000, 0.000, 0.000, 0.761
   "clock gates", 0.061, 0.000, 0.000, 0.000, 0.000, 0.000, 0.061
   "drain arbiter", 0.000, 3.046, 0.365, 0.000, 0.002, 0.000, 3.413
   "FIFO SRAMs", 0.000, 0.000, 0.015, 11.553, 0.001, 0.000, 11.568
   "FIFO logic", 0.000, 1.128, 0.493, 0.000, 0.000, 0.000, 1.621
   "upload", 0.000, 2.307, 0.387, 0.000, 0.000, 0.000, 2.695
   "registers", 0.000, 0.303, 0.004, 0.000, 0.000, 0.000, 0.307
   "counters", 0.000, 8.328, 0.060, 0.000, 0.002, 0.000, 8.389
   "clock root and trunk", 0.357, 0.127, 0.000, 0.000, 0.000, 0.000, 0.484
   "reset synchronizers", 0.000, 0.040, 0.000, 0.000, 0.000, 0.000, 0.040
   "unplaced", 0.000, 0.000, 0.000, 0.000, 0.000, 0.000, 0.000
   "total", 9.004, 15.863, 8.152, 11.553, 0.008, 135.612, 180.193

Hotspot stretch
---------------

The partition (48.011 mW, ``u_quad0`` with device 2 failing):

.. csv-table::
   :header: "unit", "clock tree", "register clock pins", "data switching", "SRAM accesses", "leakage", "total"
   :align: right

   "fill, tap and antenna cells", 0.000, 0.000, 0.000, 0.000, 0.000, 0.000
   "spare cells", 0.000, 0.000, 0.000, 0.000, 0.000, 0.000
   "clock tree buffers", 8.527, 0.000, 0.000, 0.000, 0.000, 8.527
   "hold buffers", 0.000, 0.000, 0.425, 0.000, 0.000, 0.425
   "repair buffers", 0.000, 0.000, 1.468, 0.000, 0.001, 1.469
   "port buffers", 0.000, 0.000, 0.208, 0.000, 0.000, 0.208
   "channel 0 skid head", 0.000, 0.309, 0.000, 0.000, 0.000, 0.309
   "channel 0 skid body", 0.000, 3.406, 0.012, 0.000, 0.001, 3.419
   "channel 0 compare", 0.000, 0.526, 0.101, 0.000, 0.000, 0.627
   "channel 0 formatter", 0.000, 0.167, 0.014, 0.000, 0.000, 0.181
   "channel 0 rest", 0.000, 0.099, 0.000, 0.000, 0.000, 0.099
   "channel 1 skid head", 0.000, 0.309, 0.000, 0.000, 0.000, 0.310
   "channel 1 skid body", 0.000, 3.400, 0.001, 0.000, 0.001, 3.402
   "channel 1 compare", 0.000, 0.526, 0.076, 0.000, 0.000, 0.602
   "channel 1 formatter", 0.000, 0.168, 0.013, 0.000, 0.000, 0.181
   "channel 1 rest", 0.000, 0.101, 0.000, 0.000, 0.000, 0.101
   "channel 2 skid head", 0.000, 0.365, 0.175, 0.000, 0.000, 0.539
   "channel 2 skid body", 0.000, 3.416, 0.056, 0.000, 0.001, 3.472
   "channel 2 compare", 0.000, 0.514, 0.086, 0.000, 0.000, 0.600
   "channel 2 formatter", 0.000, 0.240, 0.119, 0.000, 0.000, 0.358
   "channel 2 rest", 0.000, 0.099, 0.001, 0.000, 0.000, 0.100
   "channel 3 skid head", 0.000, 0.309, 0.000, 0.000, 0.000, 0.309
   "channel 3 skid body", 0.000, 3.414, 0.001, 0.000, 0.001, 3.415
   "channel 3 compare", 0.000, 0.519, 0.118, 0.000, 0.000, 0.637
   "channel 3 formatter", 0.000, 0.173, 0.011, 0.000, 0.000, 0.184
   "channel 3 rest", 0.000, 0.101, 0.000, 0.000, 0.000, 0.101
   "clock gates", 0.058, 0.000, 0.000, 0.000, 0.000, 0.058
   "bank 0", 0.000, 0.270, 0.050, 3.641, 0.000, 3.962
   "bank 1", 0.000, 0.269, 0.053, 3.640, 0.000, 3.962
   "bank 2", 0.000, 0.266, 0.054, 3.642, 0.000, 3.963
   "bank 3", 0.000, 0.271, 0.047, 3.640, 0.000, 3.958
   "allocator and crossbar", 0.000, 0.565, 0.053, 0.000, 0.000, 0.618
   "drain", 0.000, 0.858, 0.239, 0.000, 0.000, 1.098
   "expected stream", 0.000, 0.724, 0.059, 0.000, 0.000, 0.783
   "partition control", 0.000, 0.032, 0.000, 0.000, 0.000, 0.032
   "total", 8.584, 21.415, 3.441, 14.563, 0.007, 48.011

The top (46.447 mW of its own, and four copies at 48.011 mW added). Both tables came from ``scripts/power_breakdown.py`` on the two runs' ``power/instances.tsv``, ``report.json`` and ``layout/final.v``, with ``--uncounted-block cfm_quad=build/hotspot/cfm_quad/report.json`` at the top, into ``build/r22/hotspot``:

.. csv-table::
   :header: "unit", "clock tree", "register clock pins", "data switching", "SRAM accesses", "leakage", "partitions", "total"
   :align: right

   "fill, tap and antenna cells", 0.000, 0.000, 0.000, 0.000, 0.000, 0.000, 0.000
   "spare cells", 0.000, 0.004, 0.000, 0.000, 0.000, 0.000, 0.004
   "clock tree buffers", 8.589, 0.000, 0.000, 0.000, 0.001, 0.000, 8.590
   "hold buffers", 0.000, 0.000, 0.774, 0.000, 0.001, 0.000, 0.774
   "repair buffers", 0.000, 0.000, 3.763, 0.000, 0.001, 0.000, 3.764
   "port buffers", 0.000, 0.000, 0.967, 0.000, 0.000, 0.000, 0.967
   "partitions", 0.000, 0.000, 0.000, 0.000, 0.000, 192.042, 192.043
   "broadcast", 0.000, 0.581, 0.180, 0.000, 0.000, 0.000, 0.761
   "clock gates", 0.060, 0.000, 0.000, 0.000, 0.000, 0.000, 0.060
   "drain arbiter", 0.000, 2.570, 0.291, 0.000, 0.002, 0.000, 2.864
   "FIFO SRAMs", 0.000, 0.000, 0.012, 15.275, 0.001, 0.000, 15.287
   "FIFO logic", 0.000, 1.124, 0.409, 0.000, 0.000, 0.000, 1.534
   "upload", 0.000, 2.223, 0.342, 0.000, 0.000, 0.000, 2.565
   "registers", 0.000, 0.304, 0.000, 0.000, 0.000, 0.000, 0.304
   "counters", 0.000, 8.421, 0.026, 0.000, 0.002, 0.000, 8.449
   "clock root and trunk", 0.357, 0.126, 0.000, 0.000, 0.000, 0.000, 0.483
   "reset synchronizers", 0.000, 0.040, 0.000, 0.000, 0.000, 0.000, 0.040
   "unplaced", 0.000, 0.000, 0.000, 0.000, 0.000, 0.000, 0.000
   "total", 9.006, 15.394, 6.763, 15.275, 0.008, 192.042, 238.489

The four copies do not do the same work in this stretch. The placed-power estimate below, run on the routed partition with sign-off's parasitics and the RTL's activity of each copy, gives 50.238 mW for ``u_quad0`` (4.6% over sign-off's 48.011 mW) and 29.371, 29.370 and 29.368 mW for ``u_quad1`` to ``u_quad3``, whose banks are never written (no SRAM access power). Counted copy by copy, the slice draws about 46.447 + 48.011 + 3 x 29.37 = 182.6 mW in the stretch, against 238.5 mW by sign-off's count. In the workload the four copies' estimates lie within 0.15% of each other (34.689 to 34.746 mW), so sign-off's count holds there.

Where the power goes
--------------------

Each figure below is a unit's own power with its share of the clock tree, in mW over the slice, that is four partitions and the top. The clock tree row holds the shares that the rows above it count.

.. list-table::
   :header-rows: 1

   * - part
     - workload
     - hotspot stretch, four copies as ``u_quad0``
   * - skid bodies (2,640 flops a partition)
     - 73.41 (52.89 own, 20.52 clock tree)
     - 75.37
   * - skid heads, compare and formatter
     - 23.94
     - 25.27
   * - banks (SRAMs 11.89, wrappers, their clock)
     - 18.49
     - 66.54
   * - counters (``u_counters``)
     - 12.17 (8.39 own, 3.78 clock tree)
     - 12.23
   * - FIFO SRAMs
     - 11.60
     - 15.32
   * - drain arbiter, upload, FIFO logic, broadcast, registers
     - 13.58
     - 12.81
   * - clock tree over all units
     - 43.03 (34.03 in the partitions)
     - 43.34
   * - repair buffers
     - 7.71
     - 9.64
   * - hold buffers, delay cells on input ports and in the trunk
     - 2.96 (1.85 at the top)
     - 3.62
   * - slice
     - 180.19
     - 238.49

The skid bodies take 41% of the slice's power in the workload. Each body flop draws about 5.0 uW of its own and 1.9 uW of clock tree, every cycle that its channel runs, whether it holds a record or not: in the hotspot stretch the bodies of the three channels that never fail draw as much as that of device 2. The counters take 12.2 mW, 3.8 of them in their clock tree. The delay and hold cells are small. Of the top's 2,081 delay cells (1.69 mW), 643 sit on input ports (0.92 mW) and 1,324 are hold buffers (0.75 mW), and the trunk's 15 delay cells draw 0.04 mW. The SRAMs' own accesses are 23.4 mW in the workload and 73.5 mW in the stretch by sign-off's count of copies.

Placed-power estimate
---------------------

``make power-place-quad`` and ``make power-place-top`` dump the RTL's bench run of the current tree with ``scripts/power_dump.sv``, turn it into toggle rates per bit (``scripts/vcd_activity.py``) and estimate the power of ``build/<level>/4_cts`` (else ``3_place``) with ``scripts/power_place.tcl``, parasitics estimated from placement. Registers, the pins of kit cells and macros that the RTL instantiates, buffered copies of named signals and tie cells take the simulation's activity, a flop's D takes its Q's, and the timer propagates the rest. Macro views are read with their clock-to-output arcs made combinational, since otherwise every pin behind an SRAM or a partition stays without activity. The timer runs in OpenROAD, because the router's own timer gave a scan flop 2.58 uW where OpenROAD and sign-off give 4.73 uW with the same activity and parasitics (``tools/logs/power.txt``).

It was run on R20's routed databases with sign-off's typical parasitics, and with ``make`` on copies of R20's ``4_cts`` databases in the working build (``build/power/test_workload``). R20's ``4_cts`` top is release 1.2's, so its activity, from revision 2's RTL, misses the revision's few gates. Figures are mW, the top without its partitions:

.. list-table::
   :header-rows: 1

   * - kind
     - cfm_quad sign-off
     - estimate, routed
     - estimate, 4_cts
     - cfm_top sign-off
     - estimate, routed
     - estimate, 4_cts
   * - clock tree
     - 8.507
     - 8.508
     - 8.945
     - 9.004
     - 9.004
     - 9.441
   * - register clock pins
     - 20.331
     - 20.314
     - 20.291
     - 15.863
     - 15.882
     - 15.856
   * - data switching
     - 2.085
     - 2.938
     - 2.644
     - 8.152
     - 10.082
     - 8.670
   * - SRAM accesses
     - 2.973
     - 2.975
     - 2.975
     - 11.553
     - 11.546
     - 11.546
   * - leakage
     - 0.007
     - 0.007
     - 0.007
     - 0.008
     - 0.008
     - 0.008
   * - total
     - 33.903
     - 34.740
     - 34.862
     - 44.581
     - 46.523
     - 45.521
   * - slice
     -
     -
     -
     - 180.193
     - 185.484
     - 184.969

The simulation's names reached 49.9% of the partition's driven nets and 41.9% of the top's (49.4% and 40.6% on ``4_cts``), every register among them. Clock tree, register clock pins and SRAM accesses land within 0.2% of sign-off on the routed databases. Data switching runs 41% high in the partition and 24% at the top, because the timer's propagation through unnamed logic counts more toggles than a run without delays, most of it on repair buffers, on the compare logic in front of each channel's ``bits_c3_q`` and, at the top, on the FIFO's logic. The placed databases add 0.44 mW of clock tree a level, as the tree's wires are estimated. The estimate is meant for comparing an RTL change before routing; the kinds that release 2.0 changes, register clock pins and clock tree, are the ones it gets right.

What was not run
----------------

- No whole sign-off of either level: only the power check, on R20's layouts, and the breakdown of R20's own runs.
- The partition's hotspot figure is that of ``u_quad0`` alone, and sign-off counts it for all four copies. The other copies are known only from the estimate.
- The estimate was not run on a placed database of release 2.0's RTL. Its ``make`` targets ran on copies of R20's ``4_cts`` databases. At 4c9679d the partition's synthesis gave 9,852 cells with 4,016 flops and 52 clock gates, and its floorplan then stopped in the spare clusters (``spares: cluster chana00 at 128 695 finds 0 of 3 rows``), so no placed database of it exists yet.
- ``make checks-selftest`` was not run whole, as it needs the built netlists of a tree. The breakdown's bad input, ``tests/cases/power_breakdown_short.tsv`` (an instance table without one clock buffer of 0.05 mW), was run alone and failed as the self-test expects: ``FAIL power_mw: instances give 0.768900 mW, the report 0.818900 mW``.
- The power of a flop counts D and Q toggles with its clock pin, so register clock pins are not the clock's share alone. The split of the clock tree by the units it clocks counts clock pins, not their capacitance.
- ``scripts/power_units.tsv`` names a formatter per channel, which the RTL does not have as a module: that row holds ``bits_c3_q``, the capture bits of the record that the skid buffer loads beside ``exp_addr_c3_q`` (counted under the expected stream).
