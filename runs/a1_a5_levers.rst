A1 to A5: area levers on the new outline
========================================

Each lever was laid out whole, from the synthesized netlist to GDS (three
to five minutes a layout), and judged by the cells and area of the final
layout and the router's timing, and where named by sign-off checks run on
that layout alone. Power was measured by sign-off on A5 only; A1 to A4 give
no power figure. Every run took the previous one's levers too, except the
variants marked as such.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells
     - Cell area (um2)
     - Final utilization
     - Result
   * - W3 rebuilt
     - release 2.0 (bb3d691), release 1.0's outline
     - 36,597
     - 635,009
     - 56.4%
     - as run W3
   * - A1
     - release 2.0's netlist on an outline sized from it at 52%
     - 36,259
     - 630,176
     - 57.2%
     - routed clean; setup +1.666 ns, hold +0.125 ns fast (router)
   * - A2
     - SRAM tie pins share ties, up to eight within 20 um
     - 35,170
     - 622,882
     - 57.0%
     - 1,179 ties fewer; the trunk patch left four core trunk nets, so
       compliance failed (8 misses)
   * - A3
     - the ECO times each corner with scaled parasitics and runs again
       after the trunk patch
     - 35,118
     - 622,649
     - 57.0%
     - ECO pass 2 found nothing to repair
   * - A3 variant
     - no port buffers
     - 35,018
     - 622,546
     - 57.0%
     - 100 cells fewer, the same area: the hold repair put delay cells
       where the buffers were; not taken
   * - A4
     - hold margin 0.03 ns in the flow and the ECO; trunk patch joins over
       Metal5 and closes no ring
     - 34,630
     - 618,571
     - 56.8%
     - compliance clean, clock spacing clean; sign-off slack and
       electrical pass, setup +1.763 ns, hold +0.048 ns
   * - A5
     - release 3.0's RTL (lane 1 on lane 0's control) and its own outline
       (core 1,411.20 x 1,976.94 um, 51.96% at the floorplan)
     - 34,441
     - 609,702
     - 56.8%
     - sign-off placement, grid, antenna, macros, electrical, slack, power,
       ir, clocks and routing pass: setup +1.726 ns, hold +0.051 ns,
       47.25 mW

The tie lever works only once the shared ties are marked dont_touch. The
router's placement repair splits a tie that holds several SRAM pins again
("tie cells held too many pins or too much wire"), at any span that we
tried, and then warns that it leaves the marked ones as they are.

Clock tree settings were tried on A2's placement and none was taken:

.. list-table::
   :header-rows: 1

   * - Setting
     - Tree cells of ``clk_core``
     - Leaves
     - Result
   * - as released (leaf slew aim 83.6 ps from the libraries)
     - 1,663
     - 1,039
     - insertion 2.34 ns mean, skew 0.17 ns (router)
   * - leaf slew aim 150 ps
     - 1,636
     - 1,001
     - insertion 1.92 ns mean; the leaves still drive about five sinks
   * - leaf slew aim 120 ps
     - 1,865
     - 1,196
     - more cells
   * - sink cluster diameter 60 um or 100 um
     - 1,663
     - 1,039
     - no change
   * - no timing in the builder (A1's placement)
     - 1,437
     -
     - insertion 2.82 ns mean, 2.94 ns latest at the slow corner, over
       2.7 ns
   * - inverters only (A1's placement)
     - 1,878
     -
     - skew 0.53 ns

The trunk patch failed on these placements in three new ways, each fixed
in the patch itself: a jog that crossed the net's own Metal4 closed a ring
(A2, A4), a moved stack left the old way down from Metal5 hanging, and the
dead-end trim took the wire to ``clk_core``'s port away because the port
was not among the net's shapes (A5's first try). Four nets had no room for
a Metal4 jog at all; the patch now joins them over a free Metal5 track.
The router's check after the patch and the compliance report catch each of
these, and did.

Not measured: power of A1 to A4, DRC and LVS of any A run (run W4 has
them).
