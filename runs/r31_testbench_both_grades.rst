R31: the testbench at both grades, and release 2.1's layouts at 7.5 ns
======================================================================

The next mask set is a 133 MHz grade, with ``clk_core`` at 7.5 ns and ``clk_cfg`` at 15.0 ns. The testbench and the reference model are to be fixed before any design work of the grade, so they must be right at 8.333 ns and at 7.5 ns first. This run corrects the testbench (9a4ed36, dfea595, b6c8e0d), runs it at both periods, runs sign-off on release 2.1's layouts with it, and times those layouts at 7.5 ns. No design file, constraint, flow step, sign-off setting or model file changed. Release 2.1 stays commit def76cb.

The build is release 2.1's own, from R29's clean clone of def76cb, copied to ``/var/cache/kanpur-r31``.

The testbench at three periods
------------------------------

Runs at another period are probes. Each was made in a copy of the repository outside it, whose design lists carry the period (7.5 and 15.0 ns, or 6.667 and 13.334 ns), with ``signoff run signoff/cfm_top.toml --only design,bench``. Nothing of those copies is committed. Sign-off adds ``+period_ns`` from the design list to every run.

.. list-table:: The twelve runs in RTL
   :header-rows: 1

   * - period (ns)
     - testbench of def76cb
     - corrected testbench (b6c8e0d)
   * - 8.333
     - 12 of 12 passed
     - 12 of 12 passed
   * - 7.5
     - 11 of 12, ``reset_core`` failed: ``replay: 1 records still owed before the burst`` at cycle 100
     - 12 of 12 passed
   * - 6.667 (probe)
     - 11 of 12, ``reset_core`` failed with 4 records owed
     - 12 of 12 passed

No miss at 6.667 ns came from the design. The replay compared 2401 cycles of ``dev_hold`` and 690 records after the core reset with no difference at all three periods, and its opening records left in 31 ``clk_up`` cycles at each.

Each corrected run reports where the ``clk_up`` rising edges fell after the preceding ``clk_core`` rising edge:

.. list-table::
   :header-rows: 1

   * - period (ns)
     - clk_up edges a run
     - earliest and latest phase (ns)
     - bins taken
   * - 8.333 (8.332 as simulated)
     - 3,427 to 27,088
     - 0.000 to 8.328
     - 64 of 64 in every run
   * - 7.5
     - 3,369 to 25,946
     - 0.000 to 7.499
     - 64 of 64 in every run
   * - 6.667
     - 3,280 to 24,664
     - 0.000 to 6.666
     - 64 of 64 in every run

The corrections and the reading that found the third are given in the verification chapter (Clock periods). Each changed check was seen to fail on a bad input, in one copy at 7.5 ns with the fixed ``clk_up`` offset, a replay bound of 20 ``clk_up`` cycles and a first-record bound of 10 ``clk_core`` cycles::

  clk_up: 11867 rising edges 0.200 to 5.200 ns after a clk_core edge, 3 of 64 phase bins of 0.117 ns
  ERROR at 118668000 ns, clk_core cycle 15822: clk_up met clk_core in 3 of 64 phase bins over 11867 edges
  ERROR at 644000 ns, clk_core cycle 86: replay: 11 records still owed before the burst, 20 clk_up cycles after the opening
  ERROR at 97537000 ns, clk_core cycle 13005: hotspot: first record of device 0 not taken within 27 cycles of its first word

All twelve runs of that copy failed the phase check. The partition checks (``make partition-checks``) passed all twelve runs with the corrected testbench in the simulator, and again at 7.5 ns with ``+period_ns=7.5`` in place of 8.333 in the same runs, every run taking all 64 bins.

Sign-off on release 2.1's layouts
---------------------------------

``signoff run --release`` of each level in the working tree at aabee70, on release 2.1's build, with the present limits (8.333 ns), eight threads:

.. code-block:: text

   SIGNOFF PASS cfm_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  gatesim      24 of 24 items passed, 726 s
   PASS  mutants      2 of 2 items passed, 800 s
   SIGNOFF PASS cfm_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  gatesim      24 of 24 items passed, 901 s
   PASS  mutants      2 of 2 items passed, 1287 s

The runs took 805 s and 1,295 s. Every bench and gate-level run passed. The partition's own testbench caught 27 of 30 mutants and 14 of 20 control mutants, as in R29, with the same survivors (11, 12 and 25; 93, 99, 102, 106, 108 and 109). Only the run that caught a mutant first moved. The top's testbench caught 28 of 30 and 16 of 20, with R29's survivors. In the partition's mutants folder, sign-off's command file for ``reset_core`` with mutant 94 on failed the replay with 193 differences, as in R29.

The power of the ``workload`` run moved with the ``clk_up`` edges, from 18.443 to 18.446 mW for the partition and from 108.55 to 108.56 mW for the slice (the top's own cells 23.215 to 23.226 mW). The workload run's length (``bench_cycles``) went from 14,604 to 14,616 cycles, and every other figure equals R29's. The ``hotspot`` run's opening stretch, from which the hotspot power window was taken, now runs from 407.185 to 83,969.812 ns by the STRETCH lines of ``scripts/power_dump.sv`` in the simulator. The configured window, 407.185 to 83,902.7 ns, lies inside it, so the hotspot configurations were left as they are and not run again.

At 7.5 ns, a copy with the grade's periods in its design lists ran the partition's design, bench, coverage and mutants checks (all passed, the own testbench alone 90.0% and 70.0%, that is 27 of 30 and 14 of 20), and design, bench and gate simulation of both levels on release 2.1's netlists. ``reset_core`` passed on the synthesized and final netlists from all ones and three random starts, each run comparing 2401 cycles and 690 records with no difference. Mutant 94, by that copy's command file (``+period_ns=7.5 +signoff_mutant=94``), failed the replay::

  ERROR at 94147000 ns, clk_core cycle 12553: replay: dev_hold c3cc in cycle 91 after the release, cccc after the power-up reset
  replay: 2401 cycles of dev_hold and 690 records compared after the core reset, 193 differ

Release 2.1's layouts at 7.5 ns
-------------------------------

``make grade-timing`` copies each level's func and shift SDC with ``clk_core`` at 7.5 ns and ``clk_cfg`` at 15.0 ns and nothing else changed, and times the final layouts with both SDCs in three sessions: the partition on its own parasitics, the top with the partition's timing views, and both levels flat. Each runs at both corners and in both modes (24 sessions, 45 s). The committed-SDC sessions give R29's flat timing exactly. At 7.5 ns nothing fails at the fast corner or in shift mode, and hold does not change.

.. list-table:: Worst setup slack at slow, func mode (ns)
   :header-rows: 1

   * - session
     - 8.333
     - 7.5
     - failing endpoints
     - TNS at 7.5
   * - partition
     - +0.078
     - -0.755
     - 476
     - -132.243
   * - top, partition views
     - +0.761
     - -0.072
     - 4
     - -0.118
   * - flat
     - +0.078
     - -0.755
     - 1,388
     - -420.405

The endpoints under 0.833 ns at 8.333 ns (1.666 ns for paths launched and captured on ``clk_cfg``) are exactly those that fail at 7.5 ns in every session and corner, each lower by exactly the change of period. No ``clk_cfg`` path comes near: the closest within ``clk_cfg`` keeps +1.586 ns at 15.0 ns, and ``clk_core`` to ``clk_cfg`` keeps +1.353 ns. Every failing endpoint falls into one group of start and end:

.. list-table:: Failing endpoints at 7.5 ns, slow corner, func mode
   :header-rows: 1

   * - session
     - start
     - end
     - count
     - TNS (ns)
     - worst (ns)
     - worst endpoint
   * - partition
     - drain state
     - skid head and pointers
     - 239
     - -68.035
     - -0.590
     - ``u_chan3.head_q[13]``
   * - partition
     - drain state
     - bank pins
     - 95
     - -33.001
     - -0.755
     - ``u_bank2`` ``A_DIN[20]``
   * - partition
     - drain state
     - allocator state
     - 10
     - -3.222
     - -0.398
     - ``u_alloc.ring_count_q[38]``
   * - partition
     - skid head and pointers
     - bank pins
     - 2
     - -0.815
     - -0.570
     - ``u_bank1`` ``A_ADDR[1]``
   * - partition
     - resets
     - recovery
     - 118
     - -24.492
     - -0.615
     - ``u_bank1.read_data_q[2]``
   * - partition
     - ports (``scan_in``)
     - skid body, compare pipeline
     - 6
     - -1.179
     - -0.422
     - ``u_chan1.g_body[6].entry[50]``
   * - partition
     - skid body, compare pipeline
     - ports (``scan_out``, ``dev_hold``)
     - 6
     - -1.500
     - -0.423
     - ``scan_out[5]``
   * - top
     - registers and AXI4-Lite
     - counters
     - 4
     - -0.118
     - -0.072
     - ``u_counters.g_device[3].fail_value[31]``
   * - flat
     - drain state
     - skid head and pointers
     - 956
     - -272.142
     - -0.590
     - ``u_quad3/u_chan3.head_q[13]``
   * - flat
     - drain state
     - bank pins
     - 380
     - -132.002
     - -0.755
     - ``u_quad3/u_bank2`` ``A_DIN[20]``
   * - flat
     - drain state
     - allocator state
     - 40
     - -12.887
     - -0.398
     - ``u_quad3/u_alloc.ring_count_q[38]``
   * - flat
     - skid head and pointers
     - bank pins
     - 8
     - -3.259
     - -0.570
     - ``u_quad2/u_bank1`` ``A_ADDR[1]``
   * - flat
     - registers and AXI4-Lite
     - counters
     - 4
     - -0.118
     - -0.072
     - ``u_counters.g_device[3].fail_value[31]``

The drain's ``credit_held_q`` and ``wait_q`` start every failing path of the write side. In the flat session each copy fails the partition's internal endpoints exactly (4 x 346), while the port and recovery failures of the partition come from its budgets, which stay in ns, and not from what the top delivers. The top's four are ``clk_cfg`` to ``clk_core`` counter paths, as R30 foresaw. The crossing and reset bounds, left at 8.333 and 16.666 ns, keep at least 5.57 ns.

Bank pins
~~~~~~~~~

.. list-table:: Worst slack of the partition's bank pins, func mode (ns)
   :header-rows: 1

   * - bank
     - pins
     - setup slow, 8.333
     - setup slow, 7.5
     - hold slow
     - setup fast, 7.5
     - hold fast
   * - u_bank0
     - A_DIN / A_WEN / A_MEN
     - +0.329 / +0.682 / +0.853
     - -0.504 / -0.151 / +0.020
     - +0.496 / +2.480 / +1.391
     - +4.092 / +4.342 / +4.403
     - +0.151 / +0.774 / +0.417
   * - u_bank1
     - A_DIN / A_WEN / A_MEN
     - +0.197 / +2.774 / +0.855
     - -0.636 / +1.941 / +0.022
     - +0.536 / +1.575 / +1.214
     - +4.065 / +5.189 / +4.307
     - +0.143 / +0.503 / +0.456
   * - u_bank2
     - A_DIN / A_WEN / A_MEN
     - +0.077 / +3.148 / +1.466
     - -0.755 / +2.315 / +0.633
     - +0.399 / +1.587 / +0.920
     - +4.055 / +5.307 / +4.624
     - +0.066 / +0.543 / +0.277
   * - u_bank3
     - A_DIN / A_WEN / A_MEN
     - +0.156 / +3.101 / +1.442
     - -0.677 / +2.268 / +0.609
     - +0.584 / +1.404 / +0.739
     - +4.048 / +5.274 / +4.638
     - +0.168 / +0.448 / +0.189

97 bank pins fail at 7.5 ns: 87 ``A_DIN``, 9 ``A_ADDR`` and ``u_bank0``'s ``A_WEN``. The top's two FIFO SRAMs keep at least +4.209 ns of setup at 7.5 ns and +0.171 ns of hold.

.. list-table:: Constraint windows of ``RM_IHPSG13_1P_512x64_c2_bm_bist`` in the kit's Liberty, over each table (ns)
   :header-rows: 1

   * - pin
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - A_DIN
     - -1.102 to -0.308
     - 0.412 to 1.218
     - -0.373 to 0.025
     - 0.075 to 0.479
   * - A_WEN
     - -0.222 to 0.970
     - -0.167 to 0.911
     - -0.167 to 0.501
     - -0.136 to 0.482
   * - A_MEN
     - -0.210 to 0.974
     - -0.163 to 0.907
     - -0.167 to 0.505
     - -0.136 to 0.482

627 delay cells (hold repair's ``dlygate4sd1`` to ``sd3`` and buffers, and 32 delay cells of other stages) lie on paths to the partition's bank pins: 586 reach ``A_DIN`` and 41 ``A_ADDR``, none ``A_WEN`` or ``A_MEN``. 197 of them lie on a path that fails at 7.5 ns, most within the last three stages before the pin, on the wires that the grant path shares with the head registers' legs. ``dlygate4sd3_1`` cells take 0.594 to 1.118 ns at slow on a setup path and 0.229 to 0.365 ns at fast on a hold path. The worst pin, ``u_bank2`` ``A_DIN[20]``, carries ``hold9249`` (0.946 ns at slow) as stage 42 of 43 on its setup path and stage 4 of 5 on its hold path from ``u_chan0.head_q[20]``. ``build/grade/delay_cells.tsv`` lists each cell with its delay, place and pins.

The legs into the bank pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Worst figures over each leg's registers, partition session (ns)
   :header-rows: 1

   * - leg
     - hold slow / fast
     - hold without its delay cells, slow / fast
     - setup room at 7.5, slow
   * - ``u_chan0..3.head_q`` (head registers into the crossbar)
     - +0.399 / +0.066
     - -0.438 / -0.231
     - +3.856
   * - ``u_alloc.write_ptr_q`` (address)
     - +0.535 / +0.149
     - -0.224 / -0.147
     - +4.025
   * - ``u_alloc.last_q`` (round-robin pointer)
     - +0.856 / +0.230
     - +0.856 / +0.230 (``last_q[2]`` carries its only delay cells, 0.138 ns, and keeps +1.229 ns without them)
     - +0.147
   * - ``u_alloc.write_bank_q``, ``ring_full_q`` and ``u_chan*.head_valid_q`` (requests)
     - +0.900 / +0.280 or more
     - no delay cell
     - -0.570 to -0.037
   * - ``u_drain.credit_held_q``, ``u_drain.wait_q`` (grant cone)
     - +1.434 / +0.473 or more
     - no delay cell
     - -0.755

The head registers' and address legs need their hold delay, but keep at least 3.86 ns of setup at 7.5 ns to take it where they leave their flops. The pointer and request flops have no room, so the hold delay cannot move onto them. Taking off the grant path only the delay cells that also sit on the same pin's hold path would, to first order on this placement, leave 61 of the 97 failing bank pins passing and their TNS at -5.84 ns from -33.82 ns, worst ``u_bank2`` ``A_DIN[9]`` at -0.492 ns. ``A_DIN[5]`` of ``u_bank2`` (-0.444) and of ``u_bank3`` (-0.365) carry no delay cell, so the grant path's logic itself must shorten. This is an estimate, not a trial.

Figures written for 8.333 ns
----------------------------

Every figure below was written for 8.333 or 16.666 ns, and none changes in release 2.1.

.. list-table::
   :header-rows: 1

   * - place
     - figure
     - what it bounds
   * - ``constraints/cfm_quad/func.sdc``, ``constraints/cfm_top/func.sdc``
     - 8.333, 16.666
     - the clock periods
   * - ``constraints/cfm_top/func.sdc``, reset routes
     - 8.333, 16.666
     - ``set_max_delay`` from ``rst_core_n`` and ``rst_cfg_n``, one period of their clocks
   * - ``constraints/cfm_top/func.sdc``, FIFO crossings
     - 8.333 both ways
     - Gray pointers, flush handshake and core reset state between ``clk_core`` and ``clk_up``, one ``clk_core`` period
   * - ``constraints/cfm_top/flow.sdc``
     - 8.333
     - ``test_mode`` bound, and ``quad_period`` in the bounds at each partition pin
   * - ``constraints/cfm_top/func.sdc``, ``flow.sdc`` of both levels, ``signoff/cfm_top.setup.toml``
     - 4.0 (8.0 on ``clk_cfg`` for chain 0)
     - the scan ports in func mode, half a period
   * - ``signoff/designs/*.json``
     - 8.333, 16.667
     - the design lists' periods and targets, and so the testbench's ``+period_ns``
   * - ``signoff/cfm_quad_hotspot.toml``, ``signoff/cfm_top_hotspot.toml``
     - 407.185 to 83,902.7 ns
     - the hotspot power window, measured at 8.332 ns as simulated
   * - ``signoff/cfm_quad.toml``, ``cfm_top.toml``, hotspot files
     - 33.9, 145.0, 33.0, 48.0, 31.16 mW
     - power goals measured at 120 MHz
   * - ``scripts/four_state_tb.sv``
     - ``#4.1665``, ``#8.333``
     - the four-state check's half periods (4.1665 is rounded to 4.167 ns)
   * - ``signoff/*.limits.toml`` (locked)
     - 8.333, 16.667
     - the specification's longest periods
   * - ``constraints/cfm_quad/budgets.tcl``, ``signoff/cfm_quad.budgets.toml``
     - port budgets in ns
     - derived from the routed top, to be derived again from the 3.0 top

Uncertainties, the port budgets of the specification, everything on ``clk_up`` and ``scan_clk``, the flow's repair margins and the trunk targets stay in ns.

What was not run or is weak
---------------------------

* The testbench rounds each quarter period to 1 ps, so its 8.333 ns runs are at 8.332 ns.
* Some loops bound the ``clk_core`` cycle count from the start of the run (3,000 to 60,000). They were left as written. Each keeps at least twice its need at 6.667 ns by reading, not by a run at a shorter period.
* The replay's 40 ``clk_up`` cycle bound is a precondition of its burst. It holds 9 cycles above the 31 that the opening takes. The record path's latency is bounded by ``hotspot``.
* Runs at 7.5 ns and 6.667 ns were made in copies outside the project. The committed design lists stay at 8.333 ns.
* The top's shift sessions in ``make grade-timing`` use the partition's func timing views, the only ones built, so the partition's shift paths are covered by the flat shift sessions alone. The typical corner was not timed.
* The hold of a leg without its delay cells, and the bank pins that would pass without them, are first-order figures on this placement.
* The partition session of ``scripts/checks.mk`` leaves ``CLOCK_TREE`` unset, so its port budgets would count from the ideal clock edge on a routed database. The own checks use that session only to read clock arrivals, which the flag does not change. ``make grade-timing`` sets it.
