Verification
============

Kanpur-CFM is verified against the interface chapter, which defines the behaviour at the ports and registers, including the outcome wherever requests meet. The specification and the reference model are written before the RTL. The self-checking testbench is written from the interface chapter by an engineer other than the RTL's author. Where the RTL, the model and the testbench disagree, the interface chapter decides. The sign-off command judges the testbench, coverage, mutants and the layout, and the project's scripts cover the targets that it does not measure.

The status columns below give the result on the current design, with the run (R-number under ``runs/``) or commit that produced it. A status is "passed" only where that run passed.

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

Each run starts with all three resets applied, programs ``HOLD_REACT`` to its reset value (the cap) unless the run says otherwise, and enables its devices. A run fails on a record that is missing, extra, out of order per device or wrong in any bit, on a counter that differs from its prediction, and on a dropped word while the sequencers react as ``HOLD_REACT`` states. A watchdog fails a run that has not ended after 2 ms of simulated time. A passing run ends with the line ``BENCH PASS``, and a failure prints ``BENCH FAIL`` with its reason. The order of records between devices is free, so the scoreboard matches records per device.

The reset runs also check the balance of records. The records written are the sum of ``FAIL_COUNT`` less ``DROP_COUNT`` over all devices since the counters were last cleared, and once the port is drained they must equal ``UPLOAD_COUNT`` plus ``DISCARD_COUNT``.

The eleven runs below are chosen with ``+test=NAME``. Together they must finish in under 40 seconds, because the sign-off command repeats them for the netlists and the mutants.

.. list-table::
   :header-rows: 1
   :widths: 13 57 18 12

   * - run
     - what it checks
     - findings
     - status
   * - ``records``
     - Random data, masks and addresses with several devices failing at random rates and a random upload ready, at a ``HOLD_REACT`` drawn from the seed. Record format, order per device, ``FAIL_COUNT`` and ``UPLOAD_COUNT``. Two devices meeting on one bank.
     -
     - passed (R04, R05, R10, R15)
   * - ``hotspot``
     - Device 2 failing on each word with ``up_ready`` held at 1. No drop, the device is held and no other is, and the upload keeps at least 0.95 records a ``clk_up`` cycle. Then the four devices of partition 0 failing together for 16 words from an idle partition with aligned stripes, once after a read of each device. The partition's first four records at ``up_data`` must come from four different devices, and each device's first record must be taken within 25 ``clk_core`` cycles and 12 ``clk_up`` cycles of its first failing word. Then the four failing together for longer, each of which must get at least a fifth of the partition's uploads, and ring backlogs of four, two and two devices, which must drain in turn with no two records of one device in a row.
     - R2, R3
     - passed (R04, R05, R10, R15, R31)
   * - ``all_fail``
     - Hold flags fall after reset with the devices idle. At ``HOLD_REACT`` 4 and again at 0, an isolated failing word does not raise hold, and device 3, filled behind a stalled upload and fed single words, raises its flag within the hold latency. All sixteen devices fail on each word, first with the upload running and then with it stalled, without a drop. With the rings full, each hold flag reaches its pin within 9 cycles of the failing word that leaves the reserve free.
     - R1, S1
     - passed (R04, R05, R10, R15)
   * - ``workload``
     - All sixteen devices failing on each word, which measures both figures below and gives the activity for power. The rings must fill behind the stalled upload and then drain without a drop.
     - S1
     - passed (R04, R05, R10, R15)
   * - ``hold_mid``
     - Device 5 held in mid-pattern at ``HOLD_REACT_MAX`` - 1 by filling its ring with the upload stalled. No record for stopped words, ``SKIP_COUNT[5]`` exact, the device resumes in step, and hold edges while words are in flight change nothing.
     - R8
     - passed (R04, R05, R10, R15)
   * - ``region``
     - Partition 2's devices disabled and re-enabled mid-run. Partition 1 disabled with the upload stalled, the upload released and the devices re-enabled, after which the upload gives at least 0.95 records a ``clk_up`` cycle. Each partition disabled in turn in a running stream. One failing word after a long idle, and partition 0 kept busy by a lone failing word until its credit returns. Device 12 disabled while its failing word is in the compare pipeline still yields the record.
     - R4, R5, S2
     - passed (R04, R05, R10, R15)
   * - ``reset_core``
     - ``rst_core_n`` alone in mid-traffic, first with the FIFO write pointer past 512 and records queued, then with every device failing, a record offered and ``up_ready`` low. The offered record stays until taken, is the first record taken and is not counted in ``UPLOAD_COUNT``. No record is repeated or older than the reset. All hold flags are 1 during the reset and fall within ``RESET_SETTLE`` + 4 cycles after it. ``DEV_ENABLE`` and ``HOLD_REACT`` keep their values, and a counter read during the reset returns 0 or its value before. A failing word on every device in the first cycle after the reset is a stopped word, and the first word that the hold history makes active is compared and counted. ``DISCARD_COUNT`` is cleared, and the records balance. Idle after the reset, and an access on each port in the first cycle after it ends. A replay (Repeating after a core reset, in the interface chapter): the first 2400 cycles after the power-up reset are recorded and played again after a core reset taken once every bank's round-robin pointer has moved, with ``dev_hold`` and the AXI4-Lite outputs compared cycle by cycle, the upload stream record by record and every counter.
     - R4, R6, S3, S4
     - passed (R15, R28, R31)
   * - ``reset_cfg``
     - ``rst_cfg_n`` alone in mid-traffic, first with an AXI4-Lite transfer in progress, then with every device failing, a record offered and ``up_ready`` low. The transfer ends without a response, and no AXI4-Lite ready is 1 during the reset. The registers return to their reset values (``HOLD_REACT`` from 1 to its cap), and devices stop as by a write of 0 to ``DEV_ENABLE``, while words presented before the reset still become records. Counters and records are unchanged, including ``DROP_COUNT`` and ``DISCARD_COUNT`` written before the reset. The offered record stays until taken, and the upload goes on while the reset is applied. After re-enable, each partition drains at full rate. A read, and in the second case a write to ``DEV_ENABLE``, in the first ``clk_cfg`` cycle after the reset ends.
     - R5, S3
     - passed (R15)
   * - ``reset_up``
     - ``rst_up_n`` alone in mid-traffic, first with the FIFO write pointer past 512 and records queued, then with the FIFO full (``STATUS`` bit 5), devices failing, a record offered and ``up_ready`` low. ``up_valid`` is 0 until the flush ends, ``DISCARD_COUNT`` equals the records written less those taken and is complete when the first record after the flush is taken, no record is repeated, and the withdrawn record never returns. The partitions keep their records, so with the FIFO full the discards are at least the 512 records that it holds and at most the records queued once it was seen full. ``UPLOAD_COUNT`` is unchanged during the reset, the upload gives at least 0.95 records a ``clk_up`` cycle after it, and the records balance. An access in the first ``clk_up`` cycle after the reset ends.
     - R6, S5
     - passed (R15)
   * - ``axil``
     - Reset values, address bits 1..0 ignored, access types, byte strobes, unmapped and read-only addresses, every counter bit written both ways, a ``HOLD_REACT`` write above the cap and one with every device disabled, and the ``DEV_ENABLE`` delay. The register collisions of the interface chapter: a read and a write of one address in one cycle, write address and data in different cycles, and a counter written in the cycle it counts. Stalled responses, and two reads outstanding with ``axil_araddr`` moving after each is taken.
     -
     - passed (R04, R05, R10, R15)
   * - ``drop_phase``
     - One device fails on each word behind a stalled upload until its skid stands at the reserve of a lower ``HOLD_REACT``. ``HOLD_REACT`` is then raised, so that the device counts as active words that the smaller reserve did not cover, and exactly one word is dropped. This is done once on each ``clk_core`` phase of ``clk_cfg``. The sequencer obeys the hold protocol throughout, because the device judges activity from its own hold history. ``DROP_COUNT``, ``FAIL_COUNT`` and the missing record are checked against the model, and ``DROP_STICKY`` is read back through AXI4-Lite with its clear written before, in and after the drop cycle.
     - R11
     - passed (R04, R05, R10, R15)

The counters' clock gates are open while the synchronous core reset is applied (specification, Clock gates), and ``reset_core`` shows why. In a copy of the RTL whose counter gates left that term out, sign-off's bench failed ``reset_core`` with ``FAIL_COUNT[2] read 260 in the first cycle after the reset``, and ``registers_rev2`` at the core reset in its ``full_seen`` part. In the simulator every run of that copy failed, because the counters never leave their unknown start.

The first records in ``hotspot`` follow from the drain's waiting rule. Each ring is first padded to a multiple of four records, so the four devices' next write banks differ. They start failing on one word, their rings receive their first records at one edge, and every bank is then wanted by a writer. No plain read is possible, the four waits reach ``DRAIN_WAIT`` in the same cycle, and the drain then reads each device once, round-robin, before it reads any device twice. Reads finish in the order they were issued and no other partition has records, so the same order reaches ``up_data``. The bound is the sum of the record path's stated latencies for the last of the four devices, with eight ``clk_core`` cycles of margin: five ``clk_core`` cycles from the word to its bank write, eight more until its read (``DRAIN_WAIT`` + ``QUAD_DEV``), four from the read to the upload FIFO, then four ``clk_up`` cycles across the FIFO's Gray pointer synchronisers, five of the upload read path and three for the records ahead of it. The testbench counts the ``clk_up`` share in ``clk_core`` cycles at the period of the run and rounds it up, which gives 40 cycles at 8.333 ns, 42 at 7.5 ns and 44 at 6.667 ns.

Clock periods
~~~~~~~~~~~~~

The testbench counts in cycles of each clock. It takes the ``clk_core`` period from ``+period_ns``, which the sign-off command sets from the design list, and derives ``clk_cfg`` from it at half the rate, rising with every other ``clk_core`` rising edge. Each quarter period is rounded to the 1 ps resolution, so a run at 8.333 ns runs at 8.332 ns.

``clk_up`` is asynchronous. Against a fixed 10 ns clock a 7.5 ns ``clk_core`` repeats every 30 ns, and ``clk_up`` would rise only 0.2, 2.7 or 5.2 ns after a ``clk_core`` edge. Each low phase of ``clk_up`` is therefore stretched by the ``clk_core`` period over 1,000, rounded down to whole picoseconds (8 ps at 8.333 ns, 7 ps at 7.5 ns). No ``clk_up`` cycle is shorter than 10 ns, the mean is less than 0.1% longer, and the rising edge walks across a whole ``clk_core`` period in about 1,000 cycles. The Gray pointer synchronisers, the FIFO restart and the resets then meet ``clk_up`` at every phase in every run. Each run prints where the ``clk_up`` rising edges fell after the preceding ``clk_core`` rising edge, in 64 bins of one period, and a run of 2,000 or more ``clk_up`` cycles fails unless every bin was taken.

Waits on the upload count ``clk_up`` cycles, and a bound on a path that crosses counts each clock's share in its own cycles. The testbench was run at 8.333 ns, at 7.5 ns and, as a probe, at 6.667 ns, and read for waits and bounds that count one clock in the other's cycles (R31). The table gives the faults that this found and their corrections.

.. list-table::
   :header-rows: 1
   :widths: 36 36 28

   * - fault
     - correction
     - shown by
   * - The replay in ``reset_core`` waited 40 ``clk_core`` cycles for its 24 opening records to leave through the upload port. At 7.5 ns one record was still owed, and four at 6.667 ns.
     - The replay waits until no record is owed, and fails after 40 ``clk_up`` cycles. The opening takes 31 ``clk_up`` cycles at 8.333 ns and at 7.5 ns.
     - ``reset_core`` failed at 7.5 ns and 6.667 ns before the correction and passed after. A bound of 20 ``clk_up`` cycles failed with 11 records owed.
   * - ``clk_up`` rose at a fixed offset from a fixed period.
     - The stretched low phase above.
     - Every run took 64 of 64 bins at all three periods. A copy with the fixed offset failed every run at 7.5 ns with 3 of 64.
   * - The ``hotspot`` bound on the first records counted a path of 17 ``clk_core`` and 12 ``clk_up`` cycles as 40 ``clk_core`` cycles. Its margin of eight cycles at 8.333 ns fell to 7.0 at 7.5 ns and 5.0 at 6.667 ns.
     - 25 ``clk_core`` cycles and 12 ``clk_up`` cycles, as above.
     - Found by reading. The bound is unchanged at 8.333 ns. A copy with 10 ``clk_core`` cycles failed for all four devices.

The fixed limits on the ``clk_core`` cycle count in some loops (3,000 to 60,000 cycles from the start of a run) were left as they are. Their loops are paced by the upload and end at later cycle numbers as the period falls, but each keeps at least twice its need at 6.667 ns. The watchdog is a fixed 2 ms, at least seven times the longest run.

Revision 2
~~~~~~~~~~

The testbench and the model are revision 2's from release 2.0 on. In release 1.3 they were patches on the released files, applied to copies so that the released testbench still judged release 1.2. The model knows ``ID`` 0x43464D02, clears ``DROP_STICKY`` by data and strobe, and tracks ``FIFO_FULL_SEEN`` from what the testbench reads: set once ``STATUS`` bit 5 reads 1, cleared by a write of 1 unless the FIFO is known to be full, and cleared by ``rst_core_n``. Every ``STATUS`` read of every run goes through one task that checks bit 6 wherever the model knows it. A read may show bit 5 at 1 with bit 6 still 0, because the flag is set at the ``clk_core`` edge after ``full``, and the task accepts that only in the read that shows bit 5. The model stops claiming to know the bit once fewer than 16 records short of 512 are owed, an allowance for the pointer synchronisers that the interface chapter does not give.

The runs below are added. ``registers_rev2`` runs ``axil`` and then the three others, and takes the place of ``axil`` in both design lists, which keeps twelve runs. A drop is made as in ``drop_phase``, with ``HOLD_REACT`` raised under a device that stands at the smaller reserve, because a sequencer that obeys the hold protocol never causes one.

.. list-table::
   :header-rows: 1
   :widths: 16 56 12 16

   * - run
     - what it checks
     - findings
     - status
   * - ``sticky_rw1c``
     - Devices 9 and 2 drop one word each, so ``DROP_STICKY`` reads 0x204. A write of 0x4 with every strobe clears bit 2 and leaves bit 9, a write of 0 clears nothing, a write of 1 to every other bit clears nothing, a write of ones with byte 1 not strobed clears nothing, and 0x200 with only byte 1 strobed clears bit 9. Each read is held against the model.
     - V2
     - fails on revision 1, passes on revision 2 (R19, R20)
   * - ``full_seen``
     - ``ID`` reads 0x43464D02. Partition 1 idle and the others failing, the upload stalled until the FIFO fills: ``STATUS`` reads 0x6D. With the FIFO full, writes of 0, of 0x40 without byte 0's strobe, of every bit but 6, of 0x40 and of all ones leave bit 6 set and every other bit as it was. After the drain the bit is still set, the same writes leave it, and 0x40 with byte 0 strobed clears it. After a refill, ``rst_cfg_n`` alone and ``rst_up_n`` alone leave it. A restart by ``rst_up_n`` with about 300 records queued does not set it. With the FIFO full and a record offered, ``rst_core_n`` clears it, and it stays 0 through the restart.
     - V1
     - passed on revision 2 (R19, R20)
   * - ``cfg_reset_pending``
     - A drop of device 11 and a fill and drain of the FIFO set a ``DROP_STICKY`` bit and ``FIFO_FULL_SEEN``. Writes of 0x40 to ``STATUS``, of bit 11 to ``DROP_STICKY``, to ``FAIL_COUNT[3]`` and to ``DISCARD_COUNT`` are each held by ``axil_bready`` low, and ``rst_cfg_n`` is applied while the response waits. No ready is 1 during the reset, ``axil_bvalid`` falls and never returns, and each read after the reset shows the write done.
     - V4
     - passed on revision 2 (R19, R20)
   * - ``registers_rev2``
     - ``axil`` with the revised ``ID``, then the three runs above
     -
     - passed on revision 2 (R19, R20)

On revision 1, ``sticky_rw1c`` fails at its first clear, which is the erratum, and ``full_seen``, ``cfg_reset_pending`` and ``registers_rev2`` fail on ``ID`` and on bit 6. Release 1.3's ``make rev2-on-rev1`` ran ``sticky_rw1c`` in the simulator on revision 1's and revision 2's RTL with the revised testbench and model, and failed unless it failed on the first and passed on the second (R19, R20). It left with release 1.3's patches, since rtl/ no longer holds revision 1. A test of the revised bench was seen to fail in five wrong builds: a model that ignores the full FIFO, one that ignores the strobe, one where ``rst_core_n`` keeps the flag, one that clears ``DROP_STICKY`` by whole bytes, and a bench that applies ``rst_cfg_n`` before the response is raised, where the write is lost as the Collisions table says.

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
     - records accepted into the skids per ``clk_core`` cycle over all partitions, with all sixteen devices failing on each word, counted from 16 cycles after the upload FIFO fills (when the drains have stopped for lack of credits) until the first hold flag rises, over at most 400 cycles
     - at least 15.0
     - passed, 16.0 (R04, R05, R10, R15)
   * - ``FIGURE upload_per_cycle``
     - records taken per ``clk_up`` cycle with ``up_ready`` held at 1, over 2,000 ``clk_up`` cycles once the rings have filled behind the stalled upload
     - at least 0.95
     - passed, 1.0 (R04, R05, R10, R15)

The write window is taken while the drains are stopped, so no drain read takes a bank from the writers and the ceiling of 16 is reached. With the drains running, every bank has a writer in every cycle, so each drain read costs a write. Over the 400 cycles after the first failing word the slice then writes 13.83 records a cycle at ``HOLD_REACT`` 0, with 1.04 drain reads a cycle and devices held 12.0% of the time, and 10.78 at ``HOLD_REACT`` 4, held 32.1% (Load bench, cases ``load16_r0`` and ``load16_r4``, run R35). A cap of ``SKID_DEPTH`` - 6 on ``HOLD_REACT`` would hold a device as soon as one entry is occupied and end the window early with a low figure, which is how this figure covers S1. The drain's share of the banks under load (R2) is checked by ``hotspot``.

Partition checks
----------------

Some rules of the specification act only inside the partition: the clock gates, the allocator's round-robin and the drain's ``DRAIN_WAIT`` rule. ``tb/cfm_quad_checks.sv`` checks them in the testbench's runs. A checker is bound into each ``cfm_quad`` and judges every edge of the partition's clock from the partition's ports and from probes bound into the kit cells inside it. The probes in the bank macros report each access and the device whose quarter of the bank it addresses, and the probes in a channel's clock gates report each edge that its channel gate and each of its body gates pass. From these the checker rebuilds each device's skid and ring occupancy, its skid's write and read pointers, its next write and read banks and the partition's credits, as the specification defines them. Where the channels are RTL, a probe bound into each channel also reports its skid's occupancy and pointers before each edge, and keeps the records pushed and not yet popped to judge the head and the body. A second checker is bound into ``cfm_clock_root`` and judges the region gates from its ports, and a third is bound into ``cfm_counters`` and judges each counter gate from the counters' events, the write strobe and word and the synchronous core reset, against the gated clocks that the module declares. ``make partition-checks`` runs the testbench's twelve runs in the simulator with these checks bound in. All twelve passed after R10, and again on commit 6f503cf with the new skid buffer. A copy whose probe-count check fires at every edge failed the first run, which shows the binds are in force. It is a step of ``make ci`` and so runs on every submission, in about 20 s. Sign-off runs the same bench as an extra bench of the partition, which counts for its coverage and mutants but not at a release (Mutant survivors, below).

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - rule
     - the run fails when
     - runs on
   * - channel gates
     - A channel gate stops an edge that the specification keeps open, or passes one while its channel is idle.
     - RTL and the mutants' netlist
   * - body gates
     - At an edge at which a channel takes a record, a body gate other than the one at the write pointer passes, or that one stops. A body gate passes at any other edge. The write pointer is rebuilt from the ports, and it stays for a record that goes straight to the head.
     - RTL and the mutants' netlist
   * - skid buffer
     - The occupancy or the pointers before an edge differ from those rebuilt from the ports, or disagree with each other, or the head valid and full flags disagree with the occupancy. The head holds another record than the oldest in the buffer, or a body entry between the pointers holds another record than the one of its place. The buffer is not empty while the core reset is applied.
     - RTL
   * - region gates
     - A region gate stops an edge that the specification keeps open, or passes one that it closes.
     - the top's RTL
   * - counter gates
     - A counter's clock stops an edge after a cycle with its event, a write to its word, the synchronous core reset or ``scan_en``, or passes one after a cycle with none of them.
     - the top's RTL
   * - allocator
     - A requested bank is left idle or goes to another device than the next requester after its pointer, or a device waits for more than three grants to others. A device is written with an empty skid or a full ring.
     - RTL, the mutants' netlist and the partition's netlists
   * - drain
     - While devices have waited ``DRAIN_WAIT`` cycles the drain reads none of them, a plain read takes a bank that a writer wants, or an eligible device is passed over in more than seven cycles without a plain read of another device. A read finds an empty ring or no credit, two reads meet at one edge, or the credits leave 0 to ``CREDITS``.
     - RTL, the mutants' netlist and the partition's netlists

The gate-level bench is built with the same defines as the RTL bench (``FUNCTIONAL`` and an empty ``UNIT_DELAY``), so no define can leave a check out. Instead, each netlist takes the place of ``cfm_quad`` as one flat module of that name, in which standard cells, clock gates included, are plain logic and only the macros remain instances. The gate probes therefore find no cell in a netlist, and the gate rules are checked on the RTL and the mutants' netlist alone. The skid probe is bound into ``cfm_dev_channel``, which exists only in the RTL, and the mutants' netlist renames the registers, so the skid buffer rule runs on the RTL alone. The region checker drops out where the top's netlist flattens ``cfm_clock_root``. The bank probes remain, so the allocator and drain rules would also be checked on the netlists. A partition in which only some of its four channel gates, its 44 body gates or its four skid probes report fails the run, and so does a clock gate under a channel that is neither kind, and the local breaks below show the gate checks at work on the RTL. The mutants are simulated in a flat netlist that keeps the cell and macro instances with their RTL paths, so all probes run there.

The sign-off command cannot run these checks, because its design check rejects a testbench that binds into the design (``bench/inside``). The file is therefore not among the bench files in ``signoff/designs/``, and the checks run only in a separate build of the testbench that adds it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - build
     - status
   * - RTL, the twelve runs
     - passed
   * - mutants' netlist with no mutant on, random start, the twelve runs and twenty more seeds
     - passed
   * - a local break of a copy of the RTL or of the top's credit return for each rule, one at a time
     - Each check above failed at least one run. Shortening a gate's linger, holding a gate open, making the drain wait six cycles and losing a channel-gate probe were caught by no other check of the testbench. With the ``UPLOAD_COUNT`` gate held open, the testbench passed all twelve runs and the counter-gate check failed each of them (``UPLOAD_COUNT clock ran at edge 20 with no event, write or core reset before it``).
   * - a local break of a copy of the channel for each rule of the body gates and the skid buffer, one at a time
     - Each failed at least one run: a body gate enable that also needs ``!pop``, body gates under another name, a channel under another name, both pointers reset to 3, pointers that wrap one entry late, a full flag one record early, an occupancy that counts drops, a head refilled from the incoming record, a body entry that stores one bit inverted, and pointers cleared by the first edge of the reset. The renamed gates and channel, the pointers reset to 3 and the pointers cleared late passed the testbench.
   * - partition netlists
     - not run

Load bench
----------

``tb/cfm_load_tb.sv`` drives the top from its ports only, after the integration chapter's power-up, with a sequencer for each device that obeys the hold protocol with reaction R. Its scoreboard checks every record taken at the upload port against the failing words, in order per device, and after each case it drains the slice and checks ``FAIL_COUNT``, ``SKIP_COUNT``, ``DROP_COUNT``, ``UPLOAD_COUNT`` and ``DISCARD_COUNT`` against its own counts. Only the figures of the load cases read the bank write enables and drain reads inside the partitions, and ``drain_order`` reads each drain's ``read_issue`` and ``plain_read`` to show that its stimulus gives the reads that each phase is named for. ``make load-bench`` runs the six cases at 7.5 ns and is a step of ``make ci``. A case passes on a line ``LOAD PASS`` and no ``LOAD FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - case
     - stimulus and pass rule
     - result (R35)
   * - ``hold3_r0``, ``hold3_r4``
     - ``HOLD_REACT`` 0 or 4, ``DEV_ENABLE`` 0xFFFF, a word every cycle with all mask bits set, devices 0 to 2, 4 to 6, 8 to 10 and 12 to 14 failing on every word, ``up_ready`` at 1. No hold flag may rise in the 400 cycles after the first failing word.
     - passed, no hold, 11.85 bank writes a cycle. Release 3.0 fails both: ``dev_hold[10]`` rises 175 and 31 cycles after the first failing word.
   * - ``core_reset_write``
     - ``FAIL_COUNT[0]`` and then ``UPLOAD_COUNT`` written with 0x00001234 four cycles into ``rst_core_n``, which is released twelve cycles after the write is presented. The read ``RESET_SETTLE`` + 8 cycles after the release must return 0x00001234, and no write may be answered OKAY in the reset and then lost.
     - passed, each write answered 5 cycles after the release. Release 3.0 answers both in the reset, and both read 0.
   * - ``load16_r0``, ``load16_r4``
     - all sixteen devices failing on every word with ``up_ready`` at 1, 4,000 words. Every record and counter must match.
     - passed. The figures are given under Figures, above.
   * - ``drain_order``
     - the drain's order between the local devices of a partition (interface chapter, Drain and credits), read from the device tags at ``up_data``, all four partitions at once, ``HOLD_REACT`` 0. Each phase starts with the rings empty and the stripes aligned, and ends when every record has been taken and 40 cycles more. First all sixteen devices fail on one word after the power-up: each partition's four records land at one edge in four banks, no writer follows, every read is a plain read, and the four local devices must come in the order 0, 1, 2, 3, 0 from any first device. Then, for each local device l, l alone fails on four words, so it is the device read last, and the four fail on one word (plain reads) or on sixteen. With sixteen words every bank has a writer in each cycle, no plain read is possible, the four waits reach ``DRAIN_WAIT`` together and the first four reads are priority reads. In both, the partition's first four records must come from l + 1, l + 2, l + 3 and l, modulo four. Inside each partition, the first four reads of a phase must all be plain reads, or all priority reads in the phases of sixteen words, or the case fails on its stimulus; with the two kinds swapped in this rule the case failed on it (R36). In round j (0 to 3) partition q takes l = (j + q) mod 4, so each partition starts from each device. Every record and counter must match.
     - passed in R36, 1,232 records. ``make load-fault`` runs the case on a copy of the drain whose round robin steps down from the device read last (``index = last - DEV_W'(step)`` in its ``round_robin`` function) and must see it fail: partition 0 takes 2, 1, 0, 3 after the power-up and 3, 2, 1, 0 by priority after device 0, and 36 order checks fail in all (R36).

At 8.333 ns the five earlier cases pass with the same figures over 400 cycles (R35), and ``drain_order`` passes with the same orders (R36).

The drain's order is checked only here and in ``make drain-lockstep``: the locked testbench checks in ``hotspot`` that partition 0's first four records come from four different devices and that backlogs drain with no two records of one device in a row, which a round robin in either direction meets, the locked reference model does not model the order between devices, the partition checks do not check the direction of the drain's round robin, and the Murphi models leave the arbitration free. With the drain that steps down, the testbench's twelve runs with the partition checks bound in all passed (R36). ``make drain-lockstep`` compares the drain with release 2.1's at every partition port; with the drain that steps down it fails at cycle 18 of seed 1 on ``drn_dev`` (R36), but it needs release 2.1's commit in the checkout and runs outside CI. ``make load-fault`` is a step of ``make ci``.

Lockstep with release 2.1
-------------------------

The drain registers its priority choice a cycle ahead (specification, Drain and credits), which must leave the partition's behaviour at its ports unchanged. ``make drain-lockstep`` checks this in the simulator. It takes release 2.1's partition RTL from commit def76cb, gives its modules and package the prefix ``release_``, replaces the one line of its drain that counts a wait with the present wait rule (the substitution must match exactly once), and runs that partition and the present one side by side on the same inputs. Both are compared at every port in every cycle, and the run stops at the first cycle in which a port differs, printing the port, the cycle and both values.

The inputs are random capture words against random expected words, drawn in phases of 200 to 3,000 cycles: devices failing at 20 to 90%, one hot-spot device failing on 97% of words, all four failing on every word, and near-quiet phases. Credits return one a cycle, only for records already seen on ``drn_valid``, at a random rate with stalls of up to 200 cycles, and ``rst_core_n`` is applied every 500 to 8,000 cycles. Each run counts the cycles with a priority read by release 2.1's drain, and a run without one fails.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - build
     - result
   * - present RTL, seeds 1 to 6, 100,000 cycles each (R35)
     - passed. Each seed had 20 to 25 resets, 49,095 to 55,680 records and 134 to 836 priority reads, of which 100 to 672 took a bank that a writer requested.
   * - release 2.1's drain left with its own wait rule (R35)
     - failed at cycle 55 of seed 1 on ``drn_dev`` and ``drn_data``
   * - a copy whose registered waiting flags are loaded from the present state, one cycle late
     - failed at cycle 21 of seed 1 and cycle 185 of seed 2 on ``drn_dev`` and ``drn_data``. The drain's own assertions on the registered choice failed as well.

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
     - passed, 956,556 states (commit 9581f52)
   * - ``alloc_pipeline``
     - The allocator and drain pipeline cycle by cycle, with its tables and only the stalls and bypasses of the specification. The same properties, and the convoy state of R2.
     - R2
     - passed, 814,792 states (R35)

Neither model found a counterexample, and each fails on its fault variant (``make model-fault``). The drain's progress bound of ``alloc_pipeline`` fails on a drain that issues no read with one credit left ("drain passes over a device without bound"). At the model's size it does not fail on a drain without the priority read, because a ring of four records fills and frees its banks before a device is passed over for long. The need for the priority read is therefore shown by the partition checks and the ``hotspot`` run, not by the model. Each counterexample becomes a testbench run or a case in an existing run.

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
     - passed, 6 chains of 664 in the partition, 30 at the top, 3,000 bits (R15)
   * - four-state simulation
     - A short simulation from an unknown state, each reset alone and all three together, of the RTL and of the routed netlists of both levels. After reset no control output (``dev_hold``, ``up_valid``, the AXI4-Lite ready and valid outputs) is unknown.
     -
     - passed, 1,960 checks on the RTL and 1,736 on the netlists (R15)
   * - flat timing
     - Both routed levels with their parasitics, the partitions by instance path, in both modes at the slow and fast corners.
     - R10
     - passed: func setup +0.241 ns and hold +0.313 ns at slow, hold +0.043 ns at fast; shift hold +0.324 ns at slow and +0.066 ns at fast (R15)
   * - trunk report
     - Arrival at each partition pin and region gate and skew per region at the slow and fast corners, against 5.1 ns insertion, 0.6 ns skew over the ``clk_core`` registers of both levels, 0.2 ns between partition pins, and at least 85% of ``clk_core`` registers behind a gate.
     - R7
     - passed, flat (R15): skew 0.366 ns at slow and 0.180 ns at fast, insertion 4.151 ns, pin spread 0.035 ns, gated share 88.8%
   * - budget check
     - The partition's assumed latency and port budgets against the arrival and required times that the flat top delivers at each partition pin, at both corners.
     - R9
     - passed, no pin over budget at either corner (R15)
   * - floorplan check
     - Run in CI on the placed design and the flow settings. Utilisation, keep-outs, pin sides and order, macro orientation (R0 or MX), scan chains per domain and their lengths and ends, routing layers, and the SRAM ``*_DLY`` pins tied high.
     - R12, R13
     - passed on both levels, and seen to fail on a bank turned to R180 and on a chain that starts on a synchroniser's first stage (CI trial of commit e3b233f)
   * - targets
     - Starting utilisation of the partition, die outline, channels, south pin order and gated share.
     -
     - passed, 53.0% starting utilisation with the spares aside, 2.20:1 (R15)
   * - reset crossing
     - Every startpoint of a timed path between ``clk_cfg`` and ``clk_core`` in the synthesized top takes no asynchronous reset from a pin.
     - S3
     - passed, 67 and 1,622 startpoints (R15)
   * - spare report
     - Each level's final DEF against its spare plan. Every region holds every kind of spare, every register lies within the plan's bound of a spare of each kind (240 um in the partition, 300 um at the top), every spare input is on a tie of its own cluster, and no spare flop is on a scan net.
     -
     - passed (R15): 638 and 836 spare cells with their ties, worst register 228.9 and 281.9 um from its nearest spare of a kind, 2.05% and 2.01% of the standard-cell area
   * - kit views
     - Run in CI. The constraints chapter's table of the kit files that each step reads, with their revisions and checksums, against the kit as installed.
     -
     - not part of ``make signoff``. Its self-test case, the table with a line added, failed as expected (R15)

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
     - passed at both levels (R15). ``cfm_quad``: coverage 99.3% lines and 98.9% branches, mutants 26 of 30 and 14 of 20. ``cfm_top``: coverage 99.7% and 98.4%, mutants 28 of 30 and 15 of 20. The gate-level bench passed at both levels. In release 2.0's R27 the function checks passed at both levels: ``cfm_quad`` coverage 99.3% and 98.9%, mutants 29 of 30 and 17 of 20 with the partition checks as an extra bench (27 and 13 by the locked testbench alone, which misses the control bar at a release); ``cfm_top`` coverage 99.7% and 98.6%, mutants 28 of 30 and 16 of 20. In release 2.1's R29 the partition's own testbench caught 27 of 30 and 14 of 20 with the replay in ``reset_core``, and ``signoff run --release`` passed at both levels
   * - logic
     - Size against the planned cells, equivalence of the final netlist with the synthesized one and with the RTL, netlist structure, and each clock-domain crossing against its listed scheme.
     - passed at both levels (R15)
   * - timing
     - Setup, hold, recovery, removal, gating and pulse width in both modes at the slow and fast corners with extracted parasitics and 5% derates. Clock tree, port budgets and skew at port registers, slew, capacitance, fanout, and the constraints themselves and their exceptions.
     - passed at both levels (R15): setup +0.243 and +0.333 ns, hold +0.033 and +0.042 ns
   * - layout
     - Placement, macros, power grid, routing, antennas, power on the ``workload`` activity and static IR drop.
     - passed at both levels (R15): IR drop 0.089% and 0.179%
   * - decks
     - DRC with the PDK's deck and no waiver, and LVS.
     - passed at both levels (R15)
   * - project
     - The locked limits, the goals above, and, at the top, that the partition passed on the same GDS and RTL.
     - passed at both levels (R15), with the top's levels check on the partition's run of the same build and its die-area goal

Because simulation runs without delays, the crossings between ``clk_cfg`` and ``clk_core`` are proved for function by the reset runs and for structure by the timing and crossing checks. No simulation shows metastability.

Mutant survivors
~~~~~~~~~~~~~~~~

The sign-off command's draw for ``cfm_quad`` left twelve survivors at 25 of 30 and 13 of 20 caught (R04). The first records of partition 0 in ``hotspot`` now catch mutant 100, because a device whose wait runs past ``DRAIN_WAIT`` loses its turn and another device is read twice among the first four. Mutant 29 fails the same run in the backlog check that follows, where a device uploads two records in a row, although no port check follows from the allocator's bound itself. A device's next write bank moves after each grant, so a device that loses a collision meets a different requester in the next cycle. With both caught, the draw gives 26 of 30 and 14 of 20 on the RTL, which meets both bars (R10, and again in R15). The ten survivors below remain, the same ten in R15. The seven gate mutants change only when a clock runs, and the partition checks catch them. The other three are equivalent to the design. With ``tb/cfm_quad_checks.sv`` among the bench files, the draw gave 29 of 30 and 18 of 20 before the change in ``hotspot``, and the design check fails on the binds.

.. list-table::
   :header-rows: 1
   :widths: 8 40 40 12

   * - mutant
     - change
     - why no test at the ports sees it
     - partition checks
   * - 5
     - test pin of the clock gate of channel 1 held at 1
     - the channel clock runs while idle, which costs only power
     - caught
   * - 10
     - linger counter of channel 2 wraps below zero
     - the channel clock runs while idle, which costs only power
     - caught
   * - 23
     - bit 2 of the linger counter of channel 3 held at 0
     - the channel gate closes four cycles early, while its other enable terms still cover C1 to C3, the skid and the hold history
     - caught
   * - 90
     - channel 2 gate enable held at 1
     - the channel clock runs while idle, which costs only power
     - caught
   * - 97
     - bit 3 of the linger counter of channel 2 held at 0
     - no linger at all, covered as for mutant 23
     - caught
   * - 104
     - linger counter of channel 2 stays at ``GATE_LINGER`` or above
     - the channel clock runs while idle, which costs only power
     - caught
   * - 105
     - linger counter of channel 2 counts down only from zero
     - the channel clock runs while idle, which costs only power
     - caught
   * - 11
     - ``fail_c3_q`` of channel 2 without its reset
     - equivalent: the partition's core reset is released by the top's synchroniser at a clock edge that the open gates pass, and that edge loads 0 because the channel is held disabled in reset
     - missed
   * - 91
     - the allocator's round-robin pointers without their reset
     - equivalent: the specification leaves the pointer's start free, and every start meets the round-robin rule and the wait bound
     - missed
   * - 102
     - the drain's read stage left out of ``evt_busy``
     - equivalent: a read takes its credit at the same edge, so the credit count differs from ``CREDITS`` in every cycle in which the read stage is busy, as long as the top returns a credit only for a record that it took
     - missed

The skid buffer of commit 7d7e215 moved the draw, because it changed the operators from which mutants are drawn. On that RTL the draw gives 27 of 30 and 13 of 20 caught, which misses the control bar by one (sign-off's mutants check on commit 6f503cf). Nine of the ten survivors above remain under new numbers, and one is new. The partition checks were run on the mutants' netlist with each survivor on, over the twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 8 42 12 38

   * - mutant
     - change
     - above
     - partition checks
   * - 11
     - linger counter of channel 2 wraps below zero
     - 10
     - caught (``region``)
   * - 25
     - bit 2 of the linger counter of channel 3 held at 0
     - 23
     - caught (``region``)
   * - 93
     - channel 2 gate enable held at 1
     - 90
     - caught (``region``)
   * - 99
     - bit 3 of the linger counter of channel 2 held at 0
     - 97
     - caught (``region``)
   * - 108
     - linger counter of channel 2 stays at ``GATE_LINGER`` or above
     - 104
     - caught (``region``)
   * - 109
     - linger counter of channel 2 counts down only from zero
     - 105
     - caught (``region``)
   * - 12
     - ``fail_c3_q`` of channel 2 without its reset
     - 11
     - missed
   * - 94
     - the allocator's round-robin pointers without their reset
     - 91
     - missed from a random two-state start. From an unknown start the simulator's pointer stays unknown and the allocator rule fails, which says nothing of the design
   * - 106
     - the drain's read stage left out of ``evt_busy``
     - 102
     - missed
   * - 102
     - ``full_q`` of channel 2 without its reset (``rtl/cfm_dev_channel.sv`` line 253 at commit 7d7e215)
     - new
     - missed

Mutant 102 is equivalent to the design. The channel gate is open while the core reset is applied, and the first edge that it passes loads 0 from the cleared occupancy. Until that edge the stale flag meets only a C3 fail flag that the reset has cleared, so no push, drop or hold differs, and after it the flag is exact. Sign-off's proof of the mutant ended undecided at its conflict limit. The only case that shows it is a core reset applied while a skid is full, judged inside the channel before the next edge. The skid buffer rule would fail there, since it requires an empty buffer during the reset, but the testbench never resets a full skid and the mutants' netlist hides the register, so the rule cannot reach it. The testbench was locked at the time, and neither the design nor the draw is changed to remove the mutant.

Sign-off's configuration of the partition, ``signoff/cfm_quad.toml``, now names a second bench: the locked testbench with ``tb/cfm_quad_checks.sv`` bound in, over the same twelve runs. Sign-off counts such an extra bench for coverage and mutants, but not at a release, where the locked testbench alone binds, and its design check does not read the binds of an extra bench. With it the six gate survivors of the table above are caught, and the partition's mutants check passes with 29 of 30 and 17 of 20 caught. Mutants 12, 94, 102 and 106 survive it. At a release the draw stays at 27 of 30 and 13 of 20 by the locked testbench alone, so ``signoff run --release`` of the partition fails its mutants check against the control bar of 14.


Release 2.1 adds a replay to ``reset_core``, which reaches mutant 94 at the ports. The interface chapter now requires the slice to repeat itself after a core reset (Repeating after a core reset), so the pointers' reset value can be seen. In partition q the replay first lets local device d write (q - d) mod 4 records, with no two devices ever wanting one bank at once. All four local devices then want bank q in the same cycle, before bank q has taken any record, so the first grant order comes from bank q's pointer as the reset left it. Every device then fails on every word for 60 cycles. The two devices granted last keep a fuller skid buffer and raise their hold flags first, and the testbench requires that, in every partition, some but not all flags rise first. The stimulus is recorded and replayed, not drawn again, since the gate-level runs reseed the simulator. Before the core reset, local device 1 writes once to every bank, which moves every pointer to 1. With mutant 94 on, sign-off's command file for the partition's ``reset_core`` run fails the replay in partition 1 (``dev_hold c3cc in cycle 89 after the release, cccc after the power-up reset``), because bank 1's pointer kept 1 through the reset and the grant order became 2, 3, 0, 1 (R28). On the RTL the replay compares 2401 cycles and 690 records with no difference, from all ones and from random starts. The partition's own testbench now catches 27 of 30 and 14 of 20, which meets both release bars (R28, and at the release in R29).

.. list-table::
   :header-rows: 1
   :widths: 8 36 44 12

   * - mutant
     - change
     - why no test at the ports sees it
     - partition checks
   * - 93
     - channel 2 gate enable held at 1
     - the channel clock runs while idle, which costs only power
     - caught (``reset_cfg``)
   * - 99
     - bit 3 of the linger counter of channel 2 held at 0
     - no linger at all, while the gate's other enable terms still cover C1 to C3, the skid and the hold history
     - caught (``reset_cfg``)
   * - 108
     - linger counter of channel 2 stays at ``GATE_LINGER`` or above
     - the channel clock runs while idle, which costs only power
     - caught (``reset_cfg``)
   * - 109
     - linger counter of channel 2 counts down only from zero
     - the channel clock runs while idle, which costs only power
     - caught (``reset_cfg``)
   * - 102
     - ``full_q`` of channel 2 without its reset
     - equivalent, as above. Sign-off's proof ended undecided at its conflict limit after five frames without a failing output (R28)
     - missed
   * - 106
     - the drain's read stage left out of ``evt_busy``
     - equivalent, as for mutant 102 of the first table. Sign-off's proof stopped at its CPU time limit without an answer (R28)
     - missed

The four gate mutants change only when a clock runs and no port shows it, because the specification fixes what each gate passes but not what it costs. They stay listed survivors of the partition's own testbench, and the partition checks, which stay as the extra bench, catch them. Mutant 12 (``fail_c3_q`` of channel 2 without its reset) is in the draw of all mutants, whose bar the testbench meets without it, and its argument in the first table stands.

Release 3.0 registers the drain's priority choice (specification, Drain and credits), which changed the operators of the drain and the allocator and so moved the draw again. On that RTL the partition's own testbench catches 26 of 30 and 13 of 20, which meets the bar of all mutants and misses the control bar of 14 by one, so ``signoff run --release`` of the partition fails its mutants check (R32, R34). With the partition checks as the extra bench, 29 of 30 and 17 of 20 are caught. The testbench is locked, and neither the design nor the draw is changed to remove a survivor.

.. list-table::
   :header-rows: 1
   :widths: 8 36 44 12

   * - mutant
     - change (line at commit 9fd1e2d)
     - why no test at the ports sees it, and the case that would
     - partition checks
   * - 93
     - ``gate_enable_q`` of channel 2 held at 1 (``rtl/cfm_dev_channel.sv:92``)
     - the channel clock runs while idle, which costs only power; only a check of the edges that the gate passes sees it
     - caught (``reset_cfg``)
   * - 99
     - bit 3 of the linger counter of channel 2 held at 0 (line 76)
     - no linger, while the gate's other enable terms still cover C1 to C3, the skid and the hold history; as for 93
     - caught (``reset_cfg``)
   * - 107
     - bit 3 of the linger counter's reload held at 1 (line 80)
     - the linger lasts longer, which costs only power; as for 93
     - caught (``reset_cfg``)
   * - 108
     - the linger counter's test of zero inverted (line 81)
     - the channel clock runs while idle; as for 93
     - caught (``reset_cfg``)
   * - 96
     - bit 2 of the wait count's increment held at 1 (``rtl/cfm_quad_drain.sv:123``)
     - equivalent: the count runs 0, 5, 6, 7, 4 in place of 0, 1, 2, 3, 4, and only its comparison with ``DRAIN_WAIT`` is read, so a device reaches its priority in the same cycle
     - missed
   * - 102
     - ``full_q`` of channel 2 without its reset (``rtl/cfm_dev_channel.sv:253``)
     - equivalent, as above
     - missed
   * - 105
     - the drain's read stage left out of ``busy`` (``rtl/cfm_quad_drain.sv:236``)
     - equivalent, as mutant 106 of release 2.1
     - missed

In the draw of all mutants, 10 (bit 2 of the ring count held at 1 in the full flag's comparison, which the partition checks catch in ``all_fail``), 13 and 26 (the linger counters of channels 2 and 3, caught by the partition checks) and 14 (``fail_c3_q`` of channel 2 without its reset, equivalent as mutant 12 above) survive the own testbench. Mutant 94, the allocator's pointers without their reset, is caught by the replay as before.

Release 3.1 changes the drain's wait rule (specification, Drain and credits), and the draw moved again. The partition's own testbench now catches 26 of 30 and 15 of 20, which meets both bars, and ``signoff run --release`` passes at both levels (R35). Its survivors are 9, 12, 14 and 24 of all mutants and 93, 98, 104, 106 and 108 of the control mutants. With the partition checks as the extra bench only 14 and 104 survive. Mutant 9 holds bit 2 of the ring count at 1 in the full flag's comparison, as 10 did, and the gate mutants 12, 24, 93, 98, 106 and 108 change only what a channel gate passes. Mutant 14 is ``fail_c3_q`` of channel 2 without its reset, equivalent as mutant 12 above, and mutant 104 takes the drain's access stage out of ``busy`` (``rtl/cfm_quad_drain.sv:242``), equivalent as mutant 105 of release 3.0.

The top's own testbench catches 28 of 30 and 16 of 20 (R35). Its survivors are listed below with the case that would kill each. No test was added for them, so they stay listed.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - mutant
     - change (line at commit d6f8947)
     - why no test at the ports sees it, and the case that would
   * - 7
     - bit 3 of ``u_quad2``'s settle count inverted in its test of zero, as channel 0 reads it (``rtl/cfm_quad.sv:90``)
     - the flag feeds only that channel's gate enable, whose clock then stays open after the settle, which costs only power; a check of the edges that the gate passes, as the partition checks make, would see it
   * - 24
     - ``fail_pending`` of channel 2 of ``u_quad0`` left out of ``evt_busy`` (``rtl/cfm_quad.sv:288``)
     - the term differs only when a device is disabled while its failing word is in C3 and nothing else keeps the partition busy; a read of ``STATUS`` bit 0 in that cycle would show it
   * - 99
     - ``!plain_read`` held at 0 in ``u_quad1``'s wait count (``rtl/cfm_quad_drain.sv:128``)
     - partition 1 never reads by priority; ``hotspot`` loads partition 0, where the same change fails the testbench (0.351 records per ``clk_up`` cycle against 0.95, the change made in every partition), and the partition checks catch it in every partition. A hot spot in partition 1 would show it
   * - 104
     - bit 0 of ``u_quad1``'s wait count held at 1 (``rtl/cfm_quad_drain.sv:134``)
     - the count never reaches ``DRAIN_WAIT`` in partition 1, as for 99
   * - 105
     - ``gate_enable_q`` of channel 3 of ``u_quad0`` held at 1 (``rtl/cfm_dev_channel.sv:92``)
     - the channel clock runs while idle, which costs only power; the partition checks see it
   * - 109
     - the linger counter's test of zero inverted in channel 0 of ``u_quad1`` (``rtl/cfm_dev_channel.sv:81``)
     - the channel clock runs while idle; as for 105

CI
--

CI runs on each landing and aims at 20 minutes. It checks the table of kit views and runs the sign-off command's lock, design and testbench checks, with mutants from the first landing whose testbench passes and coverage from RTL freeze. It then runs the flow through global placement of ``cfm_quad``, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply, and proves the last netlist of that flow equal to the RTL. The sign-off command's early check runs on both levels, and the floorplan check holds the placed design to the floorplan and scan targets. ``make signoff`` runs outside CI.

A CI trial before commit 2983272 failed the early sign-off of both levels, because sign-off could not load the flow's DEFs (``ODB-0167``, R03). In the trial after commit 6268a5c, synthesis of both levels, placement of ``cfm_quad``, the equivalence proof, the early check of ``cfm_quad`` and the floorplan check passed. Its remaining steps had not finished when this chapter was written.
