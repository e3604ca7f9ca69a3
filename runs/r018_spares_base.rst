R018: the base with spare islands, signed off
=============================================

The base was built again from the spare stage on R017's global placement (the stages up to placement are R017's, with the same inputs), with the tie nets named apart from their tie cells, and then from global routing with the long SRAM outputs buffered at their pins (the stages' inputs of commit 493c12f)::

   make NUM_THREADS=8 gds
   make NUM_THREADS=8 REVISION=fce SIGNOFF_JOBS=6 signoff-revision RECORD=--record
   make NUM_THREADS=8 eco
   python3 scripts/eco_frozen_except.py build/fce_eco/reports/eco_cells.txt signoff/fce_eco.toml
   make NUM_THREADS=8 REVISION=fce_eco SIGNOFF_JOBS=6 signoff-revision RECORD=--record

Stage times of the second pass: global route 107 s, detailed route 890 s (with the second revision's ECO of an earlier trial beside it), strict antenna stage 1,339 s, final 51 s.
This is a working checkout, not the release run.

What changed from R017
----------------------

- The first pass, from the spare stage with a capacitance limit of 40 fF set on the SRAM output pins at global routing, gave the same buffers as R017 (``RSZ-0036 Found 10 capacitance violations``), and ``report_check_types`` on its global-route database showed no violation even with 20 fF set on ``u_bank_a1`` ``A_DOUT[36]``, whose net it estimated at 30 to 40 fF. A limit on a macro pin is not acted on, so that pass was stopped in detailed routing.
- Global routing now buffers an SRAM output at its pin when a load stands over 200 um away. On this base that is 12 outputs, from 201 to 304 um: ``u_bank_a1`` ``A_DOUT[33..36, 38, 40, 42]``, ``u_bank_a2`` ``A_DOUT[59]``, ``u_bank_g0`` ``A_DOUT[8, 32]``, ``u_bank_g2`` ``A_DOUT[18]`` and ``u_bank_p`` ``A_DOUT[0]``.
- Global route had no overflow; after its repair setup +0.293 ns at slow and hold +0.071 ns at fast.
- The strict antenna stage marked 8 polygons on the gate of ``_149076_`` (Metal4 up to TopMetal2); round 1 put 4 diodes on its input nets, routed them and the 16 wide clock nets again with 0 router violations, and check 2 passed.

Islands
-------

``make spare-report``: 63 islands, 1,260 cells, 18,403.5 um2, 0.676% of the core, every input on its island's ties and every output open, SPARE REPORT PASS.
Every register lies within 135.8 um of an island (``spares.txt``).

.. image:: images/r018_spare_map.png
   :width: 100%

Sign-off
--------

``signoff run signoff/fce.toml --record``: SIGNOFF PASS, 29 passed (record not compared, since this run wrote it), in 2,620 s, 2,587 s of it DRC with the extra rules.

.. code-block:: text

   figures: bench_latency_cycles=1505 synth_cells=91246 die_area_um2=2.8168e+06 core_area_um2=2.7242e+06
            cell_area_um2=9.0031e+05 wire_length_um=3.3896e+06 power_mw=33.084 period_ns=7.299
            setup_slack_ns=0.53152 hold_slack_ns=0.045287 timed_endpoints=27433 exceptions=20

Every own check passed: scan flush (chains 0 to 5 of 877 flops, chain 6 of 878, chain 7 of 87), four-state reset, SRAM-pin registers, the SRAM-pin check with every spare flop's reset on the core reset and its self-test, floorplan targets, strict antenna deck (0 markers), current density (largest ratio 0.596) and its self-test, spare sinks (the 12 leaves of the two gates) and its self-test, spare report and its self-test, power split and its self-test.

Clock
-----

``make clock-report`` (extracted, one session a corner and mode):

.. list-table::
   :header-rows: 1

   * - figure
     - R018 slow
     - R018 fast
     - release 1.1 (R015) slow
   * - ``core_clk`` registers (ns)
     - 1.590 to 1.876, spread 0.286
     - 0.737 to 0.859
     - 1.575 to 1.871, spread 0.296
   * - ``core_clk`` SRAM clock pins (ns)
     - 1.658 to 1.787
     - 0.765 to 0.812
     - 1.657 to 1.788
   * - ``cfg_clk`` registers (ns)
     - 0.427 to 0.511
     - 0.192 to 0.228
     - 0.458 to 0.523
   * - worst slew at a sink, in the tree (ns)
     - 0.129, 0.235
     - 0.054, 0.166
     - 0.124 at a sink

The tree is release 1.1's by construction, with the spare flops on ungated leaves: ``core_clk`` 6,151 sinks (6,029), 1,206 leaves (1,174), 66 ungated units (62), 9 cells from the port to every sink, no balance load; 1,694 cells and 27,045 um2 (1,653 and 26,469); ``cfg_clk`` 89 sinks, 16 leaves, 20 cells.

.. image:: images/r018_clock_tree.png
   :width: 100%

Power
-----

Power split of sign-off's ``power/instances.tsv`` against release 1.1's base (R016), ``python3 scripts/power_split.py``:

.. code-block:: text

   class                           after cells   after mW  before cells  before mW
   cfg_clk tree                             20      0.103            18      0.097
   trunk and H-tree                         16      0.781            16      0.777
   branches                                 36      1.263            35      1.215
   ungated units                            66      0.217            62      0.201
   group buffers                           218      1.791           214      1.681
   leaf buffers                           1206      4.799          1174      4.536
   clock network                                    9.314                    8.867
   registers                              6233     16.489          6107     15.760
   SRAM macros                               7      3.755             7      3.756
   logic and buffers                     51144      3.525         50088      3.531
   total                                           33.084                   31.913

The islands cost 1.17 mW against the locked goal of 34.0 mW: 0.74 mW in the 126 free-running spare flops (every other spare cell draws nothing) and 0.45 mW in the 32 extra leaves and the units and groups above them.
The plan's estimate was 0.5 to 1 mW.

Second revision
---------------

The ECO stage built ``fce_eco`` on this base in 2,384 s, with its new rules: no new register directly ahead of an SRAM-pin register or beside a spare flop, and every spare cell checked unchanged after each legalization.
``make eco-src`` gave the same copy as release 1.1's (``diff -r`` against R016's ``build/eco/src``: no difference).

.. code-block:: text

   cells added                         250  (18 antenna diodes, 207 patch logic, 8 registers, 17 repair buffers and gates)
   cells removed                        24
   base cells moved                     12
   base cells resized                   37
   nets rerouted                       529
   diodes from the strict deck           3  (2 strict checks)

``signoff run signoff/fce_eco.toml --record``: SIGNOFF PASS, 30 passed, with the regenerated ``[frozen]`` except list (8 flops and 36 removed or moved cells):

.. code-block:: text

   figures: cell_area_um2=9.0308e+05 power_mw=33.123 setup_slack_ns=0.52368 hold_slack_ns=0.045915
            multicycles=3 eco_cells_changed=49

Worst paths
-----------

``make final-paths``:

.. code-block:: text

   Loop stages at slow: S1 +2.284, S2 +0.880, S3 +1.346, S4 +1.648, SRAM read capture +0.970
   func mode, setup at slow
     0.532  banks        u_banks.read_bank[7]_reg/Q -> u_banks.bank_read_data[23]_reg/D
     0.605  meas port    meas_valid -> u_regs.u_gate_frame.u_cell/GATE
     0.606  meas port    meas_valid -> u_regs.u_gate_frame.u_cell_1/GATE
   func mode, hold at fast
     0.045  scan port    scan_in[1] -> u_intake.buffer[426]_reg/SCD
     0.052  SRAM write   u_banks.response_address[8]_reg/Q -> u_banks.u_bank_g1.u_macro/A_ADDR[0]
     0.059  SRAM write   u_banks.parameter_write_data[10]_reg/Q -> u_banks.u_bank_p.u_macro/A_DIN[10]
   shift mode, setup at slow
    25.922  reg port     reg_req -> u_port_cfg.req_addr[2]_reg/D
    26.070  reg port     reg_req -> u_port_cfg.req_wdata[5]_reg/D
    26.186  reg port     reg_req -> u_port_cfg.req_wdata[4]_reg/D
   shift mode, hold at fast
     0.045  scan port    scan_in[1] -> u_intake.buffer[426]_reg/SCD
     0.063  scan chain   spare_12_flop_0/Q -> g_lane[7].u_lane.one[5]_reg/SCD
     0.070  scan chain   u_banks.parameter_write_data[26]_reg/Q -> u_intake.buffer[607]_reg/SCD

.. image:: images/r018_layout.png
   :width: 100%
