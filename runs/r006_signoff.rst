R006: SRAM pin diodes, clean rebuild and the whole sign-off
===========================================================

The SRAM abstracts carry no antenna areas, so ``check_antennas`` sees neither a long wire into an SRAM input nor one from an SRAM output onto a gate, and sign-off's antenna check reads the same abstracts.
The routing stage now puts an ``sg13g2_antennanp`` beside every SRAM input that is not tied and beside every gate that an SRAM output drives, before global routing (916 diodes, largest legalization move 22.2 um).
A strict copy of the kit's antenna deck, which judges each net without its diodes unless a diode of over 0.16 um2 sits on it, is now an own check (``make antenna-strict``).
On R005's GDS, which has no SRAM pin diodes, it found no marker in 880 s, so the diodes guard against a case that this layout did not show.

The whole flow was then run from a clean clone of commit ebf1878 with 8 threads (``make gds``, 2,024 s, of which detailed routing 1,135 s and global routing with repair 136 s).
R002 to R005 had run synthesis to detailed placement with 4 threads, so their layouts cannot be rebuilt with the default thread count, and R006 replaces them.
``make signoff RECORD=--record`` then ran in the same clone at commit 6f5fa96, which changed no stage input.

.. image:: images/r006_final.png
   :width: 100%

.. image:: images/r006_groute_congestion.png
   :width: 100%

Global route after repair (``9_groute.overflow.rpt``)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          193916        106762           55.06%             0 /  0 /  0
   Metal3          342771        174686           50.96%             0 /  0 /  0
   Metal4          479097         63510           13.26%             0 /  0 /  0
   Metal5          579419        127365           21.98%             0 /  0 /  0
   Total          1595203        472323           29.61%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - figure
     - R005
     - R006
   * - global route before repair, setup / hold at slow (ns)
     - -0.086 / -0.093
     - -0.137 / -0.092
   * - global route after repair, setup at slow / hold at fast (ns)
     - +0.315 / +0.051
     - +0.258 / +0.051
   * - antenna nets after the first detailed route
     - not recorded
     - 6, none after two rounds of repair
   * - router violations
     - 0
     - 0
   * - sign-off setup at slow (ns)
     - +0.341
     - +0.357
   * - sign-off hold (ns)
     - +0.028
     - +0.030
   * - standard-cell area without fill (um2)
     - not recorded
     - 922,376 (60,417 cells, 968 of them diodes)
   * - static IR drop, VDD / VSS
     - not run
     - 0.08% / 0.10% at the TopMetal2 crossings

The whole sign-off run and the own checks are summarized below, from ``make_signoff.out`` of that clone.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - seconds
   * - design, size, structure, bench, coverage, mutants, goals
     - pass
     - up to 1,451
   * - equiv, rtl, gatesim, crossings
     - pass
     - up to 1,302
   * - placement, macros, grid, routing, antenna
     - pass
     - up to 329
   * - slack, corners, parasitics, electrical, clocks, constrained, sdc, exceptions
     - pass (setup +0.357 ns, hold +0.030 ns)
     - up to 214
   * - power, ir
     - pass (42.29 mW in the workload at typical; drop 0.08% VDD, 0.10% VSS)
     - 1,029
   * - lvs
     - pass (180,458 instances, 59,942 nets, 154 ports; the SRAMs are black boxes)
     - 515
   * - drc
     - pass (862 KLayout rules)
     - 2,813
   * - record
     - fails on this first write: 14 figures written to ``runs/signoff.csv``, not compared
     - 0
   * - lock, frozen, rebuilt, levels, faults
     - not applicable (the clone has no locked copy beside it; no ECO, no committed views, no hardened block, no fault entry)
     -

The own checks that ``make signoff`` runs after sign-off all passed on the same layout::

   scan_flush: all 8 chains flushed
   RESET PASS                               (final netlist)
   checked 166 pin registers and 344 registers in their fan-in
   TARGETS PASS
   antenna_strict: 31 rules, 0 markers

``make signoff`` therefore ended with exit status 2 (3,621 s), because of the record alone.
The hand-off views were built in the same run.

A second whole run, in the project checkout with the record committed, passed the record's 16 figure comparisons (within 2%, the slacks within 2% of the period) and every other check, lock included.
Its record check still failed on one item, because ``signoff/pending`` still held the row ``fce:record`` when the run started::

   FAIL  record       16 of 17 items passed, 0 s
           fail pending/*: nothing fails under the pending row fce:record: remove the row
   SIGNOFF FAIL fce (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The row was then removed, and a third whole run at commit 547633c, in the project checkout, signed the block off::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fce: 30 passed; not applicable: frozen, rebuilt, levels, faults

DRC noted in each run that it did not check density, which the chip's fill must meet.
