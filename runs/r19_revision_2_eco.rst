R19: revision 2 made on release 1.2's spares
============================================

The revision's gate patch was written against release 1.2's final top netlist and tried on the working build, whose ``7_eco`` equals R15's (R18). Each try ran the ECO stage alone on the released database (about 25 s) and was judged on the stage's report: placement and DEF unchanged, router and antenna violations, and slack in the flow's extraction.

Finding the logic. The synthesized netlist has no per-byte clear of ``DROP_STICKY``, so a gate per bit could not simply replace a byte term. The released cones were simulated on 4,096 vectors biased to the register words of interest, and for every bit each gate pin that serves that bit alone was tried with its net replaced by the net and a data bit. Every bit has such a pin on its byte strobe or its complement, so each bit takes one NAND or NOR. The STATUS word decode came from three partial decodes of the write word that the release already had, the ID from moving a read-word-0 term to a tie and adding one to bit 1. The whole patch was simulated against the revised next-state functions of all 1,760 registers of ``u_regs`` and ``u_counters`` (no mismatch, and one on a copy with one wrong input), and sign-off's ``equiv`` then proved it.

Tries, top, flow extraction at slow (release: setup WNS +0.371 ns, hold at fast +0.055 ns):

.. list-table::
   :header-rows: 1

   * - try
     - change
     - setup WNS (ns)
     - result
   * - 1
     - ``flow/spare_eco.tcl`` as released
     -
     - refused: it takes no spare flop's clock pin (``sg13g2_sdfrbpq_1 has no signal pin CLK``); revision 2 uses a copy in ``eco/rev2`` that does
   * - 2
     - spares chosen by the stage, nearest to the mean of all pins of each gate's nets, in patch order
     - -4.025
     - the ``FIFO_FULL_SEEN`` logic spread over ``north01`` to ``north10``, up to 856 um from its aim
   * - 3
     - spares named in the patch, in ``north03`` and ``north09`` for the timed logic, ``north02``, ``04``, ``08`` and ``10`` for the ``DROP_STICKY`` bits
     - -0.158
     - ``u_regs.write_data[6]`` drove a long wire itself (slew 0.60 ns), and one complement of ``write_bytes[0]`` reached 11 loads (limit 8)
   * - 4
     - each input from the copy of its signal nearest the spare, with fewer than seven loads
     - +0.198
     - the worst path gained a wire on a complement of ``write_data[0]``
   * - 5
     - copies chosen by setup slack first, ties from the nearest tie cell with room
     - +0.210
     -
   * - 6
     - ``FIFO_FULL_SEEN``'s clear takes ``write_data[6]`` in true polarity, off the 0.43 ns net
     - +0.262
     - kept
   * - 7
     - signal layers cut to Metal2 to Metal5, to spare the TopMetal1 and TopVia1 masks
     - 
     - detailed routing took 7.5 min and left 6 violations and 20 antenna violations, nothing written; reverted
   * - 8
     - the patch as ``eco/rev2/patch_gen.py`` writes it (one tie net differs from try 6)
     - +0.261
     - committed

The kept patch uses 30 gates and one flop, all in the north band, and moves 20 pins. The flop is on ``clknet_leaf_315_clock_own_tree``, a ``u_counters`` leaf with no clock gate above it. It stays out of the scan chains, so the chains and their patterns are those of release 1.2. Hold at fast is unchanged at +0.055 ns, and 11 of the GDS's 38 layers change, all metal and via, two nets of the patch having been routed on TopMetal1.

On this build, sign-off's ``frozen``, ``equiv``, ``rtl`` and ``structure`` passed on try 6, and its ``bench``, ``coverage`` and ``mutants`` on the revised sources (12 runs in 132 s with their build, 7 survivors of the draw, none in the revised logic, figures ``bench_write_per_cycle`` 16 and ``bench_upload_per_cycle`` 1). The revised testbench's ``sticky_rw1c`` run fails on the released RTL at its first clear (``read 00000000 at 00c, expected 00000200``) and passes on the revised RTL (``make rev2-on-rev1``).
