Design review
=============

The plan was read against the requirements by readers who had no part in writing it.
Each finding below has the case that fails, its severity, the fix now in ``plan.rst`` or ``interface.rst`` (or the reason for none), and the test or run that covers it.
Rows DR1 to DR13 come from the first reading, and rows R1 to R6 from a second one.
Rows E1 to E3 come from a reading of the second revision's change (``eco/fce_eco/rtl.patch`` and the plan's section Second revision) against the requirements and the plan, by a reader who had no part in the change.
Rows M1 to M3 come from a reading of release 1.2's plan (the plan's sections Spare cells and Third revision) against the project as it stood at release 1.1.
Rows G1 to G5 come from a reading of release 1.3's plan (the plan's section 150 MHz grade) against the project as released in 1.2; no timing was run for that reading.
A cover marked *planned* is not built yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - DR1
     - The sum over all 48 products includes the diagonal, and nothing adds the old current back. One uncoupled filament with rhs 1,000 and warm start 600 alternates 400, 600, 400.
     - serious
     - The update adds ``x(i) * 2^UPDATE_SHIFT`` before the shift, with the diagonal loaded as ``2^UPDATE_SHIFT``. The old current reaches the solver off the loop as the eighth term.
     - model tests (single filament, coupled pair, clamped filament, random systems against a plain Gauss-Seidel); every bench run compares each frame with the reference
   * - DR2
     - A full reload spreads over about 60 control cycles, so frames are estimated from partly new banks, and a host access can meet a block read.
     - serious
     - Bank accesses only while disabled and idle, else ``reg_err`` with no effect. Frames taken while disabled are discarded and counted.
     - bench run ``reload``
   * - DR3
     - A request raised in a core reset hangs, one open at reset can run twice, and an acknowledge lost in reset leaves the cfg side waiting.
     - serious
     - The core's reset state crosses into ``cfg_clk`` and ends an open request with ``reg_err``. Both handshake synchronizers reset to 1, and each side waits to see the other's level low after its own reset.
     - bench runs ``core_reset``, ``cfg_reset``, ``both_resets``
   * - DR4
     - A bank access waiting for the end of a frame holds the port while ``est_ready`` is low, so ``STATUS`` cannot be read. A ``SOLVER_CTRL`` write lands mid-frame, so one frame mixes two settings.
     - serious
     - Every request completes within 12 ``cfg_clk`` cycles. ``CTRL`` and ``SOLVER_CTRL`` are copied at each frame's first word.
     - bench run ``backpressure``
   * - DR5
     - A zero shifted through the core reset synchronizer resets the whole domain in the middle of shift.
     - serious
     - Reset synchronizers and the reset copies are off the chains, ``scan_mode`` drives the resets from the ports, and the crossing list has separate entries per mode.
     - scan flush simulation through all eight chains (*planned*, with the chains)
   * - DR6
     - An asynchronous reset inside an SRAM write's setup window clears enable and address flops at different instants, so a word is written at a partly cleared address.
     - moderate
     - SRAM pin registers have no asynchronous reset. Enables are forced low from the second edge by a clocked reset copy, and the logic feeding the pin registers is cleared synchronously from the third.
     - ``scripts/check_sram_pins.tcl`` on the synthesized netlist (``make sram-pins``, in CI); bench run ``core_reset`` during bank loads with read-back
   * - DR7
     - Without ``meas_last`` on word 64 a 65th word wraps the buffer index. An early ``meas_last`` leaves later passes reading the previous frame.
     - moderate
     - Exactly 64 words with ``meas_last`` on the last, otherwise the frame is discarded and counted.
     - bench run ``framing``
   * - DR8
     - The threshold change needs to know that a filament is at zero, but the old current sits in its lane up to 1,110 um from the solver.
     - moderate
     - The old current reaches the solver (DR1), so its zero test is there.
     - the later revision's bench runs and routed timing of S4
   * - DR9
     - The north row needs 2,860 um, more than a 52% core is wide at 8 lanes.
     - moderate
     - The floorplan script derives the core and fails if a row does not fit. The fallback is row R6.
     - floorplan stage and ``flow/check_targets.tcl`` in CI
   * - DR10
     - The first update of a frame takes ``x(47)`` from the last stage, which then holds other work.
     - minor
     - The bypass and the current write act only on a valid update of the same frame.
     - bench run ``workload`` (every frame after the first is compared)
   * - DR11
     - The latency table left out the right-hand side drains, and the lanes hold about 236 flops each, not 200.
     - minor
     - The latency table reads about 1,520 cycles at 12 lanes, and the lanes are budgeted at 2,850 flops.
     - latency figure of bench run ``workload``
   * - DR12
     - The usable stage time left out clock derate and skew, about 5.7 ns rather than 6.1 ns.
     - minor
     - S3 is held to 5.2 ns at synthesis.
     - placed timing at the slow corner with scan flops, clock gates, 5% OCV and 3% uncertainty (``runs/``)
   * - DR13
     - The size limit was read as 34,000 cells, allowing 51,000.
     - none
     - None: the limit sets 68,000 cells, so the size check allows 102,000.
     - cell count of the first synthesis (``runs/``)
   * - R1
     - The drain writes the right-hand side while ``core_rst_n`` falls. Phase and address flops clear at their own delays, and unreset pin registers capture a write with a partly cleared address, so an offset or coordinate word is overwritten and survives the reset.
     - serious
     - The reset sequence of DR6: the pin registers' fan-in is cleared synchronously one edge after the enables are forced off, and the sequence is part of the minimum reset length (80 ns).
     - ``scripts/check_sram_pins.tcl`` (166 pin registers and 183 registers in their fan-in, none reset asynchronously); bench run ``core_reset`` with resets in every half ``cfg_clk`` cycle of a bank commit and read-back
   * - R2
     - A cfg reset falls after the core has committed a bank write but before ``reg_ack`` rises. The host keeps ``reg_req`` high, the cfg side sends it again after reset, and the same data lands one word higher without an error.
     - serious
     - A request that is high while the cfg side is in reset completes with ``reg_err`` and is not sent to the core. The host must write ``BANK_ADDR`` again.
     - bench run ``cfg_reset``
   * - R3
     - A reset of the sending domain clears the handshake payload while the other side captures it, so a write executes with a mixed address, or a read returns zero without an error.
     - serious
     - The payload and response holding registers have no reset and load only for a new transfer with the handshake idle.
     - bench runs ``core_reset`` and ``cfg_reset`` in every cycle of a transfer; crossings check (qualified payload)
   * - R4
     - An early ``meas_last`` followed by dropping to the next ``meas_last`` also discards the next, correct frame.
     - moderate
     - An early ``meas_last`` ends the bad frame, and the next word starts a new one. Words are dropped to the next ``meas_last`` only after a 64th word without it.
     - model and bench run ``framing``
   * - R5
     - The later revision adds eight flops on the register block's gates, but the frozen tree may already have eight sinks on those leaves.
     - moderate
     - The leaves that clock ``SOLVER_CTRL`` and its frame-start copy keep four free sinks each. The two are on separate gates in the RTL (``u_gate_solver`` and ``u_gate_frame`` in ``fce_regs``).
     - ``flow/cts.tcl`` adds four flops to each leaf of the two gates in its check and stops the stage if one breaks fanout 8 or the slew bound (``8_cts.spare.rpt``, worst 0.178 ns at slow in run R005)
   * - R6
     - Moving the parameter bank to the south row at fewer lanes moves the same overflow to the other edge.
     - moderate
     - At fewer lanes the parameter bank is placed inboard at the west end, so each edge row needs about 2,415 um. At 12 lanes the rows fit as planned (north row 2,860 um of 3,336 um), so the fallback is not built.
     - floorplan stage row-fit check, and ``flow/check_targets.tcl``
   * - E1
     - ``old_term`` was loaded every cycle. After the frame's last update the output phase moves the read port on at once, so in S4 of that update ``old_term`` holds the new ``x(0)`` in place of the old ``x(47)``. In the bench run ``extremes`` with ``LEAVE_K`` forced to 12, filament 47 with old value 3,844 and proposed value 3,844 was written as 0. The reverse case also occurred (a held filament not held).
     - serious
     - ``old_term`` loads only at step 5 of an update and holds until the next, which S3 sees as before and S4 now sees for the right filament. No flop or clock changes.
     - bench runs with ``LEAVE_K`` above 0 over whole frames, the second revision's workload at ``LEAVE_K`` above 0 against the model; equivalence of the final netlist to the patched RTL
   * - E2
     - The compare and the forced zero add about 0.8 ns from ``UPDATE_SHIFT`` and the new ``LEAVE_K`` copy to the lanes (an unplaced synthesis of S4 gave 2.37 ns against 1.57 ns), on a path that has +0.357 ns at slow in R006, and about 0.6 ns from ``acc_q``, which has 1.8 ns.
     - serious
     - The second revision's functional constraints give the paths from the frame-start copy (``UPDATE_SHIFT`` and ``LEAVE_K``) to the lanes' current and operand registers two cycles for setup, because the copy changes only at a frame's first word and never during a solve.
     - an assertion in the second revision's RTL, checked in every bench run in ``func``, that the copy never changes at the edge before a current write or bypass, seen to fail on a copy planted to change during a solve (``make eco-settings-plant``) and silent through the ``shift`` run; sign-off slack and exceptions checks at ``fce_eco``
   * - E3
     - The second revision's testbench was the base's, so ``+test=settings`` fails on the read-back of ``SOLVER_CTRL[11:8]`` and no run uses ``LEAVE_K`` above 0.
     - moderate
     - The testbench change in ``eco/`` adds the read-back, generated cases for ``LEAVE_K`` from 1 to 15 and a sustained workload at ``LEAVE_K`` above 0.
     - bench runs of ``designs/fce_eco.json``
   * - M1
     - make applied every patch in ``eco/`` to one copy, which fed the second revision's bench, synthesis and sign-off. The ``late`` change edits the ``STATUS`` term of the read mux in ``fce_regs.sv``, which is context of the ``LEAVE_K`` hunk, so one patch fails to apply; written apart, ``fce_eco`` would carry ``late`` and ``fce_meco`` ``LEAVE_K`` (about 245 cells that no island holds), and the second revision's synthesis, which depended on ``eco/rtl.patch`` alone, would not rebuild.
     - serious
     - Each revision keeps its patches in a folder of its own (``eco/fce_eco/``, ``eco/fce_meco/``), ``make eco-src`` and ``make meco-src`` apply them to copies of their own (``build/eco/src``, ``build/meco/src``), and each revision's synthesis depends on its own patches only. ``fce_meco`` is patched from the base.
     - both copies built from a clean clone by CI (``make eco-ci``, ``make meco-ci``): the ``fce_eco`` copy is equal to release 1.1's (``diff -r`` against R016's, run R018), its ``LEAVE_K`` = 0 stream matches ``fce``'s, and the ``fce_meco`` bench runs the ``late`` run; the release run from a clean clone is still to be made
   * - M2
     - The flow destroys and reroutes the 16 wide trunk, H-tree and tap nets on Metal4 and Metal5 whenever the detailed router runs on a routed database. A metal-only stage written that way redraws Metal5 and Via4, and ``[frozen]`` with ``base_layers``, ``pins`` and ``outline`` compares cells, fill, pins and the outline, not wires, so it would pass as a Metal1 to Metal4 change.
     - serious
     - The metal-only stage routes only the changed nets, in a scratch session from the base's DEF with every other net held as special wiring and Metal4 as the top layer, and splices the result. ``[frozen]`` also keeps ``ports``, ``pin_order`` and ``clock_tree``, and its ``layers`` hold Metal5, TopVia1 and TopMetal1.
     - sign-off's ``frozen`` check at ``fce_meco`` (R019); ``make clock-report`` at ``fce_meco`` against the base's (R019); the stage's report of the layers each rerouted net uses before and after (R019: Metal2 to Metal4 and Via1 to Via3, none above)
   * - M3
     - Spare flops with their resets tied look like registers without a live reset, so the stitcher may put one directly ahead of a register that drives an SRAM pin (DR6). A metal change that connects its reset then fails ``scripts/check_sram_pins.tcl``. The second revision's splice of its eight flops, whose resets are live, skipped only synchronizer pairs and had the same gap.
     - serious
     - The stitcher counts every spare flop as a flop with a live reset, and the ECO stage never splices a flop directly ahead of a guarded register or next to a spare flop.
     - ``make sram-pins-final`` at all three levels (R018, R019), and ``make sram-pins-spare-reset`` on a copy of the base's netlist with every spare flop's reset on the core reset (R018; its self-test fails a copy with a live-reset spare ahead of an SRAM-pin register)
   * - G1
     - The plan's starting table came from R021's worst three paths a mode, so a class at or above +0.606 ns there was missing. R016's worst path, ``u_solver.step_first[4]_reg`` to a lane accumulator's gate enable (+0.324 ns), would be -0.29 ns at 6.666 ns, and the grade's own placement can put it anywhere in that range. A later gate clock, the lever planned for ``meas_valid``, would delay the accumulator flops, which feed S2.
     - serious
     - The first step times R021's and R016's final databases at 6.666 ns and lists every class below +0.2 ns with its endpoint count. The solver's gate enables get their own lever (``step_first`` cloned a slice, gate copies beside their leaves), never a later accumulator clock, held in reserve until the grade's own layout shows the class short.
     - R022's class tables (``runs/r022_grade_sta.rst``); ``make grade-classes`` on the grade's final database, which holds the class at +0.2 ns: +0.435 ns in R025 with no lever used, and the grade's worst-path tables in R024 and R025; *planned*: the same in the release run
   * - G2
     - ``u_gate_frame`` clocks the frame settings that launch through the S4 shift to the lanes, about 950 um, the worst path of R007 (-0.26 ns at the grade). Delaying the gate copies' clock delays these flops too, and pushing their leaves late fails ``make spare-sinks``.
     - serious
     - Time is won above the gate: each copy drives its flops directly and sits near them. Frame settings to the lanes is a class of its own under the 0.2 ns floor, and takes ``fce_eco``'s two-cycle exception with its assertion, bound into the grade's bench, only if the physical attempts miss.
     - ``make grade-classes`` (R025: ``meas_valid`` to the frame gate +0.998 ns, frame settings through S4 +0.782 ns, with no gate moved and no exception) and ``make spare-sinks`` at ``fce_150`` (R025: 4 leaves of ``u_gate_solver`` and 7 of ``u_gate_frame`` take four more flops each); *planned*: the same in the release run
   * - G3
     - The path is ``u_banks.read_bank[7]_reg`` to ``u_banks.bank_read_data[23]_reg`` (-0.08 ns at the grade). ``bank_read_data`` is one 64-bit register behind a select over capture rows on both macro edges, about 3 mm apart. The plan placed capture registers at their macros, which they already are, so the lever changed nothing.
     - serious
     - Clone ``read_bank`` a macro row, and judge the data paths from the capture rows as part of the class. If the select paths still miss, they take two cycles for setup and one for hold, since ``read_bank`` follows ``BANK_ADDR``, which only a port request changes, with the proof beside the exception and an assertion bound into the grade's bench.
     - ``make grade-classes`` (R025: +0.903 ns on the grade's own placement and repair, with no clone and no exception, so no assertion is bound into the grade's bench); R022 shows the class's worst path at R021 as weak drivers on long wires, which repair at 7.299 ns left because it had slack
   * - G4
     - The area budget was written against release 1.1's cell area (880,886 um2). Release 1.2's base with the islands has 900,309 um2, and ``flow/check_targets.tcl`` passes floorplan utilization only from 51% to 53%, so the grade's netlist can grow about 30,500 um2 before it fails.
     - serious
     - The budget is within 3% of 900,309 um2 (about 927,300 um2), and utilization at the floorplan at most 53%, checked at the grade's first synthesis on its own floorplan.
     - ``make grade-targets`` on the grade's placed database (R023: 51.88% on its own floorplan, whose database equals the base's) and ``make targets-final`` at ``fce_150``, which reads the grade's floorplan (R025: pass); sign-off's cell area 902,550 um2 (R025)
   * - G5
     - Every stage hash holds ``NUM_THREADS``, and the grade reads the base's floorplan, final database and spare report. A grade target called with the grade's thread count would rewrite a base hash and rebuild ``build/fce`` at that count, as happened in R010 and R019.
     - serious
     - The grade's hashes hold ``GRADE_THREADS``, the base's floorplan is an order-only input of the grade's floorplan stage, the grade's checks read the grade's own files, and ``make base-md5`` compares every stage database of ``build/fce`` with R021's.
     - ``make base-md5`` (R023 and R025: the base rebuilt after its floorplan, placement and strict antenna scripts changed has R021's md5 at every stage); ``flow/hash.sh`` stops make where a stage would be rebuilt only for another thread count; *planned*: the md5 table of ``build/fce`` in the release run

The reading also found these lesser points, which changed the plan: a read-to-clear ``late`` would be lost when a cfg reset cut a read that the core had executed, so the flag is cleared by writing 1; with ``est_ready`` high every frame takes 1,505 cycles, so ``late`` reports backpressure only and its cases hold ``est_ready`` low; islands are about 280 um2 and the change needs about 17 cells near ``u_regs``; the free-running spare flops cost about 0.5 to 1 mW against the power goal; and two islands near ``u_port_cfg`` hold ``cfg_clk`` flops.

The reading of the second revision also worked these cases without finding a fault: the compare against the rule for every 40-bit sum, ``UPDATE_SHIFT`` and ``LEAVE_K`` from 0 to 15 and every old value (a SAT proof, ``LEAVE_K`` = 0 equal to the base), hold on the new flops (the like path from ``SOLVER_CTRL`` to its copy has +0.157 ns at fast in R006), the frame-start copy on the same gate and edge as the other fields, reset of both new registers by the core reset, the eight flops in chains 0 to 6 (six chains of 861 and one of 860), read-back in both revisions, and the 200-cell allowance (about 15 output gates, 4 read-back bits and 30 ``old_term`` inputs change, and about 105 compare cells and 8 flops are added).


The reading of release 1.3's plan also found these lesser points, which changed the plan: the claimed room for a later ECO on the grade needs about 0.6 ns on S4 for the threshold compare, so S4 keeps 0.6 ns; ``make targets-final`` and the spare report read the base's floorplan and ``reports/spares.txt``, and at the grade they read the grade's own; the bench paces frames every 2,740 cycles, so at 6.666 ns the workload runs 54.7 kHz frames, which the integration notes state beside the grade's power; and the constants that the SDC and the sign-off configuration derive from 7.299 ns (the scan ports' budget in ``func``, the crossing and reset bounds) are derived again for 6.666 ns. Memory for two flows side by side in 48 GiB was not checked in the reading.
