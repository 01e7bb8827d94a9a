Interface
=========

Kanpur-CFM compares the capture words of sixteen DRAM devices against one broadcast expected stream and uploads one 64-bit fail record for every failing word. This chapter defines what is seen at the ports of ``cfm_top`` and ``cfm_quad`` and in the registers, fully enough to verify the design from it. Timing budgets are in the specification chapter on constraints.

The registers exist in two revisions. Revision 1 is that of releases 1.0 to 1.2. Revision 2 was first made as a metal-only change of release 1.2's top (release 1.3) and is carried in the RTL from release 2.0 on. It differs from revision 1 only in the registers ``ID``, ``DROP_STICKY`` and ``STATUS`` (Registers). Everything else in this chapter holds for both.

``ID`` names the register revision, not the mask set. Releases 1.3 and 2.0 both read 0x43464D02, because software sees the same register map and behaviour in both. Telling mask sets apart is the job of the chip's own identification register.

Clocks and cycles
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period (ns)
     - relation
     - ports timed on it
   * - ``clk_core``
     - 8.333
     - reference
     - ``dev_*``, ``exp_*``
   * - ``clk_cfg``
     - 16.667
     - same source, rising edges aligned with every other ``clk_core`` edge
     - ``axil_*``
   * - ``clk_up``
     - 10.0 or more
     - asynchronous to both, any period of 10.0 ns or more. It may stop and restart without a reset, and a FIFO restart waits for it.
     - ``up_*``
   * - ``scan_clk``
     - 40.0
     - test only; replaces every clock while ``test_mode`` is 1
     - ``scan_*``

Throughout, "edge n" is the n-th rising edge of ``clk_core`` and "cycle n" the time between edges n and n+1. An input value presented in cycle n is captured at edge n+1. An output launched at edge n is valid in cycle n.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``, ``clk_cfg``, ``clk_up``, ``scan_clk``
     - in
     - 1 each
     -
     - clocks
   * - ``rst_core_n``, ``rst_cfg_n``, ``rst_up_n``
     - in
     - 1 each
     - asynchronous
     - active-low resets, one per domain
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` at every clock root and passes the reset pins through the reset synchronisers
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift enable; also opens every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 30
     - ``scan_clk``
     - one bit per chain; bits 5..0 are the top's chains, bits 6+6q..11+6q those of ``u_quad<q>``
   * - ``dev_cap``
     - in
     - 512
     - ``clk_core``
     - capture word of device d on bits 32d+31..32d
   * - ``dev_hold``
     - out
     - 16
     - ``clk_core``
     - hold flag of device d on bit d
   * - ``exp_data``, ``exp_mask``
     - in
     - 32, 32
     - ``clk_core``
     - expected data and compare mask (1 compares the bit)
   * - ``exp_addr``, ``exp_valid``
     - in
     - 28, 1
     - ``clk_core``
     - pattern address and word valid
   * - ``up_data``, ``up_valid``
     - out
     - 64, 1
     - ``clk_up``
     - upload record and valid
   * - ``up_ready``
     - in
     - 1
     - ``clk_up``
     - upload ready
   * - ``axil_awaddr``, ``axil_awvalid``, ``axil_awready``
     - in, in, out
     - 12, 1, 1
     - ``clk_cfg``
     - AXI4-Lite write address
   * - ``axil_wdata``, ``axil_wstrb``, ``axil_wvalid``, ``axil_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - ``clk_cfg``
     - AXI4-Lite write data
   * - ``axil_bresp``, ``axil_bvalid``, ``axil_bready``
     - out, out, in
     - 2, 1, 1
     - ``clk_cfg``
     - AXI4-Lite write response
   * - ``axil_araddr``, ``axil_arvalid``, ``axil_arready``
     - in, in, out
     - 12, 1, 1
     - ``clk_cfg``
     - AXI4-Lite read address
   * - ``axil_rdata``, ``axil_rresp``, ``axil_rvalid``, ``axil_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``clk_cfg``
     - AXI4-Lite read data

AXI4-Lite carries no protection bits. Every response is OKAY (``2'b00``).

Partition ports
---------------

``cfm_quad`` instance ``u_quad<q>`` serves devices 4q to 4q+3, which it calls local devices 0 to 3. Every port is timed on its single clock port ``clk_core``, which the top drives from region gate q.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk_core``
     - in
     - 1
     - gated region clock
   * - ``rst_core_n``
     - in
     - 1
     - core reset, asserted asynchronously and released synchronously by the top
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 6, 6
     - scan enable and chains
   * - ``dev_cap``
     - in
     - 128
     - capture words of local devices 0 to 3, 32 bits each
   * - ``dev_hold``
     - out
     - 4
     - hold flags, each straight from its port register
   * - ``exp_data``, ``exp_mask``, ``exp_addr``, ``exp_valid``
     - in
     - 32, 32, 28, 1
     - expected stream from the top's input register (one cycle after the pins)
   * - ``cfg_dev_enable``, ``cfg_hold_react``
     - in
     - 4, 4
     - device enables and ``HOLD_REACT`` from the top's ``clk_core`` shadow registers
   * - ``drn_valid``, ``drn_dev``, ``drn_data``
     - out
     - 1, 2, 60
     - one record pushed to the top: local device and ``{address, fail_bits}``
   * - ``drn_credit``
     - in
     - 1
     - one credit returned by the top
   * - ``evt_fail``, ``evt_drop``, ``evt_skip``
     - out
     - 4, 4, 4
     - one-cycle event per local device, registered
   * - ``evt_busy``
     - out
     - 1
     - registered, 1 after a cycle in which a valid broadcast word is in C1 to C3 while any device of the partition is enabled, or a failing word is in C3, or the partition holds a record, a raised hold flag or its history, or an outstanding read or credit

Record path
-----------

Normal operation
~~~~~~~~~~~~~~~~

A broadcast word is the set of ``exp_*`` values presented in one cycle with ``exp_valid`` at 1. Device d's capture word presented in the same cycle is compared with it. The word fails when the device is enabled and active (see Hold protocol) and

``fail_bits = (dev_cap[32d+31:32d] ^ exp_data) & exp_mask``

is non-zero. Each failing word yields exactly one upload record, ``up_data = {d[3:0], exp_addr[27:0], fail_bits[31:0]}``. Records of one device are uploaded in the order of their words. Between devices, the order follows the round robins of Fail banks and allocator and of Drain and credits, and is otherwise free.

Every failing word is counted in ``FAIL_COUNT[d]``. A failing word that finds the device's skid buffer full is dropped: it yields no record, is counted in ``DROP_COUNT[d]`` and sets ``DROP_STICKY`` bit d. With a sequencer that obeys the hold protocol, no word is ever dropped.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - edge
     - content
   * - C1
     - k
     - ``dev_cap`` port register in the partition; ``exp_*`` input register in the top
   * - C2
     - k+1
     - capture alignment register; ``exp_*`` port register in the partition
   * - C3
     - k+2
     - ``fail_bits`` and fail flag registered
   * - C4
     - k+3
     - record written into the skid buffer, occupancy updated, ``evt_fail`` and ``evt_drop`` launched
   * - C5
     - k+4
     - hold decision in the ``dev_hold`` port register
   * - W
     - k+4 or later
     - allocator grant, crossbar and bank write

Skid buffer and hold reserve
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each device channel has a skid buffer of ``SKID_DEPTH`` records. A failing word is dropped when the skid buffer was full at the start of its C4 cycle, even if the head record leaves at the same edge. Let ``free`` be the number of empty entries after edge n, and R the value of ``HOLD_REACT``. At edge n+1 the hold flag becomes

``hold = (free <= 5 + R)``

The reserve, 5 + R, is the number of words that can still arrive after the decision: those in C1 to C4 and at the pins during the output stage (five), and R more during the sequencer's reaction. Because occupancy rises by at most one a cycle, hold first rises with exactly 5 + R entries free, so no word is lost under the protocol. A device whose records leave at the rate they arrive keeps one entry occupied. ``HOLD_REACT_MAX = SKID_DEPTH - 8`` leaves two entries of that working occupancy above the reserve, so a device failing every word is held only when its banks stop taking records. ``HOLD_REACT`` is capped at ``HOLD_REACT_MAX`` and resets to it.

While ``rst_core_n`` is applied every hold flag is 1. After the reset ends, each flag falls within ``RESET_SETTLE`` + 4 cycles. Stopped words presented in the ``RESET_SETTLE`` + 4 + R cycles after ``rst_core_n`` is released may or may not count in ``SKIP_COUNT[d]``.

Hold protocol
~~~~~~~~~~~~~

Let H(n) be the value of ``dev_hold[d]`` in cycle n. The sequencer of device d stops and restarts exactly R cycles after the flag's edges: the word it presents in cycle m is a stopped word when H(m-1-R) is 1. The device treats a word as active when H(m-1-R) is 0, by keeping a history of its own hold flag. Stopped words are not compared, yield no record and are not counted as failing. A broadcast word that meets a stopped word of an enabled device increments ``SKIP_COUNT[d]``. The device resumes in step with the broadcast.

A hold edge while a word is in flight changes nothing for that word: a word is active or stopped by the rule above when it is presented, whatever the flag does while it travels through C1 to C4.

Device enable
~~~~~~~~~~~~~

``DEV_ENABLE`` bit d enables device d. A change takes effect in the partition at most 12 ``clk_core`` cycles after ``axil_bvalid`` rises. Words presented between the rise and that point may be compared or not. A change of ``HOLD_REACT`` takes effect at most 12 ``clk_core`` cycles after ``axil_bvalid`` rises, and words presented in between are judged with either value. A device that is not enabled produces no records, no events and no skipped-word counts, and its hold flag reflects its skid buffer alone. Records already in a partition when its device is disabled are still uploaded. On enable, compares start only once the channel's capture registers hold fresh words, so no word captured while the channel's clock was stopped is compared.

Fail banks and allocator
~~~~~~~~~~~~~~~~~~~~~~~~

Each partition has four single-port 512x64 fail banks. Each local device owns a quarter of every bank (entries 128d to 128d+127). Local device d's k-th record goes to bank (k + d) mod 4 at entry 128d + (k / 4) mod 128, so each device has a ring of 512 records striped over all four banks. A record occupies bits 59..0 of its entry as ``{address, fail_bits}``. Bits 63..60 are written as 0.

Each cycle, each bank takes at most one access. A device requests bank b when the head of its skid buffer is valid, its ring is not full and its next write bank is b. The allocator grants each bank round-robin among its requesters, unless the drain reads that bank in that cycle. A bank's round-robin pointer moves only on a grant. Two devices can never collide on one bank once their stripes are aligned, but when they do, one is granted and the other waits a cycle; the bank goes to the first requesting device after the device that it granted last, in the order 0, 1, 2, 3, 0. That pointer's value after a core reset is free, but it is the same after every core reset (Repeating after a core reset).

Drain and credits
~~~~~~~~~~~~~~~~~

The partition's drain reads at most one record a cycle. A plain read goes round-robin to a local device whose ring holds records and whose next read bank no requesting writer wants that cycle. A device is eligible while its ring holds records and the partition holds a credit. Its wait counts the cycles in which it is eligible and the drain makes no plain read, that is, reads no device or reads one by priority. A plain read of another device leaves the wait as it is, and a read of the device or a cycle in which it is not eligible sets it to zero. A device whose wait reaches ``DRAIN_WAIT`` (4) takes its bank ahead of the writers. Devices that have waited that long go first, round-robin among themselves. Both choices share one pointer, the local device read last, and take the first candidate after it in the order 0, 1, 2, 3, 0. The pointer's value after a core reset is left free, but it is the same after every core reset (Repeating after a core reset). An eligible device is thus passed over in at most ``DRAIN_WAIT`` + 3 (seven) cycles without a plain read of another device. Plain reads of other devices do not count towards this bound, and they take only banks that no writer wants. Ring space is returned in ring order, at the edge at which the read is issued, and reads finish in the order they were issued. When the drain and a writer meet on one bank, the writer wins unless the drain's device has reached ``DRAIN_WAIT``. A read is issued only while the partition holds a credit. Each record read is pushed on ``drn_*`` two cycles later, one per cycle at most, and costs one credit. The partition resets to ``CREDITS`` (8) credits. The top returns one credit on ``drn_credit`` for each record that it writes into the upload FIFO. When a partition is idle, its credit count equals ``CREDITS``.

The top merges the four partitions' streams round-robin, writes ``{4q + drn_dev, drn_data}`` into the upload FIFO, and returns the credit. The upload FIFO holds 512 records. It is full when 512 records have been written into it and not yet taken at the upload port, as the write side sees the taken count through its synchroniser. The write side sees a take two or three ``clk_core`` edges after the ``clk_up`` edge of the take, and its full flag follows at the next edge, so the flag falls at most four ``clk_core`` cycles after the take. While the FIFO is full, the top stops taking records, the partitions run out of credits and their rings fill.

Upload port
~~~~~~~~~~~

``up_valid`` and ``up_data`` are registers on ``clk_up``. A record is transferred at a rising edge of ``clk_up`` with ``up_valid`` and ``up_ready`` both 1. An offered record stays stable until it is taken, whatever happens in other clock domains. With ``up_ready`` held at 1 the port delivers one record every ``clk_up`` cycle while the FIFO holds records. A failing word's record, with nothing else in the slice, is offered on ``up_data`` at most 11 ``clk_core`` plus 8 ``clk_up`` cycles after the word is presented: the word is captured at the next edge, written into its bank four edges later and read in the cycle after, and the record is written into the FIFO four edges after the read and its write pointer leaves ``clk_core`` at the edge after that. Two ``clk_up`` edges of the synchroniser, one for the read side's pointer and four for the read path follow, the first within one ``clk_up`` cycle, and one edge more when the synchroniser's first stage resolves late.

Resets
------

Each reset is synchronised in its own domain. Each reset, also when applied alone, is held for at least three rising edges of its own clock, which must run meanwhile. A shorter pulse resets the registers that drive ports but not the registers behind the synchronous reset. Assertion is asynchronous for the registers that drive ports, and synchronous for the registers read across the timed ``clk_cfg`` to ``clk_core`` paths, so no flop that another domain samples changes between clock edges. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset applied alone
     - its own domain
     - other domains
   * - ``rst_core_n``
     - Partitions emptied: compare pipelines, skid buffers, rings, credits. Every hold flag 1. Counters, ``DROP_STICKY`` and ``FIFO_FULL_SEEN`` cleared. The top's merge buffers emptied.
     - Upload side: a record already offered stays until taken; then every record still in the FIFO is discarded and the FIFO restarts empty. Registers on ``clk_cfg`` keep their values; a counter read during the reset returns 0 or its value before. A write to a ``clk_core`` register (``DROP_STICKY``, ``STATUS``, ``UPLOAD_COUNT``, ``DISCARD_COUNT`` and the counters) is taken, and from the second ``clk_core`` edge after the pin falls until the second after it rises it waits with no response. It then takes effect and is answered. Later writes wait behind it, and reads are answered meanwhile. A write answered up to that first edge is cleared by the reset, like the register that it wrote.
   * - ``rst_cfg_n``
     - Every register returns to its reset value, including ``DEV_ENABLE`` (all 0) and ``HOLD_REACT`` (its cap). ``axil_awready``, ``axil_wready`` and ``axil_arready`` are 0 while it is applied; a transfer in progress is abandoned without a response.
     - Devices are disabled as by a write of 0 to ``DEV_ENABLE``: words already compared still become records. Counters, ``DROP_STICKY``, ``FIFO_FULL_SEEN``, records and the upload are unchanged.
   * - ``rst_up_n``
     - ``up_valid`` is 0 while it is applied and until the FIFO has been flushed.
     - Every record in the FIFO that was not yet taken is discarded and counted in ``DISCARD_COUNT``. The partitions keep their records and credits, and upload resumes with the next record that the top merges. ``DROP_STICKY`` and ``FIFO_FULL_SEEN`` keep their values.

Repeating after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tester repeats a pattern after a core reset and compares the new fail stream with the earlier pass, so the slice behaves the same after every core reset. Count ``clk_core`` edges from the edge at which ``rst_core_n`` is released. Take two releases that

- fall on the same ``clk_cfg`` phase, that is both on a ``clk_core`` edge that is also a ``clk_cfg`` edge, or both on one that is not;
- find the same configuration, ``DEV_ENABLE`` and ``HOLD_REACT``;
- are followed by the same values on every ``dev_*``, ``exp_*`` and ``axil_*`` input at every ``clk_core`` edge with the same count.

Then ``dev_hold`` repeats cycle by cycle, and every counter reads the same. Every AXI4-Lite output repeats cycle by cycle from the first cycle after both releases in which the port is out of ``rst_cfg_n`` (a release that comes with ``rst_cfg_n``, as at power-up, sees the port's own reset end a few cycles later), except the read data of ``UPLOAD_COUNT``, ``DISCARD_COUNT`` and ``STATUS`` bits 6 to 4, which follow ``clk_up``, ``up_ready`` and ``rst_up_n``. At the partition ports, with the same values on the partition's inputs, every output on ``clk_core`` repeats cycle by cycle. The upload stream repeats record by record: the same records in the same order. It does not in general repeat in the same ``clk_up`` cycles, since ``clk_up`` is asynchronous. It repeats record by record whatever ``up_ready`` does and whatever the ``clk_up`` phase, as long as the upload FIFO never fills and its restart (Upload FIFO restart) has finished before the first record reaches it. Where the FIFO fills, the moment it takes records again depends on ``clk_up``, and the stream is held to repeat only where the phase of ``clk_up`` at the release and the ``up_ready`` sequence counted from it repeat too.

In particular the allocator's round-robin pointers and the drain's pointers return to the same values at every core reset, whatever they stood at before it. Those values are free (Fail banks and allocator; Drain and credits).

A core reset does not clear:

- the configuration: ``DEV_ENABLE`` and ``HOLD_REACT`` keep their values (the table above);
- the contents of the fail banks and of the upload FIFO's SRAMs. No output reads an entry before the core reset's restart has written it, so the old contents never reach a port.

Upload FIFO restart
~~~~~~~~~~~~~~~~~~~

Either reset restarts both sides of the upload FIFO through a handshake, so no record is delivered twice and none older than the restart is delivered after it. The write side counts taken records through a Gray pointer of accepted records kept on ``clk_up``, which ``rst_up_n`` does not clear. After ``rst_up_n`` is applied, the write side stops taking records within four ``clk_core`` cycles of the pin, and the records that it wrote until then and that were not taken are discarded and counted. It waits until the accepted pointer has settled, adds the difference between records written and records taken to ``DISCARD_COUNT``, zeroes its write pointer and requests a flush. The read side then zeroes its read and accepted pointers and acknowledges. Neither side runs until the acknowledge has returned and the pointer synchronisers hold zero. After ``rst_core_n``, the read side stops fetching within three ``clk_up`` cycles of the reset pin, completes the offered transfer, and flushes at the write side's request. The flush drops every record between the FIFO SRAMs and the output register, in the read register, the landing register and the queue. After the ``rst_core_n`` pin, only the records taken in the next three ``clk_up`` cycles and the record then offered are delivered. That record stays offered until it is taken. ``UPLOAD_COUNT`` counts every record taken outside a restart. The record completed during a core-reset restart is not counted, because the core reset has just cleared the counters. A restart ends, and both sides run again, at most 40 ``clk_core`` plus 12 ``clk_up`` cycles after the reset is released, or after the record offered at a core reset is taken if that is later.

Registers
---------

Registers are 32 bits wide, at word addresses on ``axil_awaddr`` and ``axil_araddr``; bits 1..0 of the address are ignored. ``axil_wstrb`` selects the bytes written. A read of an unmapped address returns 0, and a write to it is ignored. Counters are 32 bits and wrap.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x000
     - ``ID``
     - RO
     - 0x43464D01 in revision 1, 0x43464D02 in revision 2
     - identification
   * - 0x004
     - ``DEV_ENABLE``
     - RW
     - 0
     - bit d enables device d; bits 31..16 are ignored and read 0
   * - 0x008
     - ``HOLD_REACT``
     - RW
     - ``HOLD_REACT_MAX``
     - bits 3..0: sequencer reaction in ``clk_core`` cycles; a write above ``HOLD_REACT_MAX`` stores ``HOLD_REACT_MAX``. Bits 31..4 are ignored and read 0, and the cap applies to the value written to bits 3..0.
   * - 0x00C
     - ``DROP_STICKY``
     - RW1C
     - 0
     - bit d is set when device d drops a record; a write clears the bits written 1 in bytes whose strobe is set (revision 1 differs, see Erratum of revision 1)
   * - 0x010
     - ``STATUS``
     - RO, bit 6 RW1C
     - 0
     - bits 3..0: partition q busy (``evt_busy``); bit 4: upload FIFO restart in progress, 1 while the FIFO's write side restarts, from at most five ``clk_core`` cycles after the ``rst_up_n`` pin or from the end of the core's synchronous reset, until the write side runs again (the read side runs again at most four ``clk_up`` cycles later); bit 5: upload FIFO full, as Drain and credits defines it, one ``clk_core`` cycle after the write side's flag; bit 6: ``FIFO_FULL_SEEN`` in revision 2, 0 in revision 1
   * - 0x014
     - ``UPLOAD_COUNT``
     - RW
     - 0
     - records taken at the upload port
   * - 0x018
     - ``DISCARD_COUNT``
     - RW
     - 0
     - records discarded by ``rst_up_n``
   * - 0x100 + 4d
     - ``FAIL_COUNT[d]``
     - RW
     - 0
     - failing words of device d
   * - 0x140 + 4d
     - ``DROP_COUNT[d]``
     - RW
     - 0
     - dropped records of device d
   * - 0x180 + 4d
     - ``SKIP_COUNT[d]``
     - RW
     - 0
     - broadcast words met by a stopped word of device d

A write to ``DROP_STICKY`` clears exactly the bits written 1 in the bytes whose strobe is set. Bits written 0 and bytes whose strobe is low keep their values. In revision 2, a write to ``STATUS`` can clear bit 6 (FIFO full seen), and the other ``STATUS`` bits stay read-only. In revision 1 it changes nothing. Both revisions answer it OKAY.

``HOLD_REACT`` must be equal to the sequencer's reaction while devices are enabled. The hold reserve does not cover a sequencer that reacts more slowly than ``HOLD_REACT`` states.

Erratum of revision 1
~~~~~~~~~~~~~~~~~~~~~

Revision 1 does not clear ``DROP_STICKY`` as the Registers table specifies. A write clears every bit of each byte whose strobe is set, whatever the data. With devices 2 and 9 both dropped, for example, a write of 0x00000004 with ``axil_wstrb`` 0xF clears both bits.

Software on revision 1 can avoid losing a drop in one of two ways:

* Read ``DROP_STICKY`` before clearing, and clear only whole bytes whose set bits have all been handled.
* Write with the strobe of the concerned byte alone, and treat every bit of that byte as cleared.

A drop that lands in the byte between the read and the write is still cleared. It shows in ``DROP_COUNT[d]``, so software that compares each device's count with the value it last read finds it. Software tells the revisions apart by ``ID``.

FIFO full seen
~~~~~~~~~~~~~~

``STATUS`` bit 6, ``FIFO_FULL_SEEN`` (revision 2 only), tells test software that the upload FIFO filled at some time since the bit was last cleared, so that back-pressure from the upload port, and the holds that it causes, can be told apart from a sequencer fault. The bit is a ``clk_core`` register read across the timed path, like the other ``STATUS`` bits.

.. list-table::
   :header-rows: 1

   * - event
     - effect on ``FIFO_FULL_SEEN``
   * - ``clk_core`` edge with the upload FIFO's full output at 1
     - set. The FIFO is full only while its write side runs and holds 512 records, so a FIFO restart never sets the bit.
   * - AXI4-Lite write to ``STATUS`` with ``axil_wstrb[0]`` and ``axil_wdata[6]`` both 1
     - cleared once, at the first ``clk_core`` edge of ``write_strobe``. ``STATUS`` is among the words for which the register block raises ``write_strobe``, so the write reaches ``clk_core`` as every write to a ``clk_core`` register does.
   * - such a write in a ``clk_core`` cycle in which the FIFO is full
     - stays set
   * - write to ``STATUS`` with ``axil_wdata[6]`` or ``axil_wstrb[0]`` at 0
     - unchanged
   * - ``rst_core_n``
     - cleared, through the synchronous reset copy, as for the other ``clk_core`` registers that ``clk_cfg`` reads
   * - ``rst_cfg_n``, ``rst_up_n``
     - unchanged
   * - scan shift
     - neither loaded nor unloaded, because the flop is in no scan chain

Like every other register of the top, the bit does not keep its value through a scan test. It is undefined after the test until ``rst_core_n`` is applied.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - AXI4-Lite write and read accepted in the same ``clk_cfg`` cycle, same address
     - the read returns the value before the write
   * - AXI4-Lite write address and write data in different cycles
     - each is accepted when it arrives; the write takes place when both are held, and the response follows
   * - AXI4-Lite read accepted after a write to the same address was accepted and before that write's response is taken (``axil_bready`` stalls, or a second write waits behind a first)
     - the read returns the value before or after the write. A read accepted after the response returns the written value.
   * - write to a counter in the cycle it counts
     - the counter takes the written value plus that cycle's events
   * - write of 1 to a ``DROP_STICKY`` bit in the cycle a drop sets it
     - the bit stays set
   * - write of 1 to ``FIFO_FULL_SEEN`` in a cycle in which the FIFO is full
     - the bit stays set
   * - two devices on one bank in one cycle
     - the first requester after the device granted last, in the order 0, 1, 2, 3, 0, is granted (Fail banks and allocator); the other waits
   * - the drain and a writer on one bank
     - the writer wins, unless the drain's device has reached ``DRAIN_WAIT`` (Drain and credits)
   * - a hold edge while a word is in flight
     - the word is active or stopped by the hold protocol when presented; the edge does not affect it
   * - ``rst_core_n`` during an upload transfer
     - the offered record stays until taken, then the FIFO restarts
   * - ``rst_up_n`` during an upload transfer
     - the offered record is withdrawn, since its domain is in reset, and is counted as discarded
   * - ``rst_cfg_n`` during an AXI4-Lite transfer
     - The transfer is abandoned without a response. A write whose response was still pending (``axil_bvalid`` waiting for ``axil_bready``) has already reached the ``clk_core`` registers (counters, ``DROP_STICKY``, ``FIFO_FULL_SEEN``), because ``write_strobe`` leaves ``clk_cfg`` at the edge that raises ``axil_bvalid``, before the response. This holds in revision 1 as well. A write still waiting for its address or its data writes no register.
   * - ``rst_cfg_n`` after a write's address and data are both taken and before ``axil_bvalid`` rises
     - the write may or may not take effect
   * - a device disabled while its failing word is in the compare pipeline
     - the word still becomes a record; the region and channel clocks stay on until it is in the skid buffer
