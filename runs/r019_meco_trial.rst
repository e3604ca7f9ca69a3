R019: the first metal-only change, fce_meco on R018's base
==========================================================

The third revision was built by the metal-only stage on R018's final database, and judged by the whole sign-off with the record::

   make NUM_THREADS=8 meco
   make NUM_THREADS=8 REVISION=fce_meco SIGNOFF_JOBS=6 signoff-revision RECORD=--record

This is a working checkout, not the release run.
Three tries were made on R018's base; the third is the one recorded below, at commit 9a01368 for the stage.

- The first stopped at once, with no free spare flop, since the stage still looked for the islands' tie nets under R017's names.
- The second built the revision in 371 s. Its sign-off passed ``frozen`` (9 of 9) and ``equiv`` (6 of 6) but stopped in ``routing``: the detailed router's checker died with signal 11 in ``dbMPin::getPinAccess``, since the stage had read the spliced DEF into the session that held the base, whose masters kept pin access points into the destroyed block. Written from the final DEF in a session of its own, the database read cleanly, and the checker then found four Metal2 spacing violations between new wires and held nets (``clock_leaf_144_X`` and ``meco_late_next`` at 719.520 549.125 um, ``net24023`` and ``u_regs.state[2]``, and two with the branch of ``u_regs.op_select[2]``). Each held net's wiring had been turned into special wiring through the path iterator, which leaves out the router's RECT patches, so the scratch router never saw them (``clock_leaf_144_X`` has a Metal2 patch 0.17 um from where ``meco_late_next`` ended).
- The third holds the 90,135 RECT patches of the held nets too, and writes the database from the final DEF.

Before these, the stage was developed on R017's base, which exposed two faults that were fixed on the way:

- Yosys and OpenSTA refused R017's netlist because every island's tie net had the name of its tie cell (R017's parasitics failure), so sign-off's ``frozen`` and ``equiv`` checks stopped before comparing anything. R018's tie nets are ``spare_N_tie_high_K`` and ``spare_N_tie_low_K``.
- The first form of ``eco/fce_meco/patch.v`` read the request's state bit where the RTL read ``executing``, which matches only while ``op_select`` is one-hot. Since ``op_select`` has no reset, a register-by-register proof would see other states. The RTL change now drops only the write's error, keeps ``STATUS`` read-only to every action, and lets the read of ``late`` through the refusal as every other field, and the patch reads the base's ``executing`` term (``_150650_/X``), so the two agree in every register state.

Mapping and spares
------------------

Yosys and ABC mapped ``patch.v`` onto the islands' gate kinds: 19 gates (3 ``and2``, 5 ``nand2``, 2 ``inv``, 4 ``o21ai``, 1 ``or2``, 3 ``nor2``, 1 ``a21oi``) and the flop ``late``.
Each gate took the nearest free spare in topological order.
The detailed router could not reach the pins of six spares under held wires of other nets (``spare_21_o21ai``, ``spare_21_and2``, ``spare_20_nand2``, ``spare_20_inv_0``, ``spare_19_nand2``, ``spare_37_o21ai``), which the stage read from the router's markers, and it ran again without them each time, so the fourth try routed clean.
OpenROAD's antenna check then marked ``meco_rdata_new``, and the stage moved ``spare_20_diode_0`` off its tie onto that net and routed the two nets again.
The stage took 353 s.

.. list-table::
   :header-rows: 1

   * - island
     - spares used and the gate each takes
   * - 3
     - ``and2``, ``nand2``, ``nor2``, ``o21ai`` (the compare of ``latency`` against 1,600, and the ``executing`` term of the read)
   * - 4
     - ``a21oi``, ``nand2``, ``nor2``, ``o21ai``, ``or2`` (the compare)
   * - 20
     - ``and2``, ``inv_1``, ``o21ai`` (the status write and the clear), ``diode_0`` (antenna diode on ``resp_rdata[4]``'s new D)
   * - 21
     - ``flop_1`` (``late``, its reset on ``net24608``, the core reset of ``u_regs``), ``nand2``, ``nor2``
   * - 37
     - ``and2`` (``resp_err``'s new D), ``inv_1``, ``nand2`` (``late``'s D)
   * - 38
     - ``nand2``, ``o21ai`` (the read term and ``resp_rdata[4]``'s new D)

Six islands near ``u_regs`` gave 21 spares; the plan expected three or four islands, but an island holds one gate of a kind and the compare needs several of a kind.

.. image:: images/r019_spare_map.png
   :width: 100%

The 21 used spares in red and the 58 rerouted nets in magenta over the islands and the placement.

Routing and layers
------------------

58 nets changed: 19 gate outputs and the base nets that the patch reads or cuts.
57 were routed whole on Metal2 to Metal4 in a scratch session from the base's DEF, with the other 58,787 nets, the 16 wide clock nets among them, held as special wiring.
``u_regs.op_select[2]`` has 157 um on Metal5, and its buffered copies already drive 8 loads each, so it keeps all its wires and gains a branch tapped from its Metal2.
After the splice the stage compared the result with the base's DEF: every held net, cell, pin and special net reads as before.

.. code-block:: text

   changed nets, total       Metal2    Metal3    Metal4   Metal5    Via1  Via2  Via3  Via4
   base (um, cuts)            720.7   1,169.5       0.0    157.0     226   203     3     3
   fce_meco                 2,998.5   4,591.9   1,986.3    157.0     245   342    42     3

   Layers redrawn, with the number of nets: Metal2 58, Metal3 57, Metal4 16, Via1 58, Via2 57, Via3 16
   Layers above Metal4 and Via4: none

The change costs the masks of Metal2 to Metal4 and Via1 to Via3.
After the diode ``check_antennas`` found no violation, and no new path missed hold, so no delay cell was used.

Timing
------

The stage's own report, base against ``fce_meco`` (flow Liberty, extracted):

.. code-block:: text

   clock      corner check        base   fce_meco
   core_clk   slow   setup       0.444      0.327
   core_clk   slow   hold        0.114      0.114
   core_clk   fast   setup       2.503      2.500
   core_clk   fast   hold        0.026      0.026
   cfg_clk    slow   setup       6.416      6.416
   cfg_clk    fast   hold        0.074      0.074

   new paths, through a used spare or from the flop
   slow   setup       8      0.327  u_regs.resp_rdata[4]_reg/D
   slow   hold        7      0.888  spare_21_flop_0/SCD
   fast   hold        7      0.286  spare_21_flop_0/SCD

Sign-off
--------

``signoff run signoff/fce_meco.toml --record`` on the third try's database: SIGNOFF PASS, 30 passed, 2,418 s of it DRC with the extra rules.

.. code-block:: text

   PASS  frozen   base_layers, ports, pins, pin_order, outline, clock_tree: 0 changes; layer/Metal5, layer/TopVia1, layer/TopMetal1: 0 changes
   PASS  goals    cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (each at most 0); power_mw 33.089 (at most 34)
   PASS  equiv    6,108 of 6,108 registers' next states, 69 of 69 outputs proved equal to the resynthesized patched RTL
   PASS  routing  6 of 6 (0 router violations)
   figures: power_mw=33.089 setup_slack_ns=0.4664 hold_slack_ns=0.045316 synth_cells=91222

``make clock-report`` gives the base's figures exactly (registers 1.590 to 1.876 ns at slow, SRAM pins 1.658 to 1.787 ns, ``cfg_clk`` 0.427 to 0.511 ns), and the power split gives 9.318 mW in the clock network against the base's 9.314.
The worst setup path of the functional mode is now the new read term, +0.466 ns at slow (``u_regs.op_select[5]_reg/Q`` to ``u_regs.resp_rdata[4]_reg/D``), against +0.532 ns for the base's worst.

Own checks: scan flush of all eight chains, four-state reset, SRAM-pin registers, floorplan targets, strict antenna deck (0 markers), current density (largest ratio 0.596) and its self-test, power split and the pictures passed.
Two failed, both from the stage's outputs rather than the change:

- ``make spare-report`` found the unused spares, their ties and the tie nets without ``dont_touch`` (1,114 problems), since the database written from DEF in a session of its own carried none. The stage now sets it again on every base ``dont_touch`` cell and net that the change did not use.
- ``make spare-sinks`` looked for the second revision's ``LEAVE_K`` flops, since it took every revision but the base as one that had used the spare sinks. At ``fce_meco`` the four sinks on each leaf of ``u_gate_solver`` and ``u_gate_frame`` are still free, so it now checks room for four flops there as on the base.

After those fixes the stage was run again, and the DEF, GDS, netlist and both SPEFs came out byte for byte as the signed-off ones (md5), so the sign-off above stands for the layout; the two checks were run on the new database (below).

The stage run again after the fixes (339 s, the same spares and tries) gave the same ``final.def`` and ``final.v`` (md5), SPEFs that differ only in ``*DATE``, and a GDS that differs only in the date fields of BGNLIB and BGNSTR (compared record by record).
On its database ``make spare-report`` passes (63 islands, 1,260 cells, 21 of them used by the metal fix, every other one tied, open and ``dont_touch``) with its self-test, ``make spare-sinks`` passes at slow and fast (12 leaves, each with room for four flops) with its self-test, and ``make sram-pins-final`` passes with ``late``'s reset live on ``spare_21_flop_1``.
The whole own-check set of ``make signoff-revision`` was not run again on it.
