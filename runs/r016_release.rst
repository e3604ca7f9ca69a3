R016: release 1.1 in one piece from a clean clone
=================================================

A clean clone of the project at commit 547ab25, beside the locked limits and with ``build/`` linked to an empty cache folder, ran the project's whole sign-off target once::

   make signoff NUM_THREADS=8 RECORD=--release

That one call built the base ``fce`` from synthesis to the GDS (the strict antenna stage included) and its hand-off views, ran ``signoff run signoff/fce.toml --release`` and the base's own checks, then synthesized the patched RTL, ran the ECO stage on the base's final database, built the second revision's views, ran ``signoff run signoff/fce_eco.toml --release`` and the second revision's own checks.
Flow and ECO ran with 8 threads, sign-off with 6 jobs (``SIGNOFF_JOBS`` default).
The make exited 0 after 7,333 s (122 min), and printed no "a check failed" line.

The design and flow files of 547ab25 are those from which R015 made both revisions (commit 3bf2baf), with the comment in ``flow/clock.tcl`` corrected; the release runs compare their figures with the rows of ``runs/signoff.csv`` that R015 wrote.

Times, from the stage logs and the files' times:

.. list-table::
   :header-rows: 1

   * - step
     - seconds
   * - base flow, synthesis to GDS (placement 338, clock tree 59, global route 76, detailed route 616, strict antenna stage 1,169, final 83)
     - 2,473
   * - base views
     - 65
   * - ``signoff run signoff/fce.toml --release``
     - 671
   * - base own checks
     - 976
   * - synthesis of the patched RTL
     - 35
   * - ECO stage
     - 1,288
   * - second revision's views
     - about 60
   * - ``signoff run signoff/fce_eco.toml --release``
     - 719
   * - second revision's own checks
     - about 1,050

Reproduction
------------

- Base: every stage database from placement to ``final.odb``, ``final.def`` and ``final.v`` has the md5 of R014's (placement to detailed route) and R015's (strict antenna stage on).
  The strict antenna stage went as in R015: check 1 marked 4 gate polygons, round 1 added 5 diodes and routed those nets and the 16 wide clock nets again, check 2 passed with 0 markers.
- Second revision: ``final.odb``, ``final.def``, ``final.v`` and ``eco_cells.txt`` have the md5 of R015's, so the generated except list in ``signoff/fce_eco.toml`` stays as committed.
- Views of both revisions: the LEF, both Liberty views, the netlist and both SDC files have the md5 of R015's.
  The GDS files differ from R015's only in the date fields of their BGNLIB record and their 260 BGNSTR records (every other record equal, compared record by record), and the SPEF files only in their ``*DATE`` line.
- The pictures below have the md5 of R015's.

Base
----

``signoff run signoff/fce.toml --release``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    6 of 6 items passed, 28 s
   PASS  bench        14 of 14 items passed, 38 s
   PASS  placement    3 of 3 items passed, 42 s
   PASS  antenna      1 of 1 items passed, 71 s
   PASS  grid         7 of 7 items passed, 94 s
   PASS  crossings    9 of 9 items passed, 97 s
   PASS  equiv        6 of 6 items passed, 106 s
   PASS  coverage     3 of 3 items passed, 108 s
   PASS  parasitics   3 of 3 items passed, 125 s
   PASS  electrical   19 of 19 items passed, 126 s
   PASS  slack        39 of 39 items passed, 128 s
   PASS  corners      12 of 12 items passed, 128 s
   PASS  macros       11 of 11 items passed, 131 s
   PASS  constrained  19 of 19 items passed, 205 s
   PASS  exceptions   3 of 3 items passed, 212 s
   PASS  clocks       16 of 16 items passed, 212 s
   PASS  sdc          21 of 21 items passed, 216 s
   PASS  routing      6 of 6 items passed, 350 s
   PASS  rtl          6 of 6 items passed, 537 s
   PASS  power        4 of 4 items passed, 537 s
   PASS  drc          3 of 3 items passed, 559 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   PASS  gatesim      20 of 20 items passed, 585 s
   PASS  lvs          11 of 11 items passed, 586 s
   PASS  mutants      2 of 2 items passed, 658 s
         note: survivor 96 (control): rtl/fce_solver.sv:144: u_banks.ctl_rst_n stuck at 1 as the condition of
         'if (!ctl_rst_n) begin', in the logic of u_solver.step_done
   PASS  ir           2 of 2 items passed, 671 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_latency_cycles=1505 synth_cells=91246 die_area_um2=2.8168e+06 core_area_um2=2.7242e+06
            cell_area_um2=8.8089e+05 wire_length_um=3.3641e+06 power_mw=31.913 period_ns=7.299
            setup_slack_ns=0.32376 hold_slack_ns=0.061336 timed_endpoints=27181 exceptions=20
   SIGNOFF PASS fce: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release's DRC leaves out the kit's extra rules (over 10,000 cells); R015's recording run ran all 862 KLayout rules on the same layout and found nothing.
The surviving mutant is the one listed in the README (Known weaknesses).

Own checks, all passing: scan flush (chains 0 to 6 of 859 to 860 flops, chain 7 of 83), four-state reset (RESET PASS), SRAM-pin registers, floorplan targets (TARGETS PASS), strict antenna deck on the final GDS (ANTENNA PASS), grid current density (largest ratio 0.650) and its self-test (fails the overloaded rail, as it must), spare sinks (12 leaves at slow and at fast) and its self-test (fails the full leaf), power split and its self-test.

Clock tree (``tree.rpt``):

.. code-block:: text

   core_clk: 6029 sinks, 9 to 9 cells from port to sink, 0 leaf nets that also drive the tree, 9 antenna diodes
     leaf buffer                1174        1     5.14        8
     cells by master           count     area_um2
     sg13g2_buf_1                100        725.8
     sg13g2_buf_16                43       1950.5
     sg13g2_buf_2                360       3265.9
     sg13g2_buf_4                849      12323.4
     sg13g2_buf_8                149       3514.5
     sg13g2_slgcp_1              152       4688.4
     tree cells, all            1653      26468.5
   cfg_clk: 85 sinks, 3 to 3 cells from port to sink
     sg13g2_buf_16 2, sg13g2_buf_8 2, sg13g2_buf_4 11, sg13g2_buf_2 3
     tree cells, all              18        324.8

Release 1.0's trees (R012's rebuild at 68980a5) held 2,816 cells and 64,843 um2 with 214 balance loads; ``runs/r015_record.rst`` lists them by master beside these.

``make clock-report``:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - ``core_clk`` register latency (ns)
     - 1.575 to 1.871 (spread 0.296)
     - 0.728 to 0.859
   * - ``core_clk`` SRAM clock pins (ns)
     - 1.657 to 1.788
     - 0.758 to 0.813
   * - ``cfg_clk`` register latency (ns)
     - 0.458 to 0.523
     - 0.199 to 0.234
   * - skew on S1 to S4, capture less launch (ns)
     - -0.154 to +0.111
     - -0.072 to +0.045
   * - worst slew at a sink / in the tree (ns)
     - 0.124 / 0.226
     - 0.052 / 0.158

Power split of this run's ``power/instances.tsv`` against release 1.0's base (R012's rebuild at 68980a5), ``python3 scripts/power_split.py``:

.. code-block:: text

   class                           after cells   after mW  internal switching before cells  before mW  internal switching
   cfg_clk tree                             18      0.097     0.045     0.052           27      0.287     0.196     0.090
   RTL clock gates                          80      0.180     0.173     0.007           80      0.184     0.170     0.014
   clock gate copies                        72      0.180     0.165     0.015         1263      3.156     2.806     0.350
   trunk and H-tree                         16      0.777     0.326     0.452            9      0.266     0.180     0.086
   branches                                 35      1.215     0.622     0.593            0      0.000     0.000     0.000
   ungated units                            62      0.201     0.097     0.103            0      0.000     0.000     0.000
   group buffers                           214      1.681     0.704     0.977            0      0.000     0.000     0.000
   leaf buffers                           1174      4.536     1.916     2.620          710      3.124     1.119     2.005
   1.0: level buffers                        0      0.000     0.000     0.000           10      0.064     0.049     0.015
   1.0: cluster buffers                      0      0.000     0.000     0.000          332      5.529     1.732     3.797
   1.0: tree buffers                         0      0.000     0.000     0.000          171      5.540     3.426     2.114
   1.0: balance loads                        0      0.000     0.000     0.000          214      1.168     1.168     0.000
   clock network                                    8.867                                      19.319
   registers                              6107     15.760    15.046     0.710         6107     15.674    14.953     0.717
   SRAM macros                               7      3.756     3.746     0.009            7      3.756     3.746     0.009
   antenna, fill and tap cells          123310      0.000    -0.000     0.000       121002      0.000    -0.000     0.000
   logic and buffers                     50088      3.531     1.152     2.372        50526      3.541     1.155     2.379
   total                                           31.913                                      42.290

Worst paths (``make final-paths``):

.. code-block:: text

   Loop stages at slow: S1 +2.225, S2 +0.987, S3 +1.275, S4 +2.106, SRAM read capture +0.954
   func mode, setup at slow
     0.324  clock gate   u_solver.step_first[4]_reg/Q -> g_lane[6].u_lane.u_gate_accumulator.u_cell_1/GATE
     0.331  clock gate   u_solver.step_first[4]_reg/Q -> g_lane[5].u_lane.u_gate_accumulator.u_cell/GATE
     0.332  clock gate   u_solver.step_first[4]_reg/Q -> g_lane[6].u_lane.u_gate_accumulator.u_cell/GATE
   func mode, hold at fast
     0.061  scan port    scan_in[3] -> g_lane[0].u_lane.g_current[1].value[8]_reg/SCD
     0.064  scan port    scan_in[2] -> u_intake.buffer[98]_reg/SCD
     0.064  scan port    scan_in[1] -> u_intake.buffer[426]_reg/SCD
   shift mode, setup at slow
    25.751  reg port     reg_req -> u_port_cfg.req_addr[2]_reg/D
    25.923  reg port     reg_req -> u_port_cfg.req_wdata[5]_reg/D
    26.128  reg port     reg_req -> u_port_cfg.req_wdata[6]_reg/D
   shift mode, hold at fast
     0.061  scan port    scan_in[3] -> g_lane[0].u_lane.g_current[1].value[8]_reg/SCD
     0.064  scan port    scan_in[2] -> u_intake.buffer[98]_reg/SCD
     0.064  scan port    scan_in[1] -> u_intake.buffer[426]_reg/SCD

.. image:: images/r016_layout.png
   :width: 100%

Routed layout of R016's base.

.. image:: images/r016_clock_tree.png
   :width: 100%

R016's clock nets by tree level (``scripts/clock_picture.py``): the trunk, the H-tree and the taps' nets in red along the strip's centre line, the branches in orange, the gate and unit nets in blue, the groups in green, the leaves in light blue and ``cfg_clk`` in purple at the west edge.

Second revision
---------------

The ECO stage (1,288 s; ``eco_summary.txt``): 245 cells added (13 antenna diodes, 207 patch logic, 8 registers, 17 repair buffers and gates), 24 removed, 9 base cells moved and 29 resized, 518 nets rerouted with 0 router violations, 0 markers at its strict antenna check; the eight ``LEAVE_K`` flops on the leaves of ``u_gate_solver`` and ``u_gate_frame``, in chains 0 to 5, as in R015.

``signoff run signoff/fce_eco.toml --release``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  structure    6 of 6 items passed, 33 s
   PASS  bench        16 of 16 items passed, 40 s
   PASS  antenna      1 of 1 items passed, 56 s
   PASS  placement    3 of 3 items passed, 78 s
   PASS  equiv        6 of 6 items passed, 79 s
   PASS  crossings    9 of 9 items passed, 95 s
   PASS  grid         7 of 7 items passed, 111 s
   PASS  parasitics   3 of 3 items passed, 115 s
   PASS  electrical   19 of 19 items passed, 115 s
   PASS  slack        39 of 39 items passed, 121 s
   PASS  corners      12 of 12 items passed, 122 s
   PASS  coverage     3 of 3 items passed, 123 s
   PASS  frozen       9 of 9 items passed, 180 s
         note: clock_tree: frozen.except allows 8 changes
         note: placement: frozen.except allows 33 changes
   PASS  clocks       16 of 16 items passed, 214 s
   PASS  constrained  19 of 19 items passed, 215 s
   PASS  exceptions   3 of 3 items passed, 215 s
         note: not proved here, and so in need of the project's proof or assertion: the multicycle paths,
         or false paths inside one clock, at constraints/fce_eco_func.sdc:11, constraints/fce_eco_func.sdc:12
   PASS  macros       11 of 11 items passed, 245 s
   PASS  sdc          21 of 21 items passed, 273 s
   PASS  routing      6 of 6 items passed, 278 s
   PASS  rtl          6 of 6 items passed, 480 s
   PASS  drc          3 of 3 items passed, 482 s
   PASS  lvs          11 of 11 items passed, 503 s
   PASS  power        4 of 4 items passed, 571 s
   PASS  gatesim      24 of 24 items passed, 665 s
   PASS  mutants      2 of 2 items passed, 712 s
   PASS  ir           2 of 2 items passed, 719 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_latency_cycles=1505 synth_cells=91430 cell_area_um2=8.8357e+05 wire_length_um=3.415e+06
            power_mw=31.951 period_ns=7.299 setup_slack_ns=0.30594 hold_slack_ns=0.05981 timed_endpoints=27229
            exceptions=22 excepted_endpoints=4746 multicycles=3 eco_cells_changed=38
   SIGNOFF PASS fce_eco: 31 passed; not applicable: rebuilt, levels, faults

The multicycle paths at ``constraints/fce_eco_func.sdc`` lines 11 and 12 carry their reason in the comment above them and an assertion in the second revision's ``fce.sv`` (``eco/rtl.patch``) that every bench run checks, as in release 1.0.

Own checks, all passing: scan flush (chains 0 to 5 of 861 flops, chain 6 of 860, chain 7 of 83), four-state reset, SRAM-pin registers, targets, strict antenna deck (ANTENNA PASS), current density (largest ratio 0.643) and its self-test, spare sinks with the ``LEAVE_K`` flops on their leaves (12 leaves at slow and at fast) and its self-test, power split and its self-test.

``make clock-report``: ``core_clk`` registers 1.572 to 1.879 ns at slow (spread 0.306), 0.726 to 0.861 ns at fast; SRAM pins 1.655 to 1.787 ns at slow; ``cfg_clk`` 0.458 to 0.523 ns; the tree is the base's, with 6,030 ``core_clk`` register pins.

Power split (``make power-split``): 31.951 mW; clock network 8.880 mW (leaf buffers 4.542, group buffers 1.685, branches 1.217, trunk and H-tree 0.779, RTL gates and copies 0.360, ungated units 0.201, ``cfg_clk`` tree 0.097); registers 15.767, SRAM macros 3.756, logic and buffers 3.548.
Release 1.0's second revision: 42.33 mW, 19.34 mW in the clock network (R010).

Worst paths:

.. code-block:: text

   Loop stages at slow: S1 +2.196, S2 +0.888, S3 +1.238, S4 +1.286, SRAM read capture +0.962
   func mode, setup at slow
     0.306  clock gate   u_solver.step_first[4]_reg/Q -> g_lane[6].u_lane.u_gate_accumulator.u_cell_1/GATE
     0.313  clock gate   u_solver.step_first[4]_reg/Q -> g_lane[5].u_lane.u_gate_accumulator.u_cell/GATE
     0.314  clock gate   u_solver.step_first[4]_reg/Q -> g_lane[6].u_lane.u_gate_accumulator.u_cell/GATE
   func mode, hold at fast
     0.060  scan port    scan_in[2] -> u_intake.buffer[98]_reg/SCD
     0.060  scan port    scan_in[1] -> u_intake.buffer[426]_reg/SCD
     0.060  scan port    scan_in[3] -> g_lane[0].u_lane.g_current[1].value[8]_reg/SCD
   shift mode, setup at slow
    25.751  reg port     reg_req -> u_port_cfg.req_addr[2]_reg/D
    25.922  reg port     reg_req -> u_port_cfg.req_wdata[5]_reg/D
    26.065  reg port     reg_req -> u_port_cfg.req_wdata[3]_reg/D
   shift mode, hold at fast
     0.060  scan port    scan_in[2] -> u_intake.buffer[98]_reg/SCD
     0.060  scan port    scan_in[1] -> u_intake.buffer[426]_reg/SCD
     0.060  scan port    scan_in[3] -> g_lane[0].u_lane.g_current[1].value[8]_reg/SCD

.. image:: images/r016_fce_eco_layout.png
   :width: 100%

Routed layout of R016's second revision.

.. image:: images/r016_fce_eco_clock_tree.png
   :width: 100%

R016's second revision's clock nets by tree level; the eight ``LEAVE_K`` flops hang on existing leaves of the base's tree.
