R010: the second revision with the strict antenna rounds
========================================================

In R009 (``runs/r009_release.rst``) the ECO passed sign-off but failed the project's strict antenna check on one net. This run rebuilds ``fce_eco`` in the same clone, at commit 5e9edc6, and judges it again.
The base ``fce`` and its R009 results are unchanged, because no base stage input changed after R009.

What changed in the ECO stage (``flow/eco.py``):

- After the repair and route rounds, the stage streams the routed database to a scratch GDS and judges it with ``scripts/antenna_strict.sh``.
- The cell under each marked gate gets an ``sg13g2_antennanp`` beside it on each of its input nets. The placement is legalized with the base cells locked, the nets are routed again, and the round is timed from its extraction. The stage allows two such rounds and stops if a marker is left after them.
- Fanout misses now follow sign-off, which counts antenna diodes as capacitance only. A fanout miss whose net is within the limit without its diodes is not counted.

The first try, at commit 50034e0, stopped for this reason: the diode on the select net made that net's fanout 9 in OpenSTA's count.

What ran, in the clone with ``build/`` linked to R009's cache folder:

1. ``make REVISION=fce_eco NUM_THREADS=8 gds views``: the ECO stage (2,463 s, with its two strict checks) and the views. Exit 0 in 2,533 s.
2. Three jobs side by side:

   - ``signoff run signoff/fce_eco.toml --record -j 6``, then ``make REVISION=fce_eco current-density current-density-selftest`` on its IR results;
   - ``signoff run signoff/fce_eco.toml --release -j 5``, judged against R009's record row;
   - the other own checks of ``make final-checks``, as ``make REVISION=fce_eco -k`` with the same targets.

This is the order that ``make signoff-revision REVISION=fce_eco`` follows, with the release run and the own checks started early.

The ECO's strict antenna rounds
-------------------------------

From the stage's log and ``eco_summary.txt``:

- check 1: ANTENNA FAIL, 2 marked gates. These are the two gate polygons of ``eco_cell_154``'s select input, as in R009.
- round 1: diodes on ``u_solver.old_term[19]``, ``_003205_`` and ``net29365``, the three input nets of ``eco_cell_154``. Extracted after the round: setup +0.235 ns, hold +0.011 ns, no new electrical violation. These are the stage's own figures with the kit's Liberty.
- check 2: ANTENNA PASS.

.. list-table::
   :header-rows: 1

   * - figure
     - R009
     - R010
   * - cells added by the stage
     - 239 (5 antenna diodes)
     - 242 (8 antenna diodes: the 5 of OpenROAD's repair and 3 from the strict deck)
   * - cells added, as sign-off's frozen check counts them
     - 234
     - 234
   * - base cells removed / moved / resized
     - 24 / 1 / 9
     - 24 / 1 / 9
   * - moved plus resized (goal ``eco_cells_changed``, at most 200)
     - 10
     - 10
   * - nets rerouted: stage / sign-off
     - 474 / 711
     - 474 / 711
   * - stage time (s)
     - 908
     - 2,463

The three new diodes sit on nets that the ECO had already rerouted, so the count of rerouted nets stays at 474.
Sign-off's count of added cells is 234 in both runs, although the stage added 5 and then 8 diodes, so that count leaves the antenna diodes out.
The frozen except list generated from this run's ``eco_cells.txt`` equals the committed one.

Sign-off
--------

``signoff run signoff/fce_eco.toml --release``::

   PASS  equiv        6 of 6 items passed
   PASS  frozen       9 of 9 items passed, 265 s
   PASS  antenna      1 of 1 items passed, 74 s
   PASS  drc          3 of 3 items passed, 735 s
   PASS  gatesim      24 of 24 items passed, 1353 s
   PASS  mutants      2 of 2 items passed, 1388 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=9.2498e+05 ... power_mw=42.332 ... setup_slack_ns=0.40324 hold_slack_ns=0.029867 ... eco_cells_changed=10
   SIGNOFF PASS fce_eco: 31 passed; not applicable: rebuilt, levels, faults

``signoff run signoff/fce_eco.toml --record``::

   PASS  frozen       9 of 9 items passed, 290 s
   PASS  ir           2 of 2 items passed, 1166 s
   PASS  mutants      2 of 2 items passed, 1986 s
   PASS  drc          3 of 3 items passed, 3347 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fce_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``runs/signoff.csv`` changed only in the last digits of three of the second revision's figures: cell area 924,963 to 924,979 um2, and power and setup slack in their sixth digit.

The equivalence check proves the final netlist equal to the resynthesized patched RTL: 69 of 69 outputs, 6,115 of 6,115 registers' next states, clocks and resets, and 1,846 of 1,846 macro inputs.
Setup (+0.403 ns), hold (+0.030 ns), power (42.33 mW, 19.34 mW of it in the clock) and static drop (VDD 0.076%, VSS 0.097%) are R009's to the last digit shown. Standard-cell area rises by 17 um2, for the three diodes.

Own checks
----------

The own checks ran as ``make -o build/fce_eco/final.odb -o build/fce_eco/final.gds REVISION=fce_eco NUM_THREADS=8 -k`` with the targets of ``make final-checks``, and each passed:

- scan flush: all eight chains flushed, 861 flops on chains 0 to 5, 860 on chain 6, 83 on chain 7;
- four-state reset on the final netlist: RESET PASS;
- SRAM-pin registers and their fan-in: PASS;
- floorplan targets: TARGETS PASS, with utilization at the floorplan 51.88% from the base's floorplan;
- strict antenna deck on the final GDS: 0 markers, ANTENNA PASS;
- grid current density: worst ratio 0.479, and its self-test fails the overloaded rail, as it must;
- spare sinks: 15 leaves within bounds at slow and fast, and the self-test fails the full leaf, as it must;
- clock report: ``core_clk`` register latency 3.024 to 3.374 ns at slow and 1.343 to 1.490 ns at fast, worst clock-pin slew 0.215 ns, the same as R009;
- final paths, pictures and layer density were written.

The loop stages at slow are S1 +2.034, S2 +0.875, S3 +0.968 and S4 +1.537 ns; R009 had S2 at +0.877 ns. The worst three setup and hold paths of each mode are R009's.

``-o`` marks the final database and GDS as old, so make does not walk the stage chain again. The first call of these checks had no ``-o`` and ran with ``NUM_THREADS=4``. Every stage's hash holds the thread count, so that call began to rebuild the base and got as far as global route before it was stopped. The base's ``final.odb`` and ``final.v`` kept their md5, and the second revision's sign-off reads only the base's ``final.odb``.

.. image:: images/r010_fce_eco_layout.png
   :width: 100%

Routed layout of ``fce_eco`` in R010.
