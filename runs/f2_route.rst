F2: first global and detailed route
===================================

Global route with the placement's Metal2 adjustment of 0.65 overflowed by
38 tracks on 19 gcell edges, all at x 1,440 to 1,447 um and y 1,015 to
1,152 um: the 10 um strip between the lower lane 0 decimator SRAM and the
east die edge. The SRAM's read-data capture registers and part of
``u_lane0.u_dec`` had been placed below the macro, so the read data went round
its east end. Global route alone on the tree's database gave 61 overflows
at 0.65, 19 at 0.55 and none at 0.45, so Metal2 is adjusted by 0.45 at
global route only, with placement unchanged.

Detailed route cleaned the signal nets in three rounds (205, 4, 2, 0
markers) and then reported 71,191 markers on the power grid:

.. list-table::
   :header-rows: 1

   * - Markers
     - Rule
     - Cause
   * - 70,820
     - Via4 cut spacing
     - SRAM Via4 arrays two rows deep at 0.22 um, where the kit wants
       0.29 um for cuts with three neighbours
   * - 350
     - TopVia1 cut
     - a jogged stack's TopVia1 abutting a strap's TopVia1 array on a band
       of the rail's own net
   * - 21
     - TopMetal1 minimum width
     - the jog's TopVia1 enclosure ran past a strap's end

The grid script now spaces array cuts at 0.29 um, puts no jog TopVia1 on a
band of its own net's strap, and keeps jog targets 0.63 um inside the core.
Detailed route then ended with no marker.
