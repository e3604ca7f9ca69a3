R020: the three revisions in one piece from a clean clone at be29321
=====================================================================

A clean clone of the project at commit be29321, beside the locked limits and with ``build/`` linked to an empty cache folder, ran the project's whole sign-off target once::

   make signoff NUM_THREADS=8 RECORD=--release

That one call built the base ``fce`` from synthesis to the GDS and its views, ran ``signoff run signoff/fce.toml --release`` and the base's own checks, then built ``fce_eco`` by the ECO stage and ``fce_meco`` by the metal-only stage on the base's final database, and ran the release sign-off and the own checks of each.
Flow and stages ran with 8 threads, sign-off with 6 jobs.
The make exited 0 after 10,439 s (174 min) and printed no "a check failed" line.

While it ran, the interface's request timing was corrected and the revision benches gained tests (commits up to 0c04036), so the release run was repeated from that commit as R021 (``runs/r021_release.rst``), which is the release.
R020 stands as the release run of the design, flow and sign-off files at be29321, which are also those of 0c04036.

Times, from the files' times and the stage logs:

.. list-table::
   :header-rows: 1

   * - step
     - seconds
   * - base flow, synthesis to GDS (placement 172, spares and stitch 164, repair 17, detailed placement 37, clock tree 58, global route 89, detailed route 740, strict antenna stage 1,073, final 14, GDS 38)
     - 2,436
   * - base views
     - 53
   * - ``signoff run signoff/fce.toml --release``
     - 693
   * - base own checks, synthesis of the second revision and the ECO stage (2,170 by its log)
     - 3,152
   * - second revision's GDS and views
     - 128
   * - ``signoff run signoff/fce_eco.toml --release``
     - 701
   * - second revision's own checks, then the metal-only stage (458)
     - 1,428
   * - third revision's GDS, views and synthesis
     - about 100
   * - ``signoff run signoff/fce_meco.toml --release``
     - 713
   * - third revision's own checks
     - 1,035

Results
-------

.. list-table::
   :header-rows: 1

   * - revision
     - verdict
     - setup (ns)
     - hold (ns)
     - power (mW)
     - cell area (um2)
   * - ``fce``
     - SIGNOFF PASS (30 passed)
     - +0.532
     - +0.045
     - 33.084
     - 900,309
   * - ``fce_eco``
     - SIGNOFF PASS (31 passed)
     - +0.524
     - +0.046
     - 33.123
     - 903,076
   * - ``fce_meco``
     - SIGNOFF PASS (31 passed)
     - +0.466
     - +0.045
     - 33.089
     - 900,309

Every own check of the three revisions passed, and each self-test failed its bad input.
Sign-off's notes are those of R021, apart from the mutant survivor's path, which names the build folder.

Reproduction
------------

Every stage database of the base from placement to ``final.odb``, with ``final.def``, ``final.v`` and the views (LEF, both Liberty views, netlist, both SDC files), has the md5 of R018's working build, and so has every final file and view of ``fce_eco`` (R018) and ``fce_meco`` (R019's rerun stage).
The GDS files differ from those builds only in the date fields of their BGNLIB and 260 BGNSTR records (compared record by record), and the SPEF files only in their ``*DATE`` line.
The layout, clock-tree, unit and spare-map pictures have the md5 of those builds', so R018's and R019's pictures (``images/r018_layout.png``, ``images/r018_spare_map.png``, ``images/r019_spare_map.png``) stand for this run.
