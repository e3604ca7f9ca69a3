R024: first routed grade
========================

R023's placed grade was routed as it stood and signed off whole, with no setting of the flow changed::

   make grade-gds
   make views REVISION=fce_150
   signoff run signoff/fce_150.toml --record -j 6 --out build/signoff/grade_full

The flow ran at commit 59c4838 with 4 threads (detailed route 1,718 s, strict antenna stage 485 s, final 52 s), beside a local CI run and the sign-off's DRC.
The sign-off run was started by ``make -n signoff-revision REVISION=fce_150 RECORD=--record``, which was meant as a dry run: make runs a recipe line that names ``$(MAKE)`` even under ``-n``, so it ran the sign-off command for real and only printed the own checks.
Its ``--record`` rows of ``runs/signoff.csv`` were not kept, since the run failed.
The routed layout was also extracted in a scratch session before the antenna stage and timed by ``scripts/class_slack.tcl`` for the class table below.

Verdict
-------

``SIGNOFF FAIL fce_150``: 29 checks passed, 4 had nothing to judge (rebuilt, levels, faults, record), and one failed::

   FAIL  electrical  capacitance/func/slow_1p08V_125C: 1 pins over; worst place27413/X 303.6 fF (at most 300)
                     capacitance/shift/slow_1p08V_125C: 1 pins over; worst place27413/X 303.6 fF (at most 300)

Among the passes: ``frozen`` (ports, pins, pin order, outline, TopVia1 and TopMetal1 with 0 changes against R021's base), equivalence (6,107 registers and 69 outputs proved), DRC with all 862 rules, LVS, antennas, IR drop, crossings, and the goals::

   PASS  goals  bench_max_latency_cycles 1505 (at most 1600)
                die_area_um2 2.8168e+06 (at least 2.8e+06, at most 2.83e+06)
                power_mw 35.94 (at most 37.5)
   PASS  slack  setup/func/slow_1p08V_125C 0.32245 ns (at least 0), u_banks.u_bank_g1.u_macro/A_DOUT[48] to u_banks.response_capture[112]_reg/D

Cause of the capacitance miss
-----------------------------

``place27413`` is an ``sg13g2_buf_1`` that placement's repair put at x = 1,829 um, and it drives one load, the next buffer of the chain at x = 2,953 um.
The routed net extracts at 271 fF nominal, 303.6 fF with sign-off's slow factor of 1.12.
Repair at global routing holds capacitance with a fifth of margin on its estimate, which read the net below 240 fF, so the estimate of this long single-load net was about a quarter low.
The flow's own final report showed the same pin at -0.00 of slack.
The base had no such net in R021.

Fix: a scripted ECO on the routed database, in a stage of the grade's own (``flow/route_eco.tcl``) between detailed routing and the strict antenna stage.
It extracts the routed layout in a session of its own, repairs slew, capacitance and fanout on the extracted values with a tenth of margin, legalizes the changed cells alone, routes their nets again with the 16 wide clock nets, and repairs antennas; the strict antenna stage then judges the result (R025).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``fce`` (R021), 7.299 ns
     - ``fce_150`` (R024), 6.666 ns
   * - setup at slow, worst
     - +0.532 (bank read capture)
     - +0.322 (SRAM read capture, ``u_bank_g1`` ``A_DOUT[48]``)
   * - hold at fast / slow
     - +0.045 / +0.151
     - +0.035 / +0.209
   * - power in the workload, typical corner; clock network
     - 33.08 mW; 9.31 mW
     - 35.94 mW; 10.13 mW
   * - ``core_clk`` mean arrival at slow / typical / fast
     - 1.757 / 1.153 / 0.807 ns
     - 1.836 / 1.216 / 0.859 ns
   * - ``cfg_clk`` mean arrival at slow / typical / fast
     - 0.467 / 0.298 / 0.205 ns
     - 0.483 / 0.305 / 0.208 ns
   * - clock slew at typical, worst
     - 67.9 ps
     - 66.9 ps
   * - cell area without macros
     - 900,309 um2
     - 902,548 um2
   * - IR drop, worst rail
     - 0.114%
     - 0.094% (VDD)
   * - mutants, all / control; lines, branches
     - 100%, 95%; 99.37%, 97.94%
     - 100%, 95%; 99.37%, 97.94%
   * - router violations, DRC markers
     - 0, 0
     - 0, 0

The power split by class (``scripts/power_split.py`` on sign-off's ``power/instances.tsv`` of each run):

.. list-table::
   :header-rows: 1

   * - class
     - ``fce`` (R021) mW
     - ``fce_150`` (R024) mW
   * - clock network
     - 9.314
     - 10.132
   * - registers
     - 16.489
     - 17.925
   * - SRAM macros
     - 3.755
     - 4.035
   * - logic and buffers
     - 3.525
     - 3.849
   * - total
     - 33.084
     - 35.940

The grade's power is 1.086 times the base's, against 1.095 for the clock rate, because the workload's frames take the same cycles and the cells' leakage does not scale.

Classes at 6.666 ns
-------------------

The routed database before the antenna stage, extracted as ``flow/final.tcl`` does and timed at slow with sign-off's Liberty (``scripts/class_slack.tcl``), had no endpoint under +0.2 ns::

   worst slack  0.322 ns (SRAM read capture, u_banks.u_bank_g1.u_macro/A_DOUT[48] -> u_banks.response_capture[112]_reg/D)

.. list-table::
   :header-rows: 1

   * - class
     - R021 at 6.666 ns (R022)
     - R024
     - floor
   * - bank read capture
     - -0.082
     - +0.902
     - +0.2
   * - ``meas_valid`` to the frame gate
     - -0.009
     - +1.009
     - +0.2
   * - ``step_first`` to the lane gates
     - +0.125
     - +0.385
     - +0.2
   * - frame settings through S4
     - +0.074
     - +0.718
     - +0.2
   * - SRAM read capture
     - +0.356
     - +0.322
     - +0.2
   * - loop S1, S2, S3, S4
     - +1.670, +0.266, +0.732, +1.034
     - +1.613, +0.399, +0.753, +1.145
     - +0.2, +0.2, +0.2, +0.6

Every class of R022 is above its floor on the grade's own layout, without any of the plan's levers: with placement and repair aiming at 6.666 ns, the classes came out 0.26 to 1.0 ns better than R021's layout at the same period. The worst bank read path now runs from ``read_bank[7]`` to ``bank_read_data[56]`` through other buffers and routes, with the same two-level select logic.
No register was cloned, no clock gate moved and no exception added.
The frame and lane gate enables and the frame settings each moved by 0.3 to 1.0 ns against R021 at the same period.

Layout
------

.. image:: images/r024_layout.png
   :width: 100%

The routed grade: the macros, pins and outline of the base, the cells placed again at 6.666 ns.

Not run
-------

The project's own checks (scan flush, reset simulation, SRAM pins, targets, strict antenna deck on the GDS, current density, clock report, spare sinks, spare report, worst paths, class floors, base md5) were not run on this layout, because the ECO stage replaced it; they run on R025.
