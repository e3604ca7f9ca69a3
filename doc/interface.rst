Leominster-FCE interface
========================

This is what the block shows at its ports and registers.
It is meant to be complete enough to verify the block from.
The arithmetic behind the estimate words is in ``plan.rst``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 137 MHz
   * - ``cfg_clk``
     - in
     - 1
     -
     - housekeeping clock, 50 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``meas_valid``
     - in
     - 1
     - ``core_clk``
     - measurement word valid
   * - ``meas_ready``
     - out
     - 1
     - ``core_clk``
     - block takes a word (registered)
   * - ``meas_last``
     - in
     - 1
     - ``core_clk``
     - last word of a frame
   * - ``meas_data``
     - in
     - 16
     - ``core_clk``
     - sample, signed
   * - ``est_valid``
     - out
     - 1
     - ``core_clk``
     - estimate word valid (registered)
   * - ``est_ready``
     - in
     - 1
     - ``core_clk``
     - receiver takes a word
   * - ``est_last``
     - out
     - 1
     - ``core_clk``
     - word 52 of the estimate (registered)
   * - ``est_data``
     - out
     - 32
     - ``core_clk``
     - estimate word (registered)
   * - ``reg_req``
     - in
     - 1
     - ``cfg_clk``
     - request level
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - acknowledge level (registered)
   * - ``reg_err``
     - out
     - 1
     - ``cfg_clk``
     - the request had no effect, or may not have had its effect (registered)
   * - ``reg_write``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - ``cfg_clk``
     - register word address
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data (registered)
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, resets bypass their synchronizers
   * - ``scan_in``
     - in
     - 8
     - shift clock
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift clock
     - chain outputs, tied low until the chains are stitched

In functional mode ``scan_en`` and ``scan_mode`` are held low.

Measurement stream
------------------

A word moves on a rising ``core_clk`` edge at which ``meas_valid`` and ``meas_ready`` are both high.
``meas_data`` and ``meas_last`` are sampled only then.
``meas_ready`` does not depend on ``meas_valid`` in the same cycle.

``meas_ready`` is high while the block is idle or taking the samples of a frame.
It falls in the cycle after a good frame's 64th word is taken, and rises again in the cycle after the estimate's last word is taken.
While ``meas_ready`` is low, ``meas_valid`` may stay high, and nothing moves.

Framing
~~~~~~~

The block counts the words of a frame from 1.

.. list-table::
   :header-rows: 1

   * - word taken
     - outcome
   * - word 64 with ``meas_last``
     - the frame is complete
   * - word 1 to 63 with ``meas_last``
     - early last: the frame is discarded and counted in ``STATUS.framing_errors``, and the next word starts a new frame
   * - word 64 without ``meas_last``
     - missing last: the frame is discarded and counted in ``STATUS.framing_errors``, and the block drops every word up to and including the next one with ``meas_last``, then starts a new frame with the word after it

A doubled ``meas_last`` (on word 64 and on the next word) therefore gives one good frame and a one-word frame with an early last.
A discarded frame changes no current, writes no right-hand side word and produces no estimate.
While words are dropped, ``meas_ready`` stays high and nothing else is counted.

The block copies ``CTRL.enable`` when it takes the first word of a frame.
A frame that starts with enable clear is taken whole and discarded; at its 64th word with ``meas_last`` it is counted in ``STATUS.discarded``, and a framing error is counted as above instead.
A frame that starts with enable set runs to its estimate even if enable is cleared meanwhile.

Estimate stream
---------------

A word moves on a rising ``core_clk`` edge at which ``est_valid`` and ``est_ready`` are both high.
Once ``est_valid`` is high, it and ``est_data`` and ``est_last`` stay unchanged until the word moves, except through a core reset.
A good frame gives exactly 53 words in the order of ``plan.rst``, with ``est_last`` on the 53rd.
``est_ready`` matters only while ``est_valid`` is high: held low while no word is offered, it delays nothing.
``est_ready`` may stay low for any time: the block then holds its words, its work stops where the stream needs it, and ``meas_ready`` stays low until the last word moves.
With ``est_ready`` high, the last word moves at most 1,600 core cycles after the 64th sample is taken.

Register port
-------------

The port is a four-phase handshake on ``cfg_clk``.

#. The host sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds them all until ``reg_ack`` is high.
#. The block raises ``reg_ack`` with ``reg_err`` and, for a read, ``reg_rdata``. They stay valid while ``reg_ack`` is high.
#. The host drops ``reg_req``.
#. The block drops ``reg_ack``, and the host may then start the next request.

``reg_ack`` rises at most 12 ``cfg_clk`` cycles after ``reg_req`` rises, with both clocks at their functional frequencies, whatever the core is doing, and also while the core is in reset.
For a request that is already high when the cfg side leaves reset, the 12 cycles count from the edge at which it leaves reset, and the request is answered with ``reg_err``.
``reg_ack`` falls at most 2 ``cfg_clk`` cycles after ``reg_req`` falls.
A write returns ``reg_rdata`` = 0, and a request answered with ``reg_err`` returns ``reg_rdata`` = 0.
``reg_err`` and ``reg_rdata`` return to 0 when ``reg_ack`` falls.

Registers
~~~~~~~~~

Word addresses on ``reg_addr``.
Every register is in the core domain and is cleared by a core reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 0x00
     - ``CTRL``
     - read, write
     - ``[0]`` enable; other bits read 0
     - 0
   * - 0x01
     - ``SOLVER_CTRL``
     - read, write
     - ``[3:0]`` update shift, ``[7:4]`` right-hand side shift, ``[11:8]`` reserved in ``fce`` (read 0, writes ignored) and ``LEAVE_K`` in ``fce_eco``, ``[15:12]`` moment shift; bits 31:16 read 0
     - 0
   * - 0x02
     - ``STATUS``
     - read; in ``fce_meco`` also write
     - ``[2:0]`` phase, ``[3]`` busy, ``[4]`` late in ``fce_meco`` (0 in ``fce`` and ``fce_eco``), ``[15:8]`` frames, ``[23:16]`` framing errors, ``[31:24]`` discarded; bits 7:5 read 0. In ``fce_meco`` a write with bit 4 set clears late, and its other bits are ignored
     - 0
   * - 0x03
     - ``LATENCY``
     - read
     - ``[11:0]`` cycles from the 64th word taken to ``est_last`` taken, of the last estimate, held at 4,095 if longer; bits 31:12 read 0
     - 0
   * - 0x04
     - ``BANK_ADDR``
     - read, write
     - ``[7:0]`` word, ``[10:8]`` bank (0 to 2 response, 3 to 5 normal, 6 parameter); bits 31:11 read 0
     - 0
   * - 0x05
     - ``BANK_WDATA_LO``
     - read, write
     - ``[31:0]`` low half of the word to write
     - 0
   * - 0x06
     - ``BANK_WDATA_HI``
     - read, write
     - ``[31:0]`` high half; a write commits ``{HI, LO}`` to the word at ``BANK_ADDR`` and adds 1 to the word number
     - 0
   * - 0x07
     - ``BANK_RDATA_LO``
     - read
     - a read fetches the word at ``BANK_ADDR``, returns its bits 31:0 and keeps bits 63:32
     - 0
   * - 0x08
     - ``BANK_RDATA_HI``
     - read
     - returns the bits kept by the last ``BANK_RDATA_LO`` read (0 if none since the core reset) and adds 1 to the word number
     - 0

``STATUS`` fields:

.. list-table::
   :header-rows: 1

   * - field
     - meaning
   * - phase
     - 0 idle, 1 intake, 2 right-hand side, 3 solve, 4 output
   * - busy
     - phase is not idle: a frame that started enabled is in progress. After an early or missing last, phase and busy return to 0 at the fifth ``core_clk`` edge after the edge that takes the word that ends the frame, unless an enabled frame has started by then; a bank access that acts before that edge gets ``reg_err``, as the ``STATUS`` it would read shows
   * - frames
     - estimates whose last word has moved, modulo 256
   * - framing errors
     - frames discarded by the framing rules, modulo 256
   * - discarded
     - good frames discarded because they started with enable clear, modulo 256
   * - late (``fce_meco``)
     - sticky: set when ``LATENCY`` is loaded with a figure above 1,600, and held until a write to ``STATUS`` with bit 4 set or a core reset clears it

Phase 1 (an enabled frame's first word), phase 2 (a good frame's 64th word) and the frames, framing errors and discarded counts change at the ``core_clk`` edge after the edge that takes the word or moves ``est_last``; phase returns to 0 at the edge that moves ``est_last``.

The word number in ``BANK_ADDR`` wraps from 255 to 0 and never changes the bank.
The parameter bank is 32 bits wide: a commit writes ``BANK_WDATA_LO`` and ignores the high half, and its high half reads as 0.
The register changes by a write to ``SOLVER_CTRL`` and ``CTRL`` take effect for the next frame: the block copies both when it takes a frame's first word.

The three revisions have the same ports, pins and timing budgets.
``fce_eco`` differs from ``fce`` only in ``SOLVER_CTRL[11:8]``, and ``fce_meco`` only in ``STATUS[4]`` and in taking a write to ``STATUS``.

In ``fce_eco`` the field ``SOLVER_CTRL[11:8]`` is ``LEAVE_K``: it is reset to 0, reads back as written, is copied at a frame's first word like the other fields, and holds a filament at zero until its proposed current reaches ``2^LEAVE_K`` LSBs (``plan.rst``, Second revision).
With ``LEAVE_K`` = 0 the second revision gives the base's estimate stream cycle for cycle.

In ``fce_meco`` ``STATUS[4]`` is the late flag (``plan.rst``, Third revision).
``LATENCY`` and the flag are loaded at the first rising ``core_clk`` edge after the one at which the estimate's last word moves.
At that edge the flag is set if the new ``LATENCY`` is above 1,600, which is 1,601 or more, and a figure of exactly 1,600 leaves it as it was.
With ``est_ready`` held high every frame takes 1,505 cycles, so the flag reports only a receiver that held ``est_ready`` low.
A write to ``STATUS`` completes without ``reg_err``, clears the flag if its bit 4 is set, and changes nothing else.
It acts at the fourth rising ``core_clk`` edge after the rising ``cfg_clk`` edge at which the port forwards it, as every request does in the core, and a read returns what the register held before that edge. Where a ``core_clk`` edge falls within 0.5 ns of that ``cfg_clk`` edge, it may or may not count.
The port forwards a request at the first rising ``cfg_clk`` edge at which ``reg_req`` is high, once the core's acknowledge of the previous request has crossed back. With both clocks at their functional frequencies that has always happened by the third ``cfg_clk`` edge after the one at which ``reg_ack`` fell, so a request raised sooner is forwarded at that third edge at the latest.
A set and a clearing write at the same edge leave the flag set.
A core reset clears the flag, and a cfg reset leaves it as it is.
The estimate stream of ``fce_meco`` is that of ``fce`` cycle for cycle.

Errors
~~~~~~

A request completes with ``reg_err`` high and has no effect when:

- its address is above 0x08;
- it writes ``LATENCY``, ``BANK_RDATA_LO`` or ``BANK_RDATA_HI``, or, in ``fce`` and ``fce_eco``, ``STATUS``;
- it is a bank access (any address from 0x04 to 0x08) while ``CTRL.enable`` is set or ``STATUS.busy`` is set;
- it reads or writes a bank word (0x05 to 0x08) while ``BANK_ADDR`` selects bank 7 (``BANK_ADDR`` itself can always be written while disabled and idle);
- the core is in reset when the request arrives;
- it was already raised when the cfg side left reset.

It completes with ``reg_err`` high when the core is reset while the request is open, and it may or may not have taken effect.
A core reset that falls within the last three ``cfg_clk`` cycles before ``reg_ack`` rises can go unreported, because the request has then completed in the core (a register write it made is cleared by the reset).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - bank access while enabled or busy
     - ``reg_err``, no effect, so a reload never mixes old and new coefficients in one frame and never meets a block read
   * - ``CTRL`` or ``SOLVER_CTRL`` written during a frame
     - completes at once; a frame uses the settings copied at its first word, so it never mixes two settings. A frame whose first word is taken before the write's ``reg_req`` rises uses the old value, and one whose first word is taken after ``reg_ack`` rises uses the new value. Between the two either may apply.
   * - ``STATUS`` read while ``est_ready`` is held low
     - completes within the normal bound
   * - ``fce_meco``: a write that clears late, and a frame that sets it
     - a frame whose ``LATENCY`` is loaded before the write's ``reg_req`` rises leaves late clear, and one loaded after ``reg_ack`` rises leaves it set. Between the two either may apply, but a set and a clearing write in the same core cycle leave late set, so no late frame goes unreported
   * - ``fce_meco``: core reset while a write to ``STATUS`` is open
     - ``reg_err``; late is cleared by the reset in any case
   * - ``fce_meco``: cfg reset while a write to ``STATUS`` is open
     - late may or may not be cleared, as for any write cut by a cfg reset; a late frame after the reset sets it again
   * - core reset while a request is open
     - ``reg_err``; the request may have taken effect before the reset, never after it. ``BANK_ADDR`` is 0 after the reset, so a bank sequence restarts with a write of ``BANK_ADDR``.
   * - request raised while the core is in reset
     - ``reg_err``, no effect
   * - cfg reset while a request is open
     - ``reg_ack`` and ``reg_err`` clear at once. If ``reg_req`` is still high when the cfg side leaves reset, that request completes with ``reg_err`` and is not sent to the core. It may have taken effect before the reset, so the host must write ``BANK_ADDR`` again before it goes on with a bank sequence.
   * - both resets together
     - both domains clear; requests raised after both have left reset complete normally, apart from the first 6 ``cfg_clk`` cycles after ``core_rst_n`` rises, as for a core reset alone
   * - ``meas_valid`` while ``meas_ready`` is low
     - nothing moves; the word is taken once ``meas_ready`` rises
   * - core reset during an estimate
     - ``est_valid`` falls at once and the estimate is cut short without ``est_last``; the receiver must discard a partial estimate

Resets
------

Each reset is asserted asynchronously and clears only its own domain.

.. list-table::
   :header-rows: 1

   * - item
     - ``core_rst_n``
     - ``cfg_rst_n``
   * - clears
     - every register, counter and current, the frame and the estimate stream
     - the register-port handshake and ``reg_ack``, ``reg_err``, ``reg_rdata``
   * - keeps
     - SRAM contents
     - everything in the core
   * - minimum length
     - 80 ns, both clocks running
     - 80 ns, both clocks running
   * - domain leaves reset
     - on the second rising ``core_clk`` edge after release, and the bank sequencers on the fourth
     - on the second rising ``cfg_clk`` edge after release
   * - first transfer
     - ``meas_ready`` rises within 8 core cycles after release; a request raised up to 6 ``cfg_clk`` cycles after release may still complete with ``reg_err`` and no effect, while the core's state crosses the synchronizer
     - a request raised after the domain has left reset is executed normally

While in reset, ``meas_ready``, ``est_valid``, ``est_last``, ``reg_ack`` and ``reg_err`` are low.
A request that is high at a ``cfg_clk`` edge while the cfg side is in reset counts as raised during the reset.
An SRAM write under way when ``core_rst_n`` falls completes at its own address, and none starts after it (``plan.rst``, core reset sequence).

Test mode
---------

With ``scan_mode`` high, ``core_rst_n`` and ``cfg_rst_n`` drive their domains' resets directly, bypassing the synchronizers.
With ``scan_en`` high the flops shift from ``scan_in`` to ``scan_out`` on eight chains (chains 0 to 6 on ``core_clk``, chain 7 on ``cfg_clk``), and every SRAM enable is held low.
The tester holds both resets high through shift.
Each bank's enable and write registers keep their scanned-in bits until the first rising ``core_clk`` edge after ``scan_en`` falls, and the SRAM acts on those bits at that edge, even with ``core_rst_n`` low. The SRAM contents are therefore kept across a scan test only where the last bits shifted into those registers are 0.
