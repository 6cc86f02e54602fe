T1: core clock trunk pins
=========================

Run W1 left 82.72 um of core clock trunk wire on Metal2 and Metal3, and the
``clk_core`` port itself on Metal3. The compliance report now separates the
pins' connections from trunk wire (the plan, section Manufacturability
rules): a Via1 to Via3 stack straight above a point of a Metal1 pin, with
its enclosures and minimum-area patches, is the pin's connection, and every
other trunk shape below Metal4 is trunk wire. Read that way, W1 had 837
complete pin stacks, 226 stacks that stopped below Metal4 and 344 vias below
Metal4 off any stack, and the wire figure stayed at 82.72 um, since the
router's patches had never been counted as wire.

Causes
------

We read every one of the 226 short stacks in W1's layout, with the other
nets' shapes within 0.45 um of each. They fall into two groups:

.. list-table::
   :header-rows: 1

   * - Stacks
     - Pins
     - What the router did
   * - 113
     - inputs (``sg13g2_buf_4`` A 66, ``sg13g2_inv_4`` A 41, others 6)
     - entered the pin on the Metal2/Metal4 grid, then put Via2 one Metal3
       track (0.42 um) away, because another net's Metal3 or Metal4 wire ran
       within 0.45 um of the pin (112 of the 113)
   * - 98
     - outputs (``sg13g2_buf_2`` X 49, ``sg13g2_buf_4`` X 24, others 25)
     - entered the pin off the Metal4 grid (x 15 to 455 nm off a 0.48 um
       track) and stepped across on Metal3 to the track it had chosen
   * - 15
     - inputs and outputs
     - stopped at Via2 for both reasons

The ten longest pieces, with their cause:

.. list-table::
   :header-rows: 1

   * - Net
     - Piece
     - Pin
     - Cause
   * - ``clknet_4_1_0_clk_core``
     - Metal3 0.960 um
     - ``clkbuf_5_2_0_clk_core/A``
     - two input pins 0.96 um apart joined on Metal3, a Metal4 wire beside
       the first
   * - ``clknet_9_51__f_clk_core``
     - Metal3 0.945 um
     - ``clkbuf_9_51__f_clk_core/X``
     - entered 15 nm off the grid, stepped to the next track
   * - ``clknet_8_11__f_clk_core``
     - Metal3 0.850 um
     - ``clkbuf_8_11__f_clk_core/X``
     - entered 370 nm off the grid, a Metal3 wire beside it
   * - ``clknet_5_0_0_clk_core``
     - Metal2 0.840 um
     - ``clkbuf_6_0_0_clk_core/A``
     - Metal3 and Metal4 wires of two nets over the pin
   * - ``clknet_6_5_0_clk_core``
     - Metal3 0.840 um
     - ``clkbuf_6_5_0_clk_core/X``
     - a Metal2 wire and another trunk's Metal4 beside the pin
   * - ``clknet_8_3_0_clk_core``
     - Metal2 0.840 um
     - ``clkbuf_9_17__f_clk_core/A``
     - two clock nets' Metal3 and Metal4 over the pin
   * - ``clknet_5_4__f_clk_core``
     - Metal3 0.720 um
     - ``clkbuf_leaf_0_clk_core/A``
     - a leaf net's Metal4 beside the pin
   * - ``clknet_6_2_0_clk_core``
     - Metal3 0.600 um
     - ``clkbuf_6_2_0_clk_core/X``
     - entered 120 nm off the grid
   * - ``clknet_9_7__f_clk_core``
     - Metal3 0.600 um
     - ``clkbuf_9_7__f_clk_core/X``
     - entered 120 nm off the grid, a Metal3 wire beside it
   * - ``clknet_9_9__f_clk_core``
     - Metal3 0.600 um
     - ``clkbuf_9_9__f_clk_core/X``
     - entered 120 nm off the grid, a Metal4 wire beside it

Every pin of the tree's buffers and inverters has a point on the grid where
a stack fits (the clock gate's narrow CLK pin with 25 nm of Via1 enclosure
past its edge), so the masters were not the cause. The router keeps Metal4
to its vertical direction, so where the Metal4 track that it chose for the
trunk misses the pin, it steps across below.

Attempts
--------

Attempts 1 and 2 are from run F4. Attempts 3 to 5 were routed from W1's
global route (or, for 5, from this flow's), and the figures are the
compliance report's on the routed DEF.

.. list-table::
   :header-rows: 1

   * - #
     - Change
     - Trunk wire below Metal4 (Metal2, Metal3)
     - Short stacks
   * - W1
     - trunk traced through clock gates, layer range Metal4 to Metal5 in
       detailed routing (F4)
     - 82.72 um (49.39, 33.33)
     - 226
   * - 2
     - vias kept inside pins up to Metal3 (F4 kept them inside Metal1 pins)
     - 82.72 um, no change
     - 226
   * - 3
     - a stack drawn on a grid point of every trunk pin before detailed
       routing
     - 58.38 um (2.02, 56.36)
     - 108
   * - 4
     - as 3, with the trunk nets routed first
     - 55.76 um (0.42, 55.34)
     - 99
   * - 5
     - as 4, root beside the port, SRAM registers at their macros (R1), then
       the patch after the ECO, once, without taking up other nets
     - 11.31 um (1.68, 9.63), 70.94 um before the patch
     - 18
   * - 6
     - as 5, the patch taking up the signal nets in its way and routing them
       again
     - 1.86 um (0.84, 1.02)
     - 5
   * - 7
     - as 6, trunk cells moved clear of the grid's stacks, the patch
       repeated until it finds nothing
     - 0.00 um
     - 0

Attempt 3 showed the router's own way with a stack: it keeps the Via1 and
Via2, but moves the Via3 to the Metal4 track of its choice and joins it on
Metal3, so the stacks halve the short ones without ending them. The patch of
attempts 5 to 7 makes that step on Metal4 instead. Where the Metal4 of a new
Via3 would touch another net, that net is taken up and routed again around
the finished trunk (25 nets in attempt 6). Routing them again moved a few
trunk wires once more, which the repeated patch then mends, and one trunk
buffer sat with its only grid points under a power-grid stack, which the
move along its row cleared. The log of run W2 (the whole sign-off at
256be4c), which built the final layout::

   rules: 2 clock trunk cells moved clear of the power grid's stacks
   rules: 1394 pin stacks drawn on 303 clock trunk nets, 0 pins without a free grid point
   trunk: 303 trunk nets, 116 patched, 151 stacks completed, ... 25 signal nets taken up, 2 left as routed
   trunk: 25 nets routed again
   trunk: router check 0 violations, 0 wiring faults
   trunk: 303 trunk nets, 4 patched, ... 1 signal nets taken up, 2 left as routed
   trunk: 303 trunk nets, 1 patched, ... 0 signal nets taken up, 2 left as routed
   trunk: 303 trunk nets, 0 patched, ...

The two nets left as routed are the ``clk_axi`` and ``clk_fbus`` port nets,
whose ports are on Metal2; neither is part of the core clock's trunk. The
compliance report on W2's final layout reads::

   port clk_core on Metal5 at (0.000 950.780) (0.720 950.980)
   first wire, net clk_core: Metal4 0.42 um, Metal5 10.56 um
   225 trunk nets, 1139 pin stacks, 0 pin stacks stopping below Metal4, 0 vias below Metal4 off the stacks
   trunk wire below Metal4: Metal1 0.000 um, Metal2 0.000 um, Metal3 0.000 um

The root buffer of the tree stands 11.36 um from the port, and the W2
sign-off command passed DRC and LVS on this layout.

Not checked
-----------

The patch is checked by the router's own rule check and by the sign-off
command's DRC and LVS in run W2; no other layout went through sign-off with
it. The
trunks of ``clk_axi`` and ``clk_fbus`` are not under the rule and were not
brought to zero.
