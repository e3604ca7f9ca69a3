R025: the grade signed off
==========================

R024's routed grade, with the routed ECO stage added before the strict antenna stage, was rebuilt from detailed routing on, signed off whole with ``--record``, and judged by the project's own checks, in the working checkout at 4 threads::

   make signoff-revision REVISION=fce_150 RECORD=--record

The layout is R024's up to detailed routing, because the stages before it did not change.
The ECO stage's first try used ``repair_design``, and it failed: with the parasitics from a SPEF it warned ``EST-0027 no estimated parasitics. Using wire load models``, added 15 buffers to nets whose fanout over 8 was antenna diodes, which sign-off does not count, and one ``wire`` buffer elsewhere, and left ``place27413`` over its limit.
The flow's own report after it read -1.677 ns of setup at slow on 24 endpoints (``u_solver.step_first[4]_reg`` to the lane accumulators' gate enables, behind a new ``buf_1``), and that sign-off run was stopped.
The stage now sizes drivers itself (``flow/route_eco.tcl``): it reads the violators of the extracted layout, stops on a fanout over 8 that diodes do not explain, and sizes each driver over its slew or capacitance limit one step up within its family::

   cells resized: 1
     place27413                               sg13g2_buf_1             sg13g2_buf_2
   nets routed again: 18 (the resized cells' and the 16 wide clock nets)
   router violations: 0, antenna nets: 0 after 0 rounds of repair

The resized buffer stayed in place, the strict antenna deck passed the result at its first check, and ``final.odb`` was written from it.
The own checks rebuilt the ECO stage once more, because a fix to its report's text changed its hash; the stage gave the same ``10_route_eco.odb`` byte for byte, so the strict antenna and final stages were not run again and the checks judged the signed-off database.

Sign-off
--------

::

   PASS  electrical   19 of 19 items passed, 111 s
   PASS  slack        39 of 39 items passed, 114 s
   PASS  frozen       6 of 6 items passed, 144 s
   PASS  drc          3 of 3 items passed, 2885 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_latency_cycles=1505 synth_cells=91246 die_area_um2=2.8168e+06 core_area_um2=2.7242e+06
            cell_area_um2=9.0255e+05 wire_length_um=3.3964e+06 power_mw=35.943 period_ns=6.666
            setup_slack_ns=0.3321 hold_slack_ns=0.051916 timed_endpoints=27433 exceptions=20
            excepted_endpoints=2914 max_delays_ns=46.666
   SIGNOFF PASS fce_150: 30 passed; not applicable: rebuilt, levels, faults, record

The DRC ran every rule of the kit's deck, the extra rules included (862 rules), since this was not a release run.
``frozen`` found 0 changes of ports, pins, pin order, outline, TopVia1 and TopMetal1 against R021's base.
The worst capacitance is now ``place27349/X`` at 278 fF of 300 at slow.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``fce`` (R021), 7.299 ns
     - ``fce_150`` R024
     - ``fce_150`` R025
   * - setup at slow
     - +0.532
     - +0.322
     - +0.332 (SRAM read capture, ``u_bank_g1`` ``A_DOUT[48]``)
   * - hold at fast / slow
     - +0.045 / +0.151
     - +0.035 / +0.209
     - +0.052 / +0.206
   * - worst capacitance at slow
     - within limits
     - 303.6 of 300 fF
     - 278 of 300 fF
   * - power in the workload, typical; clock network
     - 33.08 mW; 9.31 mW
     - 35.94 mW; 10.13 mW
     - 35.94 mW; 10.13 mW
   * - ``core_clk`` mean arrival at slow / typical / fast
     - 1.757 / 1.153 / 0.807 ns
     - 1.836 / 1.216 / 0.859 ns
     - 1.787 / 1.173 / 0.822 ns
   * - ``cfg_clk`` mean arrival at slow / typical / fast
     - 0.467 / 0.298 / 0.205 ns
     - 0.483 / 0.305 / 0.208 ns
     - 0.482 / 0.305 / 0.208 ns
   * - cell area without macros
     - 900,309 um2
     - 902,548 um2
     - 902,550 um2
   * - IR drop, worst rail
     - 0.114%
     - 0.094%
     - 0.103%

The ECO stage routes the 16 wide clock nets whole again, as every stage that reroutes a routed database must (R014), and their new routes moved the mean ``core_clk`` arrival by 49 ps at slow against R024.

Classes and loop stages
-----------------------

``make grade-classes`` on the final database (``scripts/class_slack.tcl``, slow, sign-off's Liberty and the flow's extraction)::

   class                         slack_ns  floor_ns  verdict  path
   S1 lane product                  1.591     0.200  ok       g_lane[7].u_lane.negative[5]_reg/Q -> g_lane[7].u_lane.product_sum[11]_reg/D
   S2 slice reduction               0.461     0.200  ok       g_lane[0].u_lane.product_carry[28]_reg/Q -> g_slice[0].u_slice.slice_carry[31]_reg/D
   S3 solver sum                    0.764     0.200  ok       g_slice[2].u_slice.slice_sum[6]_reg/Q -> u_solver.acc_q[25]_reg/D
   S4 shift, clamp, broadcast       1.135     0.600  ok       u_solver.acc_q[36]_reg/Q -> g_lane[6].u_lane.g_current[1].value[6]_reg/D
   S4 from frame settings           0.782     0.200  ok       u_regs.frame_solver_fields[2]_reg/Q -> g_lane[6].u_lane.g_current[1].value[6]_reg/D
   SRAM read capture                0.332     0.200  ok       u_banks.u_bank_g1.u_macro/A_DOUT[48] -> u_banks.response_capture[112]_reg/D
   bank read capture                0.903     0.200  ok       u_banks.read_bank[7]_reg/Q -> u_banks.bank_read_data[56]_reg/D
   meas_valid to frame gate         0.998     0.200  ok       meas_valid -> u_regs.u_gate_frame.u_cell_1/GATE
   step_first to lane gates         0.435     0.200  ok       u_solver.step_first[4]_reg/Q -> g_lane[9].u_lane.u_gate_accumulator.u_cell_4/GATE
   GRADE CLASSES PASS

``make final-paths`` reads S4 as +1.238 ns, because its loop report ends S4 at the operand registers alone, where the class rule also takes the current registers.

Worst paths (``make final-paths``):

.. list-table::
   :header-rows: 1

   * - mode, check
     - slack (ns), label: startpoint -> endpoint
   * - ``func`` setup at slow
     - +0.332 SRAM read capture: ``u_bank_g1`` ``A_DOUT[48]`` -> ``response_capture[112]``; +0.385 SRAM read capture: ``u_bank_g0`` ``A_DOUT[32]`` -> ``response_capture[32]``; +0.387 est port: ``est_ready`` -> ``u_control.elapsed[9]``
   * - ``func`` hold at fast
     - +0.052 scan port: ``scan_in[1]`` -> ``u_intake.buffer[394]/SCD``; +0.059 scan port: ``scan_in[7]`` -> ``u_port_cfg.req_addr[1]/SCD``; +0.063 reset: ``u_core_reset_sync.stage1`` -> ``stage2``
   * - ``shift`` setup at slow
     - +25.718, +25.797, +26.008 reg port: ``reg_req`` -> ``u_port_cfg.req_addr[2]``, ``req_addr[0]``, ``req_wdata[0]``
   * - ``shift`` hold at fast
     - as ``func``: +0.052, +0.059, +0.063

The ``est_ready`` path into ``u_control.elapsed``, which R023 found worst at global routing, has +0.387 ns here.

Clock tree
----------

``make clock-report``, extracted, one session a corner and mode:

.. list-table::
   :header-rows: 1

   * - figure
     - ``fce`` (R021)
     - ``fce_150`` (R025)
   * - ``core_clk`` registers at slow
     - 1.590 to 1.876 ns (0.286)
     - 1.651 to 1.888 ns (0.237)
   * - SRAM clock pins at slow
     - 1.658 to 1.787 ns
     - 1.704 to 1.809 ns
   * - ``core_clk`` registers at fast
     - 0.737 to 0.859 ns
     - 0.760 to 0.866 ns
   * - ``cfg_clk`` registers at slow / fast
     - not recorded here
     - 0.419 to 0.502 / 0.181 to 0.217 ns
   * - loop skew at slow, capture less launch, S1 to S4
     - not recorded here
     - -0.138 to +0.094 ns
   * - cells from the port to every ``core_clk`` sink; balance loads
     - 9; none
     - 9; none

.. image:: images/r025_clock_tree.png
   :width: 100%

The grade's clock nets by tree level; the tree is the base's construction on the grade's placement.

Own checks
----------

Every own check passed, and every self-test failed its bad input:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan flush (``make scan-flush-final``)
     - all 8 chains flushed; chains 0 to 6 hold 877 to 878 flops
   * - four-state reset, SRAM pins, SRAM pins with live spare resets (+ self-test)
     - pass
   * - floorplan targets on the grade's own floorplan (``make targets-final``)
     - pass, 51.88% at the floorplan
   * - strict antenna deck on the GDS
     - pass, 0 markers
   * - grid current density at four times the workload's current (+ self-test)
     - largest ratio 0.620 of the DC limit (R021's base: 0.596)
   * - spare sinks at slow and fast (+ self-test)
     - pass: 4 leaves of ``u_gate_solver`` and 7 of ``u_gate_frame`` each take four more flops within fanout, slew and arrival
   * - spare report (+ self-test)
     - pass: 63 islands, two on ``cfg_clk``, 1,260 spare cells, all spare
   * - class floors (+ self-test)
     - pass, above
   * - base md5 (+ self-test)
     - pass: ``build/fce`` repeats R021's databases and netlists, after its floorplan, placement and strict antenna stages were rebuilt with this commit's scripts
   * - power split (+ self-test)
     - below

Power
-----

Split by class (``make power-split``, from sign-off's ``power/instances.tsv``):

.. list-table::
   :header-rows: 1

   * - class
     - ``fce`` (R021) mW
     - ``fce_150`` (R025) mW
   * - trunk and H-tree
     - 0.781
     - 0.858
   * - branches, units, gates and copies
     - 1.840
     - 1.977
   * - group and leaf buffers
     - 6.590
     - 7.199
   * - ``cfg_clk`` tree
     - 0.103
     - 0.100
   * - clock network
     - 9.314
     - 10.134
   * - registers
     - 16.489
     - 17.925
   * - SRAM macros
     - 3.755
     - 4.035
   * - logic and buffers
     - 3.525
     - 3.849
   * - total, against 34.0 and 37.5 mW
     - 33.084
     - 35.943

Layout
------

.. image:: images/r025_layout.png
   :width: 100%

The grade as signed off: the base's macros, pins, outline and grid, its cells placed and routed at 6.666 ns.

Not run
-------

This is a working-checkout run, not the release run: the base, ``fce_eco`` and ``fce_meco`` were not signed off again here (their databases are R021's, ``make base-md5``), ``runs/signoff.csv`` was renewed at ``fce_150`` only, and no ``make signoff`` over the four levels from a clean checkout was made.
While R025's own checks were being prepared, a check called with ``NUM_THREADS=4`` made make rewrite the base's synthesis hash with that count and start the base's synthesis; it was stopped, the hash was written back with 8 threads and its date set before the netlist's, and ``build/fce/1_synth.v`` kept R021's md5. ``flow/hash.sh`` now stops make in that case.
