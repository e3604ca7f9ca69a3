R008: first ECO of the second revision
======================================

The ECO stage ``flow/eco.py`` of commit 7873509 ran on the base's final database of R007 (rebuilt in the project checkout, byte-identical ``final.def``) and on the resynthesized patched RTL, with 4 threads, in 1,112 s plus 44 s of synthesis.
Its result was copied to ``build/fce_eco_r008`` and judged there with ``signoff run signoff/fce_eco.toml -D build=build/fce_eco_r008`` on a subset of the checks.
This is not a sign-off: the bench, coverage, mutants, gate simulation, RTL, power, IR, DRC and LVS checks were not run on this database, and the whole run from a clean checkout is still to come.

The patch
---------

The stage simulates the base's final netlist and the patched netlist with the same random values on every register, port and macro output, matches their nets, and re-drives the root of each register input whose function changed with a copy of the patched netlist's cone, stopping at matched nets.
It then checks the database against the patched netlist at 14,305 compare points on 65,536 patterns that the patch did not use.
The 15 S4 outputs are each re-driven by an OR of the old output with one shared hold signal, whose compare logic takes 100 new cells; the read-back of ``SOLVER_CTRL[11:8]`` takes 29 and the new ``old_term`` loads 16 multiplexers.

.. list-table::
   :header-rows: 1

   * - figure
     - R008
   * - cells added
     - 239 (207 patch logic, 8 flops, 19 repair buffers and gates, 5 antenna diodes)
   * - base cells removed
     - 24
   * - base cells moved / resized
     - 1 / 9, so 10 of the 200 allowed
   * - nets rerouted
     - 474
   * - router violations, antenna nets after one repair round
     - 0, 0
   * - scan chains 0 to 6
     - 861 flops on chains 0 to 5, 860 on chain 6; chain 7 unchanged at 83

The eight flops sit one to a leaf of ``u_gate_solver`` and ``u_gate_frame``, never on ``u_regs.frame_clk_1``.
The spare-sink check with nothing added passes at both corners (worst slew 0.115 ns at slow against 0.23 ns).

Sign-off checks run
-------------------

::

   PASS  equiv        6 of 6 items passed, 64 s
   PASS  slack        39 of 39 items passed, 81 s
   PASS  frozen       9 of 9 items passed, 98 s
   PASS  exceptions   3 of 3 items passed, 142 s
   PASS  routing      6 of 6 items passed, 212 s
   ERROR goals        3 of 4 items passed, 0 s
           error bench_max_latency_cycles: this run measured no figure bench_max_latency_cycles
   SIGNOFF FAIL fce_eco (not signed off): 20 passed; failed: goals; not run: bench, coverage, mutants, gatesim, rtl, power, ir, drc, lvs, rebuilt, levels, faults, record

The goals error comes from leaving the bench out of this run; the ECO's own goal, moved plus resized cells within 200, passed at 10.
Lock, design, size, structure, crossings, placement, macros, grid, antenna, corners, parasitics, electrical, clocks, constrained and sdc passed too.

.. list-table::
   :header-rows: 1

   * - figure
     - R007 (``fce``)
     - R008 (``fce_eco``)
   * - setup at slow, func (ns)
     - +0.357
     - +0.403
   * - hold, worst corner (ns)
     - +0.030
     - +0.030
   * - standard-cell area (um2)
     - 922,376
     - 924,960
   * - wire length (um)
     - 3,443,905
     - 3,496,300
   * - cells counted by the size check
     - 91,246
     - 91,430

Setup is better than the base's because the frame-start copy's paths to the lanes now have two cycles (``constraints/fce_eco_func.sdc``), which removes the base's worst path, and the worst path through the new S4 logic has +0.52 ns in the stage's own timing.

An earlier trial of the stage on an intermediate database ran the whole sign-off (DRC, LVS, IR, gate simulation and mutants passed there), and failed ``frozen`` because the except list was not yet written and named a layer that does not exist, and ``record`` because ``runs/signoff.csv`` has no row for ``fce_eco``.
That database is not the one above, so none of its figures are quoted for it.
