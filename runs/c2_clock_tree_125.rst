C2: the core clock tree and the tile SRAM clocks for 125 MHz
============================================================

Run C2 builds the layout at the 125 MHz grade (``make gds``, 8 ns) from
commit e6d81f9 with a new ``clk_core`` tree and the tile SRAMs clocked
ahead of their registers. The layouts are timed by sign-off's slack and
clock checks (``signoff/wcp125.toml``), by the own clock report and by
``scripts/timing_classes.py`` on sign-off's extraction.

Release 3.0's tree
------------------

Release 3.0's layout timed at 8 ns (run G0) failed only two classes: the
tile SRAM reads by 0.214 ns and the decimator multipliers by 0.201 ns. Its
tree, built at a buffer distance of 160 um and a skew bound of 0.3 ns, reads
2.474 ns latest and 2.325 ns mean at the slow corner, over the 2.16 ns that
the grade allows. We traced every ``clk_core`` path on its final layout with
the own extraction:

.. list-table::
   :header-rows: 1

   * - Part of the tree
     - What it does
     - Figures
   * - Levels 1 to 5, one cell each
     - carry the clock from the port to the middle of the sinks
     - 622 um east to (632, 977) um, hops of 132 to 267 um, 0.36 ns
   * - Levels 6 to 17, fanout 1.0 to 1.7
     - run north and south along the corridor, then out to the regions,
       most of their cells driving a single load
     - hops of 50 to 155 um, 1.2 to 1.5 ns at level 17
   * - Single-load cells on each path
     - about 10 repeaters (next hop over 90 um) and 5 padding cells
       (shorter hops) that hold near branches back
     - 0.74 ns and 0.54 ns of each path on average
   * - Clock gates
     - 2,315 of the 4,662 sinks sit behind 58 gates
     - 0.09 ns on average, at most 0.20 ns
   * - SRAM clock pins
     - balanced by the builder with its skew bound, and clocked early
     - decimator SRAMs 0.18 to 0.24 ns and tile SRAMs 0.13 to 0.22 ns
       ahead of the register mean

The latest sinks are the gain curve's ``first_gain`` registers at
(600, 850) um, only 663 um from the port, yet their paths run 2,336 um
and carry 0.58 ns of padding. The SRAM pins set the spread of 0.393 ns,
since the registers alone span 0.231 ns. With the root moved beside the
port after the tree, its first hop is 267 um, a delay that every sink
shares. The head levels are therefore the way to the middle, and the rest of
the depth comes from the short buffer distance and from the padding that
balances it.

Settings at the tree stage
--------------------------

The builder was run on this grade's placement with each setting, and the
tree timed at the slow corner on placement wires with the 5% derates
(clusters of 8 on ``sg13g2_inv_2`` throughout). The timed spread counts the
decimator and gain SRAMs but not the tile SRAMs.

.. list-table::
   :header-rows: 1

   * - Distance (um)
     - Skew bound (ns)
     - Builder: latency (ns), skew (ps)
     - Levels
     - Timed latest, spread (ns)
   * - 160
     - 0.3
     - 1.88 to 2.11, 232
     - 22 to 25
     - 2.213, 0.205
   * - 160
     - 0.15
     - 2.18 to 2.27, 92
     - 22 to 25
     - 2.382, 0.102
   * - 300
     - 0.1
     - 1.83 to 1.95, 119
     - 16 to 19
     - 2.048, 0.118
   * - 400
     - 0.3
     - 1.27 to 1.55, 288
     - 10 to 13
     - 1.632, 0.273
   * - 400
     - 0.1
     - 1.52 to 1.63, 116
     - 13 to 15
     - 1.715, 0.097
   * - 500
     - 0.12
     - 1.20 to 1.37, 168
     - 11 to 13
     - 1.440, 0.141
   * - 500
     - 0.1
     - 1.34 to 1.47, 128
     - 10 to 12
     - 1.545, 0.112
   * - 500
     - 0.08
     - 1.48 to 1.55, 72
     - 12 to 14
     - 1.633, 0.072
   * - 600
     - 0.1
     - 1.15 to 1.33, 183
     - 9 to 11
     - 1.400, 0.164
   * - 700
     - 0.1
     - 1.29 to 1.44, 151
     - 9 to 11
     - 1.512, 0.145

A tree of ``sg13g2_inv_4`` to ``inv_16``, ``buf_8`` and ``buf_16`` only
(distance 400 um, bound 0.1 ns) gave 1.47 to 1.59 ns and 120 ps, no better
than the builder's own choice of cells, and a tree without inverters
stopped the builder. At a bound of 0.3 ns every distance left the
decimator SRAMs 0.15 to 0.28 ns ahead of the registers. The flow takes
500 um and 0.08 ns. In the flow, after its own pre-tree hook, the builder
estimated 1.41 to 1.49 ns and 72.6 ps, with 59.9 ps more that routing may
add, and noted that the 117 ps it keeps back for routing exceeds the bound.
On release 3.0's placement the same settings gave 1.54 to 1.61 ns and
73 ps, against 2.04 to 2.29 ns and 251 ps with release 3.0's settings.

Tile SRAM clocks
----------------

With the new tree alone (C2a below) the tile SRAMs sat at the register mean
and their reads failed by 0.213 ns at sign-off on 108 endpoints. The flow
now taps each tile SRAM clock off an earlier net, aiming at 0.45 ns ahead
of the mean register arrival within a window of 0.35 to 0.70 ns. The tap
script found these at placement::

   clocks: u_tile0.g_bank[0].u_sram.u_macro/A_CLK taps clknet_5_1__f_clk_core through sg13g2_inv_4, sg13g2_buf_4
   clocks: u_tile1.g_bank[0].u_sram.u_macro/A_CLK taps clknet_leaf_3_clk_core through sg13g2_buf_8, sg13g2_buf_8
   clocks: u_tile1.g_bank[0].u_sram.u_macro/A_CLK 0.450 ns ahead of the mean register arrival, slew 0.037 ns (window 0.35 to 0.70 ns)

On the routed layout, with sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Macro
     - Advance, slow (own report)
     - Read slack, slow
     - Setup into the macro, slow
     - Hold into the macro, fast (C2a)
   * - ``u_tile0.g_bank[0]``
     - 0.557 ns
     - +0.288 ns
     - +5.339 ns
     - +0.072 ns (+0.067)
   * - ``u_tile0.g_bank[1]``
     - 0.525 ns
     - +0.252 ns
     - +5.436 ns
     - +0.074 ns (+0.057)
   * - ``u_tile1.g_bank[0]``
     - 0.425 ns
     - +0.162 ns
     - +5.518 ns
     - +0.078 ns (+0.074)
   * - ``u_tile1.g_bank[1]``
     - 0.418 ns
     - +0.170 ns
     - +5.561 ns
     - +0.074 ns (+0.055)

At the tree stage, timed on placement wires after the repair that follows
the tree, the tile reads had +0.156 ns and the decimator +0.369 ns. Routing
took 0.00 to 0.03 ns off the advances found at placement. The read
slack grew by 0.88 to 0.94 ns per nanosecond of advance against C2a.

Routed layouts
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - G0 (release 3.0 at 8 ns)
     - C2a (tree only)
     - C2 (tree and tile taps)
   * - Latest, mean insertion, spread (own report, slow)
     - 2.474, 2.325, 0.393 ns
     - 1.541, 1.475, 0.141 ns
     - 1.569, 1.482, 0.153 ns
   * - Levels, tree cells
     - 27, 1,565
     - 14, 1,449
     - 14, 1,453
   * - Cells by kind
     - 961 inv_2, 166 buf_8, 145 inv_4, 77 buf_1, 58 gates, 158 others
     - 1,063 inv_2, 100 inv_8, 77 inv_4, 58 gates, 151 others
     - 1,059 inv_2, 100 inv_8, 79 inv_4, 58 gates, 157 others
   * - Tile SRAM reads (sign-off extraction)
     - -0.214 ns, 83 endpoints, TNS -4.903 ns
     - -0.213 ns, 108 endpoints, TNS -20.654 ns
     - +0.162 ns
   * - Decimator setup
     - -0.201 ns, 4 endpoints
     - +0.299 ns
     - +0.284 ns
   * - Sign-off setup and hold (worst, fast)
     - -0.214 ns, +0.051 ns
     - -0.213 ns, +0.055 ns
     - +0.162 ns, +0.037 ns (shift; +0.048 func)
   * - Sign-off clock checks
     - pass
     - pass
     - pass (skew 0.148 ns, port skew 0.082 ns, slew 85 ps)
   * - Global route overflow, DRC
     - 158 tracks on 39 edges, 0
     - log not kept, 0
     - 147 tracks on 30 edges, 0
   * - Cells, cell area
     - 34,441, 609,702 um2
     - 34,291, 608,103 um2
     - 34,189, 606,115 um2

The overflow is what global routing leaves on edges that still have free
tracks, and detailed routing clears it. In C2 the decimator keeps
+0.284 ns of setup slack and every other class more than 0.45 ns. Hold at the fast corner is worst at the ports
(``bf_`` +0.012 ns in our own timing of sign-off's extraction) and into the
SRAMs (+0.072 ns). On the same layout at 100 MHz (``signoff/wcp.toml``)
sign-off reads +2.054 ns of setup and +0.037 ns of hold, and the clock
report passes against 2.7 ns and 0.6 ns.

The ECO of C2a could not settle, since no repair reaches the tile reads,
and its last views were written by hand for the timing above. In C2 the
ECO's second pass found nothing to repair. The compliance report of the
first C2 layout missed one padding site: the router put an antenna diode
beside a padded ``sg13g2_a22oi_1`` while it routed again a net that the
trunk patch had taken up, because the padding is lost with the patched DEF.
The patch's import now sets the padding again before it routes, and the
report is clean: 464 trunk nets, 1,916 pin stacks, no trunk wire below
Metal4. The clock spacing check and ``scripts/clock_levels.sh`` pass.

The clock report now takes its limits from ``CORE_PERIOD_NS``. It failed
release 3.0's layout at 8 ns (2.474 ns over 2.16 ns, and its tile SRAMs
only 0.13 to 0.22 ns ahead), C2a (tile SRAMs -0.005 to +0.023 ns ahead)
and C2 under a window of 0.5 to 0.7 ns (``u_tile1`` at 0.425 and
0.418 ns).

Not done
--------

The whole sign-off (DRC, LVS, power, IR drop) and the other own checks were
not run on C2. Before C2, the flow at 8 ns with release 3.0's tree settings
stopped in the trunk patch (``list.remove(x): x not in list`` in its first
round), which C2's layouts did not meet. The tap's first cell is placed
beside a tree cell at placement and moved by legalization, and its sizes
are chosen on placement wires, so a later change of the tree can move the
advances by a few hundredths of a nanosecond. Clock power was not measured.
