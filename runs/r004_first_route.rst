R004: first clock tree, route and sign-off run
==============================================

The placed design of R002, with the chains stitched (``flow/stitch.tcl``), went through the new stages ``cts``, ``groute``, ``route`` and ``final`` on 8 threads.
The first routed layout (written before the stage scripts were committed in 39e8fc8, which holds a later version of the routing stage) was copied to ``build/snap1`` and judged by a whole ``signoff run signoff/fce.toml -D build=build/snap1`` while the flow went on.

.. image:: images/r004_final.png
   :width: 100%

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - clock tree
     - core_clk 6,238 sinks, fanout at most 8, trunk of sg13g2_buf_16 along the strip's centre, 180 buf_16, 342 buf_4, 710 buf_1, and the 80 clock gates cloned to 1,343 to keep every gate within fanout 8
   * - after the tree, slow
     - setup worst +0.209 ns, hold worst +0.074 ns (core_clk)
   * - after the tree, fast
     - setup worst +1.530 ns, hold worst +0.050 ns
   * - global route
     - no overflow, Metal2 55%, Metal3 51%, Metal4 13%, Metal5 22%; setup worst +0.044 ns at slow
   * - detailed route
     - 12,859 violations after the first pass, 0 after the fourth
   * - cell area after fill is left out
     - design area 1,525,254 um2 with macros, 56% of the core

.. image:: images/r004_groute_congestion.png
   :width: 100%

Sign-off on the first routed layout
-----------------------------------

Every check but two passed: drc (the kit's main and extra rules, 57 minutes, SRAMs as black boxes, density not checked), lock, design, size, structure, bench, crossings, equiv, rtl, gatesim (20 of 21, the 21st being the stale pending row), placement, macros, grid, antenna, routing, power, ir (fed over the TopMetal1 block pins), lvs, parasitics, corners, constrained, exceptions, sdc, clocks, coverage, mutants and goals.
The failures in those checks were only the pending rows that no longer had anything under them.

.. code-block:: text

   OPEN  electrical   15 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_banks.u_bank_a1.u_macro/A_DOUT[36] 75.1 fF (at most 64),
              u_banks.u_bank_a1.u_macro/A_DOUT[40] 67.7 fF (at most 64)
   OPEN  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.12181 ns (at least 0), u_regs.frame_solver_fields[3]_reg/Q to
              g_lane[1].u_lane.multiplicand_q[5]_reg/D; 1 of 14042 endpoints miss

- Two output pins of ``u_bank_a1`` drive more wire than the macro's Liberty allows (64 fF). The capture row of that bank was placed away from the macro's pin edge, and repair does not buffer a macro output by itself. The fix is a buffer at each such pin, or a placement of the capture rows against the pin edge.
- One setup path misses by 0.122 ns at slow with extracted parasitics: the update shift from the frame-start copy of ``SOLVER_CTRL`` into a lane operand register. The flow's own timing at global route read +0.044 ns on the same design, so extraction is about 0.17 ns more pessimistic than the estimate there. The path is a static setting for the whole frame, and the fix belongs in the RTL (a register stage at the lane) or in repair margin, not in an exception.
- The flow's second route (05:14, after changes to the routing stage) reads setup +0.172 ns and hold -0.005 ns on one core_clk endpoint at slow. It has not been judged by sign-off.
- ``runs/signoff.csv`` has not been recorded, so the record check stays open.
- Figures of the run: power 42.3 mW in the workload, wire length 3.44 m, hold slack +0.021 ns, 29,563 timed endpoints.

.. list-table::
   :header-rows: 1

   * - figure
     - R002 (placed)
     - R004 (routed, sign-off)
   * - setup worst core_clk, slow
     - +0.408 ns (ideal clocks)
     - -0.122 ns
   * - hold, fast
     - not run
     - met
   * - router violations
     - not run
     - 0
   * - LVS
     - not run
     - pass
   * - KLayout DRC
     - not run
     - pass
