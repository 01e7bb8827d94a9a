Specification
=============

Kanpur-CFM is the compare and fail-merge slice of the DRAM test head ASIC. It compares the capture words of sixteen DRAM devices, one 32-bit word per device per cycle, against one broadcast expected stream at 120 MHz. Each failing word becomes a 64-bit fail record, and the records are uploaded in order per device on a valid/ready port. A hold flag per device stops that device's sequencer before its buffer overflows, and a full buffer holds only the device it belongs to. The compare ASIC carries two slices for 32 devices.

The slice is built in IHP SG13G2 as the top level ``cfm_top`` over four copies of the hardened partition ``cfm_quad``. Partition ``u_quad<q>`` serves devices 4q to 4q+3 and is placed q-th from the west. Ports, registers, the hold protocol, resets and collisions are defined in the interface chapter, and this chapter does not repeat them. Constants are given in the package ``cfm_pkg``.

Units
-----

Each unit is one module file. SRAMs, clock gates, clock muxes and synchronisers are reached only through the wrappers ``cfm_sram_1p``, ``cfm_sram_2p``, ``cfm_clk_gate``, ``cfm_clk_mux`` and ``cfm_sync``, and reset synchronisers through ``cfm_reset_sync``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - unit
     - level
     - job
   * - ``cfm_dev_channel`` (4)
     - quad
     - capture port register and alignment stage, masked compare, record formatter, skid buffer, occupancy and hold flag, active-word history
   * - ``cfm_alloc``
     - quad
     - round-robin allocator and 4x4 merge crossbar, with grant, write-data mux and bank write setup in one cycle
   * - ``cfm_bank`` (4)
     - quad
     - 512x64 single-port fail bank (``RM_IHPSG13_1P_512x64_c2_bm_bist``), its clock gate and its read register
   * - ``cfm_quad_drain``
     - quad
     - drain pointers per device, bank read requests, credit counter and record push to the top
   * - ``cfm_bcast``
     - top
     - expected-stream input register in the south band and its fan-out to the four partitions
   * - ``cfm_drain_arb``
     - top
     - merge buffers with registered heads, round-robin merge of the four partition streams, device tag and credit return
   * - ``cfm_up_fifo``
     - top
     - 512x64 asynchronous FIFO in two ``RM_IHPSG13_2P_512x32_c2_bm_bist``, Gray pointers and the restart handshake
   * - ``cfm_upload``
     - top
     - read register at the FIFO SRAMs, landing register, queue and valid/ready output stage at the south-east pins
   * - ``cfm_regs``
     - top
     - AXI4-Lite slave and register file on ``clk_cfg``, and the ``clk_core`` shadow registers
   * - ``cfm_counters``
     - top
     - failing-word, dropped-record and skipped-word counters per device, upload and discard counters, each counter behind a clock gate of its own, sticky drop bits
   * - ``cfm_clock_root``
     - top
     - test clock muxes under the north clock pins, the trunk, the four region gates and their enable registers

Record path
-----------

Pipeline
~~~~~~~~

A broadcast word and the capture words presented with it travel in step through stages C1 to C5 of the interface chapter. The capture word is registered at the partition pins (C1) and aligned one stage later with the expected stream, which the top registers in the south band before it fans out to the partitions (C2). The compare result is registered in C3, the record ``{exp_addr, fail_bits}`` is written into the skid buffer in C4, and the hold decision is registered in the ``dev_hold`` port register in C5. The allocator moves the head of each skid buffer into a fail bank in the same cycle as its grant.

A failing word captured at edge k raises its hold flag at edge k+4. The flag is therefore at the pins five cycles after the word was presented, which is four cycles inside the nine that the Kanpur-CFM requirements allow. Each stage added to that path also adds one word to the hold reserve below.

Hold reserve and skid depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Device d is held when the free entries of its skid buffer fall to the reserve. Because a full ring stops the skid from draining, the same rule covers a full ring. A rule on skid and ring space together was rejected, because it lets a skid overflow while its ring is nearly empty.

The reserve counts the words that can still arrive after the hold decision:

* four words in C1 to C4,
* one word at the pins while the flag is in the output stage,
* ``HOLD_REACT`` words during the sequencer's reaction.

The first two items make up ``HOLD_STAGES`` (5), and the reserve is 5 + ``HOLD_REACT``. Three conditions fix the skid depth and the cap on ``HOLD_REACT``:

1. An empty skid must not be held. This needs ``SKID_DEPTH`` >= reserve + 1 = 6 + ``HOLD_REACT``.
2. A device whose records leave as fast as they arrive keeps one entry occupied. A device failing on every word never wins back a write that it loses, to another writer or to a drain read on its bank, so each loss keeps one more entry occupied for as long as it goes on failing. ``HOLD_WORK`` (2) entries, the working one and one loss, must also stay clear of the reserve, so that such a device is not held while its banks are taking records. This gives ``SKID_DEPTH`` >= 8 + ``HOLD_REACT``. The drain takes a writer's bank only in a cycle in which it makes no plain read (Drain and credits), so while one bank of the partition is free of writers in every cycle, as with three of its devices failing on every word, the drain reads from the free bank and takes no write. With all four failing, every bank has a writer in every cycle, each drain read costs a write and the devices are held by turns.
3. ``HOLD_REACT`` is therefore capped at ``HOLD_REACT_MAX`` = ``SKID_DEPTH`` - 8, and a write above the cap stores the cap. Because the register resets to the cap, a ``clk_cfg`` reset alone cannot shrink the reserve below the sequencer's reaction.

Of the accepted skid depths (4 to 16), only 8 to 16 leave a usable reaction. At a depth of 8 the cap is 0 cycles, and each entry above 8 allows one more cycle. The 4-bit field (``HOLD_REACT_W``) covers the largest cap, 8. The device keeps ``HOLD_REACT_MAX`` + 1 cycles of history of its hold flag (``HOLD_HIST``) to decide whether an arriving word is active or stopped.

``SKID_DEPTH`` moves the partition size more than any other constant, at about 60 flops per entry and device. It is set once, at the first synthesis, to the value within 8 to 16 that brings the partition nearest 17,000 cells. The project's synthesis puts depth 12 nearest (17,264 cells, run R01), so ``SKID_DEPTH`` is 12, ``HOLD_REACT_MAX`` is 4 and the hold reserve is at most 5 + 4 = 9 entries, which leaves ``HOLD_WORK`` (2) and one empty entry above it. The value is given in the package, and the partition is instantiated without parameter overrides. The depth stays 12 with the skid buffer below, which takes the partition well under that estimate.

Skid buffer
~~~~~~~~~~~

The skid buffer of a channel is a head register and a body of ``SKID_DEPTH`` - 1 entries. The head holds the oldest record whenever the buffer holds one, and the allocator's write-data mux takes it straight from its flops, because grant, crossbar mux and bank write setup share one cycle. The body holds the younger records. It is written in place at a write pointer and read into the head at a read pointer, and both pointers count from 0 to ``SKID_DEPTH`` - 2 and wrap to 0. The occupancy counts every record, the head's included, and the registered full flag is set when it reaches ``SKID_DEPTH``. The hold decision and drops are taken from the occupancy and the full flag, so at its ports the buffer behaves cycle for cycle as a queue of ``SKID_DEPTH`` records.

At an edge of the channel clock, the buffer changes as below, by what happens at the edge and the occupancy before it.

.. list-table::
   :header-rows: 1
   :widths: 40 28 16 16

   * - case
     - head
     - write pointer
     - read pointer
   * - push into an empty buffer
     - takes the record
     - stays
     - stays
   * - push and pop at occupancy 1
     - takes the record
     - stays
     - stays
   * - push without pop at occupancy 1 or more
     - kept
     - advances
     - stays
   * - push and pop at occupancy 2 or more
     - takes the entry at the read pointer
     - advances
     - advances
   * - pop without push at occupancy 2 or more
     - takes the entry at the read pointer
     - stays
     - advances
   * - pop without push at occupancy 1
     - left invalid
     - stays
     - stays

Every push writes the body entry at the write pointer, also a push whose record goes straight to the head. That entry is overwritten by the next push, because the pointer stays. The cost is one body edge for each such push, and in exchange the entry's clock gate is enabled from ``push`` and the write pointer alone (Clock gates below). A push always finds its entry free, since the full flag refuses a push at ``SKID_DEPTH`` records and below that the body has an entry that holds no record. Body entries have no reset, because an entry is read only after a push has written it.

Only the head, the pointers, the occupancy and the flags take every edge of the channel clock. A body entry takes an edge only when it is written, where the shift register of release 1.3 moved every entry on each pop and clocked all 720 record bits of a channel in every cycle that the channel ran. The synthesized partition has 9,852 cells against 17,386 in release 1.3, with 4,016 flops and 52 clock gates (RTL of commit 7d7e215), because the shift register's load and shift muxes are gone.

Fail banks and allocator
~~~~~~~~~~~~~~~~~~~~~~~~

Each partition has four single-port 512x64 fail banks, and each local device owns a quarter of each bank. Local device d's k-th record goes to bank (k + d) mod 4 at entry 128d + (k / 4) mod 128. Each device thus has a ring of 512 records striped over all four banks. A hot-spot device spreads its records over the four banks, and the drain can read its older records from one bank while it writes to another. Because the stripe offset is d, four devices that start failing together write to four different banks in each cycle and do not collide.

Each bank takes one access a cycle. The allocator gives each bank, each cycle, to one of the devices whose next write bank it is, round-robin, unless the drain reads that bank. A bank with a requesting device is never left idle. A partition therefore writes up to four records a cycle, or three while the drain reads one. Grant, crossbar mux and bank write setup share one cycle, which makes this the longest path in the partition. The drain's priority bank comes to the grant straight from a register (Drain and credits). The bank clock gates are therefore enabled from registered state a cycle ahead, not from the grant, because a gate sees the clock before its SRAM does.

Each bank keeps its own round-robin pointer, the device that it granted last, and the pointer moves only on a grant. The bank goes to the first requesting device after the pointer in the order 0, 1, 2, 3, 0, and after a reset the pointer may stand at any device. A request stays up until it is granted, because a device's next write bank moves only when it writes, and until then its skid can only gain records and its ring only gain space. Every grant to another device therefore moves the pointer closer to the waiting device, which is granted before the bank has gone to ``QUAD_DEV`` - 1 other devices (three). Cycles in which the drain takes the bank add to the wait but grant nothing.

Bank read data is registered next to the macro pins with no logic in between. The SRAM's clock-to-output is about 6.4 ns of the 8.333 ns period at the slow corner.

Drain and credits
~~~~~~~~~~~~~~~~~

The drain reads at most one record a cycle. It chooses round-robin among the local devices whose ring holds records and whose next read bank no writer with a pending record wants in that cycle. A device that has waited ``DRAIN_WAIT`` (4) cycles takes its bank ahead of the writers. Both rules are needed. A drain that always wins its bank costs four writes per read when four devices fail on each word, and the writers fall into a convoy at one write a cycle. A hot-spot device also meets its read on its write bank whenever its ring holds a multiple of four records.

A device is eligible for the drain in a cycle when its ring holds records and the partition holds a credit. A cycle in which an eligible device is not read and the drain makes no plain read counts towards its wait. A plain read of another device, on a bank that no writer wants, leaves the wait as it is, and a cycle in which the device is read or not eligible sets it back to zero. A device whose wait has reached ``DRAIN_WAIT`` is read in that cycle or, when several have, one of them is, round-robin, whichever banks the writers want. Otherwise the drain reads only a device whose next read bank no requesting writer wants. Both choices share one pointer, the device read last, and take the first candidate after it in the order 0, 1, 2, 3, 0, the order in which a bank's pointer moves. A waiting device is read within ``QUAD_DEV`` cycles, so an eligible device is passed over in at most ``DRAIN_WAIT`` + ``QUAD_DEV`` - 1 (seven) cycles without a plain read of another device.

Plain reads of other devices are left out of the wait because they cost no write. While a bank is free of writers, the drain keeps reading at its full rate from the devices whose read bank is free, and the free bank moves on with the writers' stripes in every cycle. A device whose read bank a writer holds then waits for that bank to come free rather than take it from the writer, which the writer could not make up when its device fails on every word (Hold reserve and skid depth, condition 2). Only when no plain read is possible, as when every bank has a writer, does the wait run and the priority read take a writer's bank. With four devices failing, every read is a priority read, and these keep one partition at the upload port's full rate (the testbench's ``hotspot`` run, partition 0 at 1.000 records per ``clk_up`` cycle).

The allocator takes the priority bank from the writers in the cycle of the read, so the priority choice lies in front of the grant. At 133 MHz (7.5 ns) the drain's wait counters and credit flag, the choice among the waiting devices and the grant no longer fit one cycle together with ``pop``, the channels' head registers and the write-data mux to the bank pins. The priority choice is therefore registered a cycle ahead. At each edge the drain takes the values that its own registers are about to load (waits, credit flag, last device read and next read banks) and the rings' next non-empty flags from the allocator, and it registers from them the choice for the next cycle. Only these registers lie between the drain and the grant.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - register
     - value in a cycle
   * - ``starving_q``
     - the eligible devices whose wait has reached ``DRAIN_WAIT``
   * - ``priority_pick_q``
     - the first of them after the device read last, round-robin
   * - ``priority_bank_q``
     - that device's next read bank, which the allocator takes as ``priority_bank``

Reset clears the three registers, which is the choice in the first cycle after reset, when every wait is zero. The drain reads ``priority_pick_q`` whenever ``starving_q`` is not zero and its plain choice otherwise. The plain choice stays combinational, because it depends on the writers' requests of its own cycle and does not feed the grant. Since every register is loaded with what a combinational choice gives from the state of the next cycle, the partition's ports behave exactly as those of release 2.1, whose choice was combinational, once that release's drain counts waits by the rule above. The lockstep check in the verification chapter (Lockstep with release 2.1) compares the two partitions at every port.

A read is issued only while the partition holds a credit. The credit returns when the top writes the record into the upload FIFO, and the round trip is counted in ``clk_core`` edges from the read:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - step
   * - t
     - read issued to the bank, credit taken
   * - t+1
     - record in the bank read register
   * - t+2
     - record in the ``drn_*`` port register of the partition
   * - t+3
     - record in the head register of the partition's merge buffer, or behind it in a slot
   * - t+4
     - record merged into the upload FIFO, credit launched on ``drn_credit``
   * - t+5
     - credit counter of the partition incremented (the counter is the port register of ``drn_credit``)
   * - t+6
     - earliest read paid for by the returned credit

Six reads are in flight when one partition alone drains one record a cycle. ``CREDITS`` = 8 covers them with two credits to spare, which absorb cycles in which the merge serves other partitions first. Each register added to the loop uses up one of the spare credits, and the 4-bit counter (``CREDIT_W``) allows up to 15. Because ``drn_*`` has no ready signal, the top's merge buffer for each partition holds ``CREDITS`` records, so a pushed record is always accepted. The buffer is a head register and ``CREDITS`` - 1 slots behind it. A record that finds the buffer empty is loaded straight into the head, so the head register adds no edge to the round trip. The upload FIFO holds 512 records. While it is full the top stops merging, the partitions run out of credits and their rings fill, and the hold flags then stop the sequencers.

The merge buffers lie in the north band above their partitions, up to about 4 mm from the FIFO's write register at the north-east. The round-robin merge works from the registered head flags, the FIFO's registered ready and the last grant, and only the 4:1 mux of the four head registers lies between a head and the write register. The budget below takes 0.5 ns per mm of buffered wire at the slow corner.

.. list-table::
   :header-rows: 1

   * - path
     - wire
     - estimate at slow
   * - head register to the FIFO's write register
     - 4 mm
     - 0.6 (clock to output) + 2.0 + 0.5 (mux) + 0.3 (load enable) + 0.2 (setup) + 0.25 (uncertainty) = 3.9 ns
   * - head flag through the merge to the mux select
     - 4 mm
     - 0.6 + 2.0 + 0.8 (round-robin) + 0.6 (fan-out to 62 bits) + 0.5 + 0.3 + 0.2 + 0.25 = 5.3 ns
   * - head flag through the merge back to a head's load enable
     - up to 8 mm
     - 0.6 + 4.0 + 0.8 + 0.6 + 0.3 + 0.2 + 0.25 = 6.8 ns

Every path fits the 8.333 ns period, so no further register stage is placed between the buffers and the FIFO. The last path assumes the merge logic at the FIFO end of the band. Placed midway, it crosses about 4 mm in all.

The merge takes at most one record a ``clk_core`` cycle (120 million records a second), and the upload port delivers at most one a ``clk_up`` cycle (100 million). The upload port is thus the bottleneck of a sustained workload.

Upload read path
~~~~~~~~~~~~~~~~

The upload read path is pipelined on ``clk_up`` because the FIFO SRAMs sit at the north-east corner and the upload pins at the east end of the south edge, about 1.5 mm apart. The SRAM's clock-to-output of about 6.4 ns leaves no room for that wire in the read cycle. A read register beside the SRAM read pins therefore samples ``B_DOUT``, and each of its flops drives a single flop of the landing register next to the output stage, so the wire down the strip has a whole cycle with no logic. Stages are counted in ``clk_up`` edges from a fetch in cycle u:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - step
   * - u+1
     - SRAM read
   * - u+2
     - record in the read register beside the SRAMs
   * - u+3
     - record in the landing register at the output stage
   * - u+4
     - record offered on ``up_data`` with ``up_valid``
   * - u+5
     - earliest transfer

A record is thus counted for four cycles from its fetch to its transfer. The read side fetches only while fewer than five records are counted, and a queue of four records behind the output register holds what the port has not yet taken, so the port delivers one record every ``clk_up`` cycle with ``up_ready`` held at 1. ``up_ready`` arrives 4.5 ns into the 10 ns period and reaches only the load enable of the output register, the queue pointers, the count of records in the read path and the FIFO's accepted pointer. Each slot of the queue is written from the landing register without regard to ``up_ready``, and the data into the output register is chosen by registered pointers alone.

While the FIFO restarts, the output stage loads no new record, and the restart's flush drops every record between the SRAM and the output register.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period (ns)
     - source
     - setup uncertainty (ns)
     - hold uncertainty (ns)
   * - ``clk_core``
     - 8.333
     - chip clock block, 120 MHz
     - 0.25
     - 0.05
   * - ``clk_cfg``
     - 16.667
     - same source, synchronous 2:1
     - 0.50
     - 0.05
   * - ``clk_up``
     - 10.0
     - test controller, asynchronous
     - 0.30
     - 0.05
   * - ``scan_clk``
     - 40.0
     - test, shift mode only
     - 1.20
     - 0.05

Setup uncertainty is 3% of each period. The record path runs on ``clk_core`` alone. Rising edges of ``clk_cfg`` are aligned with alternate ``clk_core`` edges, and paths between the two are timed. ``clk_up`` is asynchronous to both, and records reach it through the upload FIFO.

Trunk
~~~~~

``clk_core`` enters at the north clock pin and passes the test mux in ``cfm_clock_root``. It runs down the middle channel, between ``u_quad1`` and ``u_quad2``, on Metal4. The plan put this run on TopMetal1, but reserving a layer in the channel for the trunk made other nets detour round it and cost slack at global route, so the built trunk uses the router's layers there (run R03). In the south band it splits into a balanced tree on Metal5 with one tap under each partition clock pin. The region gate for partition q is placed at tap q and drives that partition's ``clk_core`` pin. Inside the partition, one gate serves each device channel, one each entry of a skid buffer's body and one each fail bank. In the top, gates serve the slots of the merge buffers and the counters.

The taps see the clock about 2 ns before the registers of the balanced tree. A region gate enable is therefore launched from a register on the balanced tree in the register block, and the latch inside the gate takes the clock-gating check against the early tap clock. The check leaves about 5 ns for the 1.5 mm route from the north band (8.333 ns less 2 ns of early clock, 0.25 ns of uncertainty and about 1 ns of clock-to-output, latch setup and derate). Hold on the same path gains the 2 ns. Because no ``clk_core`` register sits on a tap, the skew target applies to all ``clk_core`` registers.

Clock gates
~~~~~~~~~~~

The enable of a region, channel or bank gate is a register, and the latch in the gate takes it in the low phase before the edge that it passes or stops. Such a gate therefore decides edge n from the state in cycle n-2, with edges and cycles as in the interface chapter. A channel gate counts the edges of its partition's clock, which stop while the region gate is closed. Region and channel gates are open while a core reset is applied and for ``RESET_SETTLE`` cycles after it ends, so that the hold flags settle. In functional mode (``scan_en`` at 0) a gate passes no edge other than those given below.

A region gate passes edge n when, in cycle n-2, one of these holds:

* a device of its partition is enabled, or was in one of the ``GATE_LINGER`` (8) cycles before,
* its partition reports ``evt_busy``,
* the top holds one of the partition's credits or records.

Without the lingering cycles, a failing word still in the compare pipeline could lose its clock before it became a record. The credit counter and the hold registers are behind the gate, so a gate that closed earlier would lose credits or freeze the flags.

A channel gate passes edge n of its partition's clock when, in cycle n-2, one of these holds:

* its device is enabled, or was in one of the ``GATE_LINGER`` cycles before,
* a failing word of its device is in C3,
* its skid buffer holds a record,
* its hold flag is 1, or was in one of the ``HOLD_HIST`` cycles before (the history that judges active words).

When none of these holds in cycle n-2, the channel is idle and its gate stops edge n. An idle channel loses nothing, because its C1 and C2 registers hold only words taken while the device was disabled, which are never compared.

A body gate passes edge n of its partition's clock when, in cycle n-1, its channel pushes a record and the write pointer stands at the gate's entry. Its enable is decoded from registers (the C3 fail flag, the full flag and the write pointer), so it decides from cycle n-1, and the path leaves several nanoseconds to spare. No term of it comes from the grant, because the grant already ends the partition's worst path on a bank pin and a gate sees the clock about 0.6 ns before the flops behind it. The body gates stand beside the channel gate on the partition's ``clk_core``, not below it, so the body flops sit at the same depth of the tree as the other flops and the tree gains no gate level. A push happens only at an edge that the channel gate passes, since that gate covers a failing word in C3.

Each counter of ``cfm_counters`` has a gate of its own: one for each of the 48 per-device counters and one each for ``UPLOAD_COUNT`` and ``DISCARD_COUNT``, 50 gates of 32 flops. A counter gate's enable is not a register, and the gate passes edge n when, in cycle n-1, one of these holds:

* the counter's event: ``evt_fail``, ``evt_drop`` or ``evt_skip`` of its device, a nonzero ``accepted_inc`` from the upload FIFO, or ``discard_valid``,
* a write to the counter's word reaches ``clk_core`` (``write_now``),
* the synchronous core reset is applied (``rst_sync_n`` low).

That is exactly when the counter can change at edge n, so each counter holds in every cycle the value that it would hold ungated. The reset term is needed because the counters clear only at an edge, while the partitions clear their events as soon as ``rst_core_n`` is applied. Without it no counter gate opens during a core reset alone, and ``FAIL_COUNT`` keeps its value through the reset. ``DROP_STICKY``, ``STATUS``, ``FIFO_FULL_SEEN``, the write strobe's edge register, the copy of the written word and the configuration shadows stay on the ungated clock (54 flops).

A gate per counter was chosen over a gate per counter kind and partition (12 gates of 128 flops). Each enable then takes one event bit, registered at its partition's pin, with no OR across devices. A gate of 32 flops drives about one leaf of the tree and sees the clock about 0.3 ns before its flops, where a gate of 128 flops needs a buffer level below it and sees the clock earlier. The events cross about 1.5 mm from the partitions to the north band. At the slow corner the enable path leaves about 5.5 ns (8.333 ns less 0.3 ns of early clock, 0.25 ns of uncertainty, about 1 ns of clock-to-output, latch setup and derate, 0.75 ns for the buffered route and 0.5 ns for the OR). The write term starts at the write strobe of the register block beside the counters and is shorter. A counter takes an edge only in a cycle in which it can change. With all sixteen devices failing, the edges go to the fail counters and ``UPLOAD_COUNT``, and the other 33 counters take almost none. With one device failing, 15 of the 16 fail counters stop as well, where gates per partition would keep four of them running. The partition checks count the edges that the counter gates pass: 8.6% of the counters' edges in the testbench's ``workload`` run and 2.9% in ``hotspot``. A gate's clock pin takes about 5 fF at typ against about 2.9 fF for a scan flop's, so the 50 gates load the tree about as much as 90 flops that always run.

Within each per-device counter the event only selects between the count and its increment, both made from the register and any write. The increments are kept nets (the ``keep`` attribute), because synthesis otherwise folds the choice back into the incrementer as the count plus the event, which runs the event down the 32-bit carry chain: the top then took 7.19 ns of the cycle at slow from a partition's ``evt_*`` pin to a counter's top bit (run record R25). With the kept nets the event drives the select lines of the counter's 32 multiplexers, and the time that the top takes of the cycle from the ``evt_*`` pins came to 5.82 ns at slow, most of it the route from the partitions to the north band (R27). The function and the cycle of each count are unchanged. The register block loads ``write_word`` at least one ``clk_cfg`` cycle before the strobe rises and holds it until the strobe falls, so the counters decode the word from a ``clk_core`` copy taken every cycle. Only the strobe then crosses from ``clk_cfg`` ahead of the carry chains, and the worst crossing path at 7.5 ns kept +0.932 ns at slow where decoding ``write_word`` itself left +0.396 ns (R33).

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - target
   * - insertion delay to any ``clk_core`` sink
     - at most 5.1 ns
   * - skew over all ``clk_core`` sinks of both levels
     - at most 0.6 ns
   * - spread of the four partition clock pins
     - at most 0.2 ns
   * - ``clk_core`` registers behind a clock gate
     - at least 85%

The top's ``clk_core`` registers are balanced to the partitions' registers. The trunk is budgeted to reach the taps at about 2.5 ns at the slow corner, which leaves about 2.6 ns for the region gate, the partition pin and the tree inside the partition. As built, the region gates see the clock at 1.24 to 1.40 ns and the partition pins at 1.86 to 2.10 ns at the slow corner, with a spread of 0.006 ns between the four pins (R03, partitions by their timing views).

The gated share is estimated from the flop counts under Floorplan and sizes. At a skid depth of 8 the partitions hold about 12,000 ``clk_core`` flops, all behind their region gates, and the top about 3,800. Region gates alone reach 12,000 / 15,800 = 76%, which misses the target. The top's merge buffers (about 2,000 flops) and counters (about 1,500 flops) are therefore behind gates of their own, the drain arbiter's slot gates and the counter gates above, which brings the share to about 98%. The synthesized design of commit 2b220d0 has 19,891 ``clk_core`` flops at a skid depth of 12, of which 19,272 (96.9%) are behind a gate. Every partition flop is behind its region gate, and the top gates 3,336 of its 3,955, the counters' 1,600 and the merge slots' 1,736. Its 619 ungated ``clk_core`` flops are the merge buffers' heads, pointers and merge state (298), the FIFO's write side (156), the expected-stream register (93), the counters' sticky, status and shadow registers (44), the region gates' enable registers (24) and the core reset synchroniser (4). Without the counter gates the share is 88.8%, as the trunk report measured on the routed design of release 1.2 (R15).

Crossing between clk_cfg and clk_core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk_cfg`` is built to the same insertion delay as ``clk_core``, because timed paths cross between them. The two trees share no pin. No common path is credited, and the 5% derate falls on both whole insertions. At the slow corner, with about 5 ns of insertion on each side, a crossing bit loses about 0.5 ns of setup. At the fast corner, with about 3 ns on each side, it needs about 0.3 ns of hold padding. Each configuration bit crosses once, into a ``clk_core`` shadow register in the top. No ``clk_cfg`` register samples a one-cycle ``clk_core`` event, because half of those events fall between ``clk_cfg`` edges. Sticky bits and counters are kept on ``clk_core`` and read across the timed path.

Resets
------

``rst_core_n``, ``rst_cfg_n`` and ``rst_up_n`` are each synchronised in the domain they reset, in the top. ``rst_core_n`` reaches the partitions already synchronised and is timed there by recovery and removal. Release is synchronous everywhere. Assertion depends on what the register feeds:

* Registers that drive ports take a reset asserted asynchronously. ``dev_hold`` then rises and ``up_valid`` falls as soon as the pin is applied, with or without a clock.
* Registers that another domain samples across the timed ``clk_cfg`` and ``clk_core`` paths take a reset asserted synchronously. An asynchronous assertion would change such a register between clock edges and turn a timed path into an untimed one, with a metastable capture as the result.

``cfm_reset_sync`` provides both forms. The behaviour that each reset shows in the other domains, including the upload FIFO restart, is defined in the interface chapter.

Test
----

Scan shift is the test mode (``shift``). In it, ``test_mode`` selects ``scan_clk`` at each clock root, ``scan_en`` opens all clock gates through its test enable, and the reset synchronisers pass the reset pins straight through. Scan flops are swapped in after the floorplan and stitched by location after a first global placement.

Each chain stays in one clock domain and holds at most about 1,000 flops. No chain starts or ends on the first stage of a synchroniser, to avoid shifting a value straight into or out of a flop that samples another domain. There are 30 chains:

.. list-table::
   :header-rows: 1

   * - level
     - domain
     - chains
     - flops (estimate)
     - flops per chain
   * - ``cfm_quad``
     - ``clk_core``
     - 6
     - 3,000 to 4,900
     - 500 to 820
   * - ``cfm_top``
     - ``clk_core``
     - 4
     - 3,800
     - 950
   * - ``cfm_top``
     - ``clk_cfg``
     - 1
     - 300
     - 300
   * - ``cfm_top``
     - ``clk_up``
     - 1
     - 400
     - 400

The partition range covers skid depths 8 to 16. The top's ``clk_core`` chains have little room, because the 30 scan pins are fixed by the interface. The top's ``clk_core`` flops must stay below about 4,000. As built, the partition has six chains of 664 flops, and the top has 121 on ``clk_cfg``, four of 987 to 989 on ``clk_core`` and 532 on ``clk_up``.

Floorplan and sizes
-------------------

The floorplan chapter gives the placement in detail. In outline, the four partitions stand in a row from west to east with 25 um plain channels between them. A south band under them holds the port buffers, the broadcast input stage at the centre, the trunk and the region gates. A north band holds the register block, the counters, the drain arbiter, the clock root under the clock pins and the two FIFO SRAMs at the north-east. A strip east of ``u_quad3`` carries the upload read path down to the south-east pins. Inside a partition, the device channels lie in the south part in pin order, each above its pins, and the four banks stand in one column in the north part.

The sizes below are derived from the estimates of the Kanpur-CFM requirements. The build departs from them where the counts differ, as the last table of each part shows.

Cells and macros
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - cells per partition
     - about 17,000 (estimate)
   * - cells of the top alone
     - about 10,000 (estimate)
   * - cells in all
     - 4 x 17,000 + 10,000 = 78,000
   * - fail banks
     - 4 partitions x 4 = 16 single-port 512x64
   * - upload FIFO
     - 2 two-port 512x32
   * - SRAMs in all
     - 18

A partition at the smallest skid depth holds about 3,000 flops. Each device channel has about 140 flops of capture, alignment, compare and pointers, and 60 per skid entry (about 620 at depth 8). The partition's shared logic (expected-stream registers, bank read registers, drain and allocator) adds about 500. The top's ``clk_core`` flops are mostly its merge buffers (4 x 8 records of 62 bits, about 2,000) and counters (48 x 32, about 1,500).

The planned size is corrected from the build. The partition at ``SKID_DEPTH`` 12 is on its estimate. The top's own logic is about 19,000 cells against about 10,000, because the counters, the merge buffers that hold each partition's credits and the pipelined upload stage are larger than the estimate allowed, so the whole slice is about 88,600 cells. Nothing was padded or cut to meet an estimate. The cell counts in the sign-off limits are ceilings that catch a runaway synthesis, not the estimate, and both levels stay under them.

The synthesized design has these counts, with buffers and ties included in the cells:

.. list-table::
   :header-rows: 1

   * - item
     - estimate
     - built
     - ceiling in the limits
   * - cells per partition
     - 17,000
     - 17,370 (16,700 logic, 3,984 flops, 8 clock gates)
     - 34,000
   * - cells of the top alone
     - 10,000
     - 19,121 (17,658 logic, 4,607 flops, 32 clock gates)
     - 20,000
   * - cells in all
     - 78,000
     - 4 x 17,370 + 19,121 = 88,601
     -

The partition is 2.2% over its estimate, with more buffers than at first (668 against 528), since its constraints now carry the budgets derived from the routed top. These are the counts of the release run R10. Each device channel holds 841 flops at this depth, and the skid depth was chosen as the one nearest the estimate (R01). The top is 91% over its estimate. Its flops are those that this chapter calls for: the drain arbiter's merge buffers with their head registers (2,034 flops), the counters and sticky bits (1,643), the upload stage with its read and landing registers (462), the upload FIFO (224) and the expected-stream register (93). The upload and merge stages grew by 133 flops when they were pipelined for the distances of the die (R05, R08).

Partition
~~~~~~~~~

The partition area follows from 53% starting utilisation, counted as standard-cell area over the core area less the macros and their halos. The cell area assumes scan flops of 68.9 um\ :sup:`2` (``sg13g2_sdfrbp_1``) and about 15 um\ :sup:`2` for other cells.

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - flops
     - 3,000 x 68.9 um\ :sup:`2` = 0.207 mm\ :sup:`2`
   * - other cells
     - 14,000 x 15 um\ :sup:`2` = 0.210 mm\ :sup:`2`
   * - rows at 53%
     - 0.417 / 0.53 = 0.79 mm\ :sup:`2`
   * - banks with a 10 um halo
     - 4 x 804.5 um x 211.3 um = 0.68 mm\ :sup:`2`
   * - partition
     - 1.47 mm\ :sup:`2`, laid out as 1,000 x 1,480 um

The width of 1,000 um is set by the banks, which are 784.5 um wide. It leaves about 195 um beside the bank column for the crossbar bus and the logic channels that hold each bank's write mux and read register. The bank column is about 850 um high, and the device channels take the remaining 630 um in the south part.

The built partition has 372,173 um\ :sup:`2` of cells with flops counted as scan flops and a tie cell for each constant input, and a die of 974.40 x 1,462.86 um at 53.0% starting utilisation (R09). The floorplan chapter gives the derivation.

Die
~~~

.. list-table::
   :header-rows: 1

   * - direction
     - sum
     - result
   * - width
     - 4 x 1,000 + 3 x 25 (channels) + 40 (upload strip) + 25 (edges)
     - 4,140 um
   * - height
     - 100 (south band) + 1,480 + 260 (north band) + 20 (edges)
     - 1,860 um

The outline is 4,140 / 1,860 = 2.2:1 with the long side south. The built die is 4,032.96 x 1,837.08 um (2.20:1, 7.41 mm\ :sup:`2`), derived in the floorplan chapter from the partition at 53% (R09). The north band is set by the FIFO SRAMs (685.5 x 219.8 um each, side by side at the north-east). The top's cells take about 0.4 mm\ :sup:`2` of about 1.2 mm\ :sup:`2` in the bands and the strip. The top is sized by its pins, trunk and SRAMs, not by its cells.

The south edge carries 687 pins: 512 capture bits, 16 hold flags, 93 expected-stream bits and 66 upload pins. Under each partition, its four devices have 132 pins in 1,000 um (a pitch of about 7.6 um). The 93 expected-stream pins cannot fit in the 25 um middle channel. They span about 150 um centred on it (a pitch of about 1.6 um), and the pins of devices 6 to 9 are packed outward. The north edge carries the clocks, resets, AXI4-Lite and scan pins (175 in all).

Power
-----

Signals use Metal1 to TopMetal1, and TopMetal2 is the chip's grid. The partition's supply pins are TopMetal1 stripes over Metal5 straps that cross the SRAMs' Metal4 supply pins. The top joins them from TopMetal2.

The static IR-drop limit of 2.5% per rail is shared out between the levels, because the partition's drop adds to the top's. The partition is allowed 1.5% and the top 1.0% (18 mV and 12 mV at 1.2 V). The routed partition drops 0.096% (1.15 mV) on ``VSS`` (R04), and the top's IR check passes (R05).

Power consumption is sign-off's figure at typ (1.20 V, 25 C), with the activity of a testbench run simulated on the final netlist. Two activities are measured. The ``workload`` run has all sixteen devices failing on every word, over the whole run. The ``hotspot`` stretch has every word valid and device 2 failing on each, from 407.185 ns to 83,902.7 ns of the ``hotspot`` run, which is the end of its first upload measurement. The partition's figure is that of ``u_quad0``, and the top counts each partition copy at that figure. In the hotspot stretch only ``u_quad0`` writes its banks, so that count overstates the slice. ``make power-breakdown`` groups a run's per-instance power by unit and by kind (clock tree, register clock pins, data switching, SRAM accesses and leakage), and the configurations hold release 2.0 to the goals below.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (mW)
     - release 1.3 (R20, R22)
     - release 2.0 goal
     - activity
   * - slice
     - 180.19
     - at most 145
     - ``workload``
   * - partition, ``u_quad0``
     - 33.90
     - under 33.90
     - ``workload``
   * - top's own cells, macros aside
     - 33.00
     - under 33.00
     - ``workload``
   * - partition, ``u_quad0``
     - 48.01
     - under 48.01
     - ``hotspot`` stretch
   * - top's own cells, macros aside
     - 31.16
     - under 31.16
     - ``hotspot`` stretch

In release 1.3 the skid bodies took 73.4 mW of the slice's 180.19 mW in the workload (41%), because every body flop took the channel clock in every cycle in which its channel ran and each pop moved every entry. The counters took 12.2 mW, the clock tree 43.0 mW over all units, the SRAM accesses 23.4 mW and the delay and hold cells 3.0 mW. Release 2.0 writes the skid body in place behind a gate per entry and gives each counter its own gate (Clock gates). The run record R22 gives the breakdown by unit and by kind.

Budgets between levels
----------------------

The partition's constraints carry the top's figures, and the constraints chapter gives them per mode and corner. Both levels set port delays against the mean clock arrival at their own port registers, which the 0.6 ns skew target keeps together. The partition's ``dev_*`` budgets are the top's budgets plus the top's wire and buffer delay in the south band at each corner. Its ``exp_*``, ``drn_*``, ``cfg_*`` and ``evt_*`` ports are budgeted from the top's launch and capture registers. All partition ports are timed on ``clk_core``. The partition's clock has a source latency equal to the trunk's arrival at its pin, which its timing views carry to the top. A budget check holds the figures that the partition assumes against those that the top delivers, and flat timing of both levels is run on the routed design.

Models
------

The record path and the allocator pipeline are model-checked in Murphi at the smallest size at which requests collide (two devices, two banks, two-entry rings, skid and credits at their smallest). The models check record order, loss, ownership of ring entries and deadlock. The model chapter describes them and what each leaves out. Each counterexample becomes a testbench run. Both models pass at that size with no counterexample (run R35), and the points that they fixed are stated in the interface chapter.
