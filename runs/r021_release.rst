R021: release 1.2 in one piece from a clean clone
=================================================

A clean clone of the project at commit 0c04036, beside the locked limits and with ``build/`` linked to an empty cache folder, ran the project's whole sign-off target once::

   make signoff NUM_THREADS=8 RECORD=--release

That one call built the base ``fce`` from synthesis to the GDS (spare islands, strict antenna stage and all) and its hand-off views, ran ``signoff run signoff/fce.toml --release`` and the base's own checks, then built ``fce_eco`` by the ECO stage and ``fce_meco`` by the metal-only stage on the base's final database, built the views of each, and ran ``signoff run signoff/fce_eco.toml --release`` and ``signoff run signoff/fce_meco.toml --release`` and the own checks of each.
Flow and stages ran with 8 threads, sign-off with 6 jobs.
The make exited 0 after 11,068 s (184 min) and printed no "a check failed" line.
For its first 110 minutes it shared the machine with R020, the same run from be29321, so its stage times are longer than that run's.

Commit 0c04036 differs from be29321 (R020) in the interface's request timing (``doc/interface.rst``), the README, the tests of the two revision benches (``eco/fce_eco/tb.patch``, ``eco/fce_meco/tb.patch``), and the planted late-flag check (``scripts/meco_late_plant.py`` and its two make targets, which ``make signoff`` does not call).
Its RTL, patches of the RTL, constraints, flow scripts and sign-off configurations are those of be29321.

Times, from the files' times and the stage logs:

.. list-table::
   :header-rows: 1

   * - step
     - seconds
   * - base flow, synthesis to GDS (placement 162, spares and stitch 189, repair 15, detailed placement 33, clock tree 50, global route 98, detailed route 694, strict antenna stage 1,179, final 16, GDS 58)
     - 2,532
   * - base views
     - 89
   * - ``signoff run signoff/fce.toml --release``
     - 629
   * - base own checks, synthesis of the second revision and the ECO stage (2,285 by its log)
     - 3,289
   * - second revision's GDS and views
     - 99
   * - ``signoff run signoff/fce_eco.toml --release``
     - 707
   * - second revision's own checks, then the metal-only stage (383)
     - 1,475
   * - third revision's GDS, views and synthesis
     - 162
   * - ``signoff run signoff/fce_meco.toml --release``
     - 767
   * - third revision's own checks
     - 1,319

Reproduction
------------

Every stage database, DEF, netlist, view (LEF, both Liberty views, netlist, both SDC files), report and picture of the three revisions has the md5 of R020's, 121 files in all, apart from five reports that name the build folder or a router time (``spare_report.txt`` at each revision, ``meco_summary.txt`` and ``meco_route2.txt``).
The GDS files differ from R020's only in the date fields of their BGNLIB and 260 BGNSTR records (compared record by record), and the SPEF files only in their ``*DATE`` line.
R020's files have the md5 of R018's working build (``fce``, ``fce_eco``) and R019's rerun stage (``fce_meco``), so release 1.2 is the layout that those runs recorded.

Base
----

``signoff run signoff/fce.toml --release``::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    6 of 6 items passed, 26 s
   PASS  bench        14 of 14 items passed, 50 s
   PASS  crossings    9 of 9 items passed, 72 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names
                 it
           note: listed with a reason, and not verified: other/core_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 92 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  antenna      1 of 1 items passed, 102 s
   PASS  placement    3 of 3 items passed, 105 s
   PASS  coverage     3 of 3 items passed, 117 s
   PASS  parasitics   3 of 3 items passed, 144 s
   PASS  electrical   19 of 19 items passed, 144 s
           note: antenna diodes count as capacitance, and not as fanout
   PASS  slack        39 of 39 items passed, 146 s
   PASS  corners      12 of 12 items passed, 146 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  grid         7 of 7 items passed, 164 s
   PASS  constrained  19 of 19 items passed, 268 s
           note: timed by set_max_delay alone, with no port budget: cfg_rst_n, core_rst_n
   PASS  clocks       16 of 16 items passed, 268 s
   PASS  exceptions   3 of 3 items passed, 268 s
   PASS  sdc          21 of 21 items passed, 268 s
   PASS  routing      6 of 6 items passed, 298 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  rtl          6 of 6 items passed, 312 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  macros       11 of 11 items passed, 445 s
   PASS  power        4 of 4 items passed, 494 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  lvs          11 of 11 items passed, 507 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
                 RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
   PASS  gatesim      20 of 20 items passed, 538 s
   PASS  drc          3 of 3 items passed, 551 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
                 RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  ir           2 of 2 items passed, 625 s
           note: static, with ideal supplies: VSS at the 177 points of power.sources; VDD at the 176 points of
                 power.sources
   PASS  mutants      2 of 2 items passed, 628 s
           note: survivor 96 (control): rtl/fce_solver.sv:144: u_banks.ctl_rst_n stuck at 1 as the condition of
                 'if (!ctl_rst_n) begin', in the logic of u_solver.step_done
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_latency_cycles=1505 synth_cells=91246 die_area_um2=2.8168e+06 core_area_um2=2.7242e+06
            cell_area_um2=9.0031e+05 wire_length_um=3.3896e+06 power_mw=33.084 period_ns=7.299
            setup_slack_ns=0.53152 hold_slack_ns=0.045287 timed_endpoints=27433 exceptions=20
            excepted_endpoints=2914 max_delays_ns=47.299
   SIGNOFF PASS fce: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release's DRC leaves out the kit's extra rules (over 10,000 cells); R018's recording run ran them on the same layout and found nothing.
The surviving mutant is the one listed in the README (Open items).

Own checks, all passing: scan flush (chains 0 to 6 of 877 to 878 flops, chain 7 of 87), four-state reset (RESET PASS), SRAM-pin registers, the SRAM-pin check with every spare flop's reset and its self-test, floorplan targets (TARGETS PASS), strict antenna deck on the final GDS (31 rules, 0 markers), grid current density (largest ratio 0.596) and its self-test, spare sinks (12 leaves at slow and at fast) and its self-test, spare report (63 islands, 1,260 spare cells, 0 used) and its self-test, power split and its self-test.
Each self-test failed its bad input, as it must.

Second revision
---------------

The ECO stage gave the database of R018's second revision: 250 cells added, 24 removed, 12 base cells moved and 37 resized, its strict antenna check passing at its second round.

``signoff run signoff/fce_eco.toml --release``::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    6 of 6 items passed, 36 s
   PASS  equiv        6 of 6 items passed, 75 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  placement    3 of 3 items passed, 108 s
   PASS  crossings    9 of 9 items passed, 111 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names
                 it
           note: listed with a reason, and not verified: other/core_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  bench        16 of 16 items passed, 111 s
   PASS  antenna      1 of 1 items passed, 116 s
   PASS  parasitics   3 of 3 items passed, 135 s
   PASS  electrical   19 of 19 items passed, 136 s
           note: antenna diodes count as capacitance, and not as fanout
   PASS  slack        39 of 39 items passed, 138 s
   PASS  corners      12 of 12 items passed, 138 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  grid         7 of 7 items passed, 141 s
   PASS  coverage     3 of 3 items passed, 175 s
   PASS  frozen       9 of 9 items passed, 177 s
           note: clock_tree: frozen.except allows 8 changes
           note: placement: frozen.except allows 36 changes
   PASS  clocks       16 of 16 items passed, 200 s
   PASS  constrained  19 of 19 items passed, 204 s
           note: timed by set_max_delay alone, with no port budget: cfg_rst_n, core_rst_n
   PASS  exceptions   3 of 3 items passed, 204 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or
                 false paths inside one clock, at constraints/fce_eco_func.sdc:11,
                 constraints/fce_eco_func.sdc:12
   PASS  sdc          21 of 21 items passed, 278 s
   PASS  routing      6 of 6 items passed, 289 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed, 524 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
                 RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  macros       11 of 11 items passed, 524 s
   PASS  lvs          11 of 11 items passed, 545 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
                 RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
   PASS  rtl          6 of 6 items passed, 577 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  power        4 of 4 items passed, 580 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  gatesim      24 of 24 items passed, 648 s
   PASS  mutants      2 of 2 items passed, 663 s
           note: survivor 96 (control): ../../var/cache/fce-rel12b-build/eco/src/rtl/fce_solver.sv:145:
                 u_banks.ctl_rst_n stuck at 1 as the condition of 'if (!ctl_rst_n) begin', in the logic of
                 u_solver.step_done
   PASS  ir           2 of 2 items passed, 706 s
           note: static, with ideal supplies: VSS at the 177 points of power.sources; VDD at the 176 points of
                 power.sources
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_latency_cycles=1505 synth_cells=91430 die_area_um2=2.8168e+06 core_area_um2=2.7242e+06
            cell_area_um2=9.0308e+05 wire_length_um=3.4407e+06 power_mw=33.123 period_ns=7.299
            setup_slack_ns=0.52368 hold_slack_ns=0.045915 timed_endpoints=27481 exceptions=22
            excepted_endpoints=4746 max_delays_ns=47.299 multicycles=3 eco_cells_changed=49
   SIGNOFF PASS fce_eco: 31 passed; not applicable: rebuilt, levels, faults

The multicycle paths at ``constraints/fce_eco_func.sdc`` lines 11 and 12 carry their reason in the comment above them and an assertion in the second revision's ``fce.sv`` (``eco/fce_eco/rtl.patch``) that every bench run checks.
The bench, coverage, mutants and gate-level simulation ran the revision bench of 0c04036, whose ``cfg_reset`` run adds a request cut by a cfg reset: 30 of 30 mutants caught, 19 of 20 in control logic, 99.38% of lines and 97.96% of branches.
Own checks, all passing, as at the base: scan flush, four-state reset, SRAM-pin registers and the spare-reset check with its self-test, targets, strict antenna deck (0 markers), current density and its self-test, spare sinks with the ``LEAVE_K`` flops and its self-test, spare report and its self-test, power split and its self-test.

Third revision
--------------

The metal-only stage (383 s) rewired 21 spares of islands 3, 4, 20, 21, 37 and 38 and rerouted 58 nets on Metal2 to Metal4, as in R019.

``signoff run signoff/fce_meco.toml --release``::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  structure    6 of 6 items passed, 28 s
   PASS  bench        15 of 15 items passed, 61 s
   PASS  crossings    9 of 9 items passed, 85 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names
                 it
           note: listed with a reason, and not verified: other/core_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  placement    3 of 3 items passed, 108 s
   PASS  parasitics   3 of 3 items passed, 111 s
   PASS  electrical   19 of 19 items passed, 113 s
           note: antenna diodes count as capacitance, and not as fanout
   PASS  grid         7 of 7 items passed, 117 s
   PASS  slack        39 of 39 items passed, 119 s
   PASS  corners      12 of 12 items passed, 121 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  antenna      1 of 1 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 138 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  coverage     3 of 3 items passed, 158 s
   PASS  clocks       16 of 16 items passed, 162 s
   PASS  constrained  19 of 19 items passed, 166 s
           note: timed by set_max_delay alone, with no port budget: cfg_rst_n, core_rst_n
   PASS  exceptions   3 of 3 items passed, 167 s
   PASS  macros       11 of 11 items passed, 196 s
   PASS  frozen       9 of 9 items passed, 206 s
   PASS  sdc          21 of 21 items passed, 292 s
   PASS  routing      6 of 6 items passed, 302 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed, 545 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
                 RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  lvs          11 of 11 items passed, 550 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
                 RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
   PASS  rtl          6 of 6 items passed, 557 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  gatesim      22 of 22 items passed, 638 s
   PASS  power        4 of 4 items passed, 646 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  mutants      2 of 2 items passed, 654 s
           note: survivor 96 (control): ../../var/cache/fce-rel12b-build/meco/src/rtl/fce_solver.sv:144:
                 u_banks.ctl_rst_n stuck at 1 as the condition of 'if (!ctl_rst_n) begin', in the logic of
                 u_solver.step_done
   PASS  ir           2 of 2 items passed, 765 s
           note: static, with ideal supplies: VDD at the 176 points of power.sources; VSS at the 177 points of
                 power.sources
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_latency_cycles=1505 synth_cells=91222 die_area_um2=2.8168e+06 core_area_um2=2.7242e+06
            cell_area_um2=9.0031e+05 wire_length_um=3.3973e+06 power_mw=33.089 period_ns=7.299
            setup_slack_ns=0.4664 hold_slack_ns=0.045316 timed_endpoints=27437 exceptions=20
            excepted_endpoints=2920 max_delays_ns=47.299
   SIGNOFF PASS fce_meco: 31 passed; not applicable: rebuilt, levels, faults

The bench ran the revision bench of 0c04036, which judges a ``STATUS`` write that meets a late load by the edge at which it acts: 30 of 30 mutants caught, 19 of 20 in control logic, 99.38% of lines and 97.97% of branches.
Own checks, all passing, as at the base, with the spare report counting 21 of the 1,260 spare cells used by the metal fix and every other one tied and unloaded.

Clock, power and paths
----------------------

``make clock-report``, registers and SRAM clock pins, ns at slow (fast):

.. list-table::
   :header-rows: 1

   * - figure
     - ``fce``
     - ``fce_eco``
     - ``fce_meco``
   * - ``core_clk`` registers
     - 1.590 to 1.876, spread 0.286 (0.737 to 0.859)
     - 1.586 to 1.882, spread 0.296 (0.736 to 0.861)
     - 1.590 to 1.876, spread 0.286 (0.738 to 0.859)
   * - ``core_clk`` SRAM pins
     - 1.658 to 1.787 (0.765 to 0.812)
     - 1.654 to 1.797 (0.763 to 0.811)
     - 1.658 to 1.787 (0.765 to 0.812)
   * - ``cfg_clk`` registers
     - 0.427 to 0.511 (0.192 to 0.228)
     - 0.427 to 0.509 (0.192 to 0.227)
     - 0.427 to 0.511 (0.192 to 0.228)

Power split of sign-off's ``power/instances.tsv`` (``make power-split``, mW at the typical corner in the workload), beside release 1.1's base (R016):

.. code-block:: text

   class                     fce   fce_eco  fce_meco   1.1 fce
   cfg_clk tree            0.103     0.103     0.102     0.097
   RTL gates and copies    0.360     0.360     0.360     0.360
   trunk and H-tree        0.781     0.781     0.781     0.777
   branches                1.263     1.268     1.264     1.215
   ungated units           0.217     0.217     0.217     0.201
   group buffers           1.791     1.794     1.792     1.681
   leaf buffers            4.799     4.806     4.801     4.536
   clock network           9.314     9.328     9.318     8.867
   registers              16.489    16.496    16.489    15.760
   SRAM macros             3.755     3.755     3.755     3.756
   logic and buffers       3.525     3.543     3.526     3.531
   total                  33.084    33.123    33.089    31.913

Against release 1.1 the islands cost 1.17 mW at the base, in the 126 free-running spare flops and the 32 leaves that clock them (R018).

Worst paths (``make final-paths``), slack in ns:

.. code-block:: text

   fce       func setup slow   0.532  banks          u_banks.read_bank[7]_reg/Q -> u_banks.bank_read_data[23]_reg/D
                               0.605  meas port      meas_valid -> u_regs.u_gate_frame.u_cell/GATE
                               0.606  meas port      meas_valid -> u_regs.u_gate_frame.u_cell_1/GATE
             func hold fast    0.045  scan port      scan_in[1] -> u_intake.buffer[426]_reg/SCD
                               0.052  SRAM write     u_banks.response_address[8]_reg/Q -> u_banks.u_bank_g1.u_macro/A_ADDR[0]
                               0.059  SRAM write     u_banks.parameter_write_data[10]_reg/Q -> u_banks.u_bank_p.u_macro/A_DIN[10]
             shift setup slow 25.922  reg port       reg_req -> u_port_cfg.req_addr[2]_reg/D
                              26.070  reg port       reg_req -> u_port_cfg.req_wdata[5]_reg/D
                              26.186  reg port       reg_req -> u_port_cfg.req_wdata[4]_reg/D
             shift hold fast   0.045  scan port      scan_in[1] -> u_intake.buffer[426]_reg/SCD
                               0.063  scan chain     spare_12_flop_0/Q -> g_lane[7].u_lane.one[5]_reg/SCD
                               0.070  scan chain     u_banks.parameter_write_data[26]_reg/Q -> u_intake.buffer[607]_reg/SCD
   fce_eco   func setup slow   0.524  banks          u_banks.read_bank[7]_reg/Q -> u_banks.bank_read_data[23]_reg/D
                               0.604  meas port      meas_valid -> u_regs.u_gate_frame.u_cell/GATE
                               0.606  meas port      meas_valid -> u_regs.u_gate_frame.u_cell_1/GATE
             func hold fast    0.046  scan port      scan_in[1] -> u_intake.buffer[426]_reg/SCD
                               0.047  SRAM write     u_banks.response_address[8]_reg/Q -> u_banks.u_bank_g1.u_macro/A_ADDR[0]
                               0.059  SRAM write     u_banks.parameter_write_data[10]_reg/Q -> u_banks.u_bank_p.u_macro/A_DIN[10]
             shift setup slow 25.922  reg port       reg_req -> u_port_cfg.req_addr[2]_reg/D
                              26.059  reg port       reg_req -> u_port_cfg.req_wdata[5]_reg/D
                              26.177  reg port       reg_req -> u_port_cfg.req_wdata[4]_reg/D
             shift hold fast   0.046  scan port      scan_in[1] -> u_intake.buffer[426]_reg/SCD
                               0.063  scan chain     spare_12_flop_0/Q -> g_lane[7].u_lane.one[5]_reg/SCD
                               0.070  scan chain     u_banks.parameter_write_data[26]_reg/Q -> u_intake.buffer[607]_reg/SCD
   fce_meco  func setup slow   0.466  register block u_regs.op_select[5]_reg/Q -> u_regs.resp_rdata[4]_reg/D
                               0.535  banks          u_banks.read_bank[7]_reg/Q -> u_banks.bank_read_data[23]_reg/D
                               0.602  meas port      meas_valid -> u_regs.u_gate_frame.u_cell/GATE
             func hold fast    0.045  scan port      scan_in[1] -> u_intake.buffer[426]_reg/SCD
                               0.052  SRAM write     u_banks.response_address[8]_reg/Q -> u_banks.u_bank_g1.u_macro/A_ADDR[0]
                               0.059  SRAM write     u_banks.parameter_write_data[10]_reg/Q -> u_banks.u_bank_p.u_macro/A_DIN[10]
             shift setup slow 25.922  reg port       reg_req -> u_port_cfg.req_addr[2]_reg/D
                              26.069  reg port       reg_req -> u_port_cfg.req_wdata[5]_reg/D
                              26.183  reg port       reg_req -> u_port_cfg.req_wdata[4]_reg/D
             shift hold fast   0.045  scan port      scan_in[1] -> u_intake.buffer[426]_reg/SCD
                               0.063  scan chain     spare_12_flop_0/Q -> g_lane[7].u_lane.one[5]_reg/SCD
                               0.070  scan chain     u_banks.parameter_write_data[26]_reg/Q -> u_intake.buffer[607]_reg/SCD

Loop stages at slow, setup slack in ns (``fce`` / ``fce_eco`` / ``fce_meco``): S1 2.284 / 2.250 / 2.284, S2 0.880 / 0.821 / 0.880, S3 1.346 / 1.356 / 1.346, S4 1.648 / 1.489 / 1.648, SRAM read capture 0.970 at each.

Pictures
--------

The base's layout, clock-tree and spare-map pictures have the md5 of R018's, and the third revision's spare map that of R019's, so those files are shown here.

.. image:: images/r018_layout.png
   :width: 100%

Routed layout of R021's base (the file of R018, same md5).

.. image:: images/r018_spare_map.png
   :width: 100%

Spare map of R021's base: the 63 islands, two of them on ``cfg_clk``, every cell spare (the file of R018, same md5).

.. image:: images/r019_spare_map.png
   :width: 100%

Spare map of R021's third revision: the 21 spares used by the metal fix and the 58 rerouted nets marked (the file of R019, same md5).

.. image:: images/r021_fce_eco_layout.png
   :width: 100%

Routed layout of R021's second revision.

.. image:: images/r021_fce_meco_layout.png
   :width: 100%

Routed layout of R021's third revision, which differs from the base's only on Metal2 to Metal4 and Via1 to Via3 (58 nets).
