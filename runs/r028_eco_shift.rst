R028: the second revision's frame-settings assertion in shift, and the revision signed off again
================================================================================================

The second revision's RTL assertion on the frame-start copy (``fce.sv``, FRAME SETTINGS CHECK in ``eco/fce_eco/rtl.patch``) guards the two-cycle setup exception of ``constraints/fce_eco_func.sdc``, which holds in ``func`` only.
In shift every clock gate's test enable is open, so in the RTL ``SOLVER_CTRL`` loads the port's data and the frame-start copy loads ``SOLVER_CTRL`` at every ``core_clk`` edge.
A frame taken in shift therefore met a changing copy in its solve, and the assertion stopped the simulation although the design did what it is meant to.
The base and ``fce_meco`` have no such assertion.

Test
----

The second revision's ``settings`` run now ends with a shift part (``eco/fce_eco/tb.patch``).
After a core reset it loads every bank through the port, sets ``SOLVER_CTRL`` to 0x4048 and ``CTRL`` to 1 and runs one frame to its estimate at 137 and 50 MHz.
Both clocks then go to 40 ns, ``scan_mode`` rises 100 ns later and ``scan_en`` 50 ns after that, at a ``core_clk`` fall.
For 2,400 cycles the part offers a 64-word measurement frame with ``meas_last`` on its 64th word, holds ``est_ready`` high, drives random ``scan_in`` and writes ``BANK_ADDR``, ``BANK_WDATA_LO`` and ``BANK_WDATA_HI`` with random banks, words and data through the four-phase handshake.
It then shifts zeros through every chain for 1,000 cycles, closes its last request, idles four cycles, drops ``scan_en``, asserts both resets under ``scan_mode``, drops ``scan_mode``, restores the functional clocks and releases the resets.
It reads back all 1,792 bank words and compares them with what was loaded, and runs one more frame.
The bench's core and cfg monitors judge ``func`` only, and its measurement driver stands aside during the part.
The part is appended to ``settings`` because sign-off allows twelve bench runs and the revision had twelve, and it restarts the bench's generator from the seed, so its draws do not depend on the part before it.

The bench was run with each of three versions of the RTL patch, ``settings`` at seeds 1 to 6 (``build/eco_shift``, 2 jobs):

.. list-table::
   :header-rows: 1

   * - RTL patch
     - seeds 1 and 5
     - seeds 2, 3, 4 and 6
     - netlist (``build/fce_eco/1_synth.v``)
   * - as released (commit cc97a84)
     - FAIL at 1,071.6 and 1,071.7 us: ``fce.sv:423: Assertion failed in fce_tb.dut: frame_solver_ctrl changed at the edge before a current write or bypass``
     - PASS
     - 91,437 cells, md5 385288a5e45ca3108ba80bce009fa5a4
   * - first mend: the mode terms in the ``if`` around the assertion
     - PASS
     - PASS
     - 91,668 cells, another mapping
   * - second mend: the mode terms inside the asserted expression (commit 9502538)
     - PASS
     - PASS
     - 91,437 cells, md5 385288a5e45ca3108ba80bce009fa5a4

Each shift part took its 64 words from the first shift edge on, had 219 bank writes answered in shift and compared 1,792 bank words after it; with the zero flush the run takes about 1.79 ms of simulated time and 2 to 4.5 s of wall time, and the released patch still stops at 1,071.6 and 1,071.7 us at seeds 1 and 5.
The assertion now applies in ``func`` only: it is not evaluated while ``scan_mode`` or ``scan_en`` is high, nor at the first edge after shift, whose past values were shifted in.

Netlist
-------

Synthesis reads the RTL with ``--ignore-assertions``.
In the first mend ``$past(scan_mode)`` and ``$past(scan_en)`` stood in the ``if`` condition, outside the assertion, and were elaborated, and ABC then mapped the whole revision differently (91,668 against 91,437 cells).
The ECO stage built from that netlist added 254 cells and removed 34, against 250 and 24, so the layout would have changed.
That build was stopped before its sign-off finished, and nothing of it is kept.
In the second mend the terms are part of the asserted expression, and the synthesized netlist has the md5 of the one synthesized from the released patch (a clean clone at cc97a84, and R027's clean clone at f7bd406).

Planted change
--------------

``make eco-settings-plant`` copies the revision's sources, makes the frame gate also open on a ``SOLVER_CTRL`` write (``frame_start | write_solver``), and runs ``backpressure``, whose random traffic writes two values of ``SOLVER_CTRL`` within one frame::

   CAUGHT gate_opens_on_write: [479794000] %Error: fce.sv:427: Assertion failed in fce_tb.dut: frame_solver_ctrl changed at the edge before a current write or bypass
   SETTINGS PLANT PASS: +test=backpressure stopped on the frame settings assertion

``make eco-settings-plant-selftest`` plants a gate that opens on a write that never comes, and the check fails it, as it must::

   MISSED gate_opens_on_no_write: +test=backpressure gave PASS without the assertion's message, its last line: BENCH PASS
   SETTINGS PLANT FAIL: the frame settings assertion did not stop +test=backpressure

``make eco-ci`` passed in a local ``.ci/run`` on a clean clone at c059090 (lock, design, bench, coverage and mutants at ``fce_eco``, both workload streams, ``--early`` on the synthesized netlist), and the whole ``make test`` passed there in 2,191 s.

Layout
------

The ECO stage was run again in the working build on R027's base (whose 16 stage files have R021's md5), from the second mend's netlist, at 8 threads (3,481 s, beside other runs)::

   cells added                         250  (18 antenna diodes, 207 patch logic, 8 registers, 17 repair buffers and gates)
   cells removed                        24  (listed in eco_cells.txt)
   base cells moved                     12
   base cells resized                   37
   strict antenna check 1: ANTENNA FAIL, 2 marked gates
   strict antenna check 2: ANTENNA PASS, 0 marked gates

``final.odb`` (26a08821aded2857e7e760f9ddac6b60), ``final.v`` and ``final.def`` have the md5 of R027's, built from the released patch at f7bd406, and the counts are R018's and R021's.
So the revision's netlist and layout did not change, and the ``[frozen]`` except list of ``signoff/fce_eco.toml`` still fits it.

Gate-level simulation of the shift part
---------------------------------------

The first whole sign-off of this layout with the shift part, before the zero flush, failed one item, and was stopped after it::

   FAIL  gatesim      23 of 24 items passed, 2382 s
           fail final/test=settings: fails from seed1, seed2, seed3, ones: BENCH FAIL at 1230954.300 ns, core cycle 10556: bank 0 word 235 bits 31:0: read 55b6572d, expected ec27e783, after: CHECK shift: 2401 edges with scan_en high, 64 words taken from edge 1 on, 591 writes answered

The synthesized netlist, which has no chains, passed, and so did the RTL.
In the final netlist the flops hold scan data in shift.
A bank's enable and write registers have no reset and are cleared through ``sram_off_n`` at a ``core_clk`` edge (``fce_banks.sv``), and the wrapper gates the macro's enable with ``scan_en`` alone, so the macro acts at the first edge after ``scan_en`` falls on whatever bits were shifted into those registers, even with the core reset asserted under ``scan_mode``.
The interface promises the enables low only while ``scan_en`` is high, and now says this (Test mode).
The shift part therefore ends shift as a test program that keeps the SRAM contents must, with zeros shifted through every chain, and ``signoff run signoff/fce_eco.toml --only gatesim`` then passed, 24 of 24 items, in 612 s.

Sign-off
--------

``make signoff-revision REVISION=fce_eco NUM_THREADS=8`` in the working build at c059090 wrote the views and ran the whole sign-off, the kit's extra DRC rules included, and then the revision's own checks::

   PASS  equiv        6 of 6 items passed, 126 s
           note: compared only with scan_en = 0, scan_mode = 0
   PASS  bench        16 of 16 items passed, 166 s
   PASS  frozen       9 of 9 items passed, 217 s
           note: clock_tree: frozen.except allows 8 changes
           note: placement: frozen.except allows 36 changes
   PASS  exceptions   3 of 3 items passed, 232 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or
                 false paths inside one clock, at constraints/fce_eco_func.sdc:11, constraints/fce_eco_func.sdc:12
   PASS  coverage     3 of 3 items passed, 374 s
   PASS  rtl          6 of 6 items passed, 598 s
   PASS  gatesim      24 of 24 items passed, 2192 s
   PASS  mutants      2 of 2 items passed, 2307 s
           note: survivor 96 (control): .../eco/src/rtl/fce_solver.sv:145: u_banks.ctl_rst_n stuck at 1 as the
                 condition of 'if (!ctl_rst_n) begin', in the logic of u_solver.step_done
   PASS  drc          3 of 3 items passed, 3134 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_latency_cycles=1505 synth_cells=91430 die_area_um2=2.8168e+06 core_area_um2=2.7242e+06
            cell_area_um2=9.0308e+05 wire_length_um=3.4407e+06 power_mw=33.123 period_ns=7.299
            setup_slack_ns=0.52368 hold_slack_ns=0.045915 timed_endpoints=27481 exceptions=22
            excepted_endpoints=4746 max_delays_ns=47.299 multicycles=3 eco_cells_changed=49
   SIGNOFF PASS fce_eco: 31 passed; not applicable: rebuilt, levels, faults

Every figure is R021's for the second revision. ``rtl`` proved the synthesized netlist equal to the RTL patched by the new ``rtl.patch`` (69 of 69 outputs, 6,254 of 6,254 registers' next states) and ``equiv`` the final netlist equal to the synthesized one (69 outputs, 6,115 registers), both with ``scan_en`` and ``scan_mode`` at 0.
The multicycle paths keep their assertion, which the settings plant shows failing in ``func``.

Own checks, all passing: scan flush (chains 0 to 6 of 878 to 879 flops, chain 7 of 87), four-state reset on the final netlist (RESET PASS), SRAM-pin registers and the spare-reset check with its self-test, targets (TARGETS PASS), strict antenna deck on the final GDS (31 rules, 0 markers), grid current density (largest ratio 0.587) and its self-test, spare sinks (12 leaves at slow and at fast, with the ``LEAVE_K`` flops) and its self-test, spare report (63 islands, 1,260 cells, 0 used) and its self-test, power split and its self-test.
Each self-test failed its bad input, as it must.

.. image:: images/r021_fce_eco_layout.png
   :width: 480

Routed layout of R028's second revision; the picture that ``make pictures`` wrote has the md5 of R021's, so R021's file is shown.

Not checked
-----------

- The shift part checks nothing functional during shift, since the block promises only that its SRAM enables are low there. Sign-off's bench may not reach inside the design, so the enables are not observed directly; the read-back of every bank word after shift stands for them.
- A scan test that ends on other chain contents can read or write a macro at the first edge after shift, and no run shows it.
- A first version of the part dropped its last request before the answer, and in the RTL that bank write reached its bank at the first ``core_clk`` edge after ``scan_en`` fell, with both resets already asserted under ``scan_mode``. The part now closes its last request first, so that case is not checked either.
- Whether the part meets the fault depends on the random data: two of six seeds stop on the released assertion.
- The plant is caught because ``backpressure``'s traffic writes two values of ``SOLVER_CTRL`` within a frame; the ``leave`` run passes with the plant in.
