Leominster-FCE plan
===================

Leominster-FCE is the filament current estimator of the plasma control processor.
Once per control cycle (20 us, 50 kHz) it takes 64 magnetic samples, forms the right-hand side of the regularized normal equations for a fixed grid of 48 filaments, runs six projected Gauss-Seidel sweeps warm-started from the last estimate, and sends 48 currents and five moments to the control-law block.
It is one flat block, ``fce``, in IHP SG13G2, timed at 137 MHz (7.299 ns) at the slow corner.
Every result matches the reference model in ``model/`` bit for bit.

This document is the specification.
The ports, registers and the outcome of every conflict at the ports are in ``interface.rst``.
The integration notes are in ``integration.rst``, and the review of this plan is in ``design_review.rst``.

The RTL of the base revision is frozen at commit 423616d.
A later change to it needs a reason from a report, a review or a failing test, which its commit message and the README name.

Function
--------

Arithmetic
~~~~~~~~~~

All arithmetic is two's complement integer.
We write ``sat16(v)`` for ``v`` limited to -32,768 to 32,767, ``sat32(v)`` for ``v`` limited to -2^31 to 2^31-1, and ``v >>> s`` for an arithmetic shift right (rounding towards minus infinity).
Products are 16 x 16 signed.
Every sum is held in 40 bits, and no sum of a legal input reaches 2^39 in magnitude, so no sum wraps.

The shifts come from ``SOLVER_CTRL`` (``interface.rst``), as copied at the start of the frame:

.. list-table::
   :header-rows: 1

   * - name
     - field
     - used by
   * - ``UPDATE_SHIFT``
     - ``SOLVER_CTRL[3:0]``
     - solver update
   * - ``RHS_SHIFT``
     - ``SOLVER_CTRL[7:4]``
     - right-hand side
   * - ``MOMENT_SHIFT``
     - ``SOLVER_CTRL[15:12]``
     - weighted moments

``SOLVER_CTRL[11:8]`` is reserved and reads as zero in the base revision ``fce``.
The second revision, ``fce_eco``, uses it as ``LEAVE_K`` (see Second revision).

Samples
~~~~~~~

Sample ``j`` (0 to 63) is the ``j``-th accepted word of a frame, ``meas(j)``, a signed 16-bit value.
Its offset ``off(j)`` is read from the parameter bank, and the corrected sample is

.. code-block:: text

   y(j) = sat16(meas(j) - off(j))

Right-hand side
~~~~~~~~~~~~~~~

For filament ``i`` (0 to 47), with the response coefficient ``H(i, j)`` from the response banks:

.. code-block:: text

   rhs(i) = sat32((sum over j = 0..63 of H(i, j) * y(j)) >>> RHS_SHIFT)

``rhs(i)`` is written to the parameter bank each frame, so the host can read it back.

Solver
~~~~~~

The solver holds the currents ``x(0..47)``, each 0 to 32,767.
A frame runs six sweeps, and each sweep updates filaments 0 to 47 in order.
Update ``i`` sees every earlier update of its sweep and of the frame:

.. code-block:: text

   acc(i)      = rhs(i) - (sum over j = 0..47 of A(i, j) * x(j)) + x(i) * 2^UPDATE_SHIFT
   proposed(i) = acc(i) >>> UPDATE_SHIFT
   x(i)        = 0 if proposed(i) < 0, 32767 if proposed(i) > 32767, else proposed(i)

``A(i, j)`` is the normal-matrix coefficient from the normal banks, with each row divided by its diagonal.
The host loads the diagonal ``A(i, i)`` as 1.0, which is ``2^UPDATE_SHIFT``, so that the sum holds the old ``x(i)`` once and the added term cancels it.
The hardware does not check the diagonal: the rule above holds for any coefficient.
Adding ``x(i) * 2^UPDATE_SHIFT`` before the shift gives the same bits as adding ``x(i)`` after it, because the added term has no bits below the shift.

Warm start: the first sweep of a frame starts from the currents that the last completed frame left.
After a core reset the currents are zero.
A frame that is discarded (framing error, or taken while disabled) leaves the currents as they were.

Moments
~~~~~~~

With the final currents and the coordinates ``R(i)``, ``Z(i)``, ``RR(i)`` and ``ZZ(i)`` (signed 16-bit, loaded by the host, ``RR`` and ``ZZ`` being the squares pre-scaled by the host):

.. list-table::
   :header-rows: 1

   * - word
     - name
     - value
   * - 48
     - ``M0``
     - ``sum of x(i)``, unshifted
   * - 49
     - ``MR``
     - ``sat32((sum of R(i) * x(i)) >>> MOMENT_SHIFT)``
   * - 50
     - ``MZ``
     - ``sat32((sum of Z(i) * x(i)) >>> MOMENT_SHIFT)``
   * - 51
     - ``MRR``
     - ``sat32((sum of RR(i) * x(i)) >>> MOMENT_SHIFT)``
   * - 52
     - ``MZZ``
     - ``sat32((sum of ZZ(i) * x(i)) >>> MOMENT_SHIFT)``

Estimate words
~~~~~~~~~~~~~~

An estimate is 53 words of 32 bits, in this order:

.. list-table::
   :header-rows: 1

   * - words
     - bits
     - contents
   * - 0 to 47
     - ``[15:0]``
     - current ``x(i)`` of filament ``i`` = word number (bit 15 is always 0)
   * -
     - ``[21:16]``
     - filament number ``i``
   * -
     - ``[31:22]``
     - zero
   * - 48 to 52
     - ``[31:0]``
     - ``M0``, ``MR``, ``MZ``, ``MRR``, ``MZZ``

``est_last`` is high on word 52 alone.

Memories
--------

Seven single-port SRAM macros hold the coefficients.
They are loaded by the host through the register port and keep their contents through a core reset.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - ``BANK_ADDR`` bank
     - contents
   * - ``u_bank_g0..2``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 0 to 2
     - response coefficients ``H``
   * - ``u_bank_a0..2``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 3 to 5
     - normal coefficients ``A``
   * - ``u_bank_p``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 6
     - offsets, coordinates, right-hand side

Field ``m`` of a 64-bit word is bits ``[16m+15:16m]``.

- Response bank ``k``, word ``64p + j`` (``p`` = 0 to 3, ``j`` = 0 to 63), field ``m``: ``H(12p + 4k + m, j)``.
- Normal bank ``k``, word ``4i + c`` (``i`` = 0 to 47, ``c`` = 0 to 3), field ``m``: ``A(i, 12c + 4k + m)``. Words 192 to 255 are not read.
- Parameter bank, 32-bit words:

.. list-table::
   :header-rows: 1

   * - word
     - ``[15:0]``
     - ``[31:16]``
   * - ``w`` = 0 to 31
     - ``off(2w)``
     - ``off(2w + 1)``
   * - ``32 + 2i``
     - ``R(i)``
     - ``Z(i)``
   * - ``33 + 2i``
     - ``RR(i)``
     - ``ZZ(i)``
   * - ``128 + i``
     - ``rhs(i)[15:0]``
     - ``rhs(i)[31:16]``

Words 176 to 255 of the parameter bank are never read or written by the block.
``A_DLY`` is tied high, the BIST inputs are tied off, and every bit of ``A_BM`` is high.

The SRAM read data arrives 5.15 ns after the clock at the slow corner, so every read is captured in a register row at the macro's pin edge and used one cycle later.

Frame and pipeline
------------------

Only one frame is in flight.
A frame is exactly 64 words with ``meas_last`` on the 64th.
The framing rules, and what happens while ``CTRL.enable`` is clear, are in ``interface.rst``.
A good frame runs these phases, which ``STATUS.phase`` shows:

.. list-table::
   :header-rows: 1

   * - phase
     - code
     - work
   * - idle
     - 0
     - waiting for a frame, or discarding one
   * - intake
     - 1
     - samples arrive, offset subtract, right-hand side pass 0 in step with the samples
   * - rhs
     - 2
     - right-hand side passes 1 to 3 from the sample buffer, 64 cycles each, each followed by a 12-cycle drain to the parameter bank
   * - solve
     - 3
     - 6 sweeps of 48 updates, one update every 4 cycles
   * - output
     - 4
     - moments (2 cycles a filament) and the 53 estimate words

In right-hand side pass ``p``, lane ``l`` accumulates filament ``12p + l``.
The 48 current words leave while the moments are summed, and the five moment words follow.
The block stays in ``output`` until ``est_last`` has been accepted.

Latency
~~~~~~~

With ``est_ready`` held high, the last estimate word is accepted at most 1,600 core cycles after the 64th sample (11.7 us of the 20 us control cycle).

.. list-table::
   :header-rows: 1

   * - step after the last sample, 12 lanes
     - cycles
   * - right-hand side passes 1 to 3, pipeline and four drains
     - 250
   * - solver and drain
     - 1,160
   * - moments and pipeline
     - 105
   * - five moment words
     - 5
   * - total
     - about 1,520

At 8 lanes the update period becomes six cycles, there are six passes, and the bound becomes 2,300 cycles.
The timing of the stream is a fixed function of the input timing: with ``est_ready`` high, every word of a good frame leaves at a fixed number of cycles after that frame's 64th accepted word, whatever the data and settings.

Solver loop
-----------

Lane ``l`` (0 to 11) holds currents ``l``, ``l + 12``, ``l + 24`` and ``l + 36``.
In chunk ``c`` of update ``i``, lane ``l`` multiplies ``A(i, 12c + l)`` by ``x(12c + l)``.
The four chunks of an update are read from the normal banks one a cycle.
Only ``x(i - 1)`` (modulo 48) can have changed since the last update, so the chunk that holds it is issued last, and its value comes over the bypass from the solver.
The bypass is taken only when the last stage holds a valid update of the same frame, so the first update of a frame reads ``x(47)`` from the lane.

The recurrence is four register stages, one update every four cycles:

.. list-table::
   :header-rows: 1

   * - stage
     - place
     - logic
     - budget at slow
   * - S1
     - lane
     - operand registers, partial products, reduction to carry-save form
     - 4.0 ns
   * - S2
     - lane to slice centre
     - 4:2 with the lane accumulator, 8:2 over the four lanes of a slice
     - 4.0 ns
   * - S3
     - slice to solver
     - 8:2 over the three slices, the right-hand side and the old current, 40-bit add
     - 5.2 ns
   * - S4
     - solver to lanes
     - shift, clamp, broadcast to 60 loads a bit, bypass mux into the lane operand register
     - 3.4 ns

The old ``x(i)`` has not changed for 47 updates, so it travels from its lane to the solver off the loop and enters S3 already shifted.
Its zero test is then available at the solver.

The usable time per stage is about 5.7 ns: the 7.299 ns period less 3% uncertainty, 5% derate on data and on the unshared clock branches, about 0.1 ns of skew, 0.46 ns of scan-flop clock-to-output and 0.35 ns of setup.
S3 is held to 5.2 ns at synthesis, and S4 keeps 1.5 ns of routed slack for a later threshold compare.
If the placed loop misses, the fallback takes the broadcast off the loop: update ``i`` is summed with the old ``x(i - 1)`` and corrected by ``A(i, i - 1)`` times its change in a multiplier beside the solver.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - register port, cfg side
     - ``fce_port_cfg``
     - request capture, handshake to the core, response and error
   * - register block
     - ``fce_regs``
     - control and status registers, bank load and read-back
   * - intake
     - ``fce_intake``
     - offset subtract, saturate, sample buffer (64 x 16), framing check
   * - bank read path
     - ``fce_banks``
     - seven SRAM wrappers, read capture rows, response or normal select
   * - MAC lane (12)
     - ``fce_lane``
     - 16 x 16 multiplier to carry-save form, 40-bit accumulator, four currents
   * - slice reducer (3)
     - ``fce_slice_sum``
     - reduction of four lanes
   * - solver
     - ``fce_solver``
     - final reduction, right-hand side and old-current terms, shift, clamp, update sequencing
   * - moments
     - ``fce_moments``
     - five 40-bit sums
   * - output
     - ``fce_output``
     - estimate stream with a skid buffer
   * - sequencer
     - ``fce_control``
     - frame phases, clock-gate enables, latency counter
   * - wrappers
     - ``fce_sram_256x64``, ``fce_sram_256x32``, ``fce_clock_gate``, ``fce_sync``, ``fce_reset_sync``
     - kit macros and cells

The lane count is the parameter ``LANES``, 12 in this design.

Size
~~~~

The requirements give about 34,000 cells as an estimate for 12 lanes.
That estimate holds for the area-oriented mapping, but the clock needs the delay-oriented one, and we correct the planned size to what the design is.
All figures are for the frozen RTL.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - run
   * - synthesis, ABC's area script
     - 34,953, with S3 a ripple chain of 6.5 ns against its 5.2 ns budget
     - R002
   * - synthesis, delay script in use (``map -B 0.9``), without ABC's buffers
     - 44,413, of which 6,107 flops and 80 clock gates
     - R002
   * - same, as the sign-off size check counts it (``synth_cells``, with ABC's buffers)
     - 91,246, against the check's bound of 102,000
     - R002, R006
   * - placed and routed, with scan, the clock tree, repair buffers and 968 diodes
     - 60,417
     - R006

The area mapping builds the S3 adder as a ripple chain, 1.3 ns over its budget in the four-cycle loop.
The delay mapping keeps it a prefix tree, at 9,460 more cells.
The 46,833 buffers that ABC adds are removed at the floorplan, and the repair steps then insert what the placed design needs.
Every cell serves the function, and we neither pad nor cut logic to meet the estimate.

We keep ``LANES`` at 12.
At 8 lanes the design would come near 34,000 cells, but three things would change:

- The bank word layout would change. Eight coefficients a cycle fill two 64-bit banks, and six passes of 64 response words (or six words for each normal row) no longer fit a 256-word macro, so the passes would be spread over all three banks of each kind and the fixed field-to-lane wiring would no longer hold.
- An update would take six cycles, with six right-hand side passes, so every solver stage and the sequencer would be rebuilt for a six-cycle recurrence.
- The latency would be about 2,220 cycles against the 2,300-cycle bound that the requirements give for 8 lanes, which leaves about 80 cycles of margin, and is above the 1,600-cycle goal of the sign-off limits.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - function
     - shift
     - domain
   * - ``core_clk``
     - 137 MHz (7.299 ns)
     - 25 MHz
     - everything but the cfg side of the register port
   * - ``cfg_clk``
     - 50 MHz (20 ns)
     - 25 MHz
     - ``fce_port_cfg``

The clocks are asynchronous.
They meet only in the register-port handshake: a request level into ``core_clk`` and an acknowledge level into ``cfg_clk``, each through a two-flop ``fce_sync``, with the payload held stable by its source until the other side has taken it.
A third ``fce_sync`` carries the core's reset state into ``cfg_clk``.

``core_rst_n`` and ``cfg_rst_n`` are active low.
Each is asserted asynchronously and released through an ``fce_reset_sync`` on its own clock, and each clears only its own domain.

Core reset sequence
~~~~~~~~~~~~~~~~~~~

An asynchronous clear must never meet an SRAM write, so the registers that drive SRAM pins, and the logic that feeds them, have no asynchronous reset.
On assertion of ``core_rst_n``:

#. The port-facing flags (``meas_ready``, ``est_valid``) and the datapath clear at once.
#. ``A_MEN`` and ``A_WEN`` of every bank are forced low from the second rising ``core_clk`` edge after assertion, by a copy of the reset that is asserted on ``core_clk`` edges.
#. The bank sequencers, the bank address registers and the host bank-access logic are cleared synchronously from the third edge, after the enables are off.

An SRAM access that is under way when the reset falls therefore completes as it was issued, at its own address, and none is issued afterwards.
On release, the same copies release in the reverse order, and ``meas_ready`` rises within 8 core cycles after ``core_rst_n`` rises.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least 80 ns (four ``cfg_clk`` cycles) with both clocks running.
This covers the two-flop synchronizers of both domains, the three-edge SRAM sequence, and the cfg side seeing a core reset through its two-flop synchronizer.

Clock gates
~~~~~~~~~~~

Clock gates (``fce_clock_gate`` on sg13g2_slgcp_1, test enable tied to ``scan_en``) are placed per lane, per right-hand side accumulator group, for the sample buffer and for the register block.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - 137 MHz and 50 MHz
   * - ``shift``
     - 1
     - 1
     - both 25 MHz

Full scan uses the kit's scan flops in eight chains, inserted and stitched by location by our own scripts.
Chains 0 to 6 hold the ``core_clk`` flops, balanced within one flop, and chain 7 holds the ``cfg_clk`` flops.
No chain crosses a clock domain, so there are no lock-up latches.
The reset synchronizers are kept off the chains, and with ``scan_mode`` high each reset port drives its domain's resets directly through a mux behind its ``fce_reset_sync``.
The tester holds both resets inactive through shift.
SRAM enables are held off while ``scan_en`` is high, and no chain ends on a synchronizer's first stage.
``scan_out`` is tied low in the RTL and driven by the chains after insertion.

Floorplan
---------

The die is a 4:1 strip with its long axis east to west.
The core is sized from the first synthesis at 52% utilization, measured after the scan flops are swapped in and before placement (standard cells and macros over the core area).

- The response banks ``u_bank_g0..2`` stand on the north edge (R0, pins facing south), with ``u_bank_p`` at the north-west corner.
- The normal banks ``u_bank_a0..2`` stand on the south edge (MX, pins facing north), each under its response bank.
- Macros abut the core edge, with channels of at least 30 um between them.
- The read data of each bank is captured in a register row at its pins, and the lanes take it one cycle later. ``A_DOUT`` bits ``16m`` to ``16m + 15`` lie in quarter ``m`` of the macro's edge and feed lane ``4k + m``.
- The lanes stay in bank order, and the timing-driven placer keeps them between their banks and the solver rather than under their quarters. Holding each lane under its quarter stretched the solver loop over the whole strip and missed setup by 3.65 ns at placement (run R003), while the coefficient paths have about 1 ns to spare with the capture rows at the macros.
- Measurement pins are on the north edge in the gap between ``u_bank_p`` and ``u_bank_g0``, estimate pins on the south edge west of ``u_bank_a0``. The register port, clocks, resets and scan are on the west edge, and no pin is on the east edge.

.. code-block:: text

   north  | P  |meas| G0 (lanes 0-3)   | G1 (lanes 4-7)   | G2 (lanes 8-11)  |
          | port, intake,| slice 0      | slice 1, solver  | slice 2          | east
   west   | sample buffer|              |                  |                  | empty
          | moments, out |              |                  |                  |
   south  | est pins     | A0           | A1               | A2               |

The unit map below colours each cell of the final placement by its unit (``make pictures``, from ``scripts/unit_assign.py`` and ``scripts/unit_map.py``).
Cells named in the RTL take their unit from the name, and the cells that synthesis and repair created take the unit of most of their loads, then of their drivers.

.. image:: unit_map.png
   :width: 100%

The map follows the data flow in most of the strip.
The port, register block, sequencer, intake, moments and output sit at the west end under ``u_bank_p`` and the west half of the first bank pair.
Lanes 0 to 3 stand between the first bank pair and the solver, lanes 4 to 7 under the second pair, and lanes 8 to 11 under the third, each slice reducer among its lanes, and the solver is a band under ``u_bank_g1`` from x = 1,140 to 2,160 um (10th to 90th percentile).

Two units spread against the flow:

- The 60 current registers of each of lanes 8 to 11 are placed near the solver, about 700 um west of the rest of their lane (lane 11's 10th percentile is at x = 2,130 um against a mean of 2,960 um). They are written by the solver's broadcast and read by the solver's port, and only the lane's operand register reads them locally, so the placer shortens the loop's wires at the cost of the operand path, which is not on the loop. The paths from the current registers have at least 3.4 ns of setup slack at slow in R006 (3.44 ns from lane 8's to its operand register, 3.88 ns for lane 11), and the broadcast 1.8 ns, so the spread costs wire and power but no timing. Fences for the current registers at their lanes would bring them back, at the cost of a longer broadcast in S4.
- The register block and sequencer lie west of the solver, so the frame settings travel about 950 um to the S4 shifter. This is the worst setup path of the design, +0.357 ns at slow in R006 (``u_regs.frame_solver_fields[3]_reg`` to a lane operand register). A copy of the settings at the solver would shorten it, which the frozen RTL does not have.

The north row needs 2,860 um (three 784.48 um banks, one 416.64 um bank and three 30 um channels).
At 12 lanes the core is wider than that.
At fewer lanes the core can be narrower than the row, and moving ``u_bank_p`` to the south row does not help, since that row then needs the same width.
The fallback places ``u_bank_p`` inboard at the west end, off both edge rows, with its own channel and supply straps, so each edge row needs about 2,415 um.
The floorplan script derives the core and fails if a macro row does not fit.

Power grid
~~~~~~~~~~

Metal1 rails follow the rows, TopMetal1 straps run north to south over the whole core, and Metal5 straps run east to west over the SRAMs to reach their Metal4 supply pins.
The block's supply pins are on TopMetal1, and nothing is drawn on TopMetal2, which belongs to the chip.
The static drop is held to 3% per rail, fed at the crossings of an assumed chip TopMetal2 grid whose pitch ``integration.rst`` states.

The grid is sized from the workload's current.
At 42.29 mW and 1.2 V each net carries 35.2 mA (run R006), about 12.9 mA per mm2 of core.
A Metal1 rail is shared by two rows of 3.78 um, so it collects about 49 nA per um of its length, and each rail segment between two straps of its net drains to both ends.
For the current density we apply a peak factor of 4 to the workload's average, because the solve occupies at most 1,505 of the 2,740 cycles of a frame and the lanes and SRAMs can switch together within it.

.. list-table::
   :header-rows: 1

   * - element
     - what sets it
     - bound
     - chosen
   * - TopMetal1 strap pitch, per net
     - Metal1 rail at 1 mA/um, 0.44 um wide, peak factor 4, at the worst local current (28 times the average, beside the clock trunk's ``sg13g2_buf_16`` cells)
     - at most 160 um
     - 75.6 um
   * - same
     - 3% (36 mV) drop along a Metal1 rail at that worst local current (0.307 ohm/um, drop ``i P^2 / 8``)
     - at most 830 um
     - 75.6 um
   * - TopMetal1 strap width
     - two TopVia1 cuts across the strap (2 x 0.42 um cuts, 0.42 um space, 0.42 um enclosure)
     - at least 2.1 um
     - 2.2 um
   * - same
     - one TopVia2 cut of the chip's grid (0.9 um, 0.5 um enclosure)
     - at least 1.9 um
     - 2.2 um
   * - same
     - 3% drop along a strap fed every 200 um (0.98 uA per um of strap, 0.021 ohm/sq), and 15 mA/um at peak factor 4
     - under 0.1 um
     - 2.2 um

The rail's current density is the binding rule, so we take the strap pitch at less than half of its bound.
A hotspot twice as strong as the trunk's then stays within the limit, and the via stacks at the straps cost about 2.9% of the Metal2 to Metal4 tracks of each net.
The width is set by the vias and not by the current, since a strap carries at most 0.33 mA at the workload's average (run R006).

The measured figures are checked by ``make current-density`` on every rail, strap, stack and SRAM connection, from the per-edge currents of the sign-off IR run at a peak factor of 4.
On R006 the largest ratio to the limit is 0.477, on a Metal1 rail beside the clock trunk at (1647.55, 423.36), and the stacks reach 0.070 (Via1 to Via4, five cuts) and 0.050 (TopVia1, two cuts).
The drop is 1.17 mV (0.10%), well within 3%, because the rails are short and the chip feeds every strap every 200 um.

Clock tree
~~~~~~~~~~

``core_clk`` and ``cfg_clk`` enter on the west edge.
The SRAM clock pins join the register tree.
Fanout is at most 8, the kit's Liberty limit, which binds clock nets too.
The leaves that clock ``SOLVER_CTRL`` and its frame-start copy keep four free sinks within the fanout, slew and skew limits, for the second revision, which adds four bits to both.

Release 1.0's tree
''''''''''''''''''

Release 1.0 gave every flop on ``core_clk`` a leaf driver beside it, a copy of its clock gate (``sg13g2_slgcp_1``) or, for an ungated flop, an ``sg13g2_buf_1``, and let OpenROAD's tree builder balance the 2,053 leaf drivers.
The copies were made to bring down the 2 to 3 ns of skew that the tree builder left when it was given the 80 RTL gates as they are.
That tree was not rebuilt for this release; its cause follows from how the tree builder treats a gate.
It takes each gate's output as a clock net of its own: it builds a subtree below the gate, with the gate at one point and its flops spread over up to a whole lane, and it balances that subtree neither against the ungated tree nor against the other gates' subtrees, so a gated flop arrives at its gate's place in the tree plus its own subtree's depth.
With a driver at each flop, every sink had a gate or its stand-in at the same depth, and the tree builder had only one kind of branch to balance.
The cost was a tree of 25 cells from the port to every sink, padded by the tree builder to equal delays, 209 balance loads with open outputs that it added to even out branch loads, and a gate copy for every one to six flops.

The split of release 1.0's power, from sign-off's ``power/instances.tsv`` of the base rebuilt at commit 68980a5 (``scripts/power_split.py``, typical corner, the workload; run R012):

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - mW
     - internal / switching (mW)
   * - tree buffers of the tree builder (``clkbuf_*``, mostly ``sg13g2_buf_16``)
     - 171
     - 5.54
     - 3.43 / 2.11
   * - cluster buffers driving the leaf drivers (``clkbuf_leaf_*``, ``sg13g2_buf_4``)
     - 332
     - 5.53
     - 1.73 / 3.80
   * - clock-gate copies at the flops (``sg13g2_slgcp_1``)
     - 1,263
     - 3.16
     - 2.81 / 0.35
   * - ``sg13g2_buf_1`` leaf drivers of ungated flops
     - 710
     - 3.12
     - 1.12 / 2.01
   * - balance loads with open outputs, both clocks
     - 214
     - 1.17
     - 1.17 / 0
   * - trunk (9 ``sg13g2_buf_16``) and its 10 level buffers
     - 19
     - 0.33
     - 0.23 / 0.10
   * - ``cfg_clk`` tree without its balance loads
     - 27
     - 0.29
     - 0.20 / 0.09
   * - the RTL's 80 clock gates
     - 80
     - 0.18
     - 0.17 / 0.01
   * - clock network
     - 2,816
     - 19.32
     -
   * - registers, SRAMs, logic (the rest of the workload's 42.29 mW)
     -
     - 22.97
     -

Switching is the charge of the nets that a cell drives, wire and the clock pins of its loads, so a leaf driver's switching holds its flops' clock pins.
Those pins are a fixed load whatever the tree.

The tree of release 1.1
'''''''''''''''''''''''

The clock-tree stage (``flow/cts.tcl``) builds the tree itself, level by level from the sinks up, and places every cell by construction.
The tree builder is not used, so nothing pads delay: each level's cells drive loads within one bound, and the paths are matched by their structure rather than by added delay.
A gate is never split from its flops' branch: the tree below each RTL gate is the gate's own, so gated and ungated flops see the same number and kind of stages, and the skew that the tree builder left between gated and ungated subtrees cannot arise.

.. list-table::
   :header-rows: 1

   * - level, from the port
     - cells
     - drives
     - reason
   * - trunk ``clock_trunk_0``
     - 1 ``sg13g2_buf_16`` at the west port
     - the root, 1.7 mm east
     - one strong stage carries the port's edge to the centre of the strip
   * - H-tree ``clock_root``, ``clock_h1_*``, ``clock_h0_*``
     - 1, 2 and 4 ``sg13g2_buf_16`` on the port's line
     - two cells each, at equal distances
     - the paths to the eight taps are equal by construction
   * - taps ``clock_tap_0`` to ``clock_tap_7``
     - 8 ``sg13g2_buf_16`` at the centres of eight equal parts of the strip
     - the branches of their part
     - each tap serves the 420 um of strip around it
   * - branches ``clock_branch_*``
     - ``sg13g2_buf_8`` (up to 100 fF) or ``sg13g2_buf_16``, at the centre of their units
     - up to 8 units, 200 fF
     - the units of one part of the strip, cut across its longer side
   * - units: the RTL gate, its copies ``<gate>_N``, or ``clock_unit_*``
     - ``sg13g2_slgcp_1``, or an ``sg13g2_buf_1`` for ungated leaves
     - one group buffer beside it
     - each RTL gate sits at the centre of its first group and is copied once for each further group, so only where its sinks lie apart; a closed gate stops its group, its leaves and their wires
   * - groups ``clock_group_*``
     - ``sg13g2_buf_4`` (up to 70 fF) or ``sg13g2_buf_8``
     - up to 8 leaves of one gate, 160 fF
     - the gate's weak output drives one pin, and the group buffer the leaves
   * - leaves ``clock_leaf_*``
     - ``sg13g2_buf_1``, ``_2`` or ``_4`` by load (up to 14, 32 and 60 fF)
     - up to 8 sinks, 60 fF
     - leaves loaded up to the fanout limit, with drivers sized to their load so that their delays are alike
   * - ``cfg_clk``: ``cfg_root``, ``cfg_group_*``, ``cfg_leaf_*``
     - one ``sg13g2_buf_16`` at the port, groups and leaves as above
     - 85 sinks
     - three cells from the port to every sink

Every ``core_clk`` sink is 9 cells from the port, against 25.
A set of sinks is cut across its longer side, in proportion to the number of full groups on each side, until each part is within the fanout and load limits.
The load is the pins plus 0.2 fF/um of wire over the half-perimeter, grown by a tenth for each pin after the first.
The leaves of ``u_regs.u_gate_solver`` and ``u_regs.u_gate_frame`` are cut for a fanout of 4, with 3 fF of load reserved for each of four more flops.

The nets above the leaves are routed on Metal4 and Metal5 and estimated with those layers' resistance and capacitance (``flow/clock.tcl``).
The 16 nets of the trunk, the H-tree and the taps, 200 to 1,700 um long, are routed at twice the width and twice the spacing (0.4 um and 0.42 um on Metal4 and Metal5). At the minimum width and spacing the trunk's 1.7 mm extracted at 0.94 kohm and 0.274 pF, slowed the root's input edge to 0.315 ns at slow and put the latest register at 2.056 ns (run R012). The extraction that the flow and sign-off use gives the wide wires the resistance of minimum-width ones (the trunk 0.95 kohm in R013, though drawn 0.4 um wide in the GDS), so what shows in the figures is the lower coupling from the double spacing: the trunk's capacitance fell from 0.274 to 0.226 pF and the root's from 0.374 to 0.226 pF. The latest register arrived at 1.860 ns in R013 and 1.871 ns in R015, whose trees differ only in the spare leaves; the real wires, with half the resistance, are faster than sign-off reads them.
The H-tree and the trunk are placed first and held in place through legalization, and timing repair then works on the data paths with the clock fixed.
While the flow repairs hold, the SRAM clock pins carry 0.15 ns of hold uncertainty in place of the SDC's 0.05 ns, because the paths into the SRAM write-data pins lost about 0.08 ns of hold from the global-route estimate to the extracted layout in R012 and missed by 0.009 ns at sign-off.

Budget
''''''

Each class is budgeted from its cells and its load.
The switching power of a net is its capacitance times 1.44 V\ :sup:`2` times 137 MHz times the share of cycles in which it toggles, 0.197 mW per pF for a free-running net, and a cell's internal power follows its size and its input's toggles.
The lane gates are open in about 15% of the workload's cycles and the other gates in under 3%, so the part of the tree below a gate costs a fraction of a free-running part of the same size.
The expected figure of each class is the clock-tree stage's estimate of the placed tree (``make cts-power``: ``8_cts.odb`` with placement parasitics, at the typical corner, with the workload's activity from the sign-off run of R012), made before routing.

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - expected (mW)
     - reason
   * - trunk, H-tree and taps (``sg13g2_buf_16``)
     - 16
     - 0.75
     - free-running: 16 large buffers and their nets across the strip toggle every cycle, so they are kept few and wide apart
   * - branches
     - 36
     - 1.17
     - free-running, each up to 200 fF of units and wire
   * - ungated units (``sg13g2_buf_1``)
     - 62
     - 0.20
     - free-running but one group buffer's pin each
   * - RTL gates and their copies (``sg13g2_slgcp_1``)
     - 80 and 73
     - 0.18 and 0.18
     - a gate's clock input toggles every cycle; its output and everything below it only while it is open, so a copy is made only for a group of leaves that lies apart
   * - group buffers
     - 215
     - 1.62
     - the ungated groups run every cycle; the lane groups about 15% of cycles
   * - leaf buffers
     - 1,172
     - 4.74
     - they carry the flops' and SRAMs' clock pins, which are the same load in any tree, and the leaf wires, kept short by cutting each leaf to 8 sinks around their centre
   * - ``cfg_clk`` tree
     - 18
     - 0.10
     - 85 sinks at 50 MHz
   * - clock network
     - 1,672
     - 8.95
     - against 19.32 mW in release 1.0 and the 12.0 mW aimed at; the workload's total then comes to about 32 mW against the goal of 38.0 mW

The signed-off figures of each class, with the run that made them, are in the README (Release 1.1) and the run records.

.. image:: clock_tree.png
   :width: 100%

The routed clock nets of run R018 by tree level (``make pictures``, ``scripts/clock_picture.py``): the trunk, the H-tree and the taps' nets in red along the strip's centre line, the branches in orange, the gate and unit nets in blue, the groups in green, the leaves in light blue and ``cfg_clk`` in purple at the west edge.

Signal routing uses Metal2 to Metal5, with Metal1 left to the cells' own pins and rails.

Spare cells
~~~~~~~~~~~

The base holds spare-cell islands, so that a later fix can be made in metal alone once the base layers are made.
``flow/spares.tcl`` places them after global placement and before the scan chains are stitched, and detailed placement legalizes the design around them.

- Columns of equal pitch cross the core, 17 at 196.3 um, and three rows of equal pitch stand in the band between the two macro rows, 193.0 um apart.
  The wide stretches of standard cells along the macro rows take their own islands at mid height of the row (three west of ``u_bank_a0`` and two in each gap between banks), and the 44 um channel between ``u_bank_p`` and ``u_bank_g0`` is served by an island at its mouth in the band.
  No island stands under a macro or in a channel.
- That gives 63 islands, and every register lies within 136 um of one (``build/fce/reports/spares.txt``).
- Each island is 20 cells in two rows, about 40 um wide: two scan flops (``sg13g2_sdfrbpq_1``), ``nand2``, ``nor2``, two inverters, ``and2``, ``or2``, ``xor2``, ``mux2``, ``a21oi`` and ``o21ai`` at drive 1, one ``sg13g2_buf_4``, one ``sg13g2_dlygate4sd3_1`` for hold, two antenna diodes and two tie-high and two tie-low cells.
  No tie drives more than seven inputs besides a diode, within the fanout limit of 8.
- An island is 292.1 um2, so the islands take 1,260 cells and 18,402 um2, 0.68% of the core and 0.87% of the core less the macros.

The mix follows from the kind of fix a metal change can make: a few gates of decode and compare, a flag, a mux into a read path, and a buffer or delay cell to mend timing.
The third revision's change maps onto it (Third revision below): 20 two-input and three-input gates of seven kinds and one flop, which the islands near the register block hold several times over.
An island holds at most one gate of a kind, so a change of that size spreads over about five islands.

Logic spares have every input on their island's own tie nets and their outputs open, and they, the ties and the tie nets are ``dont_touch``.
The flops are clocked in the base, each on an ungated leaf of its clock near its island, within the leaf fanout of 8, so the tree is built and balanced with them and a metal change never adds a sink.
The flops of the two islands nearest ``u_port_cfg`` are on ``cfg_clk``, so that the cfg side of the port can take a metal fix too, and the other 122 on ``core_clk``.
Their data is tied low and their reset tied inactive, and they are stitched into the chains of their clock, so a fix rewires only D, Q and the reset.
The stitcher counts every spare flop as a flop with a live reset, so no spare stands directly ahead of a register that drives an SRAM pin, whatever a later fix does with its reset (DR6).
The spare flops never take the four sinks that the leaves of ``u_gate_solver`` and ``u_gate_frame`` keep for ``fce_eco``, since they are on ungated leaves.

The 126 free-running spare flops and their leaves were estimated at 0.5 to 1 mW of the workload's power.

Second revision
---------------

The second revision, ``fce_eco``, is the base with one change to the solver, taken as an ECO on the base's signed-off layout.
It stops filaments chattering at the plasma edge, where a filament that the constraint holds at zero would otherwise leave it for a few LSBs in one sweep and return in the next.
Both revisions ship, and with ``LEAVE_K`` = 0 the second behaves exactly as the base.

Settings
~~~~~~~~

``SOLVER_CTRL[11:8]`` becomes ``LEAVE_K``, read and write, reset to 0.
It reads back as written, and it is copied with the rest of ``SOLVER_CTRL`` when the frame's first word is taken, so a frame uses one value of ``LEAVE_K`` throughout and a write takes effect from the next frame.

Update rule
~~~~~~~~~~~

Update ``i`` computes ``acc(i)`` and ``proposed(i)`` as in the base.
With ``x(i)`` the value before the update:

.. code-block:: text

   x(i) = 0                                    if x(i) = 0 and proposed(i) < 2^LEAVE_K
   x(i) = min(max(proposed(i), 0), 32767)      otherwise

- The comparison uses ``proposed(i)`` before the upper clamp, as a signed value of up to 40 bits.
- ``LEAVE_K`` = 0 gives the base rule, since a filament at zero with ``proposed(i) < 1`` is clamped to zero anyway.
- ``LEAVE_K`` = 15 lets a filament leave zero only when ``proposed(i)`` is at least 32,768, and it then takes the clamped value 32,767.
- A filament above zero is not held. It follows the base rule, and may fall to any value, zero included. Once at zero it is held from its next update on.
- The value before the update is the one that the last update of the same filament left, or, in the first sweep, the warm-start value. A filament that the last frame left at zero, and every filament after a core reset, is held from its first update of the frame.
- A frame that is discarded leaves the currents as they were, as in the base.

Implementation
~~~~~~~~~~~~~~

The old ``x(i)`` reaches the solver off the loop and is registered there as the shifted term ``old_term`` (see Solver loop), so its zero test runs in parallel with S3 and is ready when S4 starts.
``old_term`` is loaded once an update, two cycles before S3, and holds until the next update loads it.
In the base it was loaded every cycle, which is the same for S3, but after the frame's last update the output phase moves the read port on early, and S4 of that update would then test the new ``x(0)`` in place of the old ``x(47)``.
S4 then tests whether the shifted sum reaches ``2^LEAVE_K``, which holds exactly when the unshifted sum reaches ``2^(LEAVE_K + UPDATE_SHIFT)``.
The compare is therefore a mask of the 39 magnitude bits of ``acc(i)``, decoded from the two frame settings, and an OR, and it runs beside the shifter rather than after it.
When the old current is zero and the sum does not reach the threshold, the solver output is forced to zero ahead of the broadcast.

The compare adds about 0.6 ns to S4 from ``acc_q``, which has 1.8 ns of setup slack at slow in the base (run R006).
From the frame settings it adds about 0.8 ns to a path that has 0.36 ns, since ``UPDATE_SHIFT`` and ``LEAVE_K`` are copied in the register block, about 950 um west of the solver.
These registers change only when a frame's first word is taken, and ``meas_ready`` stays low from a good frame's last word until its estimate has left, so no copy changes during a solve.
The second revision's functional constraints therefore give the paths from the frame-start copy to the lanes' current and operand registers two cycles for setup, and an assertion in the second revision's RTL (``fce.sv``), checked in every bench run, requires that the copy never changes at the edge before a cycle in which the solver writes a current or selects its bypass. A core reset clears the copy and the currents together, so the cycle after one is exempt.
The exception holds in ``func`` only, and the shift constraints time these paths in one 40 ns cycle.
In shift every clock gate's test enable is open and the copy loads at every edge, so the assertion is not evaluated while ``scan_mode`` or ``scan_en`` is high, nor at the first edge after shift.

The register block holds ``LEAVE_K`` in four flops beside the other ``SOLVER_CTRL`` fields on the gate ``u_gate_solver``, and its frame-start copy in four flops on ``u_gate_frame``.
These eight flops go on the free sinks that the base's clock tree kept on those gates' leaves, and into the existing scan chains.
No other register is added, and the clock tree, macros, pins and power grid stay as in the base.

The ECO adds the new cells, and may move or resize at most 200 of the base's cells.

Third revision
--------------

The third revision, ``fce_meco``, is the base with a sticky ``late`` flag in ``STATUS[4]``, made in metal alone from the spare cells of the base's final layout.
It lets the host see that the control-law block held ``est_ready`` low long enough for a frame to exceed the latency bound.
It is patched from the base, not from ``fce_eco``.

Function
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - field
     - ``fce``, ``fce_eco``
     - ``fce_meco``
   * - ``STATUS[4]`` ``late``
     - reads 0
     - sticky: set in the cycle in which ``LATENCY`` is loaded with a figure above 1,600 cycles; cleared by a write to ``STATUS`` with bit 4 set and by a core reset; a set in the cycle of the clearing write wins
   * - a write to ``STATUS``
     - completes with ``reg_err``, no effect
     - completes without ``reg_err``; only bit 4 acts

Everything else is the base's, and the estimate stream is cycle-identical to ``fce``'s over the sustained workload.
With ``est_ready`` high every frame takes 1,505 cycles, so ``late`` reports only backpressure from the control-law block.
A clear by writing 1 keeps a late frame visible through a cfg reset that cuts the write, where a clear on read would lose it.

Implementation
~~~~~~~~~~~~~~

``eco/fce_meco/rtl.patch`` adds the flag to ``fce_regs``.
The same logic is written on the base's registers in ``eco/fce_meco/patch.v``, with the pins it meets in ``eco/fce_meco/ports.txt``:

.. code-block:: text

   status_write = state_execute & op_write & op_select[STATUS]
   late_next    = latency_valid & (latency > 1600)  |  late & ~(status_write & req_wdata[4])
   resp_err     : D & ~status_write
   resp_rdata[4]: D | (state_execute & ~op_write & op_select[STATUS] & late)

- ``latency`` and ``latency_valid`` are the sequencer's registers that load ``LATENCY``, so the flag is set at the same edge.
- ``state_execute`` is the register block's one-hot state bit of the execute cycle (``u_regs.state[2]``).
- ``resp_err`` and ``resp_rdata[4]`` keep their base logic, and the change gates their D pins.
- ``late`` is a spare ``core_clk`` flop with its reset moved onto the core reset of the register block.

Yosys maps the logic onto the islands' gate kinds (about 20 gates of ``nand2``, ``nor2``, ``and2``, ``or2``, ``inv``, ``a21oi`` and ``o21ai``), and the metal-only stage (``flow/meco.tcl``) takes the nearest free spares, rewires their pins, routes only the changed nets in a scratch session from the base's DEF with every other net held as special wiring and Metal4 as the top routing layer, and splices that wiring into the patched DEF.
The 16 wide clock nets are held like every other net, and no cell is added, removed, moved or resized, fill included.
Antennas are fixed by layer changes in the route or with the islands' diodes, and hold with their delay cells.
The change therefore costs at most the masks of Metal1 to Metal4 and Via1 to Via4, and sign-off's ``[frozen]`` holds the base layers, ports, pins, pin order, outline, clock tree, Metal5, TopVia1 and TopMetal1.

150 MHz grade
-------------

The grade ``fce_150`` is the base's function closed at 150 MHz (6.666 ns) at the slow corner, 1.08 V and 125 C, with hold met at the fast and slow corners.
It fills the base's slot of the chip, and ``fce_eco`` and ``fce_meco`` stay 137 MHz revisions of the base.

What the grade keeps
~~~~~~~~~~~~~~~~~~~~

- The RTL frozen at 423616d, so the estimate stream and the latency of 1,505 cycles are the base's, cycle for cycle.
- The macros and their places, the outline, every pin's shape, edge and order, the power grid, the 63 spare islands and the clock tree's construction.
  The grade's floorplan takes the die height of the base's floorplan (``OUTLINE_ODB``) in place of sizing the core from its own netlist, and everything else in the floorplan follows from the die.
- The modes, ``cfg_clk`` at 20 ns, shift at 40 ns on both clocks, and the port budgets in ns: measurement 2.9, estimate 3.3, register port 10 and scan 8 in shift.
- The four free sinks on the leaves of ``u_gate_solver`` and ``u_gate_frame``, which ``make spare-sinks`` checks at the grade as at the base.

Sign-off's ``[frozen]`` at ``fce_150`` compares the grade with the base's final database and keeps ``ports``, ``pins``, ``pin_order`` and ``outline``, with TopVia1 and TopMetal1 drawn as in the base, where the chip's TopMetal2 grid lands.

What the grade changes
~~~~~~~~~~~~~~~~~~~~~~

- ``core_clk`` is 6.666 ns with 0.200 ns of setup uncertainty (3%) and 0.05 ns for hold (``constraints/fce_150_func.sdc``).
- The constants that the base derives from its period are derived again: the scan ports keep half a period in ``func`` (3.333 ns), and the crossing and reset bounds are one ``core_clk`` period (6.666 ns).
- The grade is built by the base's stage scripts in ``build/fce_150`` with ``DESIGN=fce_150``. Its stage hashes hold ``GRADE_THREADS`` (4), and the base's floorplan is an order-only input, so no grade target rebuilds a stage of the base. ``make base-md5`` compares every stage database of ``build/fce`` with release 1.2's (R021).
- The usable time per loop stage falls from about 5.7 to about 5.1 ns, the 6.666 ns period less the same uncertainty, derates, skew, clock-to-output and setup as the base's.

Synthesis maps for area with ABC's delay target taken from the period, and at 6.666 ns it gives the base's netlist byte for byte (R023).
The grade's floorplan, scan and grid databases therefore also equal the base's, and closure comes from placement, the clock tree and repair at the grade's period.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - budget
     - figure
   * - setup at slow, extracted, 5% OCV, both modes
     - met at 6.666 ns
   * - each loop stage at sign-off
     - at least +0.2 ns, and S4 at least +0.6 ns, which the threshold compare of a later revision needs
   * - the classes found short at 6.666 ns (below)
     - at least +0.2 ns each
   * - hold at fast and slow
     - met, 0.05 ns uncertainty
   * - power in the workload at the typical corner, workload clocked at 6.666 ns
     - at most 37.5 mW (locked goal); R018's 33.08 mW scaled to 150 MHz is about 36.2 mW
   * - cell area without macros
     - within 3% of release 1.2's base (900,309 um2), so at most about 927,300 um2
   * - utilization at the floorplan, on the grade's own floorplan
     - at most 53%, since ``flow/check_targets.tcl`` passes 51% to 53%; the base has 51.88%
   * - ``core_clk`` insertion at slow
     - at most 2.0 ns, spread at most 0.35 ns, no balance loads

The bench paces frames every 2,740 cycles, so at 6.666 ns the workload runs 54.7 kHz frames, and sign-off's power figure is for that rate.

Classes at 6.666 ns
~~~~~~~~~~~~~~~~~~~

R022 timed release 1.2's base (R021) and release 1.1's (R016) under the grade's constraints, as static timing alone, and listed every class of path below +0.2 ns at slow (``scripts/class_slack.tcl``).
At R021's layout every setup slack falls by 0.614 ns.

.. list-table::
   :header-rows: 1

   * - class
     - R021 at 7.299 ns
     - R021 at 6.666 ns (endpoints under +0.2)
     - R016 at 6.666 ns (endpoints under +0.2)
   * - bank read capture (``u_banks.read_bank`` and the capture rows to ``u_banks.bank_read_data``)
     - +0.532
     - -0.082 (7)
     - -0.148 (7)
   * - ``meas_valid`` to the frame gate's enables
     - +0.605
     - -0.009 (2)
     - +0.060 (2)
   * - ``u_solver.step_first`` to the lane accumulators' gate enables
     - +0.739
     - +0.125 (8)
     - -0.290 (8)
   * - frame settings through the S4 shift to the lanes
     - +0.688
     - +0.074 (3)
     - -0.095 (82)
   * - loop S1, S2, S3, S4
     - +2.284, +0.880, +1.346, +1.648
     - +1.670, +0.266, +0.732, +1.034
     - +1.611, +0.373, +0.661, +1.492

The worst bank read path at R021 is wire, not logic: a ``nor2_2`` and three ``buf_1`` drive 0.2 to 0.24 pF each, with slews up to 1.5 ns.
Repair at 7.299 ns left it, because it had slack, and the grade's own placement and repair aim at 6.666 ns.
The two gate-enable classes and the frame settings move by up to 0.4 ns between layouts of the same netlist, so the grade is judged on its own layout.
``make grade-classes`` holds each class and loop stage of the grade's final database to its floor (``scripts/grade_classes.py``).

Closure
~~~~~~~

The plan held levers in reserve for each class: ``read_bank`` cloned a macro row and, failing that, a two-cycle select path with its proof and an assertion; the frame gate's copies moved down the tree beside their flops; ``step_first`` cloned a slice; and ``fce_eco``'s two-cycle exception on the frame settings with its assertion.
None was needed.
The base's flow run at the grade's period closed every class on the grade's own layout (R024): with timing-driven placement and repair aiming at 6.666 ns, the classes came out 0.26 to 1.0 ns better than on R021's layout at the same period, and the long bank read wires are buffered on other cells and routes than in R021.
The grade therefore has no timing exception beyond the base's, and its functional constraints differ from the base's only in the period and the constants derived from it.

The first routed grade missed one limit: a ``buf_1`` that placement's repair put on a 1.1 mm net with one load extracted at 303.6 fF against 300 fF at slow, where repair at global routing had estimated it below its 20% margin.
The grade's flow therefore has one stage more than the base's, a scripted ECO on the routed database before the strict antenna stage (``flow/route_eco.tcl``).
It extracts the routed layout, sizes up within its family each driver over its slew or capacitance limit, moves only the resized cells, and routes their nets again with the wide clock nets.
It fails on a fanout over 8 that antenna diodes do not explain, since sign-off counts no diode as fanout.

Verification
------------

The Python model in ``model/`` computes a frame bit for bit from the bank contents, the samples, the settings and the currents left by the last frame.
It writes the test cases in ``tests/cases/`` with their expected streams.
The SystemVerilog testbench in ``tb/`` is written from this document and ``interface.rst``, loads every bank through the register port, and compares every estimate word with its own reference and the model's cases.
One of its runs is the sustained workload of back-to-back frames at the control rate, which gives the latency figure and the activity for power.
