Integration notes
=================

These notes list what the chip must provide to ``wcp`` and what it gets back.
The port behaviour itself is in the interface specification.

Clocks
------

- ``clk_core`` at 100 MHz enters on the west edge. ``clk_axi`` is ``clk_core``
  divided by two, entering on the south edge, with its rising edges aligned to
  those of ``clk_core`` within 150 ps at our ports. The block is timed with
  that allowance on every path between the two clocks. Chip timing must
  check the skew between the two clock ports, because a Liberty abstract has
  no arc between two clock inputs and will not show it.
- ``clk_fbus`` at 125 MHz enters on the north edge and is asynchronous to the
  other two. No data crosses between its domain and theirs.
- In scan shift the tester drives all three clocks in phase at 25 MHz, with
  ``scan_en`` and ``test_mode`` high.
- The ``clk_axi`` tree inside the block is built to the insertion delay of the
  ``clk_core`` tree, so balancing done by the chip at the ports still holds
  inside.

Resets
------

- ``rst_core_n`` and ``rst_axi_n`` are asynchronous, active low, with minimum
  lengths of 8 ``clk_core`` cycles and 4 ``clk_axi`` cycles while the clocks
  run. Either can be asserted alone at any time.
- ``fbus_rst_n`` is synchronous to ``clk_fbus``, driven by the bus owner within
  the interface's 4.0 ns budget.
- After every core reset the block discards beamformer beats up to and
  including the next ``bf_ping_last``. A beamformer that starts after the
  reset should send one beat with ``bf_ping_last`` set first, or the first
  ping is lost.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Outside delay, in and out
   * - ``bf_*``
     - west
     - ``clk_core``
     - 4.0 ns
   * - ``rec_*``
     - east
     - ``clk_core``
     - 5.0 ns
   * - ``axi_*``
     - south
     - ``clk_axi``
     - 9.0 ns
   * - ``fbus_in_*``, ``fbus_rst_n``
     - north
     - ``clk_fbus``
     - 4.0 ns
   * - ``fbus_out_*``
     - south
     - ``clk_fbus``
     - 4.0 ns
   * - ``scan_*``, ``test_mode``
     - south
     - shift clocks
     - 10 ns at 40 ns

Budgets count from the mean clock arrival at the port registers. Every port
is driven and loaded as a ``sg13g2_buf_4`` and 20 fF in the block's timing.

The foreign bus passes through exactly two ``clk_fbus`` registers, so the
write data reaches the south edge two cycles after it enters on the north
edge.

Physical
--------

- The block's supply pins are its TopMetal1 straps, 4 um wide, one pair
  every 80.64 um. The block draws nothing on TopMetal2, and leaves every
  fourth Metal5 track free across the whole block for the chip's own nets:
  with Metal5 tracks at 0.42 um from the die's origin, the free ones are
  tracks 4j + 2, at y = 0.84 + 1.68j um.
- The outline is a rectangle of 1,447.20 x 2,022.30 um (2.927 mm2), fixed
  at RTL freeze.
- Signals use Metal1 to Metal5. The abstract shows the reserved Metal5 tracks
  and TopMetal2 free of obstructions.

Hand-off views
--------------

``make views`` writes the GDS, the LEF abstract (Metal5 blocked only between
the reserved tracks, TopMetal2 free), Liberty for the slow, typical and fast
corners, each written in a session of its own, SPEF for each corner, the
final netlist and both constraint files into ``build/views``.
