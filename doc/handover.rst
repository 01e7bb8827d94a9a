Handover
========

Kanpur-CFM is built by make from a clean checkout in two levels, the partition ``cfm_quad`` first and the top ``cfm_top`` over four copies of it. Every result lands in ``build/``, which is not committed and may be a link to a cache folder. The tools and their versions are in ``tools/README.rst``, the open items in ``signoff/pending``, and the runs that decided something in ``runs/``.

Rebuilding
----------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - command
     - result
   * - ``make``
     - both levels to GDS, sign-off at both levels and the project's own checks, and then, if none of them fails, the hand-off views of both levels
   * - ``make signoff``
     - the same without the hand-off
   * - ``make -k signoff``
     - the same, carrying on past a failing check, so that the trunk report and the other own checks are made while the top still fails sign-off
   * - ``make handoff``
     - the plain SDC files, abstracts and slice views built from the last stages and sign-off's parasitics, every view collected into ``build/handoff`` with ``MANIFEST.tsv``, whatever the verdicts, and the set then read alone (``handoff-check``)
   * - ``make eco-trial``
     - the neutral metal-only ECO trial of release 1.2, not part of ``make``: the patches ``eco/cfm_quad_trial.patch`` and ``eco/cfm_top_trial.patch`` mapped onto the spare cells of each level's released ``7_eco`` database, and then sign-off of frozen, equivalence and timing on the result. ``eco/cfm_top_trial_3_0.patch`` names nets of release 3.0's top and runs on a build of commit 9fd1e2d, where it is ``eco/cfm_top_trial.patch``
   * - ``make ci``
     - what CI runs on each landing

``make handoff`` builds no layout. It makes the hand-off's own views from the last stage of each level and from sign-off's parasitics, so it needs both sign-off runs. It fails with one line for each missing or stale view, and for each stage of either level whose stamp no longer matches the tree, so a hand-off always comes from one build of one tree. The manifest names the commit and whether the tree was clean. Hand over only from a clean tree.

Where results land
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - folder
     - contents
   * - ``build/<level>/1_synth``
     - synthesized netlist ``<level>.v``, cell counts and the synthesis log
   * - ``build/<level>/2_floorplan`` to ``5_route``
     - ``<level>.odb`` and ``<level>.def`` of each stage, with its log
   * - ``build/<level>/6_final``
     - the filled database, DEF and netlist, and the flow's parasitics, nominal (``<level>.spef``) and of each corner (``<level>_slow.spef``, ``<level>_fast.spef``)
   * - ``build/<level>/7_eco``
     - the level after its ECO stage, with the GDS and the ECO's reports, where the Makefile's ``LAST_STAGE_<level>`` names this stage
   * - ``build/<level>/8_spare_eco``
     - the level after a metal-only ECO on its spare cells (``make eco-trial``, or ``make spare-eco-quad`` and ``spare-eco-top`` with a patch of their own), with its GDS and the ECO report in ``reports``
   * - ``build/cfm_quad/views``
     - the partition's abstract and timing views, which the top reads
   * - ``build/<level>/reports``
     - each stage's timing, congestion, DRC and check reports, and the layout pictures
   * - ``build/signoff/<level>``
     - the sign-off run of a level, with ``report.json`` and its parasitics
   * - ``build/signoff_eco/<level>``
     - the frozen, equivalence and timing sign-off of a level's ``8_spare_eco``
   * - ``build/checks``
     - the own checks (trunk report, flat timing, budget check, scan shift, targets, spare report) and the hand-off check
   * - ``build/handoff``
     - the views for chip integration and ``MANIFEST.tsv``

Every stage writes ``inputs.sha256``, a checksum of its inputs and settings, which changes only when their contents change. A stage reruns when its stamp changes, and a stage whose database comes out different reruns the next.

Restarting after a change
-------------------------

After an edit, ``make`` with the target of the last stage needed restarts at the first stage whose inputs changed. The table gives that stage for each kind of change.

.. list-table::
   :header-rows: 1
   :widths: 38 22 40

   * - change
     - first stage rerun
     - note
   * - RTL (``rtl/``)
     - ``1_synth`` of both levels
     - the partition's new views then restart the top at its floorplan as well
   * - ``flow.sdc`` or ``func.sdc`` of a level
     - ``1_synth`` of that level
     - the partition's ``func.sdc`` also reaches ``7_eco`` and its views
   * - ``shift.sdc`` of the partition
     - none
     - sign-off reads it, and the views are written again
   * - ``shift.sdc`` of the top
     - ``4_cts``
     - from the clock tree on, the top's repair also times the shift mode
   * - any setting in ``flow/<level>.tcl``, or ``flow/kit.tcl``
     - ``2_floorplan``
     - every stage lists these files, so a tree or route setting restarts the floorplan too
   * - floorplan, pin, macro or grid scripts
     - ``2_floorplan``
     -
   * - placement scripts
     - ``3_place``
     -
   * - wire values (``flow/rc.tcl``)
     - ``3_place``
     - placement's estimates take them too
   * - the extraction (``flow/extract.tcl``)
     - ``6_final``
     - also an input of ``7_eco`` and the spare ECO
   * - clock tree scripts, the tree options in ``tools/tools.mk``, and at the top ``flow/trunk.tcl`` and ``flow/balance.tcl``
     - ``4_cts``
     -
   * - routing scripts
     - ``5_route``
     -
   * - fill and final scripts
     - ``6_final``
     - ``flow/finish.tcl`` is also an input of ``7_eco``
   * - ECO scripts (``flow/eco.tcl``, ``flow/run_eco.tcl``)
     - ``7_eco``
     - at the partition, then its views, and the top from ``2_floorplan`` when they change
   * - any change to the partition's views
     - ``2_floorplan`` of the top
     - the top's floorplan and clock tree stages list the views
   * - the top's layout, after any of the above
     - none until ``make derive-budgets``
     - the derivation rewrites ``constraints/cfm_quad/budgets.tcl`` from the flat routed top, which restarts the partition at ``1_synth``; repeat until ``make budget-check`` passes, and commit both generated files

The stamps are defined in ``flow/flow.mk``, ``flow/backend.mk`` and ``flow/spare_eco.mk``, and ``make -n build/<level>/<stage>/inputs.sha256`` prints the command that makes one, with every input of the stage. To rerun a stage without a change, delete its ``inputs.sha256``. The stages that follow rerun only if its database comes out different.

Stage times
-----------

The times below are those of the release run R15, ``make -k signoff`` and then ``make handoff`` on a clean checkout, with the flow on 4 threads and sign-off on 8, on a machine of 15 cores. Each layout stage's time is from its ``inputs.sha256`` to its last output. ``make -k signoff`` took 57 min 19 s, of which the sign-off of the two levels took 53 minutes, and ``make handoff`` took 79 s. In release 1.3's run R20, ``make -k signoff`` took 99 min 17 s with revision 2 after release 1.2: the revision's stage took 9 s, its GDS 10 s, its whole sign-off 39 minutes and its own checks 2 minutes, and ``make handoff`` took 42 s.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - stage
     - make target
     - time
   * - synthesis of ``cfm_quad``
     - ``synth-quad``
     - 3 s
   * - floorplan and placement of ``cfm_quad``
     - ``place-quad``
     - 5 s
   * - clock tree of ``cfm_quad``
     - ``cts-quad``
     - 7 s
   * - routing of ``cfm_quad``
     - ``route-quad``
     - 18 s
   * - fill and extraction of ``cfm_quad``
     - ``final-quad``
     - 2 s
   * - ECO and GDS of ``cfm_quad``
     - ``eco-quad``
     - 4 s, and the GDS 3 s more
   * - abstract and timing views, one session a corner
     - ``views-quad``
     - 16 s
   * - synthesis of ``cfm_top``
     - ``synth-top``
     - 3 s
   * - floorplan and placement of ``cfm_top``
     - ``place-top``
     - 11 s
   * - clock tree, trunk and balance of ``cfm_top``
     - ``cts-top``
     - 32 s
   * - routing of ``cfm_top``
     - ``route-top``
     - 37 s
   * - fill and extraction of ``cfm_top``
     - ``final-top``
     - 4 s
   * - ECO and GDS of ``cfm_top``
     - ``eco-top``, ``gds-top``
     - 10 s, and the GDS 6 s more
   * - sign-off of ``cfm_quad``
     - ``signoff-quad``
     - 14.9 min
   * - sign-off of ``cfm_top``
     - ``signoff-top``
     - 38.3 min, nearly all of them in DRC
   * - own checks
     - ``own-checks``
     - 1.5 min
   * - hand-off: plain SDC files, abstracts, slice views, collection and the read-alone check
     - ``handoff``
     - 79 s, 43 s of them in the check
   * - metal-only ECO trial of both levels and its sign-off of frozen, equivalence and timing
     - ``eco-trial``
     - 8.0 min in R16, on the build of R15

A change to the layout is thus judged in about three minutes up to the ECO stage of both levels. Sign-off's ``--only slack,electrical,antenna`` takes about two minutes a level and is the quick check between layouts; the whole run is for a layout that looks closed.
