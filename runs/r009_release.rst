R009: both revisions from a clean clone, their sign-off and the release bars
===========================================================================

A clean clone of the project, with ``build/`` linked to an empty cache folder, rebuilt the base ``fce`` to the GDS, the second revision ``fce_eco`` by the ECO stage on the base's final database, the hand-off views of both, and ran the whole sign-off and the project's own checks of both.
Flow and ECO ran with 8 threads, sign-off with 6 jobs.

What ran, in order:

1. ``make signoff NUM_THREADS=8 RECORD="--record --release"`` at commit 7d9b924 built the base (synthesis to GDS) and its views, then stopped at the sign-off command, which refuses ``--record`` and ``--release`` together ("CI and releases compare figures with the record; write it in a run of your own").
   Its own checks of the base were stopped and run again in step 2.
2. The clone was moved to commit ba79d9b, which changes only the path and clock report scripts (no stage input), so every stage stayed up to date.
   Then, side by side in the clone:

   - ``make signoff-revision REVISION=fce RECORD=--release``: views up to date, ``signoff run signoff/fce.toml --release``, the base's own checks. Exit 0 in 2,324 s.
   - ``make signoff-revision REVISION=fce_eco RECORD=--record``: the patched RTL's synthesis, the ECO stage, the second revision's views, ``signoff run signoff/fce_eco.toml --record`` and its own checks. The sign-off passed; the make failed on two own checks (below).
   - Once the recording run had written the second revision's rows to ``runs/signoff.csv``: ``signoff run signoff/fce_eco.toml --release``. Exit 0 in 1,300 s.

The clone sits beside the locked limits, so ``lock`` was judged in every run, and passed.

.. image:: images/r009_fce_eco_layout.png
   :width: 100%

Routed layout of ``fce_eco`` (``make pictures REVISION=fce_eco``). At this scale it is not told apart from the base's (``doc/layout.png``).

Reproduction
------------

- Base: ``final.odb`` has the same md5 as R007's database, and the base sign-off's figures equal the recorded row.
- ECO: ``eco_cells.txt`` equals R008's, and so the generated except list in ``signoff/fce_eco.toml`` stays as committed. R008 ran with 4 threads, R009 with 8.
- Commit f439b95 makes ``flow/eco.py`` stop on any Tcl error. Until then ``evalTclString`` handed an error's message back as a result. That stage, run again on R009's inputs with 8 threads, gave the same ``final.def`` and ``final.v`` (md5), and its SPEF differs only in the date line.

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis of the base
     - 45
   * - global placement
     - 374
   * - clock tree
     - 104
   * - global route and repair
     - 116
   * - detailed route
     - 1,083
   * - others (floorplan, scan, grid, stitch, repair, detailed placement, extraction, GDS)
     - 167
   * - synthesis of the patched RTL
     - 53
   * - ECO stage (patch, placement, repair, incremental route, antennas, fill, extraction, GDS)
     - 908

Sign-off
--------

``signoff run signoff/fce.toml --release``::

   PASS  drc          3 of 3 items passed, 871 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1140 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fce: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/fce_eco.toml --record``::

   PASS  exceptions   3 of 3 items passed, 207 s
         note: not proved here, and so in need of the project's proof or assertion: the multicycle paths,
         or false paths inside one clock, at constraints/fce_eco_func.sdc:11, constraints/fce_eco_func.sdc:12
   PASS  frozen       9 of 9 items passed, 232 s
         note: clock_tree: frozen.except allows 8 changes
         note: placement: frozen.except allows 25 changes
   PASS  drc          3 of 3 items passed, 3278 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fce_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``signoff run signoff/fce_eco.toml --release``::

   PASS  drc          3 of 3 items passed, 1141 s
   PASS  gatesim      24 of 24 items passed, 1292 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fce_eco: 31 passed; not applicable: rebuilt, levels, faults

The equivalence check of ``fce_eco`` (6 of 6 items) compares the ECO's final netlist with the patched RTL resynthesized (``files.synth``), and passed in both runs.
The multicycle exception at ``constraints/fce_eco_func.sdc`` lines 11 and 12 is backed by the immediate assertion in the patched ``rtl/fce.sv``. It holds in every bench run of both runs (16 of 16), and was seen to fail on a planted copy-on-write change (``doc/design_review.rst``, E2).

Figures against the base
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``fce``
     - ``fce_eco``
   * - setup at slow, func (ns)
     - +0.357
     - +0.403
   * - hold, worst corner (ns)
     - +0.030
     - +0.030
   * - timed endpoints, exceptions, excepted endpoints
     - 29,563, 20, 2,962
     - 29,611, 22, 4,794
   * - standard-cell area (um2)
     - 922,376
     - 924,963
   * - wire length (um)
     - 3,443,905
     - 3,496,300
   * - cells counted by the size check
     - 91,246
     - 91,430
   * - power in the workload at typical (mW), of which clock
     - 42.29, 19.32
     - 42.33, 19.34
   * - static drop VDD / VSS
     - 0.076% / 0.097%
     - 0.076% / 0.097%
   * - grid current density at peak factor 4, worst ratio
     - 0.477
     - 0.479
   * - solver loop S1 / S2 / S3 / S4 setup at slow (ns)
     - +2.124 / +0.991 / +0.971 / +1.775
     - +2.034 / +0.877 / +0.968 / +1.537
   * - latency, last sample to last estimate word (cycles)
     - 1,505
     - 1,505
   * - DRC, whole run / release run (s)
     - not run whole / 871
     - 3,278 / 1,141

S4 loses 0.238 ns to the new compare, within its +1.775 ns.
S2 moves by 0.114 ns although no S2 cell changed. The likely cause is that the ECO's placement and routing in the solver region changed its neighbours' wiring, but this was not traced.

ECO figures, from the stage's summary (``eco_summary.txt``) and from sign-off's frozen check:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO stage
     - sign-off (frozen)
   * - cells added
     - 239: 207 patch logic, 8 flops, 19 repair buffers and gates, 5 antenna diodes
     - 234
   * - base cells removed
     - 24
     - 24
   * - base cells moved / resized, of 200
     - 1 / 9, 9 cells counted once (one is both)
     - 1 / 9, goal ``eco_cells_changed`` = 10
   * - nets rerouted
     - 474 (whose wires the stage destroyed)
     - 711 (whose wiring differs from the base's)
   * - router violations, antenna nets (OpenROAD's check)
     - 0, 0
     -

The two counts of added cells differ by five, the number of antenna diodes. The counts of rerouted nets differ because the router also rewired neighbours of the destroyed nets. Sign-off's counting rules were not read, so neither difference is traced further.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - ``fce``
     - ``fce_eco``
   * - scan flush, eight chains
     - pass: 859 or 860 flops on chains 0 to 6, 83 on chain 7
     - pass: 861 on chains 0 to 5, 860 on chain 6, 83 on chain 7
   * - four-state reset, final netlist
     - pass
     - pass
   * - SRAM-pin registers and fan-in without asynchronous reset
     - pass, 166 pin registers
     - pass, 166 pin registers
   * - floorplan, pin, utilization and scan targets
     - pass
     - **failed in the run**: the check looked for the second revision's own floorplan database, which the ECO does not have. Fixed in commit ca6826f (the base's floorplan database is read), then run on R009's ``fce_eco`` database: TARGETS PASS.
   * - strict antenna deck on the GDS
     - pass, 0 markers
     - **fail**: 2 markers of Ant.b (below)
   * - grid current density, and its self-test
     - pass (0.477), self-test fails the bad rail
     - pass (0.479), self-test fails the bad rail
   * - spare sinks
     - pass: 15 leaves take four flops each at slow and fast
     - pass: 15 leaves with the eight new flops within fanout 8, slew 0.115 ns at slow at most, and no later than the latest register
   * - spare-sink self-test
     - fails the full leaf, as it must
     - fails the full leaf, as it must
   * - clock report, final paths, pictures, density
     - written
     - written

The strict antenna check's two markers are the two gate polygons of the select input of ``eco_cell_154``, a ``sg13g2_mux2_1`` that loads ``u_solver.old_term[19]``, at (1758.2, 375) um.
Its net ``net29365`` is the select of the new ``old_term`` load multiplexers, behind a repair buffer.
At Metal3 it carries 196.6 times the gate area that the deck reaches there (0.16 um2), and the sum from Metal1 comes to 200.06 against 200.
The driver joins that gate only through Metal4.
The kit's own deck passes the net, since it credits diffusion reached through any metal, the driver's included. Sign-off's antenna check passes it too.
OpenROAD's ``check_antennas`` reads at most 48 on this net, because it takes the LEF's gate area of the select pin (0.4069 um2). So the ECO stage's antenna repair, which runs only on OpenROAD's violations, left it as it is.
This miss is on ``signoff/pending`` as ``antenna-strict-fce_eco``.
The fix still to be made is a diode on the net beside the gate, or a reroute that joins the gate to its driver below Metal4. The ECO stage has no step yet that finds such nets.

Clocks
------

From ``make clock-report REVISION=fce_eco`` (``clock/summary.txt``), latency from the port at the rising edge, mean of early and late, in ns:

.. list-table::
   :header-rows: 1

   * - figure
     - ``fce`` slow / fast
     - ``fce_eco`` slow / fast
   * - ``core_clk`` register pins
     - 6,022
     - 6,030
   * - ``core_clk`` register latency, minimum to maximum
     - 3.023 to 3.369 / 1.343 to 1.488
     - 3.024 to 3.374 / 1.343 to 1.490
   * - ``core_clk`` at the SRAM clock pins
     - 3.125 to 3.226 / 1.382 to 1.421
     - 3.128 to 3.228 / 1.383 to 1.422
   * - ``cfg_clk`` register latency
     - 0.611 to 0.643 / 0.263 to 0.274
     - 0.609 to 0.643 / 0.260 to 0.274
   * - loop skew S4, capture less launch, minimum to maximum
     - -0.050 to 0.126 / -0.068 to 0.060
     - -0.154 to 0.128 / -0.074 to 0.061
   * - worst slew at a clock pin
     - 0.215 / 0.086
     - 0.215 / 0.086

The eight new flops add 8 register pins on ``core_clk``, and the tree's cells are unchanged (frozen ``clock_tree``: 0 changes outside the eight excepted flops).

Worst paths of ``fce_eco``
--------------------------

From ``make final-paths REVISION=fce_eco`` (``final_paths.txt``), timed with the second revision's functional constraints, its multicycle exception included::

   func mode, setup at slow
    slack_ns  clocks     label        startpoint -> endpoint
       0.403  core_clk   clock gate   u_solver.step_first[4]_reg/Q -> g_lane[7].u_lane.u_gate_accumulator.u_cell_5/GATE
       0.409  core_clk   clock gate   u_solver.step_first[4]_reg/Q -> g_lane[6].u_lane.u_gate_accumulator.u_cell_7/GATE
       0.412  core_clk   clock gate   u_solver.step_first[4]_reg/Q -> g_lane[7].u_lane.u_gate_accumulator.u_cell_9/GATE

   func mode, hold at fast
       0.030  core_clk   SRAM write   u_banks.coefficient_write_data[26]_reg/Q -> u_banks.u_bank_g0.u_macro/A_DIN[26]
       0.041  core_clk   SRAM write   u_banks.parameter_write_data[7]_reg/Q -> u_banks.u_bank_p.u_macro/A_DIN[7]
       0.046  core_clk   scan port    scan_in[3] -> g_lane[0].u_lane.g_current[1].value[8]_reg/SCD

The base's worst setup path, from the frame-start copy of ``UPDATE_SHIFT`` to a lane's multiplicand (+0.357 ns), has two cycles in the second revision, so the clock-gate enables from the solver's step counter come first.

Hand-off views
--------------

``build/fce/views`` and ``build/fce_eco/views`` each hold ``fce.gds``, ``fce.lef``, ``fce_slow.lib``, ``fce_fast.lib`` (one session per corner, the port driving cell left out), ``fce.v``, ``fce_slow.spef``, ``fce_fast.spef``, ``fce_func.sdc`` and ``fce_shift.sdc`` (port delays resolved, nothing sourced).
The abstract LEFs of the two revisions are the same size (27,663 bytes), as the pins and outline are frozen.
The second revision's ``fce_func.sdc`` carries its multicycle paths written out pin by pin (190 kB against 62 kB).
In this run the second revision's view logs were written over the base's in ``build/fce/logs``. Commit 2366b2c puts each revision's view logs in its own folder.

Run R010 (``r010_eco_antenna.rst``) rebuilt ``fce_eco`` with strict antenna rounds in the ECO stage, which cleared the two markers.
