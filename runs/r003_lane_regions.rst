R003: lanes held under their bank quarters
==========================================

The plan puts each lane under its 16-bit quarter of its response and normal banks.
R002 left the lanes where the timing-driven placer wanted them, pulled toward the middle of the strip.
This run tried to hold them where the plan says, from R002's ``4_pdn.odb`` (commit dab50df), with the same global placement settings and 4 threads.

Each lane's 654 named cells went into an inclusive region 196.12 um wide under its quarter (lane 0 from 470.88 to 667.00 um, lane 11 from 3,150.12 to 3,346.24 um), from 8 um above the south banks to 8 um below the north banks.
Other cells could still use the regions.
The script was a scratch copy of ``flow/place.tcl`` and is not committed.

.. code-block:: text

   [INFO GPL-0106] Timing-driven: worst slack -3.6499999e-09
   [ERROR DPL-0036] Detailed placement failed.

.. list-table::
   :header-rows: 1

   * - figure
     - R002, no regions
     - R003, regions
   * - worst core_clk slack at global placement (ns)
     - +0.408
     - -3.650
   * - detailed placement
     - legal
     - failed (DPL-0036)

The regions stretch the solver loop over the whole strip.
The S4 broadcast then runs from the solver to lanes up to about 1,500 um away, and the S3 reduction comes from slices just as far, which costs the loop more than the 5.7 ns a stage allows.
The coefficient paths, which are what the plan's arrangement shortens, already have 1 ns of slack with the capture rows at the macros and one register stage to the lanes.

Decision: no lane regions.
The lanes stay in bank order between their banks and the solver, where the placer puts them, and the plan now says so.
