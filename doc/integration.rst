Leominster-FCE integration notes
================================

The block is a 4:1 strip between the acquisition block on its north edge and the control-law block on its south edge.
The housekeeping block is across the die and reaches the register port on the west edge.
Figures below come from run R002 (``runs/r002_first_placement.rst``) unless a later run is named.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 3,356.64 x 839.16 um
   * - core
     - 3,336.48 x 816.48 um, offset (10.08, 11.34) um
   * - signal layers
     - Metal2 to Metal5 (Metal1 inside cells)
   * - supply pins
     - ``VDD`` and ``VSS`` straps on TopMetal1, running north to south
   * - TopMetal2
     - free for the chip

Pin order for the neighbours
----------------------------

All signal pins are 0.2 um wide on a 1.92 um pitch.
``scripts/pin_order.py`` prints them from a placed DEF.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - order, west to east
     - first pin (x, um)
     - last pin (x, um)
   * - north (acquisition block)
     - Metal2
     - ``meas_valid``, ``meas_ready``, ``meas_last``, ``meas_data[0]`` to ``meas_data[15]``
     - 431.52
     - 466.08
   * - south (control-law block)
     - Metal2
     - ``est_valid``, ``est_ready``, ``est_last``, ``est_data[0]`` to ``est_data[31]``
     - 207.84
     - 273.12

The register port, both clocks, both resets and the scan ports are on the west edge on Metal3.
No pin is on the east edge.

Clock latency
-------------

The chip's clock tree must deliver each clock to the block's port, and the block's own tree adds its insertion delay behind it.
The mean arrival at the block's registers, which the port budgets count from and to which the chip's clock tree must be balanced, is (sign-off, run R018, the register clock pins of the functional mode):

.. list-table::
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
     - release 1.1 (R015): slow, typical, fast
     - release 1.0 (R007): slow, typical, fast
   * - ``core_clk``
     - 1.757 ns
     - 1.153 ns
     - 0.807 ns
     - 1.758, 1.152, 0.804 ns
     - 3.218, 2.052, 1.420 ns
   * - ``cfg_clk``
     - 0.467 ns
     - 0.298 ns
     - 0.205 ns
     - 0.490, 0.311, 0.212 ns
     - 0.618, 0.393, 0.266 ns

Release 1.2 moves these by at most 23 ps. Its spare flops join the tree on ungated leaves of release 1.1's structure, and the ``cfg_clk`` tree, rebuilt with the four flops of its two islands, has 16 leaves against 14.
From release 1.1 on the block's clock tree is built by construction (``plan.rst``, Clock tree), and its insertion delay fell by about 1.5 ns at slow; a chip tree balanced to release 1.0's figures would clock the block's registers about that much early against the rest of the chip.
The registers of ``core_clk`` lie 1.590 to 1.876 ns from the port at slow (0.737 to 0.859 ns at fast), and the SRAM clock pins within that range, 1.658 to 1.787 ns at slow (``make clock-report``, R018).
Each mode's SDC view (``fce_func.sdc``, ``fce_shift.sdc``) ends with the mean arrival of both clocks at slow as a comment, and its port delays count from the register nearest that mean through ``-reference_pin``; the Liberty views carry the insertion delay in their arcs.
The later revisions keep the clock tree of the base, so the figures hold for all three (R018: the ECO adds its eight flops on existing leaves and no tree cell; the metal-only revision changes no cell).

The 150 MHz grade ``fce_150`` has a clock tree of the same construction, built on its own placement, so its arrivals differ from the base's (sign-off, run R025):

.. list-table::
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - ``core_clk``
     - 1.787 ns
     - 1.173 ns
     - 0.822 ns
   * - ``cfg_clk``
     - 0.482 ns
     - 0.305 ns
     - 0.208 ns

A chip that takes the grade balances its clock tree to these figures, and the grade's SDC views carry its slow figures.

Timing budgets at the boundary
------------------------------

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - budget inside the block, in and out
   * - ``meas_*``
     - ``core_clk``
     - 2.9 ns
   * - ``est_*``
     - ``core_clk``
     - 3.3 ns
   * - ``reg_*``
     - ``cfg_clk``
     - 10 ns
   * - ``scan_*``
     - shift clock, 25 MHz
     - 8 ns

Budgets count from the mean clock arrival at the block's registers.
Inputs are driven by the equivalent of sg13g2_buf_4, and each output sees 10 fF.
``core_clk`` and ``cfg_clk`` are asynchronous.
The resets are asynchronous inputs and must be held low for at least 80 ns with both clocks running.

Operation
---------

- A full reload of the response and normal banks is 1,344 words, two data transfers each plus the ``BANK_ADDR`` writes, and each transfer completes within 12 ``cfg_clk`` cycles (9 seen in the bench). At about 200 ns a transfer, a reload takes about 0.54 ms, and the estimator produces no estimate during it because it must be disabled.
- A core reset cuts an estimate short without ``est_last``. The control-law block must discard a partial estimate when it sees the block's reset.
- SRAM contents survive a core reset but not a power cycle.
- The host must rewrite ``BANK_ADDR`` after any ``reg_err`` in a bank sequence.

Power
-----

The block's supply pins are its TopMetal1 straps, 2.2 um wide and running north to south, with a ``VDD`` and a ``VSS`` strap in every 75.6 um.
The static drop is budgeted at 3% per rail for this block, and the chip's own drop comes on top of it.

We assume a chip grid on TopMetal2 with east-west straps that alternate between ``VDD`` and ``VSS`` 100 um apart, so that each net has a strap every 200 um.
In block coordinates the first ``VDD`` strap lies at y = 100 um and the first ``VSS`` strap at y = 200 um.
The sign-off analysis feeds each net at the crossings of its chip straps with its block straps, 176 points for ``VDD`` and 177 for ``VSS``.
``scripts/power_sources.tcl`` writes these points into ``signoff/fce.toml``.
A chip grid with a wider pitch must be checked again with the block's figures.

.. list-table::
   :header-rows: 1

   * - rail
     - worst static drop
     - limit
     - run
   * - ``VDD``
     - 0.91 mV (0.08%)
     - 3%
     - R006
   * - ``VSS``
     - 1.17 mV (0.10%)
     - 3%
     - R006

The drop is taken at 42.3 mW, the power of the workload at the typical corner.
Current density is checked on every rail, strap and via stack by ``make current-density``, at four times the workload's average current against the technology LEF's DC limits.
The worst element, a Metal1 rail beside the clock trunk, is at 0.477 of its limit, so the grid carries up to 8.4 times the workload's average (run R007).

Fill and density
----------------

The block has no metal or Activ fill of its own, because the kit's density rules are judged on the chip.
The merged area of each layer over the die (``make density``, on the GDS of run R007) is what the chip's fill starts from:

.. list-table::
   :header-rows: 1

   * - layer
     - density
   * - Activ
     - 33.5%
   * - GatPoly
     - 23.4%
   * - Metal1
     - 26.5%
   * - Metal2
     - 14.6%
   * - Metal3
     - 17.8%
   * - Metal4
     - 13.7%
   * - Metal5
     - 11.1%
   * - TopMetal1
     - 5.6%
   * - TopMetal2
     - 0%

The SRAM macros are counted with their own drawn layers.

Revisions
---------

Three revisions ship, ``fce``, ``fce_eco`` and ``fce_meco``, and the base ships in two speed grades, ``fce`` at 137 MHz and ``fce_150`` at 150 MHz.
They have the same ports, pins, pin order, outline, macros and power grid, so the pin orders above and the chip's grid serve all four; the three revisions also share the base's clock tree.

- ``fce_eco`` differs only in ``SOLVER_CTRL[11:8]``, which reads 0 in ``fce`` and is the ``LEAVE_K`` field in ``fce_eco`` (``interface.rst``). With ``LEAVE_K`` at its reset value of 0 it gives the same estimate stream as ``fce``, cycle for cycle. Inside the block it has eight more flops in the register block, a threshold compare beside the solver's shifter, and a two-cycle setup exception from the frame-start copy of ``SOLVER_CTRL`` to the lanes in its functional constraints. It is an ECO with new cells, so it needs a full mask set.
- ``fce_meco`` differs only in ``STATUS[4]``, the sticky ``late`` flag, and in completing a write to ``STATUS`` without ``reg_err`` (``interface.rst``). Its estimate stream is ``fce``'s, cycle for cycle, and its constraints are ``fce``'s. It is made from the base's spare cells by metal and via changes alone: it shares every base layer of ``fce`` (wells, diffusion, poly, contacts and the cells' own shapes, fill included), and Metal5, TopVia1 and TopMetal1, so a wafer of ``fce`` held before Metal1 can be finished as ``fce_meco`` with new masks for Metal1 to Metal4 and Via1 to Via4 only.

- ``fce_150`` is the base's RTL and function, closed at 6.666 ns. Its ports, pins, pin order, outline, TopVia1 and TopMetal1 are the base's (sign-off's ``[frozen]`` at ``fce_150``), so it drops into the base's slot, and the neighbours' budgets in ns (measurement 2.9, estimate 3.3, register port 10, scan 8 in shift) and pin orders are the base's. Its cells are placed and routed anew, so it needs a full mask set, and its clock arrivals are those given above. Its latency is 1,505 cycles and its estimate stream is ``fce``'s cycle for cycle. The bench paces frames every 2,740 cycles, which at 6.666 ns is 54.7 kHz, and the grade's 35.94 mW in the workload (R025, typical corner, against the locked 37.5 mW) is for that rate; ``fce`` takes 33.08 mW at 50.0 kHz (R021).

The base holds 63 spare-cell islands of 20 cells (``plan.rst``, Spare cells), which later fixes of the same kind can use.

Hand-off views
--------------

``make views`` writes the views of the base into ``build/fce/views``, and ``make views REVISION=fce_eco``, ``REVISION=fce_meco`` and ``REVISION=fce_150`` those of the later revisions and the grade into ``build/fce_eco/views``, ``build/fce_meco/views`` and ``build/fce_150/views``:

- ``fce.gds`` and an abstract ``fce.lef``;
- ``fce_slow.lib`` and ``fce_fast.lib``, each written in a session of its own corner from the functional constraints without the port driving cell;
- the netlist ``fce.v`` and the SPEF of each corner;
- ``fce_func.sdc`` and ``fce_shift.sdc``, written on the routed tree with every port delay resolved against its reference register pin, so they need nothing from the block's build machine.


Run R009 built both sets from a clean clone (``runs/r009_release.rst``, Hand-off views).
The two abstract LEFs are the same size, since pins and outline are frozen.
The second revision's ``fce_func.sdc`` carries its two-cycle exception with the paths written out pin by pin.
Run R010 rebuilt the second revision with the ECO stage's strict antenna rounds (``runs/r010_eco_antenna.rst``). Its views are those to hand off.
