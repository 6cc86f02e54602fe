G1 to G3: layouts at 125 MHz
============================

The layouts of the 125 MHz grade, each built by ``make gds`` (4 threads) on
the development machine and judged by ``signoff run signoff/wcp125.toml``
and ``signoff run signoff/wcp.toml --only slack,clocks,electrical`` (each
into its own folder), our clock report at each grade, the compliance
report, ``scripts/clock_levels.sh`` and ``scripts/clock_spacing.py``. Run C2,
the clock tree's own runs, is recorded apart (``c2_clock_tree_125``).

G1: the 8 ns netlist with release 3.0's tree
--------------------------------------------

Commit e6d81f9: synthesis at 8 ns and the flow of release 3.0. Synthesis
gave 27,734 cells of 474,630 um2 (release 3.0: 27,840 and 475,614 um2),
placement 31,569 cells at 55.7%. The tree builder estimated 1.883 to
2.112 ns and 229 ps over 25 levels. In the ECO's own timer the tile SRAM
reads missed by 0.140 ns after the ECO and nothing else missed; hold at the
fast corner was +0.076 ns. The layout did not finish: the trunk patch first
stopped on a stack that it tried to move from a list that did not hold it
(fixed in 3170c29), and then closed a ring on ``clknet_18_30__f_clk_core``
that the router's wiring check faulted (fixed in 2b90fa6). Timing by class
from a router session on G1's database is withdrawn, since that session did
not time the slow corner alone.

The same flow with both fixes, timed on sign-off's extraction, is the
reference layout of run U1 below: with release 3.0's tree the tile SRAM
reads miss by 0.126 ns (101 endpoints) and the decimator products have
+0.304 ns, the gain products +0.438 ns, the CORDIC +1.165 ns and the reader
+1.456 ns. Synthesis at 8 ns alone closes the two product classes that G0
missed, so no RTL stage is needed.

U1: repair buffers that serve no limit
--------------------------------------

Commit 25e6270 with ``flow/unbuffer.tcl`` after the placement repair,
against the same commit without it, both finished by a copy of
``flow/run_all.sh`` that accepted the ECO's third pass (the tile reads
could not be repaired before the tree of run C2) and, for the reference
only, left out the trunk patch. ``make cell-origin`` on both:

.. list-table::
   :header-rows: 1

   * - Figure
     - Without
     - With
   * - Placement repair buffers, final
     - 2,196
     - 810
   * - Of them serving no limit, right after the repair / final
     - 866 / 953
     - 118 / 188
   * - Setup repair buffers after the tree
     - 0
     - 1,459
   * - Clock tree cells
     - 2,004
     - 1,872
   * - Hold buffers (tree / global route / ECO)
     - 683 / 263 / 144
     - 647 / 157 / 187
   * - All cells, cell area
     - 34,934, 611,977 um2
     - 34,344, 607,292 um2
   * - Sign-off setup, 125 MHz (tile reads)
     - -0.126 ns
     - -0.206 ns
   * - Sign-off hold, fast corner
     - +0.065 ns
     - +0.059 ns
   * - Sign-off electrical
     - pass, 19 of 19
     - pass, 19 of 19

The script removed 972 of the repair's 2,216 buffers and kept 887 for
fanout, 189 for slew, 119 for setup, 49 for capacitance. The setup repair
after the tree then put 1,459 buffers back on other nets, many on nets with
ample slack or none timed (the scan enable's tree), so the saving is 590
cells and 4,685 um2, not 972 buffers. Every class that passed without the
script passed with it; class slack moved by up to 0.5 ns either way, about
as much as between two otherwise equal runs (0.4 ns). The 0.5 ns floor of
the script is the largest loss seen from placement estimates to the routed
layout on the reference (0.400 ns, on the ingress port paths), rounded up.

G2: tree, tile SRAM taps and buffer removal together
----------------------------------------------------

Commit 8be5889 with ``flow/unbuffer.tcl`` (as committed in dc81a07), tile
SRAM advance aimed at 0.45 ns, hold margin 0.03 ns. 34,483 cells,
609,067 um2, 56.7% final. The removal took out 972 of 2,216 repair
buffers.

- 125 MHz: setup +0.066 ns (a tile SRAM read), hold +0.007 ns at the fast
  corner (``u_lane0.u_dec.beam[7]`` to a decimator SRAM's ``A_ADDR[7]``);
  slack, electrical and clocks pass.
- 100 MHz: setup +2.006 ns, hold +0.007 ns.
- Our clock report at 125 MHz: latest insertion 1.673 ns, spread 0.191 ns;
  tile SRAMs 0.411 to 0.422 ns ahead of the mean register arrival.

Two margins were too thin to sign off on: the tile reads at an advance of
0.41 ns (run C2 read +0.162 ns at 0.418 ns, because the advance counts from
the mean register arrival and each bank's own registers sit up to 0.15 ns
from it), and hold, where sign-off read 23 ps less than the ECO's 0.03 ns
margin. G3 takes an aim of 0.55 ns (window 0.40 to 0.70 ns) and a hold
margin of 0.05 ns.

G3: the layout of release 4.0's flow
------------------------------------

Commit 19f7fd3, whose flow is that of fca4711. 34,370 cells, 608,757 um2,
placement 30,597 cells at 55.4%, 56.7% final; global route left 162 tracks
of overflow on 43 edges (0.1% of the die above 100%), detailed routing
none.

.. list-table::
   :header-rows: 1

   * - Figure
     - 100 MHz
     - 125 MHz
   * - Setup, slow corner
     - +2.103 ns
     - +0.162 ns (tile SRAM read)
   * - Hold, fast corner (func and shift)
     - +0.027 ns
     - +0.027 ns (a decimator SRAM's ``B_ADDR[1]``)
   * - Output setup, slow corner
     - 
     - +1.232 ns (``rec_last``)
   * - Port skew (sign-off)
     - 0.101 ns
     - 0.101 ns
   * - ``clk_core`` latest insertion, slow (our report)
     - 1.662 ns (limit 2.7)
     - 1.662 ns (limit 2.16)
   * - ``clk_core`` spread, slow, judged (over every sink)
     - 0.175 ns (0.623 ns)
     - 0.175 ns (0.623 ns), limit 0.48
   * - Tile SRAM advance, slow / fast
     - 0.525 to 0.545 ns / 0.241 to 0.254 ns
     - the same
   * - ``clk_core`` mean register arrival, slow / fast
     - 1.584 ns / 0.748 ns
     - the same

The tree has 14 levels and 1,632 cells (58 clock gates), every cell within
the fanout limit; the builder estimated 1.553 to 1.627 ns and 74 ps. The
compliance report is clean (no trunk wire below Metal4), and the clock
spacing check passes with 16 known net pairs, all on ``clk_axi`` nets that
the patch could only draw at the default spacing. Sign-off's slack,
electrical, clocks, sdc, constrained and exceptions checks pass at
125 MHz, and slack, electrical and clocks at 100 MHz.
