R18: release 1.2 rebuilt from a clean checkout, against R15's layouts
=====================================================================

A metal-only change is worth something only on the base that was released, so before revision 2 was made the released top was built again and held against R15's. A clean clone of f465107 (release 1.2's design files, with later documents and the trial patch only) and an empty build folder ran ``make build/cfm_top/7_eco/cfm_top.gds build/cfm_quad/7_eco/cfm_quad.gds`` at the pinned four threads (23:19:38 to 23:22:01 UTC on 2026-12-20, synthesis to GDS of both levels).

Every database and netlist of both levels' ``7_eco`` came out byte for byte equal to R15's. The GDS files differ in 2,826 bytes, the dates in their headers, so they were compared layer by layer with ``scripts/gds_layers.py --expect-none`` (9 s), which read every cell and all 38 layers of R15's top and of the rebuild and found no difference in shapes, cells, instances or names.

.. code-block:: text

   sha256 (first 16)  R15               rebuild
   cfm_top.odb        b00be668ed98b297  b00be668ed98b297
   cfm_top.def        4fd33260ce99a8c8  4fd33260ce99a8c8
   cfm_top.v          34e4e347a1c04682  34e4e347a1c04682
   cfm_top.spef       99bf648e0ee8089b  99bf648e0ee8089b
   cfm_quad.def       537482094ee3fabb  537482094ee3fabb
   cfm_quad.v         29aab489cba54272  29aab489cba54272
   gds_layers PASS no difference in 38 layers or in the cell structure

The checksums of R15's files are committed as ``eco/rev2/release.sha256``. The revision 2 stage checks them before it applies its patch, and stops if the base is not the released one.
