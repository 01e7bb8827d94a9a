Design review
=============

The plan was reviewed before design work against the Kanpur-CFM requirements alone. Findings R1 to R13 come from the first review, which worked each case by hand and with cycle models of the allocator and drain. Findings S1 to S5 come from a second review of the corrected plan. Findings L1 to L3 come from a reading of release 1.1 and its run R12, and concern the layout and its views. Findings V1 to V4 come from a review of the plan for revision 2 of the top, the metal-only change of release 1.2 that release 1.3 carries. Findings W1 to W5 come from a review of the plan for release 2.0, a second base with power recovery, against the skid buffer, counter, allocator and clock root RTL, the partition checks, the locked testbench, the floorplan and constraints chapters and the records of R15 and R20. Finding X1 comes from a reading of release 2.0's release run, R27. Findings Y1 to Y8 come from a review of the plan for release 3.0, a 133 MHz grade with ``clk_core`` at 7.5 ns, against the requirements, the records of R27, R29 and R30, the RTL, the constraints, the sign-off configurations, the scripts and the kit's Liberty of the bank macro and the cells. Y8 comes from a run of the testbench in RTL at 7.5 ns. Each finding below was shown with a failing case, and the specification carries its fix. A finding is closed only when every run named in its row has passed, and the status gives the run (R-number under ``runs/``) or commit. Until then its status is open. Test names are runs of the testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 19 8

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
     - status
   * - R1
     - With the reserve at 5 + ``HOLD_REACT``, a skid of 4 entries, or of 8 with a reaction of 3 or more, is at the reserve while empty, and the device is held from reset on. A hold rule on skid and ring space together lets a skid overflow with about 490 ring entries free.
     - serious
     - Hold on free skid entries alone, since a full ring backs up into the skid. ``SKID_DEPTH`` within 8 to 16. ``HOLD_REACT`` capped and reset to its cap (cap lowered by S1).
     - all_fail, Murphi model record_path
     - closed, all_fail passed (R05, R06) and record_path passed (9581f52)
   * - R2
     - A drain read that always won its bank cost four writes per read with four devices failing on each word. The writers fell into a convoy at one write a cycle and the skids overflowed at cycle 372 with about 10 records in each ring.
     - serious
     - The drain reads only a device whose next read bank no pending writer wants, and takes priority after ``DRAIN_WAIT`` cycles.
     - hotspot (four devices of one partition failing on each word), Murphi model alloc_pipeline
     - closed, hotspot passed (R05, R06) and alloc_pipeline passed (9581f52)
   * - R3
     - A hot-spot device with a slow upload met its read on its write bank whenever its ring held a multiple of four. The ring stayed at 4 records and one word in six was dropped with hold low.
     - serious
     - As R2.
     - hotspot
     - closed, hotspot passed (R05, R06)
   * - R4
     - The region gate closed during a core reset before the hold flags were cleared, so they stayed high. After idle, the first failing words were not captured and the stages fell out of step.
     - serious
     - Gate open while a device is enabled, while records or credits are outstanding, and through a core reset until the flags settle. A newly enabled channel compares only after its capture registers hold fresh words.
     - reset_core, region
     - closed, reset_core and region passed (R05, R06)
   * - R5
     - The gate closed while the top held the partition's records. The returned credits reached a stopped counter, and after re-enable the partition did not push again. The same followed a ``clk_cfg`` reset alone.
     - serious
     - Gate open while the top holds any of the partition's credits or records.
     - region, reset_cfg
     - closed, region and reset_cfg passed (R05, R06)
   * - R6
     - A reset of one side of the upload FIFO zeroed one pointer. After ``rst_up_n`` with the write pointer at 700, 690 records were uploaded twice. After ``rst_core_n``, 334 stale records were uploaded.
     - serious
     - Either reset restarts both sides through a handshake. Neither side runs until both pointers are zero and the synchronisers are flushed. Queued records are discarded and counted.
     - reset_core, reset_up
     - closed, reset_core and reset_up passed (R05, R06)
   * - R7
     - Enable registers on the ungated taps are ``clk_core`` sinks about 2 ns early at slow and 0.9 ns at fast. This breaks the 0.6 ns skew target and misses hold in shift mode.
     - serious
     - Region gate enables are launched from the balanced tree, and the gate's latch takes the gating check with about 5 ns left.
     - trunk report, sign-off timing (gating slack)
     - closed. Gating slack passes in the top's sign-off, and flat skew over every ``clk_core`` register of both levels is 0.411 ns at slow and 0.146 ns at fast, with the partition pins within 0.022 ns (R10), once the top's trees were balanced to the routed partition's views (R09)
   * - R8
     - A held device's words were still compared. Records appeared for words it did not read, and nothing realigned it after release.
     - serious
     - The sequencer stops and restarts ``HOLD_REACT`` cycles after the flag's edges. An active flag qualifies each word, stopped words are counted, and the device resumes in step.
     - hold_mid
     - closed, hold_mid passed (R05, R06)
   * - R9
     - The partition's ``dev_*`` budgets were referred to the trunk arrival at its pin, about 2 ns from the top's reference at the mean register arrival.
     - minor
     - Both levels budget against the mean arrival at their own port registers. The partition adds the south-band delay per corner.
     - budget check
     - closed. The partition's budgets are derived from the routed top, and the budget check passes at both corners with no pin over budget (R10)
   * - R10
     - The derate falls on both whole insertions of ``clk_core`` and ``clk_cfg``, which share no pin. A same-edge crossing had about -0.06 ns of hold at fast and lost 0.5 ns of setup at slow.
     - minor
     - Budgeted in the plan. Each configuration bit crosses once, into a ``clk_core`` shadow register.
     - sign-off timing (hold at fast in ``func``), flat timing
     - closed. Hold passes in both levels' sign-off and in flat timing of both levels, +0.222 ns at slow and +0.040 ns at fast in ``func`` (R10)
   * - R11
     - A sticky drop bit kept on ``clk_cfg`` missed a one-cycle drop pulse launched on an odd ``clk_core`` edge.
     - minor
     - Sticky bits and counters are kept on ``clk_core`` and read across the timed path.
     - drop_phase
     - closed, drop_phase passed (R05, R06)
   * - R12
     - The 93 expected-stream pins cannot fit in the 25 um middle channel at any legal pitch.
     - minor
     - They span about 150 um centred on the channel, and the pins of devices 6 to 9 are packed outward.
     - CI floorplan check (pin order and sides)
     - closed, floorplan check passed in CI after 6268a5c
   * - R13
     - The two-port FIFO SRAMs also need ``B_DLY`` tied high.
     - minor
     - Tied high in ``cfm_sram_2p``.
     - CI floorplan check (netlist query on the ``*_DLY`` pins)
     - closed, floorplan check passed in CI after 6268a5c
   * - S1
     - With ``HOLD_REACT`` at the cap of R1 (``SKID_DEPTH`` - 6), the reserve leaves one usable skid entry. A device whose records leave as fast as they arrive keeps one or two entries occupied, so it is held although its banks keep up with it.
     - serious
     - ``HOLD_REACT_MAX`` = ``SKID_DEPTH`` - 8, which keeps two entries of working occupancy clear of the reserve.
     - all_fail (isolated-word check), workload (``write_per_cycle``)
     - closed, all_fail passed and ``write_per_cycle`` 16.0 (R05, R06)
   * - S2
     - The region gate could close after the last device was disabled while a failing word was still in the compare pipeline, and the word was lost.
     - serious
     - The gate stays open for ``GATE_LINGER`` cycles after the last device is disabled and while the compare pipeline holds words.
     - region
     - closed, region passed (R05, R06)
   * - S3
     - An asynchronous reset assertion changes a register between clock edges, which corrupts the timed crossing between ``clk_cfg`` and ``clk_core``.
     - serious
     - Registers sampled across that crossing take a reset asserted synchronously.
     - reset_cfg and reset_core for function, sign-off timing and crossings for structure. Simulation without delays cannot show metastability.
     - closed, reset_cfg and reset_core passed (R05, R06), the reset crossing check passed on every crossing startpoint (7387d70), and sign-off crossings of the top passed (R05)
   * - S4
     - A core reset withdrew a record that the upload port was offering, against the valid/ready rule.
     - serious
     - The offered record is held until it is taken, and the FIFO restarts after that.
     - reset_core
     - closed, reset_core passed (R05, R06)
   * - S5
     - ``rst_up_n`` cleared the count of taken records, so ``DISCARD_COUNT`` after a ``clk_up`` reset did not match the records lost.
     - minor
     - The Gray pointer of accepted records is kept on ``clk_up`` and is not cleared by ``rst_up_n``.
     - reset_up
     - closed, reset_up passed (R05, R06)
   * - L1
     - Sign-off timed, simulated and estimated power with the open flow's standard-cell Liberty (revision 0.1.3), while the flow, the own checks and the views read the kit's (0.1.4). On the worst flat path that was 0.17 ns: the partition's signed-off +0.230 ns came from an older library than the layout was closed on.
     - serious
     - Each level's sign-off configuration names the kit's cell Liberty at every corner and the kit's 1P SRAM Liberty. The constraints chapter lists every kit file that each step reads (``scripts/kit_views.py``, checked in CI).
     - sign-off slack of both levels, ``kit-views``
     - closed, both levels signed off with the kit's files (R14, R15)
   * - L2
     - Neither level held a spare cell, so even a one-gate fix after the base layers meant new base layers.
     - serious
     - Spare clusters on a grid in every placement region of both levels, about 2% of the cell area, placed before global placement and fixed (floorplan chapter). A scripted metal-only ECO stage maps a patch onto them.
     - ``spare-report``, ``make eco-trial`` with sign-off's frozen, equivalence and timing checks
     - closed, spare report passed (R14, R15), ECO trial passed (R16)
   * - L3
     - Both abstracts put one blockage over the whole area on Metal1 to TopMetal1, Metal2 included, so every signal pin lay under it. A chip router that honours blockages could not reach the pins.
     - serious
     - Each routing layer's blockage is cut back round every pin by the layer's spacing, with a way in from the edge. The cut layers are blocked, both abstracts give ``SYMMETRY X Y``, and ``abstract_lef.py`` fails on a covered pin. The top is laid out over the new partition abstract.
     - ``abstract_lef.py`` in the views and the hand-off, checks-selftest, the top's route
     - closed, top routed over the cut abstract and signed off (R14, R15), hand-off passed (R15)
   * - V1
     - The spare-leaf rule let the new flop take any ``clk_core`` leaf with fewer than eight sinks. About 44% of the top's ``clk_core`` flops sit behind the drain arbiter's 28 slot gates, whose leaves lie beside the north clusters. With the flop on the leaf of slot (1,3), partition 1 idle and the others failing, the upload stalls and the FIFO fills. ``STATUS`` bit 5 then reads 1 but bit 6 stays 0, and a later clear is lost in the same way. Scan shift opens every gate, so no shift test shows it.
     - serious
     - The flop takes a leaf of the ungated ``clk_core`` tree, with no clock gate between leaf and root, preferably a leaf of ``u_counters``. The floorplan chapter's leaf table and the spare report mark the leaves that sit behind a gate.
     - full_seen on the revised netlist with partition 1 idle (sign-off's gate-level simulation of revision 2), sign-off's equivalence of revision 2 against its resynthesised RTL, the leaf table of ``spare-report``
     - closed: ``full_seen`` passed in sign-off's gate-level simulation of the revised netlist, equivalence of revision 2 proved, and the spare report put its flop on ungated leaf 315 of ``u_counters`` (R20)
   * - V2
     - ``cfm_counters`` of release 1.2 clears ``DROP_STICKY`` by byte strobe, not by data. With devices 2 and 9 dropped, a write of 0x00000004 with ``axil_wstrb`` 0xF clears both bits, although the interface chapter and the model call the register RW1C. No test had two bits set when it cleared one.
     - serious
     - Revision 2 adds a data term to each bit's clear, on spare cells. Revision 1 keeps the fault as an erratum (interface chapter, Erratum of revision 1).
     - sticky_rw1c, failing on revision 1 and passing on revision 2's RTL and revised netlist
     - closed: ``sticky_rw1c`` failed on revision 1 and passed on revision 2's RTL (R19, R20) and revised netlist (sign-off's gate-level simulation, R20)
   * - V3
     - Spare ECOs had one stage directory and one patch variable. ``make all`` ends with the neutral trial, which rebuilds that directory from the trial patch, so the revision's sign-off and hand-off would read a layout with ``ID`` 0x43464D01. A configuration copied from the trial keeps ``logic`` and ``clock_tree`` in ``[frozen]``, takes equivalence against the release's synthesis and the released RTL list, and its spare report fails on every spare that the patch uses.
     - minor
     - Revision 2 has its own stage directory, patch, sign-off configuration and design file list, and the trial leaves the default build. The spare report accepts the spares that a patch names as used.
     - ``make signoff`` from a clean checkout, building release 1.2 and then revision 2; the whole sign-off run of revision 2 with its own configuration (``signoff/cfm_top_rev2.toml``)
     - closed: ``make signoff`` from a clean checkout built release 1.2 and then revision 2, whose whole sign-off passed with its own configuration (R20)
   * - V4
     - A write of 0x40 to ``STATUS`` fires, and ``rst_cfg_n`` falls while its response waits for ``axil_bready``. The ``clk_core`` edge in between still clears bit 6, because ``write_strobe`` takes a synchronous reset and the response an asynchronous one. The Collisions table said that no register is written.
     - minor
     - The Collisions row says that a write whose response was pending has already reached the ``clk_core`` registers. Revision 1's counters and ``DROP_STICKY`` behave the same way.
     - cfg_reset_pending (write, ``axil_bready`` held low, ``rst_cfg_n``, read back)
     - closed: ``cfg_reset_pending`` passed on revision 2's RTL and revised netlist (R20)
   * - W1
     - Counter gates opened only by events and writes never see a core reset. In ``reset_core``, ``FAIL_COUNT[2]`` is well above 0 when ``rst_core_n`` is applied alone. The partitions clear ``evt_*`` at once, no write arrives and no gate opens, while the counters clear only through the synchronous reset on a clock edge, so the first read after the reset is not 0.
     - serious
     - Each counter group's gate is also open while the synchronous core reset is applied.
     - ``reset_core``, ``reset_cfg`` and ``reset_up`` on the RTL and in gate simulation of the routed netlist
     - closed: the three runs passed on the RTL and in sign-off's gate-level simulation of both levels' synthesized and final netlists (R26), and a copy without the reset term failed ``reset_core`` (verification chapter)
   * - W2
     - A body gate enabled only for the entry being written needs ``!pop``, because a push with a grant in the same cycle goes straight to the head. ``pop`` is the OR of the grants, which end the partition's worst path (+0.243 ns at slow into bank 3's ``A_DIN[33]``, R15). On a clock gate's enable, with the gate seeing the clock about 0.6 ns before its flops, that path misses by about 1 ns.
     - serious
     - Body gates are enabled from ``push`` and the write pointer only. A record that goes straight to the head is also written to the body entry at the write pointer, and the pointer stays.
     - placed and routed setup at slow with the new buffer; ``hotspot`` and ``all_fail`` on the RTL and the routed netlist
     - closed: the partition's setup at slow is +0.249 ns at sign-off (+0.081 ns in R27, on the drain's credit register into a bank's data pin), on the path from the drain's wait counter through a grant into a head register's refill, with no body gate enable on it, and both runs passed on the RTL and in sign-off's gate-level simulation (R26)
   * - W3
     - Gating the counters leaves about 44 ungated ``clk_core`` flops in ``u_counters``. The north clusters' ungated leaves within 7 to 52 um were mostly counter leaves, and revision 2's flop took one, so a like fix on release 2.0 would put its flop behind a counter gate and lose a set or a clear.
     - serious
     - Every spare flop's clock pin is tied to the ungated ``clk_core`` tree at build, so that each cluster has its own leaf. The spare report gives each spare flop's arrival and any gate above it.
     - ``spare-report`` at both levels in ``make signoff``; ``make eco-trial`` on the new base with a spare flop on its pre-wired clock
     - closed: the spare report passed at both levels with every spare flop on an ungated leaf, and the top's trial took a spare flop on the leaf it was built with and passed ``frozen``, ``equiv`` and timing (R26)
   * - W4
     - The plan said that an earlier release rebuilt against today's lock fails ``lock`` alone. The partition fails ``lock``, ``make signoff`` stops there, and with ``-k`` both tops also fail ``levels``.
     - minor
     - Earlier releases are rebuilt beside a lock folder made from their own commit's copies of the locked files (README, Rebuilding an earlier release).
     - ``signoff lock`` in a clone of 9a51f36 beside its own lock folder
     - closed: ``LOCK PASS`` beside that commit's own locked files, and ``LOCK FAIL`` on the testbench and model beside today's lock (R22)
   * - W5
     - The plan counted 768 skid bits a channel and 3,072 flops a partition. A skid record is 60 bits (``REC_W``, address and fail bits; the device tag is added in the top), so it is 720 and 2,880.
     - minor
     - Figures corrected. The power target does not move.
     - the power breakdown of release 1.3 before any change
     - closed: 720 bits a channel, 2,880 flops a partition, 73.4 mW of the slice's 180.19 mW in the skid bodies on the workload (R22)
   * - X1
     - Release 2.0 misses the partition's control mutant bar at a release, where only its own testbench counts: 13 of 20 caught against 14, and the top's release run fails ``levels`` because it reads the partition's. The allocator's pointers without their reset (mutant 94) survive, because the specification leaves the order between devices free and no run compares two passes. A DRAM tester repeats a pattern after a core reset and compares the fail streams, so a pointer that kept its value through the reset would change that stream.
     - serious
     - The interface chapter requires the slice to repeat itself after a core reset (Repeating after a core reset), and ``reset_core`` replays its first 2400 cycles after a core reset and compares them. The design, flow and layout are unchanged.
     - ``reset_core`` with mutant 94 on, by sign-off's command file; every run on the RTL and both gate netlists; ``signoff run --release`` at both levels on release 2.0's layouts
     - closed: mutant 94 fails the replay by sign-off's command file, ``reset_core`` passed on the RTL and on both levels' synthesized and final netlists from all ones and from random starts, and ``signoff run --release`` passed at both levels with 14 of 20 control mutants caught by the partition's own testbench (R28, R29)
   * - Y1
     - At 7.5 ns every endpoint with less than 0.833 ns of setup at 8.333 ns fails, not only the ten bank pins that the plan named. The grant cone from the drain's ``credit_held_q`` and ``wait_q`` also reaches the skid heads through ``pop`` (``u_chan3.head_q[13]``, -0.59 ns at 7.5 ns), the channels' pointers and flags and the allocator's state.
     - serious
     - Every endpoint under 0.833 ns (1.666 ns within ``clk_cfg``) is listed at both levels and flat, grouped by start and end. Release 3.0 registers the drain's choice from the start and buffers ``pop`` into the channels.
     - ``make grade-timing`` on release 2.1 and on each 3.0 candidate; sign-off setup at slow
     - closed: on release 3.0 (commit 9fd1e2d) the grouped endpoint report finds no failing group at placement, global route, after routing and after the ECO stage of the partition, and the top's only endpoints under 0 in the flow's own SDC are the partition pins' ``scan_out`` bounds, which the flat session and sign-off pass (R33); sign-off's setup at slow passes at both levels and flat timing keeps +0.110 ns (R34)
   * - Y2
     - The bank macro samples ``A_DIN`` late. Its setup at slow is -1.10 to -0.31 ns and its hold 0.41 to 1.22 ns, so a hold delay cell on the grant path cannot be recovered by clocking the bank earlier without losing the same setup, the skew of the 1,024 read-register flops on the bank's clock and the ``rst_core_n`` recovery into them.
     - serious
     - ``clk_bank`` stays balanced. The ``A_DIN`` hold is met with delay on the short legs where they leave their flops (the head registers into the crossbar, the allocator's pointer and request flops), and no delay cell stands on the grant cone after the drain's registers join it.
     - ``make grade-timing`` (bank pins, Liberty windows, delay cells, legs) on release 2.1 and on the 3.0 candidates; a trial at 7.5 ns at both corners with the trunk report's skew
     - closed: ``clk_bank`` stays balanced, 843 delay cells stand on the legs (``head_q``, ``write_ptr_q``, ``read_ptr_q``, ``last_q`` and four request flops) and none on the grant cone, and the delay-cell report failed release 2.1's partition with 487 on it (R33); at 7.5 ns the bank pins keep at least +0.505 ns of setup at slow and +0.072 ns of hold at fast (``A_MEN``), ``A_DIN`` +1.071 ns and +0.141 ns, the bank read +0.138 ns and the ``rst_core_n`` recovery into ``read_data_q`` +1.523 ns at slow (R34)
   * - Y3
     - The partition's assumed clock latency has three definitions: the middle of early and late arrival in the plan, the late arrival within 0.1 ns in the budget check, and another in the derivation script. R30's middles lie at least 0.117 ns from the late arrivals, so every copy would fail the budget check.
     - minor
     - One definition, with its reason, in the derivation, the constraints chapter and the budget check.
     - The budget derivation and the budget check at slow and fast on the 3.0 top
     - closed: one definition, the mean over the copies of the middle of early and late arrival at each ``clk_core`` pin, in the derivation, the budget check and the constraints chapter (R32); the budget check on release 3.0 passes all 22 assumptions at slow and fast, the latency 0.053 ns and 0.014 ns from delivery (R33, R34)
   * - Y4
     - The bounds on the FIFO's Gray pointer crossings stay at 8.333 ns while ``write_gray`` changes every 7.5 ns. Two pushes after the read side has caught up can then be sampled as a code that skips back, and the read side fetches an unwritten entry. The bounds on ``rst_core_n``, ``rst_cfg_n`` and ``test_mode`` were also written for 8.333 ns and 16.666 ns.
     - minor
     - Every crossing and reset bound is taken from its clock's period in the constraints, and the constraints chapter and the integration notes follow. A CI line checks each bound against the ``clk_core`` period and is seen to fail on a bound of 8.333 ns.
     - Sign-off's exception and crossing checks on the 3.0 constraints; the CI line
     - closed: every crossing and reset bound is taken from its clock's period, and ``make bound-check`` in CI passes on release 3.0 and fails a bound of 8.333 ns (R32); sign-off's exceptions, constrained and crossings checks pass at both levels (R34)
   * - Y5
     - The top's ``flow.sdc`` sets ``quad_period`` to 8.333 ns, so at 7.5 ns each bound at a partition pin stands 0.833 ns off its budget while the budget check, which reads the period from its tables, passes. The hotspot power window and the scan figure in func mode were also written for 8.333 ns.
     - minor
     - The top's flow constraints take the period and uncertainty from the clock. The hotspot window is measured again at 7.5 ns and the scan figure is restated.
     - The top's flow log after clock-tree synthesis, the budget check, the hotspot power run on the new window
     - closed: ``quad_period`` and its uncertainty come from the clock in the top's flow constraints, whose clock-tree stage bounds the partition pins at 7.5 ns (R33), and the hotspot window was measured again at 7.5 ns (R32) and run at both levels (R34)
   * - Y6
     - An evidence run for 120 MHz with ``clk_cfg`` at 16.667 ns would let the ``clk_core`` edge at 16.666 ns launch into the ``clk_cfg`` edge 1 ps later, and every read path from the counters into ``cfm_regs`` would fail.
     - minor
     - The evidence run uses 8.333 ns and 16.666 ns, as the constraints of the first grade do.
     - The evidence run of release 3.0 at 8.333 ns, with no failing ``clk_core`` to ``clk_cfg`` path
     - closed: ``make grade-timing`` timed release 3.0's layouts at 8.333 ns and 16.666 ns at both levels and flat, in both modes at both corners, with no failing path and no ``clk_core`` to ``clk_cfg`` path near failing, the worst +0.603 ns flat on a ``clk_up`` path (R34)
   * - Y7
     - ``clk_up`` ran from a fixed offset at a fixed 10 ns. Against 7.5 ns the two clocks repeat every 30 ns, so the Gray pointer synchronisers, the FIFO restart and the ``reset_up`` and ``reset_core`` runs met ``clk_up`` at three phases only.
     - minor
     - ``clk_up`` keeps at least 10 ns and its low phase is stretched by about a thousandth of the ``clk_core`` period, so its edge walks across every phase. Each run reports its phases and fails unless it took all 64 bins (verification chapter, Clock periods).
     - The whole bench in RTL at 7.5 ns and 8.333 ns with the phases reported; the bench at 8.333 ns on the 3.0 RTL and final netlists
     - closed: on the 3.0 RTL the top's testbench passed 18 of 18 at 8.333 ns with 64 of 64 phase bins, and gate simulation at 8.333 ns passed 24 of 24 on each level's synthesized and final netlists (R33, R34)
   * - Y8
     - The replay in ``reset_core`` waited 40 ``clk_core`` cycles for its opening records to leave through the upload port. At 7.5 ns one record was still owed, and the run failed before the replay started. The other eleven runs passed.
     - serious
     - The replay waits until no record is owed, bounded by 40 ``clk_up`` cycles.
     - ``reset_core`` at 7.5 ns and 8.333 ns in RTL and in gate simulation; mutant 94 caught at both periods
     - closed: ``reset_core`` passed at both periods in RTL and on both levels' synthesized and final netlists, and mutant 94 failed the replay at both with 193 differences (R31)
