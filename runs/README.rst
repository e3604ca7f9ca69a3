Runs
====

Every run that decided something has a record here, failed ones too.
Timing is at the slow corner (1.08 V, 125 C) with 5% derates and 3% setup uncertainty.
Before the clock tree the clocks are ideal and the parasitics are placement estimates.
Area is standard-cell area without fill, and overflow is the total of a scratch global route.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS core_clk (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - R001
     - 6ec1154 with an earlier flow
     - detailed placement
     - -12.114
     - -45.668
     - not run
     - not run
     - not run
     - not recorded
     - ``r001_scan_enable.rst``
   * - R002
     - dab50df
     - detailed placement
     - 0.000 (worst +0.408)
     - 0.000
     - not run
     - 5
     - not run
     - 888,410
     - ``r002_first_placement.rst``
   * - R003
     - dab50df, scratch placement script
     - global placement
     - -3.650
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
     - ``r003_lane_regions.rst``
   * - R004
     - 39e8fc8 (earlier routing stage)
     - routed, GDS, whole sign-off run
     - -0.122 (extracted)
     - -0.122
     - met at fast and slow
     - 0
     - router 0, KLayout DRC pass
     - 1,525,254 with macros
     - ``r004_first_route.rst``
   * - R005
     - e5cd46d
     - routed, GDS, sign-off timing, routing and antenna
     - +0.341 (extracted)
     - 0.000
     - +0.028
     - 0
     - router 0; KLayout DRC not rerun
     - not recorded
     - ``r005_route_margins.rst``
   * - R006
     - ebf1878 (layout), 6f5fa96 (sign-off), clean clone
     - routed, GDS, whole sign-off run with the record, SIGNOFF PASS at 547633c
     - +0.357 (extracted)
     - 0.000
     - +0.030
     - 0
     - router 0, KLayout DRC pass
     - 922,376 without macros
     - ``r006_signoff.rst``
   * - R007
     - b5c5105, clean clone, RTL frozen at 423616d
     - routed, GDS, views, whole sign-off run with the record and the outline goal, SIGNOFF PASS, own checks pass
     - +0.357 (extracted)
     - 0.000
     - +0.030
     - 0
     - router 0, KLayout DRC pass
     - 922,376 without macros
     - ``r007_freeze_signoff.rst``
   * - R008
     - 7873509, ``fce_eco`` on R007's database
     - ECO routed, GDS; sign-off subset (equiv, frozen, slack and 17 more pass; bench, DRC, LVS and the rest not run)
     - +0.403 (extracted)
     - 0.000
     - +0.030
     - 0
     - router 0; KLayout DRC not run on this database
     - 924,960 without macros
     - ``r008_eco_first.rst``
   * - R009
     - ba79d9b (base built at 7d9b924 with the same stage inputs), clean clone, both revisions
     - ``fce``: release run, SIGNOFF PASS, own checks pass; ``fce_eco``: ECO, views, whole run with the record and release run, SIGNOFF PASS in both; own checks pass but the strict antenna check (2 markers, ratio 200.06 against 200)
     - +0.357 (``fce``), +0.403 (``fce_eco``)
     - 0.000
     - +0.030
     - 0
     - router 0, KLayout DRC pass in every run
     - 922,376 and 924,963 without macros
     - ``r009_release.rst``
   * - R010
     - 5e9edc6, the clone of R009, ``fce_eco`` only
     - ECO with strict antenna rounds, views, whole run with the record and release run, SIGNOFF PASS in both, every own check passes
     - +0.403
     - 0.000
     - +0.030
     - 0
     - router 0, KLayout DRC pass, strict antenna deck 0 markers
     - 924,979 without macros
     - ``r010_eco_antenna.rst``
   * - R011
     - 68980a5, clean clone, both revisions, one ``make signoff NUM_THREADS=8 RECORD=--release``
     - both revisions built, views, release runs SIGNOFF PASS at ``fce`` and ``fce_eco``, every own check of both passes; exit 0 in 9,198 s
     - +0.357 (``fce``), +0.403 (``fce_eco``)
     - 0.000
     - +0.030
     - 0
     - router 0, KLayout DRC pass, strict antenna deck 0 markers in both
     - 922,376 and 924,979 without macros
     - ``r011_one_piece.rst``
   * - R012
     - b9272ca, ``fce`` only; release 1.0's base rebuilt at 68980a5 beside it
     - the constructed clock tree, routed; sign-off stopped in DRC after slack failed (hold at fast, 3 SRAM write-data pins); clock 8.95 of 31.99 mW; latest register at 2.056 ns at slow; the ECO stopped with ODB-0372
     - +0.320
     - 0.000
     - -0.009
     - 0
     - router 0; KLayout DRC not finished
     - 879,315 without macros
     - ``r012_clock_tree_trial.rst``
   * - R013
     - 0acd7eb, ``fce`` from the clock-tree stage on R012's placement
     - wide trunk and H-tree nets, SRAM hold margin: whole sign-off run with the record, SIGNOFF PASS (clock 8.87 of 31.92 mW, latest register 1.860 ns at slow); own checks fail the strict antenna deck (one SRAM input net at 205.6) and the spare sinks; the ECO stopped at its first strict antenna check
     - +0.420
     - 0.000
     - +0.055
     - 0
     - router 0, KLayout DRC pass (862 rules)
     - 880,875 without macros
     - ``r013_wide_trunk.rst``
   * - R014
     - e582adb, ``fce`` from the clock-tree stage; ``fce_eco``
     - strict antenna stage (5 diodes); sign-off FAIL: the stage's second detailed route left the trunk and four tap nets open (routing, LVS, parasitics, DRC); the ECO stopped with DRT-0206
     - +0.302 (with open nets)
     - 0.000
     - +0.062
     - 0
     - router 0; sign-off DRC 12 minimum-area markers on the open nets
     - 880,886 without macros
     - ``r014_antenna_stage.rst``
   * - R015
     - 3bf2baf, ``fce`` from the strict antenna stage on R014's route, and ``fce_eco``
     - both revisions: whole sign-off runs with the record, SIGNOFF PASS at both, every own check passes; 31.91 and 31.95 mW, 8.87 and 8.88 mW in the clock, registers at most 1.879 ns at slow
     - +0.324 (``fce``), +0.306 (``fce_eco``)
     - 0.000
     - +0.061, +0.060
     - 0
     - router 0, KLayout DRC pass (862 rules) and strict antenna deck 0 markers in both
     - 880,886 and 883,573 without macros
     - ``r015_record.rst``
   * - R016
     - 547ab25, clean clone, both revisions, one ``make signoff NUM_THREADS=8 RECORD=--release``
     - release 1.1: both revisions built, views, release runs SIGNOFF PASS at ``fce`` and ``fce_eco``, every own check of both passes; exit 0 in 7,333 s, repeating R015 byte for byte up to date fields
     - +0.324 (``fce``), +0.306 (``fce_eco``)
     - 0.000
     - +0.061, +0.060
     - 0
     - router 0, KLayout DRC pass and strict antenna deck 0 markers in both
     - 880,886 and 883,573 without macros
     - ``r016_release.rst``
   * - R017
     - d733497, the base with spare islands from synthesis
     - sign-off stopped after 18 checks: the islands' 252 tie nets without parasitics, one SRAM output at 69.3 fF against 64
     - +0.459 (flow)
     - 0.000
     - +0.026 (flow)
     - 0
     - router 0
     - not recorded
     - ``r017_spares_base.rst``
   * - R018
     - 493c12f for the stages, ``fce`` and ``fce_eco`` with ``--record``
     - ``fce`` and ``fce_eco`` SIGNOFF PASS, every own check of both passes
     - +0.532 (``fce``), +0.524 (``fce_eco``)
     - 0.000
     - +0.045, +0.046
     - 0
     - router 0, KLayout DRC pass and strict antenna deck 0 markers in both
     - 900,309 and 903,080 without macros
     - ``r018_spares_base.rst``
   * - R019
     - 9a01368 for the stage, ``fce_meco`` with ``--record``
     - ``fce_meco`` SIGNOFF PASS; own checks pass but the spare report and spare sinks, mended after the run (record)
     - +0.466
     - 0.000
     - +0.045
     - 0
     - router 0, KLayout DRC pass, strict antenna deck 0 markers
     - 900,309 without macros (the base's cells)
     - ``r019_meco_trial.rst``
   * - R020
     - be29321, clean clone, ``make signoff RECORD=--release``
     - ``fce``, ``fce_eco`` and ``fce_meco`` SIGNOFF PASS under the release bars, every own check of the three passes
     - +0.532, +0.524, +0.466
     - 0.000
     - +0.045, +0.046, +0.045
     - 0
     - router 0, KLayout DRC pass without the extra rules (release), strict antenna deck 0 markers at each
     - 900,309, 903,076 and 900,309 without macros
     - ``r020_release_be29321.rst``
   * - R021
     - 0c04036, clean clone, ``make signoff RECORD=--release`` (release 1.2)
     - ``fce``, ``fce_eco`` and ``fce_meco`` SIGNOFF PASS under the release bars, every own check of the three passes
     - +0.532, +0.524, +0.466
     - 0.000
     - +0.045, +0.046, +0.045
     - 0
     - router 0, KLayout DRC pass without the extra rules (release), strict antenna deck 0 markers at each
     - 900,309, 903,076 and 900,309 without macros
     - ``r021_release.rst``
   * - R022
     - a0e0acd, static timing of R021's and R016's final databases
     - timing analysis at 6.666 ns, no flow run
     - -0.082 (R021), -0.290 (R016)
     - -0.100, -2.819
     - not run
     - not run
     - not run
     - R021's and R016's
     - ``r022_grade_sta.rst``
   * - R023
     - f325cc5 (``fce_150``, 4 threads)
     - ``fce_150`` global route
     - +0.042 (flow's estimate after repair)
     - 0.000
     - +0.070 at fast
     - 0
     - not run
     - 895,256 at the clock tree
     - ``r023_grade_placed.rst``
   * - R024
     - 59c4838 (``fce_150``, 4 threads)
     - ``fce_150`` routed, GDS, whole sign-off run: every check but electrical (one pin at 303.6 of 300 fF)
     - +0.322
     - 0.000
     - +0.035
     - 0
     - router 0, KLayout DRC pass with the extra rules, strict antenna deck 0 markers
     - 902,548 without macros
     - ``r024_grade_routed.rst``
   * - R025
     - ac48650 (``fce_150``, 4 threads), with the routed ECO stage
     - ``fce_150`` SIGNOFF PASS (``--record``), every own check passes
     - +0.332
     - 0.000
     - +0.052
     - 0
     - router 0, KLayout DRC pass with the extra rules, strict antenna deck 0 markers
     - 902,550 without macros
     - ``r025_grade_signoff.rst``
   * - R026
     - 2982082, clean clone, ``make signoff``, stopped in the base's own checks
     - ``fce`` and ``fce_150`` to the GDS with the md5 of R021's and R025's databases; ``fce`` SIGNOFF PASS
     - as R021 and R025
     - 0.000
     - as R021 and R025
     - 0
     - not run
     - as R021 and R025
     - ``r026_four_levels_partial.rst``
   * - R027
     - f7bd406, clean clone, ``make signoff RECORD=--release``, stopped in the second revision's ECO stage
     - ``fce`` SIGNOFF PASS (release bars) with R021's md5 at every stage and every own check passing; ``fce_150`` to the GDS; ``fce_eco`` ECO stage to its database
     - as R021
     - 0.000
     - as R021
     - 0
     - router 0, KLayout DRC pass without the extra rules (release), strict antenna deck 0 markers
     - as R021
     - ``r027_four_levels_cut.rst``
   * - R028
     - c059090 (``fce_eco``), the assertion confined to ``func`` and the shift part of the ``settings`` run
     - ``fce_eco`` ECO stage with R027's md5, views, whole sign-off SIGNOFF PASS, every own check passes
     - +0.524
     - 0.000
     - +0.046
     - 0
     - router 0, KLayout DRC pass with the extra rules, strict antenna deck 0 markers
     - 903,076 without macros
     - ``r028_eco_shift.rst``

The stream of the workload run is recorded in ``streams/``, with the second revision's workload at ``LEAVE_K`` = 10 beside it.
