R011: ``make signoff`` in one piece from a clean clone
======================================================

A clean clone of the project at commit 68980a5, with ``build/`` linked to an empty cache folder, ran the project's whole sign-off target once::

   make signoff NUM_THREADS=8 RECORD=--release

That one call built the base ``fce`` from synthesis to the GDS and its hand-off views, ran ``signoff run signoff/fce.toml --release`` and the base's own checks, then synthesized the patched RTL, ran the ECO stage on the base's final database, built the second revision's views, ran ``signoff run signoff/fce_eco.toml --release`` and the second revision's own checks.
Flow and ECO ran with 8 threads, sign-off with 6 jobs (``SIGNOFF_JOBS`` default).
The make exited 0 after 9,198 s (153 min), and printed no "a check failed" line.

The design files of 68980a5 are those of 5e9edc6, from which R009 (base) and R010 (second revision) were made; the commits after 5e9edc6 change run records, ``runs/signoff.csv``, ``signoff/pending`` and the README.
The clone sits beside the locked limits, so ``lock`` was judged in both sign-off runs, and passed.
The release runs compare their figures with the rows of ``runs/signoff.csv`` that R009 (base) and R010 (second revision) wrote.

Times, from the stage logs' and check folders' times:

.. list-table::
   :header-rows: 1

   * - step
     - seconds
   * - base flow, synthesis to GDS (placement 425, clock tree 118, global route 120, detailed route 1,022)
     - 1,914
   * - base views
     - 56
   * - ``signoff run signoff/fce.toml --release``
     - 1,059
   * - base own checks
     - about 1,350
   * - synthesis of the patched RTL
     - 53
   * - ECO stage (with its two strict antenna checks)
     - 2,404
   * - second revision's views
     - 57
   * - ``signoff run signoff/fce_eco.toml --release``
     - 1,122
   * - second revision's own checks
     - about 1,140

Reproduction
------------

- Base: ``final.odb`` and ``final.v`` have the md5 of R009's, which are R007's.
- Second revision: ``final.def`` and ``final.v`` have the md5 of R010's, and ``eco_cells.txt`` equals R010's, so the generated except list in ``signoff/fce_eco.toml`` stays as committed.
  The ECO stage's strict antenna rounds went as in R010: check 1 marked the 2 gates of ``eco_cell_154``'s select input, round 1 added 3 diodes (extracted setup +0.235 ns, hold +0.011 ns in the stage's own timing), check 2 passed with 0 markers.
- Views of both revisions: the LEF, both Liberty views, the netlist and both SDC files have the md5 of R009's (base) and R010's (second revision).
  The GDS files differ only in the date fields of their BGNLIB and BGNSTR records (every other record equal, compared record by record), and the SPEF files only in their ``*DATE`` line.

Sign-off
--------

``signoff run signoff/fce.toml --release``::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  equiv        6 of 6 items passed, 80 s
   PASS  slack        39 of 39 items passed, 163 s
   PASS  drc          3 of 3 items passed, 714 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  ir           2 of 2 items passed, 966 s
   PASS  lvs          11 of 11 items passed, 992 s
   PASS  gatesim      20 of 20 items passed, 1008 s
   PASS  mutants      2 of 2 items passed, 1059 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... cell_area_um2=9.2238e+05 ... power_mw=42.29 period_ns=7.299 setup_slack_ns=0.3567 hold_slack_ns=0.029869 ...
   SIGNOFF PASS fce: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/fce_eco.toml --release``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 58 s
   PASS  equiv        6 of 6 items passed, 135 s
   PASS  exceptions   3 of 3 items passed, 233 s
         note: not proved here, and so in need of the project's proof or assertion: the multicycle paths,
         or false paths inside one clock, at constraints/fce_eco_func.sdc:11, constraints/fce_eco_func.sdc:12
   PASS  frozen       9 of 9 items passed, 234 s
         note: clock_tree: frozen.except allows 8 changes
         note: placement: frozen.except allows 25 changes
   PASS  lvs          11 of 11 items passed, 586 s
   PASS  drc          3 of 3 items passed, 649 s
   PASS  ir           2 of 2 items passed, 964 s
   PASS  gatesim      24 of 24 items passed, 1111 s
   PASS  mutants      2 of 2 items passed, 1122 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=9.2498e+05 ... power_mw=42.332 ... setup_slack_ns=0.40324 hold_slack_ns=0.029867 ... eco_cells_changed=10
   SIGNOFF PASS fce_eco: 31 passed; not applicable: rebuilt, levels, faults

The second revision's equivalence check (6 of 6 items) proves the ECO's final netlist equal to the patched RTL resynthesized in this run (``files.synth``).
The multicycle exception at ``constraints/fce_eco_func.sdc`` lines 11 and 12 rests on the immediate assertion in the patched ``rtl/fce.sv``, which held in every bench run of this sign-off (16 of 16).
The mutant draw of the second revision names one survivor, the synchronous reset of ``u_solver.step_done``, which the README lists as an open item.

Own checks
----------

Both revisions' own checks (``make final-checks``) passed:

.. list-table::
   :header-rows: 1

   * - check
     - ``fce``
     - ``fce_eco``
   * - scan flush on the final database
     - 8 chains flushed: 859 to 860 flops on chains 0 to 6, 83 on chain 7
     - 8 chains flushed: 861 on chains 0 to 5, 860 on chain 6, 83 on chain 7
   * - four-state reset on the final netlist
     - RESET PASS
     - RESET PASS
   * - SRAM-pin registers and their fan-in
     - PASS, 166 registers drive SRAM pins
     - PASS, 166 registers drive SRAM pins
   * - floorplan targets
     - TARGETS PASS, utilization at the floorplan 51.88%
     - TARGETS PASS, 51.88% from the base's floorplan
   * - strict antenna deck on the final GDS
     - 0 markers, ANTENNA PASS
     - 0 markers, ANTENNA PASS
   * - grid current density at peak factor 4, worst ratio; self-test
     - 0.477, PASS; self-test fails the overloaded rail
     - 0.479, PASS; self-test fails the overloaded rail
   * - spare sinks; self-test
     - 15 leaves within bounds at slow and fast; self-test fails the full leaf
     - 15 leaves within bounds at slow and fast; self-test fails the full leaf
   * - ``core_clk`` register latency, slow / fast (ns)
     - 3.023 to 3.369 / 1.343 to 1.488
     - 3.024 to 3.374 / 1.343 to 1.490
   * - worst slew at a clock pin, slow / fast (ns)
     - 0.215 / 0.086
     - 0.215 / 0.086
   * - loop stages S1 / S2 / S3 / S4 at slow (ns)
     - +2.124 / +0.991 / +0.971 / +1.775
     - +2.034 / +0.875 / +0.968 / +1.537
   * - worst setup at slow, func (ns)
     - +0.357, frame-start ``UPDATE_SHIFT`` copy to a lane multiplicand
     - +0.403, solver step counter to a lane clock-gate enable
   * - worst hold at fast, func (ns)
     - +0.030, SRAM write data
     - +0.030, SRAM write data

The final paths, pictures and layer density of both were written.
Every figure above repeats R009's (base) and R010's (second revision) to the digits shown.

Why S2 moves in the second revision
-----------------------------------

No cell of S2's worst path changed in the ECO, yet its slack falls from +0.991 to +0.875 ns.
The final SPEF at slow and DEF of the two revisions (the same files as R009's and R010's, to the date line) were compared on that path (``g_lane[4].u_lane.accumulator_sum[18]_reg`` to ``g_slice[1].u_slice.slice_sum[19]_reg``):

- The path's wiring is the base's: the DEF route of net ``_018693_`` (``_158095_`` xnor output) is the same in both revisions.
- The ECO's incremental route put new wires on the next tracks.
  ``eco_net_165`` (``eco_cell_165`` to ``u_solver.old_term[23]_reg`` D, 72 fF in all) runs on Metal3 at y = 384.30 um for about 51 um, beside ``_018693_``'s 100 um Metal3 run at y = 384.72 um.
  At slow its coupling to ``_018693_`` is 6.4 fF, and the net's total rises from 29.0 to 34.6 fF.
- The start flop's output net ``chain_sum[178]`` gains 4.9 fF of coupling to the rerouted ``u_solver.old_term[16]``, 2.9 fF to ``eco_net_165`` and 1.7 fF to ``net29358``, and its total rises from 89.8 to 97.4 fF.
- On the path, the flop's clock-to-output grows by 0.04 ns and ``_158095_`` by 0.06 ns; the launch clock arrives 0.01 ns later, and the rest is rounding.

Sign-off's timing counts coupling capacitance as load to ground, so a new neighbour adds delay in full.
The cause is the ECO's routes of the solver's term nets through the slice region, not a change on the path.

Pictures
--------

The layout pictures of this run (``make pictures``) have the md5 of earlier records' pictures, so they are shown from those files.

.. image:: images/r007_layout.png
   :width: 100%

Routed layout of ``fce`` in R011, the same file as R007's picture.

.. image:: images/r010_fce_eco_layout.png
   :width: 100%

Routed layout of ``fce_eco`` in R011, the same file as R010's picture.
