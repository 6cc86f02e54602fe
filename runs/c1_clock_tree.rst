C1: the clock rule beside the patched trunks, and a scripted upper tree
======================================================================

Run C1 takes a copy of W3's build of release 2.0 (commit bb3d691) and
runs ``flow/run_all.sh`` again, which restarts at the trunk patch because
the patch and its import changed. Placement, the trees, routing and the
timing ECO are W3's. A second placement of the same netlist at
``PLACE_DENSITY`` 0.62 in place of 0.55 served for the tree trials.

Clock spacing beside the trunks
-------------------------------

In W3 the router reported, while it routed the nets that the patch took
up::

   [WARNING DRT-9933] The spacing of a non-default rule is not kept at 55 places beside fixed wires, which stay as they are.

The tree builder gives the upper half of each tree a rule of 0.56 um
spacing on Metal2 and Metal4 and 0.44 um on Metal3 and Metal5. Our new
check, ``scripts/clock_spacing.py``, measures that spacing from every
untapered shape of a clock net with the rule to every shape of another
net on the same layer in the final DEF. On W3 it found 46 net pairs by
layer under the rule, for three causes:

- The router keeps a fixed wire's rule only against nets that it routes
  with a rule of their own, so four of the 38 nets taken up were routed
  again at the default 0.21 um beside a trunk (``sum_beam[2]`` ran 20 um
  on Metal5 at 0.22 um from ``clknet_10_6_0_clk_core``).
- The pin stacks drawn before detailed routing carry their Via2 and Via3
  untapered, and the input and output pins of one buffer lie closer than
  the rule, so most pairs were the two stacks of one buffer.
- The patch checked its own jogs and fills against 0.21 um only.

The import now gives the nets taken up the clock rule's spacing before
they are routed again, and they keep it. The patch writes the pin stacks
of ruled nets as tapered, draws Metal4 jogs and fills as ruled wire at the
rule's spacing, and tapers a jog only where it is 1 um or shorter and the
rule leaves no room, as the router does with its own pin access. Three
nets found no room at the rule's spacing anywhere, and were patched at the
default spacing, since left as routed they would keep trunk wire below
Metal4. Their jogs are still written as ruled wire, so that the check sees
them. They leave five net pairs, each a short jog or a pin stack beside
another trunk's wire. The check took them from a list of net pairs in
this run; it now takes the nets from the patch's own log lines, so that a
new layout needs no list (the check counts each pair from both sides when
both nets have the rule, nine entries here):

.. list-table::
   :header-rows: 1

   * - Patched net
     - Trunk beside it
     - Smallest gap (rule 0.56 um)
     - Coupling
   * - ``clknet_7_3_0_clk_core``
     - ``clknet_8_4_0_clk_core``
     - 0.275 um
     - none in the extraction (nets 21 and 4 fF)
   * - ``clknet_10_5_0_clk_core``
     - ``clknet_9_4_0_clk_core``
     - 0.280 um
     - 0.011 fF (nets 7 and 31 fF)
   * - ``clknet_10_5_0_clk_core``
     - ``clknet_11_7_0_clk_core``
     - 0.472 um
     - none in the extraction (nets 7 and 17 fF)
   * - ``clknet_8_2_0_clk_core``
     - ``clknet_13_1_0_clk_fbus``
     - 0.220 um
     - 0.088 fF (nets 22 and 15 fF)
   * - ``clknet_8_2_0_clk_core``
     - ``clknet_9_3_0_clk_core``
     - 0.472 um
     - 0.060 fF (nets 22 and 10 fF)

The coupling is that of the flow's final extraction (``6_final.spef``),
at most 0.4% of either net.

.. list-table::
   :header-rows: 1

   * - Figure
     - W3
     - C1
   * - DRT-9933 places (router)
     - 55
     - 8
   * - Net pairs under the rule (own check)
     - 46
     - 5, all known
   * - Ruled wire written as TAPER (router)
     - 17 um
     - 187 um, nearly all pin stacks
   * - Patch: nets patched, taken up, left as routed
     - 264, 38, 3
     - 264, 39, 3 (and 74 nets with only their stacks tapered)
   * - Compliance report
     - clean
     - clean, 912 trunk nets, 2,778 stacks, no trunk wire below Metal4
   * - ``clk_core`` latest insertion and skew, func slow (own clock report)
     - 2.391 ns, 0.347 ns
     - 2.391 ns, 0.347 ns
   * - Setup slow, hold fast on ``clk_core`` (flow's timing)
     - +1.806 ns, +0.058 ns
     - +1.805 ns, +0.104 ns

The patch converged as before, one round and an empty one, and the
router's rule and wiring check found nothing.

Upper tree
----------

``scripts/clock_levels.sh`` lists the tree's cells by level and checks the
kit's fanout of 8. On the two placements, with the flow's tree builder
options, the trees differ in their upper levels as in PW2 and PW3:

.. list-table::
   :header-rows: 1

   * - Placement
     - Levels
     - Cells
     - ``buf_8``, ``buf_16``
     - Builder's latency, skew
     - Timer, slow (placement)
   * - W3 (density 0.55)
     - 26
     - 1,867
     - 212, 16
     - 2.03 to 2.28 ns, 0.255 ns
     - 2.209 to 2.283 ns
   * - density 0.62
     - 27
     - 1,647
     - 105, 5
     - 1.96 to 2.24 ns, 0.284 ns
     - 2.162 to 2.241 ns

Both begin with a chain of 16 or more inverter levels of fanout 1 to 3
before the tree spreads out.

We then built the upper tree by script on W3's placement: a
``sg13g2_buf_16`` at the port, three on a spine along y = 951 um and
twelve taps, one for each logic region of the floorplan, with every
``clk_core`` sink moved to the tap of its region, and the builder run
below the taps with ``-clk_nets`` (the taps, the gated nets and the other
clocks' ports). The builder balanced each listed net on its own and not
against the others. The tap trees came out between 61 and 882 ps, and the
gated branches added their own, so ``clk_core`` reached its registers at
0.756 to 2.210 ns (1.45 ns of skew, 1,046 registers over 0.3 ns early).
``repair_clock_tree -max_skew 0.3`` brought that to 1.34 ns and stopped. The
builder's own ``-root_buf`` and ``-tree_buf`` options stopped it with
CTS-0900 ("the tree does not reach its root"). The designed upper tree is
therefore not held, and the flow keeps the builder's tree.

Not done
--------

The clock power of the two placements' trees was not measured (neither
trial tree was routed, and the power report needs the routed views), and
the scripted tree was not routed. The sign-off command, DRC, LVS and the
other own checks were not run on C1's layout. The second placement's tree
was only built and timed at placement.
