R20: release 1.3, release 1.2 and revision 2 of the top from a clean checkout
=============================================================================

A clean clone of commit 7a055f7 with an empty build folder ran ``make -k signoff`` (01:19:52 to 02:59:09 UTC on 2026-12-21, 99 min 17 s, status 0), at four threads in the flow and eight in sign-off. It built release 1.2 from synthesis to GDS, signed off the partition and the top, ran the own checks, then checked that the committed gate patch is its generator's output, built revision 2 on release 1.2's ``7_eco`` and signed it off whole with ``signoff/cfm_top_rev2.toml``, and ran the own checks on the revised top, the layer comparison and the ``DROP_STICKY`` test on both revisions.

.. code-block:: text

   SIGNOFF PASS cfm_quad: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS cfm_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   rev2-patch-check: eco/rev2/cfm_top.patch is the generator's output
   SIGNOFF PASS cfm_top_rev2: 31 passed; not applicable: rebuilt, faults, record
   gds_layers PASS 11 of 38 layers differ, all of them allowed, and every cell or instance change is on allowed layers alone
   rev2-on-rev1: sticky_rw1c fails on revision 1 and passes on revision 2

``make handoff`` first failed (status 2, 41 s), because the manifest step's shell quoting broke on an apostrophe in the revision label. Commit d68d8c2 changes that label and nothing else that any stage or sign-off run reads, and ``make handoff`` then passed in the same clone at d68d8c2 with a clean tree (03:03:43 to 03:04:25): ``top revision 2 (ID 0x43464D02) on the partition of release 1.2, 35 files in build/handoff, commit d68d8c2889d1 (clean), 15 stage stamps as built``, and every set read alone, 30 sessions in both timers with no problem.

Release 1.2 came out as R15 and R18 had it: every figure of both levels' sign-off reports equals R15's but the RTL simulation time, and the own checks gave R15's figures (flat setup +0.241 ns, hold at fast +0.043 ns).

Revision 2
----------

The stage took the 30 gates and the flop of R19 on the same spares, with the same report: 98 nets routed again, 19 of them the spares' tie nets, 12 other nets' wires moved by the router, no cell added, removed or moved, no router or antenna violation. Sign-off's ``frozen`` found no change in base layers, placement, ports, pins or outline, and counted 110 nets rerouted. ``equiv`` proved the revised layout's 122 outputs, 4,612 register next states, clocks and resets and 1,580 macro inputs equal to the synthesis of the revised RTL (19,201 cells), and ``rtl`` proved it against the revised RTL. ``gatesim`` ran the revised testbench, ``registers_rev2`` among its runs, on the revised netlist. ``mutants`` left 7 survivors of the draw, none in the revised logic.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2 top (R15, R20)
     - revision 2 top (R20)
   * - setup slack at slow, func
     - +0.333 ns
     - +0.183 ns
   * - hold slack at fast, func
     - +0.042 ns
     - +0.043 ns
   * - flat setup at slow, func (own check)
     - +0.241 ns
     - +0.183 ns
   * - flat hold at fast, func (own check)
     - +0.043 ns
     - +0.044 ns
   * - power
     - 180.17 mW
     - 180.19 mW
   * - placed cells, cell area
     - 33,767, 576,836 um2
     - unchanged
   * - trunk: insertion at slow, skew at slow and fast
     - 4.151 ns, 0.366 and 0.180 ns
     - 4.160 ns, 0.374 and 0.183 ns

The worst setup path of revision 2 runs from ``u_regs.write_data[0]`` into the top bit of device 7's fail counter. One copy of the complement of ``write_data[0]`` (``net17041``, the output of ``rebuffer17190``) also feeds the gate of ``DROP_STICKY`` bit 0 in ``north03``, and its load rose to 84 fF, which cost the path 0.15 ns. Every copy of that signal lies on the counters' write paths, so none had room for the wire.

The flop ``spare_north09_flop_0`` is clocked from ``clkbuf_leaf_315_clock_own_tree``, a leaf of ``u_counters`` with no clock gate above it. With sign-off's parasitics its clock arrives at 4.101 ns at slow and 1.741 ns at fast, within 0.233 and 0.096 ns of the 17 registers that it talks to (3.868 to 4.071 ns and 1.645 to 1.736 ns).

Layers whose shapes differ from release 1.2's GDS (shapes as placed in the chip), the masks to be made again:

.. code-block:: text

   layer              gds     class  release 1.2  revision 2  added  removed
   Metal1.drawing     8/0     metal    16667901    16667930     70       41
   Via1.drawing       19/0    via       6424978     6425007     70       41
   Metal2.drawing     10/0    metal     8292783     8292957    676      502
   Via2.drawing       29/0    via       3178364     3178453    244      155
   Metal3.drawing     30/0    metal     3421859     3422357    920      422
   Via3.drawing       49/0    via       1562049     1562206    210       53
   Metal4.drawing     50/0    metal      486629      487272    815      172
   Via4.drawing       66/0    via        826623      826866    295       52
   Metal5.drawing     67/0    metal      194843      195433    721      131
   TopVia1.drawing    125/0   via         48825       48833      8        0
   TopMetal1.drawing  126/0   metal       37330       37342     12        0
   base layers                            no difference

The own checks on the revised top with the same partition all passed: scan shift through all 30 chains (the flop is in none), the four-state runs of the revised RTL and netlist, the trunk report, flat timing in both modes at both corners, and the spare report with the 31 spares that the patch names accepted and no other exception. The revised testbench's ``sticky_rw1c`` failed on the released RTL (``ERROR ... sticky_rw1c: DROP_STICKY after a write of bit 2 (00000004, strobes 1111): read 00000000 at 00c, expected 00000200``) and passed on the revised RTL.

Spares used, with the distance that the stage reports from each gate's spare to the mean of the pins on its nets:

.. code-block:: text

   sticky_0        aoi21  spare_north03_aoi21_0   224.56 um    seen_strobe_n   nand2  spare_north03_nand2_0  156.83 um
   sticky_1        aoi22  spare_north03_aoi22_0   249.74 um    seen_write      nor2   spare_north03_nor2_0   152.37 um
   sticky_2        aoi22  spare_north09_aoi22_0   124.88 um    seen_data_n     oai21  spare_north09_oai21_0  246.80 um
   sticky_3        oai21  spare_north03_oai21_0   156.32 um    seen_keep       mux2   spare_north03_mux2_0    50.31 um
   sticky_4        aoi21  spare_north09_aoi21_0   129.65 um    seen_hold_n     nand2  spare_north03_nand2_1   47.10 um
   sticky_5        nand2  spare_north02_nand2_0   398.58 um    seen_hold       nor2   spare_north03_nor2_1    16.65 um
   sticky_6        nand2  spare_north02_nand2_1   284.18 um    seen_next       mux2   spare_north04_mux2_0   283.15 um
   sticky_7        nor2   spare_north02_nor2_1    259.80 um    full_seen       flop   spare_north09_flop_0    85.21 um
   sticky_8        nand2  spare_north08_nand2_0   112.92 um    id_bit1         mux2   spare_north10_mux2_0   707.40 um
   sticky_9        nor2   spare_north08_nor2_0    451.91 um    status_read_n   nand2  spare_north09_nand2_1  150.37 um
   sticky_10       nand2  spare_north08_nand2_1    86.99 um    status_read     nor2   spare_north09_nor2_1    67.30 um
   sticky_11       nand2  spare_north04_nand2_0   536.37 um    status_bit6     mux2   spare_north09_mux2_0   111.04 um
   sticky_12       nand2  spare_north04_nand2_1   554.84 um    status_word_low nand2  spare_north09_nand2_0  172.47 um
   sticky_13       nand2  spare_north10_nand2_0   534.04 um    status_word     nor2   spare_north09_nor2_0   989.12 um
   sticky_14       nor2   spare_north08_nor2_1    199.80 um    strobe_target   mux2   spare_north08_mux2_0   181.88 um
   sticky_15       nand2  spare_north10_nand2_1   543.00 um

The mean counts every pin of each net, so a gate that taps a wide net, such as ``status_word`` on a decode of the write word, shows a long distance although its spare lies beside the register block. The 98 nets routed again (the 31 new nets, the nets that lost or gained a pin, and the spares' 19 tie nets) are listed in the stage's report, ``build/cfm_top/8_rev2/reports/cfm_top_spare_eco.rpt``.
