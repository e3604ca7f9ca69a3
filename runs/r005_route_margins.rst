R005: routing with sign-off's corner factors and margins
=========================================================

R004 left one setup path 0.122 ns short and two outputs of ``u_bank_a1`` over their 64 fF limit.
Both came from the flow estimating wires with nominal RC while sign-off extracts with nominal rules and takes 12% more capacitance at slow and 12% less at fast.

Fix, in ``flow/groute.tcl``: the platform's layer and wire values are set again for each corner with the same factors as sign-off, repair keeps 0.3 ns of setup margin at global route, and electrical repair keeps a fifth of margin on capacitance, which put buffers on the SRAM outputs.
The stages from ``groute`` on were rerun on the same ``7_detail_place.odb`` with 8 threads (route 907 s).

.. image:: images/r005_final.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - figure
     - R004
     - R005
   * - global route before repair, setup / hold at slow (ns)
     -
     - -0.086 / -0.093
   * - global route after repair, setup / hold (ns)
     - +0.044 / +0.127
     - +0.315 / +0.051
   * - antenna violations after route
     - 0
     - 0 (45 diodes at global route, one repair round after routing)
   * - router violations
     - 0
     - 0
   * - sign-off setup, slow (ns)
     - -0.122
     - +0.341
   * - sign-off hold (ns)
     - +0.021
     - +0.028
   * - SRAM output capacitance over limit
     - 2 pins
     - none

Sign-off was run with ``--only timing`` and ``--only routing,antenna`` on this layout: slack, electrical, clocks, corners, parasitics, sdc, constrained, exceptions, routing and antenna pass.
DRC, LVS, equivalence, gate simulation, power and IR were judged on R004's layout and were not run again on this one.
The tightest path left is ``est_ready`` into the latency counter ``u_control.elapsed``, which read +0.04 ns at global route before repair.
