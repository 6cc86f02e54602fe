SG1: spare grid fitted to the core
==================================

Release 5.0 laid the spare grid out from the core's lower-left corner in
steps of exactly 200 um. The core is 1,411.2 by 1,976.9 um, so the grid had
8 columns and 10 lines, with an east column 11.2 um wide and a north line
of 176.9 um. The east column could never hold a register module (45.6 um
with padding), and a point with no free run of sites within its cell, such
as a dense quarter over a tile bank, was dropped. Run SP4 dropped 8 of its
95 points (design review, finding 63).

``flow/spares.tcl`` now rounds ``SPARE_PITCH`` to the whole number of
columns and lines nearest to it over the core, all of one size: 7 columns
of 201.6 um and 10 lines of 197.7 um. The flow stops (``FLW-0993``) if half
a column cannot take the widest module and six sites for its gaps. A point
with no free run within its own cell (or quarter) moves to the nearest free
run anywhere in the core, the log gives each such module with its distance,
and the flow stops (``FLW-0994``) if no row can take it. The module mix,
ties, names, FIRM status, padding and the rules for empty and dense cells
are release 5.0's. The placement log now shows the ``spares:`` lines.

SG1 is ``make place`` at 81e5154 with the change. SG0 is the same command
on the unchanged flow, so that the two differ in the grid alone. Both use
the present netlist (ECO 2 folded into the RTL, 27,753 cells, 475,278 um2),
whereas SP4 was release 5.0's netlist (474,749 um2) and its distances are
on the final layout. On each placed DEF we ran ``scripts/spare_report.sh``,
``scripts/utilization.tcl`` (``UTILIZATION_DEF`` set to the placed DEF)
and ``make check-floorplan``. SG1 was run twice, the second time after a
change to a comment alone, and its placed DEF was the same to the byte.

.. code-block:: text

   spares: logic module 003 moved 87.5 um from (1068.48, 60.76) to (1154.40, 62.37), no free sites within its cell
   spares: register module 052 moved 183.8 um from (917.28, 703.27) to (917.52, 519.75), no free sites within its cell
   spares: 101 modules (7 by 10 grid cells of 201.60 by 197.69 um, 8 of them empty and 13 dense, 7 points moved, furthest 183.8 um), 1010 cells, 11772 um2

.. list-table::
   :header-rows: 1

   * - Figure
     - SP4 (release 5.0)
     - SG0 (old grid)
     - SG1 (fitted grid)
   * - Grid, cell size
     - 8 by 10, 200 um (east column 11.2 um)
     - 8 by 10, 200 um (east column 11.2 um)
     - 7 by 10, 201.6 by 197.7 um
   * - Grid cells empty, dense
     - 18, 11
     - 17, 13
     - 8, 13
   * - Points, dropped, moved
     - 95, 8, 0
     - 102, 8, 0
     - 101, 0, 7 (86.4 to 183.8 um)
   * - Modules (logic, register)
     - 87 (44, 43)
     - 94 (49, 45)
     - 101 (51, 50)
   * - Spare cells, area
     - 870, 10,133 um2
     - 940, 10,808 um2
     - 1,010, 11,772 um2
   * - Starting utilization with spares (netlist alone)
     - 52.29% (51.93%)
     - 52.33% (51.95%)
     - 52.37% (51.95%)
   * - Placed utilization
     - not recorded (56.89% final)
     - 55.83%
     - 55.86%
   * - Floorplan check, spare report
     - pass, pass
     - pass, pass
     - pass, pass
   * - Worst distance to ``nand2``, ``nor2``, ``inv``
     - 202 to 204 um (final layout)
     - 203 to 218 um
     - 195 to 200 um
   * - Worst distance to ``a21oi``
     - 289 um
     - 280 um
     - 276 um
   * - Worst distance to ``dfrbpq_1``
     - 363 um
     - 365 um
     - 327 um
   * - Worst distance to ``inv_2``, ``buf_2``, ``dlygate4sd3_1``
     - 356 to 361 um
     - 362 to 367 um
     - 358 to 363 um
   * - Setup ``clk_core`` after placement (ideal clocks, the router's timer)
     - not recorded
     - -1.159 ns, TNS -29.944 ns
     - -1.163 ns, TNS -29.974 ns

Distances are Manhattan, centre to centre, from each of the other 30,711
cells of the placed design (34,006 of the final layout in SP4) to the
nearest spare of the kind. The register kinds still reach furthest at the
core's south-west corner (``scan_in_buffer_0``), whose cell holds a logic
module. On the old grid the flops reached furthest at the east end of the
channel between the lane 1 decimator SRAMs (365 um) and the other register
kinds at the same corner.

All seven moved modules lie over the tile 1 banks: six quarters of dense
cells and the centre of the cell over bank 0. They sit at the banks' halos
or in the corridor west of them. The seven wide columns leave 8 grid cells
empty against 17, so the fabric grows by 7 modules and 964 um2 over SG0 and
by 1,639 um2 over SP4. The utilization still rounds to 52%, with about
3,700 um2 left under 52.5%.

.. figure:: wcp_sg1_spares.png

   Spare modules of run SG1 on the placed design (``scripts/picture_spares.tcl``).

Both stops were seen to fail on bad input, in a copy of SG0's globally
placed database with its spares removed: a pitch of 60 um (24 by 33 cells)
stopped with ``FLW-0993``, and a hard placement blockage over the whole
core stopped with ``FLW-0994`` at the first point. They did not run
through ``make place``.

Not run: clock trees, routing and sign-off with the new grid, so the
setup, hold, congestion and IR drop of the larger fabric are unknown, and
the distances are on the placed design, not the final one. The free-run
search still ignores how full the rows are with logic from global
placement, as in release 5.0, and leaves that to legalization. The clock
leaves for new registers (``scripts/clock_leaves.tcl``) were not counted
again. The module numbers differ from release 5.0's, so ECO 2's spare
(``spare_013_inv_0`` on SP4) is a different cell on this grid, and the ECO
stage picks its spare again.
