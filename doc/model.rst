Protocol models
===============

The ordering and ownership rules of the record path are model-checked with two Murphi models in ``model/``. ``record_path.m`` describes the path as messages between its units. ``alloc_pipeline.m`` describes the allocator and the drain cycle by cycle, with their tables and only the stalls and bypasses that the interface chapter states. Both are checked with rumur (Debian package ``rumur``) by ``make model``, which is not part of CI.

Both models use the smallest size at which requests collide: one partition with two devices, two banks and rings of two entries per device per bank, so that each device has a ring of four records striped over both banks. Record k of device d is written to bank (k + d) mod 2 at entry (k / 2) mod 2 of the device's quarter.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - design
     - ``record_path.m``
     - ``alloc_pipeline.m``
   * - devices per partition
     - 4
     - 2
     - 2
   * - banks
     - 4
     - 2
     - 2
   * - ring entries per device per bank
     - 128
     - 2
     - 2
   * - compare stages between pins and skid (C1 to C3)
     - 3
     - none
     - 1
   * - hold reserve
     - 5 + R
     - none
     - 3 + R
   * - ``SKID_DEPTH``
     - 8
     - 2
     - 6
   * - ``HOLD_REACT`` (R)
     - 0, its cap at depth 8
     - none
     - 0
   * - ``DRAIN_WAIT``
     - 4
     - none
     - 4
   * - ``CREDITS``
     - 8
     - 2
     - 2
   * - upload FIFO
     - 512
     - 1
     - 1

Record path model
-----------------

Each unit is a process that acts on one message at a time. The device channel pushes numbered records into its skid. The allocator takes the head of a skid when the device's ring has room and no write of the device is outstanding, and sends a write to the record's stripe bank. A bank performs writes and reads one at a time and answers with a completion or with the read data. The drain reads a device whose ring holds written records while it has a credit and a free read slot, and pushes the records to the top in the order of its reads. The top writes each record into the upload FIFO and returns one credit, and the upload port takes records from the FIFO at any time.

Arbitration is left nondeterministic: any unit may act whenever its guard holds, so every order of grants, bank accesses and credit returns is explored, including round-robin. A message that its receiver does not expect in its present state is an error (a write completion with no write outstanding, read data with no read outstanding, a credit beyond ``CREDITS``). The model checks the following:

* no ring entry is written while it holds a record that was not read, and none is read before it is written
* every record read from a ring is the one the drain's pointer names
* records of each device reach the allocator and the upload port in order, with none lost and none repeated
* credits are conserved, and an idle partition holds all of them
* no state is stuck (rumur's deadlock check), and from every state a state with all units empty can be reached (a rumur ``liveness`` property)

Allocator and drain pipeline model
----------------------------------

One rule is one ``clk_core`` cycle. Its inputs are the failing word of each device at the pins and the upload ready, both chosen freely every cycle. The state holds every register that the interface chapter names for the record path: the compare stage, skid buffers, hold flags and the hold history of each device, the write and read pointers and occupancy of every ring, the entry tables of both banks, the bank round-robin pointers, the drain's round-robin pointer, wait counters and credits, the two-stage read pipeline to ``drn_*``, and and the top's merge buffer, upload FIFO and credit return, which count records without telling them apart.

A device requests the bank of its next record when its skid holds a record and its ring is not full. The drain reads a device whose ring holds records and whose next read bank no requesting writer wants, or a device that has waited ``DRAIN_WAIT`` cycles. Each bank is granted round-robin among its requesters unless the drain reads it. The word presented in cycle m is compared only when the hold flag of cycle m - 1 - R was 0. At each edge the hold flag takes ``hold = (free <= reserve)``, with the skid's free entries of the cycle before.

The pipeline is a faithful smaller one. One compare stage stands for C1 to C3, so the reserve and the skid shrink by the two stages removed, and the skid keeps the design's two entries of working occupancy above the reserve. The model checks the following:

* no failing word finds its skid full while the sequencer obeys the hold protocol
* the reserve is exact, because a skid does fill to its last entry (a ``cover`` property)
* ring ownership, record data and per-device order as in the record path model, checked at the bank write, the bank read and the ``drn_*`` push
* no bank takes two accesses in one cycle, and the top's merge buffer never overflows
* credits are conserved, and an idle partition holds all of them
* a device with records is passed over by the drain in at most 6 consecutive cycles in which the drain holds a credit and makes no plain read of another device, and a requesting writer waits at most 4 consecutive cycles
* no state is a lock in which every input leads back to the same state (rumur's deadlock check)

The two bounds replace a ``liveness`` property, whose proof did not finish in ten minutes on this model. A credit comes back five cycles after its read whenever the upload FIFO has room. With the two bounds, this means that the convoy of a drain reading every cycle can slow the writers but not stop them.

Covers confirm that the checks are reached: a device held while its ring still has room, both rings full, and a device that has waited ``DRAIN_WAIT`` cycles.

Results
-------

Both models were run with rumur v2025.02.02 on four threads (run R35). ``make model`` passes when each verifier reports no error, every cover is hit and each run ends within five minutes.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time (s)
     - result
   * - ``record_path.m``
     - 956,556
     - 4,842,504
     - 10
     - no error
   * - ``alloc_pipeline.m``
     - 814,792
     - 6,518,336
     - 15
     - no error

Run times exclude about 15 s of rumur's code generation per model. With the design's three compare stages and an eight-entry skid, an earlier and larger form of the pipeline model passed 39 million states in 15 minutes without finishing, so the pipeline was cut to one stage.

``make model-fault`` checks that the models can fail. It builds each model with its fault switch set and passes only when the verifier stops with the expected error.

.. list-table::
   :header-rows: 1

   * - model
     - fault
     - error reported
     - states
   * - ``record_path.m``
     - ``EARLY_NOTICE``: the drain learns of a record when its write is granted
     - ring entry read before it was written
     - 33
   * - ``alloc_pipeline.m``
     - ``SHORT_RESERVE``: the reserve is one word short
     - record dropped: skid buffer full under the hold protocol
     - 247,454

Decisions not in the specification
----------------------------------

The models fix the following points, which the interface chapter leaves open. The RTL must either follow them or the models must be changed with it.

* A device's wait counts a cycle in which the drain holds a credit, the device's ring holds records and the drain reads no device or reads another one by priority. A plain read of another device leaves it unchanged, and a cycle without a credit sets it to zero, as in the RTL.
* Devices that have waited ``DRAIN_WAIT`` cycles are read ahead of the others, round-robin among themselves. The drain's round-robin pointer moves to the device read.
* A bank's round-robin pointer moves only when the bank is granted. A cycle in which the drain takes the bank leaves it unchanged.
* A failing word is dropped when the skid was full at the start of the cycle, even if the head leaves the skid at the same edge.
* A record written into the skid at edge k+3 can be granted in the following cycle. A record written into a bank can be read in the next cycle, and a read frees its entry at the same edge.
* A record pushed on ``drn_*`` enters the top's merge buffer at the next edge and is written into the upload FIFO a cycle later if the FIFO was not full at the start of that cycle. The credit is returned as a registered pulse, so a credit comes back five cycles after its read.
* Ring space is returned in ring order. In the message model a read of one bank can finish before an older read of the other bank, and returning the space of the younger read let the allocator overwrite the older record before it was read. In the RTL every read completes at the edge after it is issued, so order holds if the space is returned at that edge.

What the models leave out
-------------------------

Neither model includes device enables, the resets, the event counters, the register interface, the upload FIFO's clock crossing and restart, or the merge among four partitions. Records carry only their number, and throughput (``write_per_cycle``, ``upload_per_cycle``) is not measured. The upload side takes at most one record per ``clk_core`` cycle. The pipeline model is checked with ``HOLD_REACT`` at 0 only, and with one compare stage instead of three. The message model has no hold protocol and no cycle timing, so its skid depth sets only how far a device runs ahead of its bank writes.

Counterexamples
---------------

Neither model found a counterexample against the interface chapter. The only error trace during the work was the out-of-order return of ring space described above, which comes from the message model's untimed banks and is covered by the decision on ring order. No test case was therefore added to ``tests/cases/``.
