R03: first back-end pass of both levels
=======================================

The placed databases of R02 were taken through the clock tree, global and detailed routing, fill and final extraction with the stages of commit 2983272. The partition's abstract and its three timing views were then written from the routed partition, and the top was built over them, so every timing figure of the top rests on the partition's views and is an estimate.

Sign-off could not load the flow's DEFs at first::

  ODB-0167

The flow read the kit's technology LEF, whose via rules include ``viaTop1Array`` and ``viaTop2Array``. Sign-off reads the open flow platform's technology LEF, which names them ``viagen56`` and ``viagen67``, so a DEF that used the kit's rules did not load there. The flow now reads the platform's technology and cell LEF (``flow/kit.tcl``), and the routed DEFs of both levels load in sign-off (R04, R05).

Stage results
-------------

Setup figures are at the slow corner and hold figures at the fast corner, from ``build/<level>/reports/<level>_<stage>.rpt``.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - cells
     - cell area (um2)
   * - ``cfm_quad``
     - clock tree
     - 0.360
     - 0
     - 0.035
     - 21,871
     - 410,439
   * - ``cfm_quad``
     - global route
     - 0.530
     - 0
     - 0.017
     - 22,677
     - 419,560
   * - ``cfm_quad``
     - final
     - 0.804
     - 0
     - 0.045
     - 22,682
     - 419,587
   * - ``cfm_top``
     - clock tree
     - 0.576
     - 0
     - 0.100
     - 27,119
     - 501,892
   * - ``cfm_top``
     - global route
     - -0.875
     - -2.851
     - 0.046
     - 32,553
     - 568,462
   * - ``cfm_top``
     - final
     - -0.486
     - -8.430
     - 0.017
     - 32,562
     - 568,511

Both levels end with no router DRC, no antenna violation in the flow's check and no unrouted net::

  route_drc 0
  antenna_violations 0
  unrouted_nets 0

The top routes only with congestion allowed. Its global route ends with ``GRT-0115`` and 2,632 congested gcells in the report, mostly at the partitions' pin edges and at the mouth of the upload strip, and the detailed router clears them (33,719 violations after the first pass, 0 at the end). The partition's report lists 803 gcells, and its global route ends without the warning.

The worst final paths of the top run from ``u_quad3`` to ``scan_out[29]``, ``[24]``, ``[25]`` and ``[28]`` (-0.486 to -0.423 ns), because the partition's 4 ns budget on ``scan_out`` leaves nothing for the top's wire, and from ``u_quad2`` into a merge buffer slot of ``u_drain_arb`` (-0.340 ns).

Trunk
-----

``make trunk-top`` reports the arrival of ``clk_core`` on the routed top with the flow's extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - slow (ns)
     - fast (ns)
   * - region gate ``CLK``, early to late
     - 1.241 to 1.397
     - 0.546 to 0.624
   * - partition ``clk_core`` pins, early to late
     - 1.856 to 2.104
     - 0.802 to 0.918
   * - spread of the four partition pins
     - 0.006
     - 0.007
   * - mean arrival at the top's registers
     - 4.033
     - 1.770

The channel run of the trunk was built on Metal4, not on TopMetal1 as planned::

  clock_trunk_channel: Metal3 0 um, Metal4 1458 um, Metal5 20 um
  clock_trunk_band: Metal3 3 um, Metal4 21 um, Metal5 2067 um

Closing the lower layers in the channel to reserve a path for the trunk made other nets detour round it and cost slack at global route, so the trunk keeps the router's layers in the channel. The south band split is on Metal5 as planned. The slack cost of the closed channel was measured in working runs whose reports were not kept.

What failed or was left unchecked:

* The top misses setup by 0.486 ns at the end of the flow, and the global route needs congestion allowed.
* The partition's constraints assume 2.8 ns of clock latency at the slow corner, and the top delivers 1.86 to 2.10 ns at the partition pins. The constraints and views were not redone for the built trunk.
* The top's databases were built with a working copy of its flow SDC that lacks the two ``clk_up`` scan cuts of the committed file.
* The flow's stage reports of the top do not separate ``func`` and ``shift`` hold, which sign-off does (R05).
