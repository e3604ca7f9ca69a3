R002: first placement at full size
==================================

Commit dab50df, ``make detail_place`` with 8 threads, 10 min 57 s from a clean build.
This is the first synthesis of the full design and its first placement on the designed floorplan.

.. image:: images/r002_detail_place.png
   :width: 100%

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 91,246
   * - of which ABC buffers (removed at the floorplan)
     - 46,833
   * - cells without buffers
     - 44,413
   * - flops
     - 6,107
   * - clock gates
     - 80
   * - area without buffers
     - 668,515 um2
   * - same, flops at their scan twin's area
     - 757,159 um2

The plan estimated about 34,000 cells, 5,000 flops and 600,000 um2.
The flops are 1,100 over, mostly in the moments unit, the output buffer and a one-cycle sample delay in the intake that waits for the frame's enable copy.
The cell count comes from the delay-oriented ABC script (``map -B 0.9`` with buffering), which keeps the S3 adder as a prefix tree.
A synthesis of the same RTL with ABC's default area script gave 34,953 cells, but S3 then came out as a ripple chain of 6.5 ns against its 5.2 ns budget, so we keep the delay script.
The size check allows 102,000 logic cells.

We keep ``LANES`` at 12.
At 8 lanes the cell count would come nearer 34,000, but the latency would become about 2,220 cycles, above the 1,600-cycle goal of the limits, and the bank layout would change.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 3,356.64 x 839.16 um (4.000:1)
   * - core
     - 3,336.48 x 816.48 um, margins 10.08 um east and west, 11.34 um north and south
   * - utilization at the floorplan
     - 51.88% (804,603 um2 of cells at scan-twin area and 608,572 um2 of macros)
   * - north row
     - 2,860.08 um of 3,336.48 um, channels 44.16, 260.96 and 260.96 um
   * - pins
     - 19 north, 35 south (Metal2), 98 west (Metal3), none east

``flow/check_targets.tcl`` passes on ``5_place.odb``.
The 6,101 tie cells that hold the scan data pins until the chains are stitched add 1.6 points at the start of placement (53.5%).

Placement and timing
--------------------

.. list-table::
   :header-rows: 1

   * - stage
     - worst core_clk (ns)
     - WNS (ns)
     - worst cfg_clk (ns)
     - utilization
   * - global placement
     - +0.408
     - 0.000
     - +6.495
     - 55.0%
   * - timing repair
     - +0.408
     - 0.000
     - +6.495
     - 55.0%
   * - detailed placement
     - +0.408
     - 0.000
     - +6.476
     - 55.0%

The worst core path runs from ``est_ready`` into the latency counter ``u_control.elapsed``, and the next from ``u_moments.step`` into ``sum_z`` (+0.77 ns).
The solver loop and the SRAM reads, from ``flow/report_loop.tcl`` on ``7_detail_place.odb``:

.. list-table::
   :header-rows: 1

   * - stage
     - budget (ns)
     - slack (ns)
   * - S1 lane product
     - 4.0
     - +2.347
   * - S2 slice reduction
     - 4.0
     - +1.212
   * - S3 solver sum
     - 5.2
     - +1.355
   * - S4 shift, clamp, broadcast
     - 3.4
     - +2.124
   * - SRAM read capture
     - 
     - +1.031

S4 keeps more than the 1.5 ns that the threshold compare of the later revision needs, at this stage.

Congestion
----------

A scratch global route (Metal2 adjustment 0.65, Metal3 0.5, Metal4 and Metal5 0.15) overflows on 5 gcells.
Metal2 is 46% used, Metal3 47%, Metal4 11% and Metal5 19%.

.. image:: images/r002_place_congestion.png
   :width: 100%

Where the lanes are
-------------------

The lanes keep their bank order, but the timing-driven placer pulls them toward the middle of the strip rather than under their quarters of the banks.
Lane 0's flops have a median x of 1,219 um against its quarter at 481 to 651 um, and lane 11's 3,018 um against 3,167 to 3,336 um.
The solver's median x is 1,200 um, west of slice 1.
The loop still meets timing with this placement.
R003 tried placement regions that hold each lane under its quarter, and missed setup by 3.65 ns.

Not checked
-----------

No clock tree, routing or extraction yet, so these figures are estimates.
Hold was not run.
The chains are not stitched.
