Integration notes
=================

``wcp`` is a hard block of 1,431.36 x 1,999.62 um with nine kit SRAMs, one
supply pair on TopMetal1 and three clocks. These notes give what the chip
must provide to place, power, clock and test it, and what it gets back. The
port behaviour itself is in the interface specification. Figures name the
run that measured them. They come from the sign-off command's report of
that run unless a script is named, and are brought to a later run by
rerunning ``make signoff`` and the commands given here.

Releases
--------

Release 7.0 (section Release 7.0, runs W10 and REL8) mends four faults of
release 6.0's ports in the RTL and is the latest signed-off release; a chip
that took release 6.0 takes it with a full mask set. Release 6.0 (section
Release 6.0, run W8) has release 5.1's function in the RTL. Release 5.1 is
release 5.0 with ECO 2, which fixes the first erratum of the interface specification (a row error on the
beat accepted at the edge at which the core domain enters reset could be
lost from ``STATUS.ROW_ERROR``; section Resets, Row error at a core reset).
ECO 2 is metal only: it takes one spare inverter of release 5.0's fabric,
adds, moves and removes no cell, and changes only the Metal and Via masks
(section Spare cells). Nothing else changes at the ports: the abstract,
the pins, the supply pins and the views' timing arcs are release 5.0's but
for the timing of the row-error event inside the block.

Release 5.0 is release 4.0's function, RTL, outline, pins and pin order,
laid out again with a fabric of spare cells for metal-only ECOs and signed
off at both speed grades. The PINS section and the die of its DEF are byte
for byte release 4.0's, so it drops into the chip's floorplan as release
4.0 did. Its clock arrivals moved with the new tree (section Clocks, where
the chip's balance figures are), its worst IR drop is about half of release
4.0's, and its views come per grade as before. Commit f321a8c rebuilds release 4.0
(``make signoff``, as in run W5), and commit e47ce97 release 3.0 (as in
run W4).

Release 4.0 is release 3.0's function, outline, pins and pin order on one
new layout signed off at two speed grades: 100 MHz under the
specification's limits and 125 MHz, where every budget that is a share of
the core or AXI period keeps its share (interface specification, section
Speed grades). Its clocks arrived earlier than release 3.0's, so the chip
balanced its clocks to the block again.

Release 3.0 has release 2.0's function at every
port, and ID and the register map are the same, so software cannot tell
the two apart. It is a new layout on a smaller outline, sized at the
specification's 52% from release 3.0's own frozen netlist, and the outline
and the pin positions changed: the table of what moved under Pins gives
each pin group's span in both releases. Every pin keeps its side, layer
and order, and the foreign bus still enters north and leaves south on
matching columns.

Release 2.0 has release 1.1's function at every port and release 1.0's
outline, pins, pin order and supply pins, and it is a new layout of the
RTL with clock gating and narrower CORDIC registers, which draws 48.8 mW on
the workload (run W3) against release 1.1's 57.7 mW (run E2). Commit
bb3d691 rebuilds it (``make signoff``, as in run W3).

Release 1.1 is release 1.0 with ECO 1, which adds ``STATUS.STALL`` and the
``STALLS`` register at 0x01C (interface specification, section Register
map), made on release 1.0's routed layout. Software tells release 1.0 from
the later ones by reading 0x01C, which answers SLVERR in release 1.0 and
OKAY from release 1.1 on; ID is the same in all four.

Figures below are from run W6 (release 5.0) and run E3 (release 5.1) where they are named; the others are from run W5 (release 4.0), whose layout release 5.0 repeats but for the spares and the fixes named.
The figures of releases 1.0, 1.1 and 2.0 are in their records (runs W2, E2
and W3); commit 71891f9 rebuilds releases 1.0 and 1.1 (``make signoff``,
``make eco1-signoff``).

Release 7.0
-----------

Release 7.0 mends four faults that release 6.0 showed at its ports, each in
the RTL: a ping takes its first tile bank at row 15, so with ``rec_ready``
held high no first beat ever waits; the discard state after a core reset
ends after a beat with both ``bf_ping_last`` and ``bf_row_last``; the core
domain enters reset at the fifth rising ``clk_core`` edge at which
``rst_core_n`` is low, and the AXI slave accepts nothing after the
``clk_axi`` edge before it; and a register read sees the core-domain fields
unless it is accepted at R - 1 (interface specification, sections
Beamformer stream, Corner turn and beam-pointing reader, Resets and
Errata). A ping's first beat now also waits, under back-pressure, while 16
pings wait for their end records.

Two of the changes reach the chip. The beamformer's start-up beat after a
core reset must carry both markers: a beat with ``bf_ping_last`` alone no
longer ends the discard state, and the block then discards the
beamformer's first ping as well (section Resets). And R, the edge at which
the core domain enters reset, comes one ``clk_core`` cycle later; the
minimum reset length is unchanged.

Its outline, pins and pin order are release 6.0's (the PINS section and
the die of the final DEF are byte for byte those of release 6.0 rebuilt at
commit fbc62e4), on a new layout, run W10. The fabric of spare cells
follows the same rules and is smaller (88 modules and 880 cells against
101 and 1,010), because its grid puts modules by the density of global
placement. A chip that took release 6.0 needs a full mask set for release
7.0.

Run W10 passed the sign-off command at both grades (SIGNOFF PASS), run
REL8 its release bars, and every one of our own checks passed. The chip
balances its clocks to the arrivals below, which replace release 6.0's;
the other figures of these notes are release 6.0's unless a table names
run W10.

.. list-table:: Mean clock insertion delay (ns), release 7.0 (run W10)
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``clk_core``
     - 1.473
     - 0.948
     - 0.654
   * - ``clk_axi``
     - 1.400
     - 0.876
     - 0.588
   * - ``clk_fbus``
     - 1.465
     - 0.948
     - 0.665

These are the mean arrivals at the port registers, from the port, the same
at both grades (sign-off report of run W10). The latest ``clk_core``
register is clocked 1.705 ns after the port at the slow corner, the tile
SRAMs 0.431 to 0.548 ns ahead of the mean register arrival, and the skew as
the specification means it is 0.329 ns (0.401 ns at the fast corner, 0.754
ns without the planned advance) (``scripts/clock_report.sh``, run W10).

.. list-table:: Release 7.0 at a glance (run W10, sign-off)
   :header-rows: 1

   * - Figure
     - 100 MHz
     - 125 MHz
   * - Setup, slow corner (worst path)
     - +1.974 ns (``fbus_rst_n`` into a first stage strobe)
     - +0.161 ns (a tile SRAM read)
   * - Hold, fast corner
     - +0.081 ns
     - +0.081 ns
   * - Power on the workload, typical
     - 46.87 mW
     - 57.03 mW
   * - Power, slow and fast corners (``scripts/power_corners.sh``)
     - 39.14, 57.73 mW
     - 47.57, 70.34 mW
   * - Static IR drop, typical
     - 0.390% (4.68 mV)
     - 0.406% (4.87 mV)
   * - Sign-off clock skew, port skew
     - 0.318 ns, 0.178 ns
     - 0.318 ns, 0.178 ns

Release 6.0
-----------

Release 6.0 is release 5.1's function with ECO 2's change made in the RTL,
so the fix of the first erratum is in every mask of the release, base
layers included, and not in the Metal and Via masks alone. Its outline,
pins and pin order are release 4.0's, as in releases 5.0 and 5.1, so it
drops into the chip's floorplan as they did (the floorplan check against
the pin groups passes). It carries over release 5.0's fabric of spare
cells (section Spare cells and metal-only ECOs; 1,010 cells in 101
modules on a grid fitted to the core) on a new layout, run W8, in which
the foreign bus registers are placed at the edges that hold their pins and
the setup repair's surplus buffers are taken out. A chip that took release
5.0 or 5.1 therefore needs a full mask set for release 6.0.

Run W8 passed the sign-off command at both grades and every one of our
own checks. The chip balances its clocks to the arrivals below, which
replace release 5.0's in section Clocks for release 6.0; the power and
drop figures below replace those of section Power. The other figures in
these notes are release 5.0's and 5.1's unless a table names run W8. An
earlier candidate layout (run W7) failed two of our own checks and was not
released; its arrivals, given here before, are not to be balanced to.

.. list-table:: Mean clock insertion delay (ns), release 6.0 (run W8)
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``clk_core``
     - 1.553
     - 0.984
     - 0.665
   * - ``clk_axi``
     - 1.619
     - 1.017
     - 0.687
   * - ``clk_fbus``
     - 1.553
     - 1.005
     - 0.700

These are the mean arrivals at the port registers, from the port, as in
section Clocks, the same at both grades. The latest ``clk_core`` register
is clocked 1.671 ns after the port at the slow corner, the tile SRAMs
0.525 to 0.553 ns ahead of the mean register arrival, and the skew as the
specification means it is 0.195 ns (0.658 ns without the planned advance)
(``scripts/clock_report.sh``, run W8).

.. list-table:: Release 6.0 at a glance (run W8, sign-off)
   :header-rows: 1

   * - Figure
     - 100 MHz
     - 125 MHz
   * - Setup, slow corner (worst path)
     - +1.917 ns (``fbus_rst_n`` into a first stage strobe)
     - +0.213 ns (a tile SRAM read)
   * - Hold, fast corner
     - +0.093 ns
     - +0.093 ns
   * - Power on the workload, typical
     - 47.05 mW
     - 57.21 mW
   * - Power, slow and fast corners (``scripts/power_corners.sh``)
     - 39.28, 57.95 mW
     - 47.71, 70.55 mW
   * - Static IR drop, typical
     - 0.297% (3.57 mV)
     - 0.305% (3.66 mV)
   * - Sign-off clock skew, port skew
     - 0.199 ns, 0.097 ns
     - 0.199 ns, 0.097 ns

The foreign bus now passes the block as two register stages at its pin
edges: the first stage and its input buffers stand by the north
``fbus_in_`` pins, each input with a delay cell ahead of its register, and
the second stage and its output buffers by the south ``fbus_out_`` pins.
The port budgets are unchanged; the chip sees the same 4.0 ns input and
output delays against ``clk_fbus``'s mean arrival.

Outline and placement
---------------------

The block is a rectangle with its origin at the lower left corner of the
die, which is also the origin of the LEF macro (``FOREIGN wcp 0 0``). The
core sits at (10.08, 11.34) um and is 1,411.20 x 1,976.94 um. The pin tables
below hold for the block placed in R0, which is the orientation it was
timed and checked in. The outline is fixed since release 3.0's RTL freeze.

Signals use Metal1 to Metal5, and the abstract blocks Metal1 to Metal4 over
the logic and the macros. Over the whole block the chip may use:

- every fourth Metal5 track, counted from the die's origin at the kit's
  0.42 um pitch: tracks 4j + 2, at y = 0.84 + 1.68j um. The abstract blocks
  Metal5 only in the bands between these tracks, and keeps 0.21 um from a
  minimum-width wire on each track (1,191 bands in run W4).
- all of TopMetal2, on which the block draws nothing.

TopMetal1 is blocked over the core except at the supply pins.

Pins
----

The tables below are written from the routed DEF by

    python3 scripts/pin_table.py build/flow/results/ihp-sg13g2/wcp/eco/6_final.def doc/integration.rst --run RUN

which replaces them in place and stops if a Metal5 pin lies on a reserved
track. Every signal pin is on Metal2, Metal3 or Metal4 except ``clk_core``,
which enters on Metal5 at y = 950.88 um on the west edge. That track is the
centre of a free Metal5 band, not a reserved one.

The pins of release 4.0 are release 3.0's: the PINS section of run W5's
final DEF is byte for byte run W4's, supply pins included, so the tables
below, written from W4's DEF, stand for both releases.

.. Table of what moved, written by scripts/pin_table.py
.. Regenerate with the pin tables; the spans are also in doc/pin_groups.csv

.. list-table:: What moved from release 2.0 to run W4 (um, pin spans along the edge from the die's lower left corner)
   :header-rows: 1

   * - Item
     - Edge
     - release 2.0
     - Run W4
     - Change
   * - ``bf_`` (68)
     - west
     - 1492.68 to 1830.36
     - 1473.78 to 1811.46
     - -18.90, -18.90
   * - ``clk_core`` (1)
     - west
     - 950.88 to 950.88
     - 930.72 to 930.72
     - -20.16, -20.16
   * - ``rst_core_n`` (1)
     - west
     - 945.84 to 945.84
     - 925.68 to 925.68
     - -20.16, -20.16
   * - ``rec_`` (67)
     - east
     - 272.16 to 604.80
     - 267.12 to 599.76
     - -5.04, -5.04
   * - ``clk_axi, rst_axi_n, axi_`` (108)
     - south
     - 1158.24 to 1415.04
     - 1144.32 to 1401.12
     - -13.92, -13.92
   * - ``fbus_out_`` (144)
     - south
     - 555.36 to 692.64
     - 549.60 to 686.88
     - -5.76, -5.76
   * - ``scan_, test_mode`` (18)
     - south
     - 14.40 to 96.00
     - 14.40 to 96.00
     - +0.00, +0.00
   * - ``fbus_in_`` (144)
     - north
     - 555.36 to 692.64
     - 549.60 to 686.88
     - -5.76, -5.76
   * - ``clk_fbus, fbus_rst_n`` (2)
     - north
     - 539.52 to 544.32
     - 533.76 to 538.56
     - -5.76, -5.76

.. End of the table of what moved

.. Pin tables, written by scripts/pin_table.py
.. Regenerate with: python3 scripts/pin_table.py DEF doc/integration.rst --run RUN

.. list-table:: Signal pins, run W4 (centre along the edge, um, from the die's lower left corner)
   :header-rows: 1

   * - Edge
     - Port
     - Direction
     - Layers
     - Pins
     - Position
     - Pitch
   * - west
     - ``rst_core_n``
     - input
     - Metal3
     - 1
     - 925.68
     - 
   * - west
     - ``clk_core``
     - input
     - Metal5
     - 1
     - 930.72
     - 
   * - west
     - ``bf_ping_last``
     - input
     - Metal3
     - 1
     - 1473.78
     - 
   * - west
     - ``bf_ready``
     - output
     - Metal3
     - 1
     - 1478.82
     - 
   * - west
     - ``bf_row_last``
     - input
     - Metal3
     - 1
     - 1483.86
     - 
   * - west
     - ``bf_valid``
     - input
     - Metal3
     - 1
     - 1488.90
     - 
   * - west
     - ``bf_data[63:0]``
     - input
     - Metal3
     - 64
     - 1493.94 to 1811.46
     - 5.04
   * - north
     - ``clk_fbus``
     - input
     - Metal2
     - 1
     - 533.76
     - 
   * - north
     - ``fbus_rst_n``
     - input
     - Metal2
     - 1
     - 538.56
     - 
   * - north
     - ``fbus_in_data[127:0]``
     - input
     - Metal2, Metal4
     - 128
     - 549.60 to 671.52
     - 0.96
   * - north
     - ``fbus_in_strobe[15:0]``
     - input
     - Metal2, Metal4
     - 16
     - 672.48 to 686.88
     - 0.96
   * - east
     - ``rec_last``
     - output
     - Metal3
     - 1
     - 267.12
     - 
   * - east
     - ``rec_ready``
     - input
     - Metal3
     - 1
     - 272.16
     - 
   * - east
     - ``rec_valid``
     - output
     - Metal3
     - 1
     - 277.20
     - 
   * - east
     - ``rec_data[63:0]``
     - output
     - Metal3
     - 64
     - 282.24 to 599.76
     - 5.04
   * - south
     - ``scan_en``
     - input
     - Metal2
     - 1
     - 14.40
     - 
   * - south
     - ``scan_in[7:0]``
     - input
     - Metal2
     - 8
     - 19.20 to 52.80
     - 4.80
   * - south
     - ``scan_out[7:0]``
     - output
     - Metal2
     - 8
     - 57.60 to 91.20
     - 4.80
   * - south
     - ``test_mode``
     - input
     - Metal2
     - 1
     - 96.00
     - 
   * - south
     - ``fbus_out_data[127:0]``
     - output
     - Metal2, Metal4
     - 128
     - 549.60 to 671.52
     - 0.96
   * - south
     - ``fbus_out_strobe[15:0]``
     - output
     - Metal2, Metal4
     - 16
     - 672.48 to 686.88
     - 0.96
   * - south
     - ``clk_axi``
     - input
     - Metal2
     - 1
     - 1144.32
     - 
   * - south
     - ``rst_axi_n``
     - input
     - Metal2
     - 1
     - 1146.72
     - 
   * - south
     - ``axi_arready``
     - output
     - Metal2
     - 1
     - 1149.12
     - 
   * - south
     - ``axi_arvalid``
     - input
     - Metal2
     - 1
     - 1151.52
     - 
   * - south
     - ``axi_awready``
     - output
     - Metal2
     - 1
     - 1153.92
     - 
   * - south
     - ``axi_awvalid``
     - input
     - Metal2
     - 1
     - 1156.32
     - 
   * - south
     - ``axi_bready``
     - input
     - Metal2
     - 1
     - 1158.72
     - 
   * - south
     - ``axi_bvalid``
     - output
     - Metal2
     - 1
     - 1161.12
     - 
   * - south
     - ``axi_rready``
     - input
     - Metal2
     - 1
     - 1163.52
     - 
   * - south
     - ``axi_rvalid``
     - output
     - Metal2
     - 1
     - 1165.92
     - 
   * - south
     - ``axi_wready``
     - output
     - Metal2
     - 1
     - 1168.32
     - 
   * - south
     - ``axi_wvalid``
     - input
     - Metal2
     - 1
     - 1170.72
     - 
   * - south
     - ``axi_araddr[11:0]``
     - input
     - Metal2
     - 12
     - 1173.12 to 1199.52
     - 2.40
   * - south
     - ``axi_awaddr[11:0]``
     - input
     - Metal2
     - 12
     - 1201.92 to 1228.32
     - 2.40
   * - south
     - ``axi_bresp[1:0]``
     - output
     - Metal2
     - 2
     - 1230.72 to 1233.12
     - 2.40
   * - south
     - ``axi_rdata[31:0]``
     - output
     - Metal2
     - 32
     - 1235.52 to 1309.92
     - 2.40
   * - south
     - ``axi_rresp[1:0]``
     - output
     - Metal2
     - 2
     - 1312.32 to 1314.72
     - 2.40
   * - south
     - ``axi_wdata[31:0]``
     - input
     - Metal2
     - 32
     - 1317.12 to 1391.52
     - 2.40
   * - south
     - ``axi_wstrb[3:0]``
     - input
     - Metal2
     - 4
     - 1393.92 to 1401.12
     - 2.40

.. list-table:: Supply pins, run W4 (um)
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width
     - y
     - Centre x
     - Pitch
   * - VDD
     - TopMetal1
     - 18
     - 4.00
     - 11.34 to 1988.28
     - 30.24 to 1401.12
     - 80.64
   * - VSS
     - TopMetal1
     - 17
     - 4.00
     - 11.34 to 1988.28
     - 70.56 to 1360.80
     - 80.64

.. End of the pin tables

Every input is timed as driven by a ``sg13g2_buf_4`` and every output as
loaded with 20 fF. The abstract carries the antenna areas of every signal
pin.

Power
-----

The block's supply pins are its vertical TopMetal1 straps, 4 um wide, VDD
and VSS alternating every 40.32 um (each net every 80.64 um). The chip
connects them from TopMetal2 with vias on the straps. Metal5 straps inside
the block carry the supply to the cells and SRAMs.

.. list-table:: Workload power and current, run W6 (release 5.0), at 100 MHz and 125 MHz
   :header-rows: 1

   * - Corner
     - Power at 100 MHz (mW)
     - Current (mA)
     - Power at 125 MHz (mW)
     - Current (mA)
     - Leakage (mW)
   * - typical, 1.20 V, 25 C
     - 45.3
     - 37.8
     - 55.4
     - 46.1
     - 0.010
   * - slow, 1.08 V, 125 C
     - 37.9
     - 35.1
     - 46.3
     - 42.8
     - 0.048
   * - fast, 1.32 V, -40 C
     - 56.1
     - 42.5
     - 68.6
     - 52.0
     - 0.022

Each corner is measured on the final layout with the bench's sustained
workload (two pings of 64 rows at the full input rate, at the grade's core
clock) and that corner's extracted parasitics, by
``scripts/power_corners.sh``. At 100 MHz the SRAMs take 16.8 mW of the
typical figure and the clock network 4.9 mW; at 125 MHz 21.0 mW and
6.0 mW. The sign-off command's own figures at typical are 45.4 mW and
55.5 mW (release 5.1: 45.4 and 55.5 mW), against goals of at most 51.9 mW
and 64.9 mW for the two grades. The spare cells draw no dynamic power.

The static IR drop inside the block, fed at its TopMetal1 pins with the
typical workload current, is 3.04 mV (0.25%) on VSS at both grades (run
W6, sign-off; release 5.1 the same in run E3). With the fast corner's
current it is 3.44 mV (0.26% of 1.32 V) on VSS at 125 MHz
(``scripts/ir_corners.sh``). The worst place is now the ``fbus_out_data``
output buffers in the bottom row, which stand at their pins since release
5.0; in release 4.0 about 40 of them stood in the corridor 700 um from
their pins and dropped 6.2 mV. We keep 0.6% of the specification's 2% per
rail for the block, so the chip may drop 1.4% (16.8 mV at 1.20 V) on each
rail from its supplies to our pins. The metal resistance is the kit's one
set, so the fast figure does not count the lower resistance at -40 C.

Spare cells and metal-only ECOs
-------------------------------

From release 5.0 the block holds 870 spare cells in 87 modules on a 200 um
grid over the standard-cell rows, four to a grid cell over the control
logic (plan, section Spare cells): NAND, NOR, AOI and inverters, 86 plain
flops, buffers, delay cells and clock inverters, each module with its own
tie cells. Their inputs are tied, their outputs open and their flops' clocks
tied, so they draw no dynamic power and are no clock sinks; they are off
the scan chains. They change nothing at the block's pins, abstract or
timing views. A metal-only ECO changes Metal1 to Metal5 and Via1 to Via4
inside the block only; the chip's own layers over the block (the reserved
Metal5 tracks and TopMetal2) stay free, and TopMetal1 keeps its supply
pins.

Release 5.1 (ECO 2) changes two nets: the new net from the spare inverter
``spare_013_inv_0`` to the row-error event gate's input, and the inverted
core reset net that gave up that input. The masks that change are Metal1 to
Metal5 and Via1 to Via4; every base layer, TopVia1, TopMetal1, TopVia2 and
TopMetal2 is release 5.0's. The frozen check of run E3 found no change in
base layers, ports, pins, pin order or outline, and 0 cells added, moved or
removed. A chip taped out with release 5.0 takes release 5.1 by new Metal
and Via masks alone; its abstract and pins are release 5.0's.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port edge
     - Functional
     - Shift
     - Relation
   * - ``clk_core``
     - west
     - 10 ns (100 MHz grade) or 8 ns (125 MHz grade)
     - 40 ns
     - reference
   * - ``clk_axi``
     - south
     - 20 ns or 16 ns
     - 40 ns
     - ``clk_core`` divided by two in the chip
   * - ``clk_fbus``
     - north
     - 8 ns
     - 40 ns
     - asynchronous to the other two

``clk_axi`` is timed inside the block as a generated clock of ``clk_core``.
The chip must deliver both with their rising edges aligned within 150 ps at
our ports, and must check that itself, because the Liberty model has no arc
between two clock inputs and will not show a violation. Every path between
the two is timed with those 150 ps added to its uncertainty. ``clk_fbus``
exchanges no data with the other two. In scan shift the tester drives all
three at 25 MHz with their rising edges together.

Each tree inside the block is built to the mean insertion delay of the
``clk_core`` tree, so the chip balances the three clocks at our ports. The
insertion delays below are the mean arrival at the port registers, from the
port, which is also the point that the port budgets count from. They are
the same at both grades, since the layout is one, and release 5.1's tree is
release 5.0's. Release 5.0's tree was built anew around the spare cells:
its arrivals are 2 to 41 ps earlier than release 4.0's, so a chip balanced
for release 4.0 checks its balance against these figures.

.. list-table:: Mean clock insertion delay (ns), release 5.0 (run W6) and release 4.0 (run W5)
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
     - Slow, typical, fast in release 4.0
   * - ``clk_core``
     - 1.528
     - 0.979
     - 0.671
     - 1.561, 0.998, 0.688
   * - ``clk_axi``
     - 1.579
     - 0.989
     - 0.665
     - 1.620, 1.022, 0.691
   * - ``clk_fbus``
     - 1.521
     - 0.970
     - 0.670
     - 1.523, 0.974, 0.672

The latest ``clk_core`` register is clocked 1.648 ns after the port at the
slow corner (our clock report, ``scripts/clock_report.sh``, run W6), against
the 125 MHz grade's 2.16 ns. The four tile SRAMs are clocked on purpose
0.525 to 0.553 ns ahead of the mean register arrival at the slow corner, so
that their reads meet 8 ns. Skew, as the specification means it, counts
every sink against its planned arrival, the tile SRAMs at their arrival
plus the planned advance of 0.55 ns: 0.221 ns at the slow corner (release
4.0: 0.175 ns), against 0.48 ns. Without the offset the ``clk_core`` sinks
spread by 0.659 ns there (release 4.0: 0.623 ns). The block's registers on
port paths stay within 0.100 ns of the mean in release 5.0 and 0.106 ns in
release 5.1 (sign-off's port skew). The Liberty models carry the delay from
each clock port to the registers at their corner. The block has 80 clock
gates (``sg13g2_slgcp_1``, each opened by ``scan_en``), and ``clk_core`` has
4,662 sinks; the 86 spare flops have their clock pins tied and are no
sinks.

The ``clk_core`` trunk, from the Metal5 port to the last buffer level, is
routed on Metal4 and Metal5 only. Below Metal4 it has only the via stacks
that drop straight onto the Metal1 pins of its cells (658 trunk nets,
37,553 um of wire on Metal4 and 41,043 um on Metal5, none below,
``scripts/compliance.py``, ``runs/w5_compliance.txt``).

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Kind
     - Minimum length
     - Alone, it clears
   * - ``rst_core_n``
     - asynchronous, active low
     - 8 ``clk_core`` cycles
     - the datapath, banks, reader, packer and ping number; the AXI side
       and the SRAM contents are kept
   * - ``rst_axi_n``
     - asynchronous, active low
     - 4 ``clk_axi`` cycles
     - the AXI handshakes and the shadow registers; the core domain goes on
       with its active configuration
   * - ``fbus_rst_n``
     - synchronous to ``clk_fbus``
     - 1 ``clk_fbus`` cycle
     - the byte enables of both foreign bus stages

The lengths hold while the clocks run. Each asynchronous reset is asserted
and released inside the block on its own clock. The core domain enters reset
at the fifth rising ``clk_core`` edge at which ``rst_core_n`` is low (the
fourth in release 6.0 and earlier), and the AXI slave accepts nothing after
the ``clk_axi`` edge before it. Either reset can be asserted alone at any
time, and while either is active the AXI slave accepts nothing. After every
core reset the block discards beamformer beats up to and including the next
beat with both ``bf_ping_last`` and ``bf_row_last`` set, the end of the
beamformer's last row of a ping, so a beamformer that goes on through the
reset is taken up again at its next ping. A beamformer that starts after the
reset should first send one beat with both ``bf_ping_last`` and
``bf_row_last`` set. Up to release 6.0 a beat with ``bf_ping_last`` alone
ended the discard state; from release 7.0 such a beat is discarded like any
other, and the block then discards the beamformer's first ping as well. The
full outcome of each reset is in the interface specification, section
Resets.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay, in and out
   * - ``bf_*``
     - ``clk_core``
     - 4.0 ns at 100 MHz, 3.2 ns at 125 MHz
   * - ``rec_*``
     - ``clk_core``
     - 5.0 ns at 100 MHz, 4.0 ns at 125 MHz
   * - ``axi_*``
     - ``clk_axi``
     - 9.0 ns at 100 MHz, 7.2 ns at 125 MHz
   * - ``fbus_in_*``, ``fbus_rst_n``, ``fbus_out_*``
     - ``clk_fbus``
     - 4.0 ns at either grade
   * - ``scan_*``, ``test_mode`` in shift
     - the three shift clocks
     - 10 ns at 40 ns, at either grade

Budgets count from the mean clock arrival at the port registers, so the
hand-off constraints measure them from a register clock pin that sits at
that mean at each corner. The reset ports are bounded to one ``clk_core``
period in functional mode (10 ns or 8 ns) and have no hold check there.

Foreign bus
-----------

The DDR controller's write-data beat (``fbus_in_data``, 128 bits, and
``fbus_in_strobe``, 16 bits) enters on the north edge and leaves as
``fbus_out_data`` and ``fbus_out_strobe`` on the south edge, directly below.
Port to port it passes exactly two registers on ``clk_fbus`` and no other
logic, so a beat presented at rising edge t appears at the south edge after
edge t+1. The bus shares no logic with the rest of the block.

Test
----

``test_mode`` and ``scan_en`` are both 0 in functional use. In shift both
are 1: every scan flop takes its scan data pin, every clock gate is open and
the reset synchronizers are bypassed, so the reset ports drive the domains
directly. The tester shifts at 25 MHz on all three clocks.

There are eight chains, from ``scan_in[i]`` to ``scan_out[i]``, of 658 or 659
flops (5,270 in all, W4 and W5 netlists, ``scripts/scan_chains.py``). Flops are
ordered by domain and then by location. Chains 0 to 6 hold ``clk_core`` flops
only. Chain 7 holds the last ``clk_core`` flops, a lockup latch
(``scan_lockup_0``, ``sg13g2_dllrq_1``, open while ``clk_core`` is low), the
288 ``clk_fbus`` flops, a second lockup latch (``scan_lockup_1``, open while
``clk_fbus`` is low) and the ``clk_axi`` flops. No chain is inverted, and no
chain ends on a ``clk_fbus`` flop.

Hand-off views
--------------

``make views`` writes into ``build/views``. The layout, netlist, abstract
and parasitics are one set for both speed grades. The constraints and
Liberty models are written once for each grade, and their names carry the
grade's core clock rate in MHz (``100`` or ``125``):

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``wcp.gds``
     - layout with the nine SRAMs merged in
   * - ``wcp.lef``
     - abstract with the supply pins on TopMetal1, Metal5 blocked only
       between the reserved tracks and TopMetal2 free
   * - ``wcp.v``
     - final netlist, antenna diodes included and fill cells left out
   * - ``wcp_CORNER.spef``
     - parasitics at each corner
   * - ``wcp_GRADE_CORNER.lib``
     - Liberty model of the functional mode at each corner, for example
       ``wcp_125_slow_1p08V_125C.lib``
   * - ``wcp_MODE_GRADE_CORNER.sdc``
     - constraints of the ``func`` and ``shift`` modes at each corner, which
       load on their own, for example ``wcp_func_125_slow_1p08V_125C.sdc``
   * - ``README``, ``check_GRADE.txt``
     - contents, grades, corners, and the slack of each path group timed
       from these views alone

The ``func`` constraints of the 100 MHz grade have ``clk_core`` at 10 ns
and ``clk_axi`` at 20 ns, those of the 125 MHz grade 8 ns and 16 ns, with
the port budgets and setup uncertainty scaled as in the constraints file.
``clk_fbus`` stays at 8 ns in both. The shift mode runs at 25 MHz in either
grade, so the two grades' ``shift`` files hold the same constraints.

.. list-table:: Corners of the views
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAMs
     - Wire capacitance
   * - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - nominal x 1.12
   * - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - nominal
   * - ``fast_1p32V_m40C``
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - nominal x 0.88

The kit has no -40 C view of its SRAMs, so the fast corner takes their
-55 C one. The constraints are written once for each corner because the
register pin that stands at the mean clock arrival differs between corners.
Each Liberty model is written in a session of its own, from constraints
without the driving cell on the inputs.

The port delays of the views count from the same register clock pin as in
sign-off, because the constraints are written in OpenROAD's timer, which
sign-off runs, with the same parasitics. The router's timer reckons the mean
arrival without the scan lockup latches. On ``clk_fbus`` that mattered
because its 288 flops sit in two groups about 10.6 ps apart at the typical
corner, with the mean between them. Leaving out ``scan_lockup_1`` moved the
mean by 0.36 ps and the choice to the later group
(``u_fbus.stage2_data[117]`` instead of sign-off's
``u_fbus.stage2_data[86]``), so the views read 10 to 11 ps more
``clk_fbus`` slack than sign-off. With the constraints written in OpenROAD's
timer, the views of release 3.0's layout and of release 4.0's (run W5),
timed alone in OpenROAD's timer, give sign-off's slack in all 39 path
groups at each grade, to the 0.1 ps that the reports show
(``scripts/views_compare.py``, an own check of ``make signoff`` at each
grade that fails beyond 2 ps).

Models and estimates
--------------------

Every timing figure above, the slack of the views and the SRAM read paths
that set the worst setup slack (at the slow corner in W4 and, at 125 MHz,
in W5) rest on the
kit's own Liberty of each SRAM at each corner.
The fast corner pairs the cells at -40 C with the SRAMs at -55 C. The SRAMs'
power at each corner comes from the same Liberty. The layout of the SRAMs in the GDS is
the kit's, compared shape for shape by ``scripts/views_gds.py``.
