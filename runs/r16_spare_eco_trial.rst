R16: metal-only ECO trial on the spare cells of release 1.2
===========================================================

``make eco-trial`` ran on the build of R15 in its clean clone. It applies ``eco/cfm_quad_trial.patch`` and ``eco/cfm_top_trial.patch`` to each level's released ``7_eco`` database with ``flow/spare_eco.tcl``, writes ``build/<level>/8_spare_eco`` and its GDS, and runs sign-off's ``frozen``, ``equiv`` and ``timing`` checks on the result with ``signoff/<level>_eco.toml``, whose ``[frozen]`` starts from the release's ``7_eco`` DEF and keeps the base layers, placement, clock tree, ports, pins, outline and logic. Each patch puts one spare inverter pair in front of a register's ``D`` pin, a change with no effect on function.

The first run, at eb92f80 (21:52:48 to 22:00:48 UTC), passed at both levels, but the top's patch tapped ``_04939_``, the input of the hold buffer ``hold21112`` that the timing ECO had put in front of the pin, so the buffer was left without a load, which the stage's report noted. The patch now names the buffer's output, ``net20951`` (commit f50fb75), and the run was repeated on the same build (22:26:21 to 22:34:04 UTC, 7 min 44 s, ``make eco-trial`` ending with status 0). The figures below are the second run's.

.. code-block:: text

   cfm_quad  pair_first  inv  spare_northw01_inv_0  distance  9.05 um
             pair_second inv  spare_northw01_inv_1  distance 48.96 um
             instances (DEF COMPONENTS) start 53339 end 53339 added 0 removed 0 changed 0
             u_drain.capture_dev_q\[0\]$_DFF_PN0_/D setup 7.273 to 7.169  hold 0.199 to 0.234
   cfm_top   pair_first  inv  spare_north02_inv_0   distance 31.35 um
             pair_second inv  spare_north02_inv_1   distance 29.14 um
             instances (DEF COMPONENTS) start 84865 end 84865 added 0 removed 0 changed 0
             u_counters.g_device\[13\].fail_value\[7\]$_DFF_P_/D setup 2.777 to 2.632  hold 0.581 to 0.632
   SIGNOFF PARTIAL cfm_quad_eco (not signed off): 10 passed
   SIGNOFF PARTIAL cfm_top_eco (not signed off): 10 passed

At each level four nets were routed again (the two new nets, the net that feeds the pair and the cluster's tie net, which loses the spares' inputs), no other net's wiring changed, and the router left no violation. Both levels' worst slack in the flow's extraction is unchanged. In sign-off, ``frozen`` passed all seven kept items at both levels, ``equiv`` proved the patched netlists equal to the synthesized ones (with ``scan_en`` at 0, as in the release's sign-off), and timing passed with the release's figures.

The trial databases stay in ``8_spare_eco`` and the release's ``7_eco`` is untouched. The next fix starts from this record: write the patch against the released netlist, name the net that each moved pin is on, and check that no buffer is left without a load.
