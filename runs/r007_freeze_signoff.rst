R007: clean rebuild and sign-off at RTL freeze
==============================================

The RTL is frozen at commit 423616d.
This run rebuilds the base block ``fce`` from a clean clone of commit b5c5105 and signs it off with the locked outline goal, the grid current-density check, the clock figures, the spare-sink check and the path reports that this freeze adds.
``make signoff RECORD=--record`` ran in the clone with 8 threads for the flow and 6 jobs for sign-off, in 6,374 s, and exited 0.
The commits after b5c5105 touch documents, the second revision's files and the view script, and one base stage input: ``flow/synth.tcl`` now reads the RTL with ``--ignore-assertions`` for the second revision's assertion.
The base's synthesized netlist with that change is byte-identical to R007's (checked with ``md5sum``), so the later stages rebuild the same layout.

.. image:: images/r007_layout.png
   :width: 100%

Routed layout (``make pictures``): wiring on Metal2 to TopMetal1 with the seven SRAMs named.

What changed against R006
-------------------------

- ``flow/final.tcl`` gave the fast SPEF 0.786 of the nominal capacitance in place of 0.88, because ``adjust_rc`` scales the extracted values and not the last adjusted ones. Only our own fast SPEF and the fast hand-off view are affected, since sign-off extracts its own parasitics. Its capacitances are now 0.88/1.12 of the slow ones.
- The reports on the final database (loop stages, worst paths, clock figures, spare sinks) time with the platform's Liberty that sign-off uses. With the kit's Liberty, which the flow keeps as margin, the worst setup path read 0.145 ns lower and one scan-port hold path read -0.009 ns with the old fast SPEF. With these inputs the worst paths equal sign-off's.
- New own checks in ``make signoff``: ``current-density`` with its self-test, ``clock-report``, ``spare-sinks`` with its self-test, ``final-paths`` and ``pictures``.

The flow reproduced R006's layout exactly: ``final.def``, ``final.v`` and the synthesized netlist are byte-identical, and every sign-off figure in ``runs/signoff.csv`` came out the same.

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis
     - 52
   * - global placement
     - 423
   * - clock tree
     - 103
   * - global route and repair
     - 161
   * - detailed route
     - 1,140
   * - others (floorplan, scan, grid, stitch, repair, detailed placement, fill and extraction, GDS)
     - 181

Sign-off
--------

::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3175 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fce: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone has no locked copy beside it, so ``lock`` was not applicable there; ``signoff lock`` in the project checkout passes.
``runs/signoff.csv`` as written by this run is identical to the committed file.
``die_area_um2`` is 2,816,758 um2, within the goal of 2,800,000 to 2,830,000 um2.

.. list-table::
   :header-rows: 1

   * - figure
     - R006
     - R007
   * - setup at slow, func (ns)
     - +0.357
     - +0.357
   * - hold, worst corner (ns)
     - +0.030
     - +0.030
   * - die area (um2)
     - 2,816,758
     - 2,816,758, goal met
   * - cells placed, standard-cell area (um2)
     - 60,417, 922,376
     - 60,417, 922,376
   * - power in the workload at typical (mW), of which clock
     - 42.29, 19.32
     - 42.29, 19.32
   * - static drop VDD / VSS
     - 0.08% / 0.10%
     - 0.08% / 0.10%
   * - grid current density at peak factor 4, worst ratio
     - not checked
     - 0.477 (Metal1 rail at (1647.55, 423.36))
   * - solver loop S1 / S2 / S3 / S4 setup at slow (ns)
     - +2.35 / +1.21 / +1.36 / +2.12 (R002, placed, ideal clocks)
     - +2.124 / +0.991 / +0.971 / +1.775 (extracted, propagated)
   * - DRC
     - pass, 2,813 s
     - pass, 3,175 s

Worst paths
-----------

From ``make final-paths`` on the extracted final database, one session per mode and corner (``final_paths.txt``)::

   func mode, setup at slow
    slack_ns  clocks     label                   startpoint -> endpoint
       0.357  core_clk   S4 from frame settings  u_regs.frame_solver_fields[3]_reg/Q -> g_lane[1].u_lane.multiplicand_q[5]_reg/D
       0.387  core_clk   clock gate              u_solver.step_first[4]_reg/Q -> g_lane[7].u_lane.u_gate_accumulator.u_cell_5/GATE
       0.393  core_clk   clock gate              u_solver.step_first[4]_reg/Q -> g_lane[6].u_lane.u_gate_accumulator.u_cell_7/GATE

   func mode, hold at fast
       0.030  core_clk   SRAM write              u_banks.coefficient_write_data[26]_reg/Q -> u_banks.u_bank_g0.u_macro/A_DIN[26]
       0.041  core_clk   SRAM write              u_banks.parameter_write_data[7]_reg/Q -> u_banks.u_bank_p.u_macro/A_DIN[7]
       0.045  core_clk   scan port               scan_in[3] -> g_lane[0].u_lane.g_current[1].value[8]_reg/SCD

   shift mode, setup at slow
      25.537  cfg_clk    reg port                reg_req -> u_port_cfg.req_addr[2]_reg/D
      25.877  cfg_clk    reg port                reg_req -> u_port_cfg.req_addr[0]_reg/D
      26.056  cfg_clk    reg port                reg_req -> u_port_cfg.req_wdata[5]_reg/D

   shift mode, hold at fast
       0.045  core_clk   scan port               scan_in[3] -> g_lane[0].u_lane.g_current[1].value[8]_reg/SCD
       0.064  cfg_clk    reset                   u_cfg_reset_sync.stage1_reg/Q -> u_cfg_reset_sync.stage2_reg/D
       0.072  cfg_clk    reg port                reg_req -> u_port_cfg.req_last_reg/D

The worst setup path starts at the frame-start copy of ``UPDATE_SHIFT`` in the register block, about 950 um west of the solver, and runs through the S4 shifter and the broadcast.
The SRAM read capture has +0.877 ns.

Clocks
------

From ``make clock-report`` (``clock/summary.txt``), latency from the port at the rising edge, the mean of early and late, the same in both modes:

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - slow
     - fast
   * - ``core_clk`` at 6,022 register pins, minimum / maximum / spread
     - 3.023 / 3.369 / 0.346
     - 1.343 / 1.488 / 0.145
   * - ``core_clk`` at the 7 SRAM clock pins
     - 3.125 / 3.226 / 0.101
     - 1.382 / 1.421 / 0.039
   * - ``cfg_clk`` at 85 register pins
     - 0.611 / 0.643 / 0.032
     - 0.263 / 0.274 / 0.012
   * - loop skew, capture less launch, S1 / S2 / S3 / S4 (minimum to maximum)
     - -0.153..0.121 / -0.161..0.060 / -0.052..0.100 / -0.050..0.126
     - -0.062..0.053 / -0.061..0.026 / -0.027..0.045 / -0.068..0.060
   * - worst slew at a clock pin
     - 0.215
     - 0.086

Spare sinks (``make spare-sinks``): every one of the 15 leaves of ``u_gate_solver`` and ``u_gate_frame`` stays within fanout 8 with four flops added, and all 7 and all 8 leaves take four flops with 2 fF of wire each within 0.23 ns of slew at slow and the latest register arrival.
The tightest is ``u_regs.frame_clk_1`` at 0.229 ns, so the second revision puts none of its flops there.

Own checks
----------

::

   scan_flush: all 8 chains flushed
   RESET PASS
   checked 166 pin registers and 344 registers in their fan-in
   TARGETS PASS
   antenna_strict: 31 rules, 0 markers
   CURRENT DENSITY PASS   (self-test: CURRENT DENSITY FAIL on a 2 mA rail, as it must)
   PASS: 15 leaves at slow / PASS: 15 leaves at fast   (self-test: FAIL fanout on a full leaf, as it must)

Not checked here: metal and Activ density, which the deck leaves to the chip's fill, and the inside of the SRAM macros, which LVS and DRC treat as black boxes.
The hand-off views of this run were written by the view script of b5c5105, which copied the source SDCs; the views script now writes each mode's SDC with the port delays resolved.
