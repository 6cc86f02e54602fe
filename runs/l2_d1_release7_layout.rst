L2, W9a and D1: the first layouts of release 7.0
=================================================

Release 7.0 changes the RTL of the ingress, the bank control, the reader,
the packer, the AXI slave and the core reset synchronizer (run record B3),
so the layout was built anew from synthesis with the flow of release 6.0.

L2 (development build, commit 9080d8e, the first RTL of release 7.0) reached
GDS in about 8 minutes: 27,949 cells synthesized, 35,440 placed of
624,881 um2. The trunk patch converged in three rounds (192 trunk nets
patched in the first), and the compliance report and the clock spacing
check passed. ``signoff run --only slack,clocks,electrical`` passed at
both grades: setup +1.910 ns at 100 MHz and +0.214 ns at 125 MHz, hold
+0.087 ns. Its DEF's PINS section and die are byte for byte those of
release 6.0 rebuilt at fbc62e4 (the same as run W8: 34,816 cells of
619,634 um2), SHA-256 ``c70ec6ff...`` for the final DEF's PINS.

The design review then dropped one clause of the discard state (commit
147e37c), which changes a few cells of the ingress. The first run W9 at
commit 720d287 (``make signoff RECORD=1`` in a clean clone) stopped in the
clock tree stage two minutes in:

.. code-block:: text

   clocks: u_tile1.g_bank[0].u_sram.u_macro/A_CLK taps clknet_5_5__f_clk_core through sg13g2_buf_4
   [ERROR FLW-0963] no tree net within 300.0 um of u_tile1.g_bank[1].u_sram.u_macro/A_CLK can be tapped for its advance

The tap script was run again with every tree cell near the pin printed
(aim 0.977 ns, so a tap net must arrive between 0.527 and 0.927 ns). The
cells within 300 um that arrive early enough were none: the nearest,
``clkbuf_8_13_0_clk_core`` (229 um) and ``clkbuf_8_12_0_clk_core``
(285 um), arrive 0.997 and 1.009 ns, after the aim, and the nearest that
arrive in the window are 351 to 393 um away (``clkbuf_leaf_0``, ``_2``,
``_9``, ``_11``). The tree's middle levels simply run farther from that
macro in this placement. The script now tries the cells 300 to 450 um away
when none nearer serves, with the second tap cell at the pin (commit
89de05d); the three other taps are unchanged.

D1 (a clean clone of 720d287 with that script) reached GDS:

.. code-block:: text

   clocks: u_tile1.g_bank[1].u_sram.u_macro/A_CLK taps clknet_5_5__f_clk_core 361 um away through sg13g2_buf_16
   clocks: u_tile1.g_bank[1].u_sram.u_macro/A_CLK 0.566 ns ahead of the mean register arrival, slew 0.085 ns (window 0.40 to 0.70 ns)
   area: 35212 cells 618612 um2, macros 973924 um2, utilization 57.1%

.. list-table::
   :header-rows: 1

   * - Figure
     - L2 (9080d8e)
     - D1 (720d287 and the tap's second band)
   * - Setup, 100 / 125 MHz (sign-off, ``--only slack``)
     - +1.910 / +0.214 ns
     - +1.974 / +0.161 ns
   * - Hold
     - +0.087 ns
     - +0.081 ns
   * - Cells placed, area
     - 35,440, 624,881 um2
     - 35,212, 618,612 um2
   * - ``clk_core`` register spread, slow (flow report)
     - 0.165 ns
     - 0.326 ns
   * - Compliance, clock spacing
     - PASS, PASS
     - PASS, PASS

D1's clock report at 125 MHz passed: latest insertion 1.705 ns (limit
2.16), skew against the planned arrivals 0.329 ns slow and 0.401 ns fast
(limit 0.48), 0.754 ns without the tile SRAMs' planned advance. The clock
tree of this placement is wider than L2's and W8's (0.195 ns against the
planned arrivals in W8); it was not tuned, since it meets the limits with
0.08 ns to spare at the fast corner. Run W9 at commit 89de05d builds the
same layout from a clean clone and signs it off.
