R027: make signoff with the release bars from a clean clone at f7bd406, cut in the second revision's ECO stage
==============================================================================================================

A clean clone of commit f7bd406 on a new machine, beside the locked limits and with ``build/`` linked to an empty cache folder, ran::

   make signoff NUM_THREADS=8 RECORD=--release

It was meant as release 1.3's release run over the four levels.
At 19:24, during the second revision's ECO stage, a kill command aimed at another sign-off run matched this run's make recipe by its text (``signoff-revision``) and stopped the top make and the second revision's sub-make.
The ECO stage's own process ran on to its end, so its database was written, but the second revision's views, sign-off and own checks, the third revision and the grade's sign-off and own checks were not run.
This run is therefore not a release run.

What ran
--------

.. list-table::
   :header-rows: 1

   * - step
     - start to end
     - result
   * - base flow, synthesis to GDS, 8 threads (placement 493 s, detailed route 1,021 s, strict antenna stage 1,759 s)
     - 17:30 to 18:34
     - every stage database and netlist has R021's md5 (``scripts/base_md5.sh build/fce``: BASE MD5 PASS, 16 files)
   * - grade flow, synthesis to GDS, 4 threads, beside the base's (placement 335 s, detailed route 2,238 s, routed ECO 589 s, strict antenna stage 752 s)
     - 17:31 to 18:47
     - built; not signed off in this run
   * - base views
     - 18:34 to 18:35
     - GDS, LEF, both Liberty views, netlist, both SPEF files, both SDC files
   * - ``signoff run signoff/fce.toml --release``
     - 18:35 to 18:59
     - SIGNOFF PASS, 30 passed; not applicable: frozen, rebuilt, levels, faults
   * - base own checks
     - 18:59 to 19:21
     - every check passes and every self-test fails its bad input
   * - second revision's synthesis and ECO stage (3,490 s by its log)
     - 19:22 to 20:21
     - ``final.odb`` md5 26a08821aded2857e7e760f9ddac6b60, 250 cells added, 24 removed, 12 moved, 37 resized, strict antenna check passing at its second round

The base's release sign-off gave R021's figures::

   PASS  drc          3 of 3 items passed, 677 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 850 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_latency_cycles=1505 synth_cells=91246 die_area_um2=2.8168e+06 core_area_um2=2.7242e+06
            cell_area_um2=9.0031e+05 ...
   SIGNOFF PASS fce: 30 passed; not applicable: frozen, rebuilt, levels, faults

The base's own checks: scan flush of all eight chains (877 to 878 flops in chains 0 to 6, 87 in chain 7), four-state reset (RESET PASS), SRAM-pin registers, targets (TARGETS PASS), strict antenna deck (ANTENNA PASS), current density, spare sinks (12 leaves at slow and at fast), spare report (63 islands, 1,260 cells, 0 used), the SRAM-pin check with every spare flop's reset, and the self-tests of each.

The second revision's database from this run is the one that R028 signs off: the working build of R028, made from the changed patches, has the same md5 for ``final.odb``, ``final.v`` (9c494fee4cd05e6a81df94c58badc80b) and ``final.def`` (45bedee296e6874518438777e3c9a2c8).

Not run
-------

The second revision's views, sign-off and own checks, the whole third revision, and the grade's sign-off and own checks.
Release 1.3's release run is still to be made, and from a commit after 9502538, since the second revision's patches changed there (R028).
