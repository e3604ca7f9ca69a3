R001: scan enable left unbuffered
=================================

The first placement of the full RTL (commit 6ec1154) missed setup by 12.1 ns on five paths, all into SRAM enable pins.

.. code-block:: text

   Startpoint: u_banks.normal_enable[1]_reg
   Endpoint: u_banks.u_bank_a1.u_macro
        1    0.01   14.51    0.14    0.44 v _138816_/Y (sg13g2_nor2b_2)
                    19.35    0.00    0.44 v u_banks.u_bank_a1.u_macro/A_MEN
                           -18.75  -11.67   library setup time
                                   -12.11   slack (VIOLATED)

The gate in front of ``A_MEN`` takes ``scan_en`` (enables are held off in shift), and its input slew was 14.5 ns.
The functional constraints hold ``scan_en`` at 0 by case analysis, and both ``buffer_ports`` and ``repair_design`` skip a net under case analysis.
The port's driver was therefore left driving all 6,000 scan-enable pins of the scan flops, and the SRAM's setup table was read far outside its range.

Fix: the flow lifts the case analysis on ``scan_en`` after reading the constraints and times it as an input at the start of each clock's cycle (``read_constraints`` in ``flow/common.tcl``).
The net is then buffered like any other, and the sign-off modes still hold it constant.
R002 is the run after this fix.

.. list-table::
   :header-rows: 1

   * - figure
     - R001
     - R002
   * - WNS core_clk (ns)
     - -12.114
     - 0.000
   * - TNS core_clk (ns)
     - -45.668
     - 0.000
   * - failing endpoints
     - 5
     - 0
