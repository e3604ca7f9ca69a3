R023: first placed trial of the 150 MHz grade
=============================================

The grade ``fce_150`` was built from synthesis to global routing by its own stages in ``build/fce_150``, with 4 threads, at commit f325cc5 with ``flow/place.tcl`` as committed in 3664c42::

   make grade-groute

Every stage is the base's script with ``DESIGN=fce_150``, the grade's constraints (``constraints/fce_150_func.sdc``, ``core_clk`` at 6.666 ns) and the base's die (``OUTLINE_ODB``).
No setting of the flow was changed for the grade.
The trial asks whether the base's flow, run at the grade's period, closes the classes that R022 found short, before any lever of the plan is spent.

Synthesis and floorplan
-----------------------

Synthesis maps for area, and ABC's delay target from the period changes nothing in it: the grade's ``1_synth.v`` has the md5 of the base's (``9cd75288...``), 91,246 cells of which 46,833 are ABC buffers and 6,107 flops.
The grade's ``2_floorplan.odb``, ``3_scan.odb`` and ``4_pdn.odb`` have the md5 of R021's, so macros, pins, rows, chains and grid are the base's exactly.
``make grade-targets`` on the placed database passes every floorplan target, with 51.88% utilization at the grade's own floorplan (at most 53%).

The first trial stopped in placement, because the scratch global route found no congestion and wrote no congestion report, which the picture step then read.
``flow/place.tcl`` now writes an empty report in that case, as ``flow/groute.tcl`` already did.
The base's placement rebuilt with that change at 8 threads has R021's md5, as have all its other stages (``make base-md5``)::

   BASE MD5 PASS: build/fce repeats every database and netlist of runs/r021_fce_md5.txt

Timing by stage
---------------

The flow times with the kit's Liberty, which reads about 0.15 ns slower at slow than sign-off's.
Before the clock tree the clocks are ideal.

.. list-table::
   :header-rows: 1

   * - stage
     - ``fce`` at 7.299 ns (R021)
     - ``fce_150`` at 6.666 ns
   * - global placement, worst setup
     - +0.408
     - +0.003
   * - repair
     - +0.377
     - +0.034
   * - detailed placement
     - +0.381
     - +0.032
   * - clock tree, setup at slow / hold at fast
     - +0.277 / +0.065
     - +0.231 / +0.059
   * - global route before repair, setup / hold (failing endpoints)
     - -0.189 (21) / -0.124 (105)
     - -0.158 (31) / -0.111 (98)
   * - global route after repair, setup / hold
     - +0.293 / +0.071
     - +0.042 / +0.070
   * - overflow
     - 0
     - 0
   * - cell area at the clock tree, without macros
     - 893,232 um2
     - 895,256 um2

Repair at the clock tree reached its 0.2 ns margin (18 cells resized, 1 buffer, 301 hold buffers against the base's 287).
At global route it sized 36 cells up and added 24 buffers, and stopped with 5 endpoints under its 0.3 ns margin, all on one path::

   Iter | Removed | Resized | Inserted | Cloned | Pin | Area  |  WNS   | StTNS | EnTNS | Viol | Worst
   0*   |       0 |       0 |        0 |      0 |   0 | +0.0% | -0.158 |  -0.7 |  -1.9 |  207 | u_moments.sum_z\[39\]_reg/D
   302* |       0 |      36 |       24 |      0 |  20 | +0.0% |  0.053 |   0.0 |   0.0 |  207 | u_control.elapsed\[11\]_reg/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

The worst path is a class that R022 did not list: ``est_ready`` (input budget 3.3 ns) through the sequencer's frame-done term into the increment of ``u_control.elapsed``, twelve levels of ``nand2`` and ``nor2``.
It is logic, not wire, so sizing cannot take much more from it, and it keeps +0.04 ns here, which sign-off's Liberty reads about 0.1 ns better.

Worst paths at global route, ``func`` mode (flow's estimate; the flow times no shift mode):

.. list-table::
   :header-rows: 1

   * - check
     - slack (ns)
     - startpoint -> endpoint
   * - setup, slow
     - +0.04, +0.05, +0.05
     - ``est_ready`` -> ``u_control.elapsed[11]``, ``[10]``, ``[8]``
   * - hold, fast
     - +0.07
     - ``u_core_reset_sync.stage1_reg`` -> ``stage2_reg``
   * - hold, fast
     - +0.07
     - ``scan_in[0]`` -> ``spare_51_flop_1``
   * - hold, fast
     - +0.09
     - ``spare_29_flop_1`` -> ``g_lane[6].u_lane.accumulator_carry[12]_reg``
   * - ``cfg_clk`` setup / hold
     - +6.14 / +0.06
     - ``reg_req`` -> ``u_port_cfg.req_addr[2]``; ``scan_in[7]`` -> ``u_port_cfg.req_addr[1]``

The classes of R022 do not appear among the worst paths at global route: the bank read capture, the frame gate's and lane gates' enables and the frame settings all sit above the ``elapsed`` path, at or above +0.05 ns in the flow's estimate.
Their figures on the extracted layout come from the routed trial.

Clock tree
----------

The tree is built as the base's (9 cells from the port to every sink, 152 clock gates and copies, no balance loads).
Placement estimate at the clock-tree stage (``8_cts.clock.rpt``):

.. list-table::
   :header-rows: 1

   * - latency at the registers (ns)
     - ``fce`` (R021)
     - ``fce_150``
   * - ``core_clk`` slow, min / mean / max (spread)
     - 1.421 / 1.568 / 1.670 (0.249)
     - 1.451 / 1.563 / 1.640 (0.189)
   * - ``core_clk`` fast
     - 0.686 / 0.751 / 0.809 (0.122)
     - 0.697 / 0.748 / 0.785 (0.088)
   * - ``cfg_clk`` slow / fast, mean
     - 0.455 / 0.199
     - 0.460 / 0.199

The stage's estimate reads low (R021: 1.670 ns for the latest register here, 1.876 ns extracted), so insertion is judged on the routed layout.

Power of the placed tree
------------------------

``scripts/cts_power.tcl`` on both ``8_cts.odb`` with the same activity, R021's workload at 7.299 ns, so the two trees are compared like for like (typical corner, placement parasitics):

.. list-table::
   :header-rows: 1

   * - class
     - ``fce`` (R021) mW
     - ``fce_150`` mW
   * - clock network
     - 9.411
     - 9.419
   * - registers
     - 16.591
     - 16.557
   * - SRAM macros
     - 3.748
     - 3.748
   * - logic and buffers
     - 3.615
     - 3.477
   * - total
     - 33.365
     - 33.200

At the grade's period every rate rises by 7.299 / 6.666, which gives about 36.4 mW for the grade's placed database, against the locked 37.5 mW.
Sign-off measures it on the routed layout with the workload run at 6.666 ns.

Layout
------

.. image:: images/r023_detail_place.png
   :width: 100%

Cell density after detailed placement.

.. image:: images/r023_groute_congestion.png
   :width: 100%

Global-route usage after repair, no overflow; the densest tiles are in the solver's band under ``u_bank_g1``.

Decision
--------

The base's flow at the grade's period reaches global routing with no overflow and setup met in its own estimate, so the trial was routed as it stands (R024), and no lever of the plan was applied before the routed classes are known.
Not run here: extraction, sign-off, the shift mode, hold at slow after repair, and the class table, which needs the extracted layout.
