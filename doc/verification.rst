Verification
============

Kanpur-CFM is verified against the interface chapter, which defines the behaviour at the ports and registers, including the outcome wherever requests meet. The specification and the reference model are written before the RTL. The self-checking testbench is written from the interface chapter by an engineer other than the RTL's author. Where the RTL, the model and the testbench disagree, the interface chapter decides. The sign-off command judges the testbench, coverage, mutants and the layout, and the project's scripts cover the targets that it does not measure.

The status columns below say "not run" until a run has passed on the current design.

Reference model
---------------

The reference model, described in the model chapter, predicts the records in order per device and the counters for a given stimulus. The testbench does not call it at run time. Its scoreboard applies the same rules, taken from the interface chapter.

Testbench
---------

The testbench instantiates ``cfm_top`` as ``dut`` and drives it only through its ports. It contains:

* a pattern generator for the broadcast stream,
* sixteen device sequencers that stop and restart ``HOLD_REACT`` cycles after their hold flag's edges,
* an AXI4-Lite master on ``clk_cfg``,
* an upload sink on ``clk_up`` whose ready can be held, stalled or randomised,
* a scoreboard that predicts records and counters from the interface chapter.

Each run starts with all three resets applied, programs ``HOLD_REACT`` to its reset value (the cap) unless the run says otherwise, and enables its devices. A run fails on a record that is missing, extra, out of order per device or wrong in any bit, on a counter that differs from its prediction, and on a dropped word while the sequencers react as ``HOLD_REACT`` states. A watchdog fails a run that stops making progress. A passing run ends with the line ``BENCH PASS``, and a failure prints ``BENCH FAIL`` with its reason. The order of records between devices is free, so the scoreboard matches records per device.

The eleven runs below are chosen with ``+test=NAME``. Together they must finish in under 40 seconds, because the sign-off command repeats them for the netlists and the mutants.

.. list-table::
   :header-rows: 1
   :widths: 13 57 18 12

   * - run
     - what it checks
     - findings
     - status
   * - ``records``
     - Random data, masks and addresses with several devices failing at random rates and a random upload ready. Record format, order per device, ``FAIL_COUNT`` and ``UPLOAD_COUNT``. Two devices meeting on one bank.
     -
     - not run
   * - ``hotspot``
     - One device failing on each word for 10,000 cycles with ``up_ready`` held at 1. No drop, the ring fills to the hold level, and the upload keeps its rate.
     - R3
     - not run
   * - ``all_fail``
     - Hold flags fall after reset with the devices idle. An isolated failing word does not raise hold. All sixteen devices fail on each word, first with the upload running and then with it stalled, without a drop. With the rings full, each hold flag reaches its pin within 9 cycles of the failing word that leaves the reserve free.
     - R1, S1
     - not run
   * - ``workload``
     - Sustained traffic that measures both figures below and gives the activity for power. Four devices failing at 30% and then at 100% with the upload running, without a drop.
     - R2, S1
     - not run
   * - ``hold_mid``
     - Device 5 held for about 100 cycles in mid-pattern by filling its ring with the upload stalled. No record for stopped words, ``SKIP_COUNT[5]`` exact, the device resumes in step, and hold edges while words are in flight change nothing.
     - R8
     - not run
   * - ``region``
     - A partition's devices disabled and re-enabled mid-run. Upload stalled, devices disabled, upload released and devices re-enabled, after which the partition drains at full rate. One failing word after a long idle. A device disabled while its failing word is in the compare pipeline still yields the record.
     - R4, R5, S2
     - not run
   * - ``reset_core``
     - ``rst_core_n`` alone in mid-traffic, with the FIFO write pointer past 512 and records queued. The offered record stays until taken, no record is repeated or older than the reset, all hold flags are 1 during the reset and falls within ``RESET_SETTLE`` + 4 cycles after it, and ``clk_cfg`` registers keep their values. Idle after the reset, and an access on each port in the first cycle after it ends.
     - R4, R6, S3, S4
     - not run
   * - ``reset_cfg``
     - ``rst_cfg_n`` alone in mid-traffic, with an AXI4-Lite transfer in progress. The transfer ends without a response, the registers return to their reset values, devices stop as by a write of 0 to ``DEV_ENABLE``, and counters and records are unchanged. After re-enable, each partition drains at full rate. An access in the first ``clk_cfg`` cycle after the reset ends.
     - R5, S3
     - not run
   * - ``reset_up``
     - ``rst_up_n`` alone in mid-traffic, with the FIFO write pointer past 512 and records queued. ``up_valid`` is 0 until the flush ends, ``DISCARD_COUNT`` equals the records written less those taken, no record is repeated, and the partitions keep their records. An access in the first ``clk_up`` cycle after the reset ends.
     - R6, S5
     - not run
   * - ``axil``
     - Reset values, access types, byte strobes, unmapped addresses, a ``HOLD_REACT`` write above the cap, and the ``DEV_ENABLE`` delay. The register collisions of the interface chapter: a read and a write of one address in one cycle, write address and data in different cycles, a counter written in the cycle it counts, and a sticky bit cleared in the cycle it is set.
     -
     - not run
   * - ``drop_phase``
     - One sequencer reacts a cycle later than ``HOLD_REACT`` states, so that one word is dropped, once on each ``clk_core`` phase of ``clk_cfg``. ``DROP_STICKY`` and ``DROP_COUNT`` are read back and cleared through AXI4-Lite. The drop check is relaxed for that device alone.
     - R11
     - not run

Figures
~~~~~~~

The ``workload`` run prints two figures, which the sign-off command reads as ``bench_write_per_cycle`` and ``bench_upload_per_cycle`` and holds against the specification's goals.

.. list-table::
   :header-rows: 1
   :widths: 28 48 12 12

   * - line printed
     - measurement
     - goal
     - status
   * - ``FIGURE write_per_cycle``
     - bank writes per ``clk_core`` cycle over all partitions, with all sixteen devices failing on each word and the upload stalled, over 400 cycles from the first write (before any ring can fill)
     - at least 15.0
     - not run
   * - ``FIGURE upload_per_cycle``
     - records taken per ``clk_up`` cycle with ``up_ready`` held at 1, over 2,000 ``clk_up`` cycles while the devices fail often enough to keep the FIFO from running empty
     - at least 0.95
     - not run

While the drains run, each partition's drain takes a bank ahead of the writers about once in ``DRAIN_WAIT`` + 1 cycles, and each such read costs one write. The first figure is therefore expected near 16 - 4 / 5 = 15.2, which leaves little margin over the goal. A cap of ``SKID_DEPTH`` - 6 on ``HOLD_REACT`` would hold a device as soon as one entry is occupied and take the figure well below the goal, which is how this figure covers S1.

Murphi models
-------------

Two Murphi models are run by ``make model``, outside CI. Each is sized at the smallest point at which requests collide: two devices, two banks, two-entry rings, and the skid and credits at their smallest. A model that runs longer than five minutes is cut down, and the model chapter then says what it leaves out.

.. list-table::
   :header-rows: 1
   :widths: 18 52 18 12

   * - model
     - what it checks
     - findings
     - status
   * - ``record_path``
     - The messages between device channel, allocator, drain and top, with the real hold reserve. A message that a state does not expect is an error. Order per device, no loss, ownership of ring entries and freedom from deadlock.
     - R1
     - not run
   * - ``alloc_pipeline``
     - The allocator and drain pipeline cycle by cycle, with its tables and only the stalls and bypasses of the specification. The same properties, and the convoy state of R2.
     - R2
     - not run

Each counterexample becomes a testbench run or a case in an existing run.

Project scripts
---------------

These scripts cover what the sign-off command does not measure. A script that cannot run, or that finds a report without the section it reads, fails.

.. list-table::
   :header-rows: 1
   :widths: 18 52 18 12

   * - script
     - what it checks
     - findings
     - status
   * - scan shift simulation
     - A pattern shifted through each of the 30 chains in shift mode on the scan-stitched netlists, arriving at ``scan_out`` after the stitched chain length.
     -
     - not run
   * - four-state simulation
     - A short simulation of the synthesized netlist from an unknown state. After reset no control output (``dev_hold``, ``up_valid``, the AXI4-Lite ready and valid outputs) is unknown.
     -
     - not run
   * - flat timing
     - Both routed levels with their parasitics, the partitions by instance path, in both modes at the slow and fast corners.
     - R10
     - not run
   * - trunk report
     - Arrival at each partition pin and region gate and skew per region at the slow and fast corners, against 5.1 ns insertion, 0.6 ns skew over the ``clk_core`` registers of both levels, 0.2 ns between partition pins, and at least 85% of ``clk_core`` registers behind a gate.
     - R7
     - not run
   * - budget check
     - The partition's assumed latency and port budgets against the arrival and required times that the flat top delivers at each partition pin, at both corners.
     - R9
     - not run
   * - floorplan check
     - Run in CI on the placed design and the flow settings. Utilisation, keep-outs, pin sides and order, macro orientation (R0 or MX), scan chains per domain and their lengths and ends, routing layers, and the SRAM ``*_DLY`` pins tied high.
     - R12, R13
     - not run

Sign-off
--------

The sign-off command is configured in ``signoff/`` for ``cfm_quad`` and ``cfm_top``, and runs the partition first. Its checks fall into the groups below. The bars are those of the command and the specification's limits.

.. list-table::
   :header-rows: 1
   :widths: 14 74 12

   * - group
     - checks
     - status
   * - function
     - The testbench on the RTL. The testbench on the synthesized and final netlists, from three random starts and from all ones. Coverage of 90% of lines and branches. Mutants, of which 26 of 30 drawn over all modules and 14 of 20 in control logic must be caught.
     - not run
   * - logic
     - Size against the planned cells, equivalence of the final netlist with the synthesized one and with the RTL, netlist structure, and each clock-domain crossing against its listed scheme.
     - not run
   * - timing
     - Setup, hold, recovery, removal, gating and pulse width in both modes at the slow and fast corners with extracted parasitics and 5% derates. Clock tree, port budgets and skew at port registers, slew, capacitance, fanout, and the constraints themselves and their exceptions.
     - not run
   * - layout
     - Placement, macros, power grid, routing, antennas, power on the ``workload`` activity and static IR drop.
     - not run
   * - decks
     - DRC with the PDK's deck and no waiver, and LVS.
     - not run
   * - project
     - The locked limits, the goals above, and, at the top, that the partition passed on the same GDS and RTL.
     - not run

Because simulation runs without delays, the crossings between ``clk_cfg`` and ``clk_core`` are proved for function by the reset runs and for structure by the timing and crossing checks. No simulation shows metastability.

CI
--

CI runs on each landing and aims at 20 minutes. It runs the sign-off command's lock, design and testbench checks, with mutants from the first landing whose testbench passes and coverage from RTL freeze. It then runs the flow through global placement of ``cfm_quad``, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply, and proves the last netlist of that flow equal to the RTL. The sign-off command's early check runs on both levels, and the floorplan check holds the placed design to the floorplan and scan targets. ``make signoff`` runs outside CI.
