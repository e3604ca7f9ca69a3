R017: the base with spare-cell islands, first build
===================================================

The base was built from synthesis at commit d733497 with the spare-cell islands of ``flow/spares.tcl``, placed after global placement, and the stitcher counting every spare flop as reset::

   make NUM_THREADS=8 gds
   make NUM_THREADS=8 REVISION=fce SIGNOFF_JOBS=6 signoff-revision

Stage times: placement 241 s, spares 3 s, stitch 6 s, repair 22 s, detailed placement 27 s, clock tree 45 s, global route 70 s, detailed route 591 s, strict antenna stage 369 s (check 1 passed, no round), final 38 s.

Islands and placement
---------------------

From ``build/fce/reports/spares.txt``:

.. code-block:: text

   63 islands, 17 columns at 196.3 um and 3 rows at 193.0 um in the band, 12 along the macro rows
   registers farther than 150 um from an island: 0
   farthest register from an island: 135.8 um (g_lane[7].u_lane.product_carry[6]_reg)

A first grid without an island at the mouth of the channel between ``u_bank_p`` and ``u_bank_g0`` left the intake registers in that channel 183.6 um from the nearest island, so the channel got one in the band below it.
Each island is 20 cells and 292.1 um2, 1,260 cells and 18,402 um2 in all.

.. image:: images/r017_spare_map.png
   :width: 100%

The islands after legalization (blue, green for the two on ``cfg_clk``) over the final placement.
The global-route congestion map shows no hot spot at the islands, and global route had no overflow.

- Chains: 877 flops on chains 0 to 5 and 878 on chain 6 (859 and 860 before), 87 on chain 7 (83), with the 122 ``core_clk`` and 4 ``cfg_clk`` spare flops.
- Clock tree: 1,206 leaves and 66 ungated units on ``core_clk`` (1,174 and 62 in R015), 16 ``cfg_clk`` leaves (14).
- Global route: setup +0.292 ns at slow, hold +0.071 ns at fast (R015: +0.216, +0.059).
- The flow's final report: setup +0.459 ns at slow, hold +0.026 ns at fast, with the kit's Liberty.

Sign-off
--------

``signoff run signoff/fce.toml`` was stopped after 18 of its checks had reported, since two of them had failed:

.. code-block:: text

   FAIL  electrical   capacitance/func/slow_1p08V_125C: 1 pins over; worst u_banks.u_bank_a1.u_macro/A_DOUT[36] 69.33 fF (at most 64)
   FAIL  parasitics   slow_1p08V_125C: 252 of 58825 loaded nets have no or partial parasitics (unrouted or open?):
                      spare_12_low_1, spare_13_high_1, spare_21_high_1, spare_23_high_1, spare_24_low_0 and 247 more
   PASS  lvs          11 of 11 items passed
   PASS  slack, clocks, routing, antenna, grid, mutants, bench, coverage, placement, macros, sdc, constrained

- The 252 nets are the islands' tie nets, 63 times four. Each was routed and is in the SPEF with every pin on a resistor path, but it had the name of its tie cell, and a SPEF reader takes ``NAME:10`` for pin 10 of the instance ``NAME`` before node 10 of the net ``NAME``, so OpenSTA found none of the net's nodes (``report_parasitic_annotation`` lists every pin of those nets). The clock-tree stage names its nets apart from their drivers for the same reason. The tie nets are now ``spare_N_tie_high_0`` and so on.
- ``A_DOUT[36]`` of ``u_bank_a1`` drives its capture register 255 um away (x = 2,242 um against the pin at 1,987 um), where release 1.1's repair had put a buffer on that net. Here the global-route estimate read 30 to 40 fF, under the flow's limit of 51 fF (a fifth of margin on 64), and extraction gave 69.3 fF, so no buffer went in. The register's place is release 1.1's, since the global placement is the same. Global routing now holds the SRAM outputs to 25 fF (``flow/groute.tcl``). A first try at 40 fF did not buffer it (R018).

The remaining checks (structure, crossings, equivalence, gate simulation, power, IR drop and DRC) did not run on this database.
