Vratsa-WCP implementation plan
==============================

The water-column processor ``wcp`` turns range rows of 512 beams from the
beamformer into a sparse record of flagged, roll-stabilized samples. Even
beams run in lane 0 and odd beams in lane 1, two beams a cycle at 100 MHz, so
a row takes 256 cycles and the block accepts 390,625 rows/s against the
transducer's 300,000. The block is implemented flat as one level, ``wcp``, on
IHP SG13G2 with nine kit SRAMs. What is seen at the ports is specified in the
interface specification; this plan covers how the block is built.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port edge
     - Functional
     - Shift
     - Domain
   * - ``clk_core``
     - west
     - 10 ns
     - 40 ns
     - datapath and all nine SRAMs
   * - ``clk_axi``
     - south
     - 20 ns
     - 40 ns
     - AXI4-Lite slave and the shadow registers
   * - ``clk_fbus``
     - north
     - 8 ns
     - 40 ns
     - the two foreign bus stages

``clk_axi`` is ``clk_core`` divided by two outside the block, with rising edges
aligned at our ports within 150 ps. We declare it as a generated clock of
``clk_core``, so paths between the two are timed as synchronous paths at 10 ns,
with the 150 ps added to their uncertainty, and need no synchronizer. Signals
that go from the core domain to the AXI domain as events are held for two
core cycles so that exactly one AXI edge samples them. ``clk_fbus`` is
asynchronous and its domain exchanges no data with the others. In shift
mode the tester drives all three clocks in phase at 25 MHz.

Each asynchronous reset passes a two-flop synchronizer (``wcp_reset_sync``)
on its own clock, which asserts and releases it there. Every flop is reset
synchronously through its D input, so that a reset of one domain is timed
like any data path into the other and into the ports. In test mode the
synchronizer is bypassed and the port drives the domain's reset. The
minimum reset lengths of the interface specification follow from this: two
cycles through the synchronizer, one to clear, and for the core reset one
more ``clk_axi`` cycle so that the AXI side sees it and closes a curve access.
We state 8 core cycles and 4 AXI cycles to leave margin.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Copies
     - Function
   * - Ingress
     - ``wcp_ingress``
     - 1
     - input register, beat, row and ping counters, marker checks, discard
       state, bank credits, configuration take and staged set
   * - Gain curve
     - ``wcp_tvg_curve``
     - 1
     - gain SRAM, g[0] copy, interpolation once per row, AXI access port
   * - Lane
     - ``wcp_lane``
     - 2
     - gain (``wcp_gain``), CORDIC (``wcp_cordic``), decimator
       (``wcp_decimator``) and log (``wcp_logcomp``)
   * - Threshold
     - ``wcp_threshold``
     - 1
     - 16-beam running mean over an 8-pair delay line, flags
   * - Tile
     - ``wcp_tile``
     - 2
     - two 1024x32 banks per lane, ping-pong
   * - Bank control, reader
     - ``wcp_bank_ctrl``, ``wcp_reader``
     - 1
     - bank hand-over, beam-major walk with roll and interpolation
   * - Packer
     - ``wcp_packer``
     - 1
     - sample and end records on the record stream
   * - AXI4-Lite
     - ``wcp_axil_regs``
     - 1
     - slave, register file, shadow set, gain SRAM window
   * - Foreign bus
     - ``wcp_fbus_pipe``
     - 1
     - exactly two stages of 144 bits

The front end has no stall. Valid bits travel with the data, so gaps on the
input stream become bubbles, and the ping start and end flags travel with
them in order. Every SRAM output goes straight into a capture register in its
wrapper, placed beside the macro's pins, because the slow-corner access times
(5.0 ns for the gain SRAM, 5.25 ns for the 2P SRAMs, 7.25 ns for the tile
SRAMs) leave 4.4 ns, 4.2 ns and 2.2 ns of a 10 ns cycle once 0.3 ns of
uncertainty and the capture flop's setup are taken off.

The sizing parameter is ``CORDIC_ITERATIONS`` (N, 10 to 14), which sets the
CORDIC depth and the phase width. It is chosen after the first synthesis so
that the logic-cell count comes nearest the planned 32,000.

Internal interfaces
-------------------

All of these are on ``clk_core`` unless stated, registered at the source, and
carry no back-pressure except the reader to packer stream. ``P`` is the phase
width (``CORDIC_ITERATIONS``). Resets inside the block are synchronous: every
flop is cleared through its D input by its domain's synchronized reset, so
that reset assertion is timed as an ordinary data path.

Lane output to threshold
~~~~~~~~~~~~~~~~~~~~~~~~

Each ``wcp_lane`` gives one decimated log sample per cycle at most. The two
lanes run in lockstep, so the samples of one cycle are the pair
(beam 2j, beam 2j+1), and the control flags of lane 0 serve both.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``lane_valid``
     - 1
     - a decimated sample of beam index j (0 to 255 within the lane)
   * - ``lane_amp``
     - 12
     - log amplitude
   * - ``lane_phase``
     - 14
     - centre-sample phase, P bits in the low bits, the rest 0
   * - ``lane_row_last``
     - 1
     - with the sample of beam index 255 of a decimated row
   * - ``lane_ping_start``
     - 1
     - a ping starts; never in a cycle with a sample, always before the
       ping's first sample
   * - ``lane_ping_take``
     - 1
     - with ``lane_ping_start``: the ping took the staged configuration
   * - ``lane_ping_end``
     - 1
     - the ping ends after this cycle's sample, if any; never in the same
       cycle as ``lane_ping_start``

Samples of a decimated row arrive in beam order, one per valid input beat of
the row that completes the window, so input gaps show up here as gaps.

Configuration
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``shadow_coef`` [191:0], ``shadow_threshold`` [11:0], ``shadow_roll`` [15:0]
     - AXI regs to ingress
     - shadow set, ``clk_axi`` registers; h[t] is ``shadow_coef[12t +: 12]``
   * - ``commit_pending``
     - AXI regs to ingress
     - level, ``clk_axi`` register
   * - ``commit_taken``
     - ingress to AXI regs
     - pulse held for exactly two ``clk_core`` cycles, so that exactly one
       ``clk_axi`` edge samples it; clears ``commit_pending`` (a commit
       write at that same edge wins and stays pending)
   * - ``staged_coef``, ``staged_threshold``, ``staged_roll``
     - ingress to decimators, threshold, bank control
     - staged set, loaded from the shadow set at a take
   * - ``config_loaded``
     - bank control to ingress
     - one-cycle pulse when the last unit (the tile bank control) has loaded
       a taken set; clears ``config_busy``
   * - ``config_busy``, ``sync_state``, ``taken_ping`` [11:0], ``ping_number`` [11:0]
     - ingress to AXI regs
     - status levels, read from the AXI side as synchronous signals
   * - ``row_error_event``
     - ingress to AXI regs
     - level pulse held for two ``clk_core`` cycles like ``commit_taken``;
       sets ``STATUS.ROW_ERROR``

Gain SRAM access
~~~~~~~~~~~~~~~~

The AXI slave reaches the gain SRAM through the curve unit with a four-phase
handshake. The AXI side raises ``gain_req`` with ``gain_write``,
``gain_addr`` [7:0] and ``gain_wdata`` [15:0] stable, and holds them until it
sees ``gain_ack``. The curve unit performs the access in a cycle that it does
not need itself, then raises ``gain_ack`` with ``gain_rdata`` [15:0] stable
until ``gain_req`` falls, and then drops it. When the AXI side sees
``core_reset`` (the core domain's synchronized reset, high while in reset)
during an access, it drops ``gain_req`` and answers SLVERR. The curve unit
holds ``gain_ack`` low while in reset, and latches the whole request in one
cycle before it starts the SRAM access, so an access is either done in full
or not started.

Banks
~~~~~

``bank_release`` is a one-cycle pulse from the reader when it has finished a
bank. The ingress keeps a count of free banks (2 after reset) and takes one
at the first beat of row 0 of each ping and of each row 32k + 15 (k >= 1); it
holds ``bf_ready`` low at that beat while the count is 0.

Reader to packer
~~~~~~~~~~~~~~~~

``rd_valid``/``rd_ready`` with ``rd_end`` (1 for a ping's end token),
``rd_ping`` [11:0], ``rd_row`` [12:0] (decimated row, or the ping's row count
with ``rd_end``), ``rd_beam`` [8:0], ``rd_amp`` [11:0], ``rd_phase`` [13:0].
Only flagged samples whose pair exists are passed. The packer counts the
samples of a ping for its end record.
