L0 and L1: early layouts of release 6.0
=======================================

Both runs are ``make gds`` in the development build on release 6.0's RTL
(ECO 2 folded in), each judged by ``signoff run --only
slack,clocks,electrical`` at both grades into its own folder. L0 holds the
fitted spare grid (run SG1) and the repair change (run RB1), on release
5.0's foreign bus placement (output buffers at their pins). L1 adds the
foreign bus bands of ``flow/fbus_place.tcl`` with the delay cells ahead of
the first stage registers (runs FB1 to FB5), the trunk patch's guard for a
net whose patched wire no longer joins its pins and up to eight patch
rounds. L1's flow is release 6.0's (commit e70b965), which run W7 signs
off. L1 is also judged at 125 MHz at the tree stage and after global route
by ``scripts/timing_classes.tcl`` (placement estimates on the tree
database, global-route estimates on the routed one, one corner a session)
and at 125 MHz by sign-off's ir and power checks. L0's stage databases
were overwritten by L1 and were not judged by class.

How L1 got to GDS
-----------------

The first L1 placement stopped in the foreign bus script: the delay cells
shared the band rows with the buffers, and the round-robin fill put all of
them in one row, which overflowed. They now fill rows of their own. The
next attempt stopped at the trunk patch's wiring check: on
``clknet_3_0__f__00419_`` a stack moved within its pin failed to join, the
old way down was trimmed as dead ends and the trimming took the whole trunk
wire between the net's two stacks, leaving a dead end on Metal4 at (1131.77,
410.34) um. The patch now keeps the routed wire of any net whose patched
wire does not join all its pins (only that net in L1). The third attempt
ran out of patch rounds: the first round left 137 trunk nets for want of
room, each round takes up at most 60 signal nets, and five rounds still
left 13. With eight allowed the sixth round found nothing to do, the ECO's
second pass left +0.090 ns of fast hold and its third found nothing to
repair::

    run_all: ECO pass 2
    eco: after  func_fast  setup WNS   2.708 ns, hold WNS   0.090 ns
    run_all: ECO pass 3
    eco: nothing to repair
    area: 34712 cells 618859 um2, macros 973924 um2, utilization 57.1%

L1 at the tree stage and after global route, 125 MHz
-----------------------------------------------------

Worst slack by class, in ns, from ``scripts/timing_classes.py``; no class
fails at either stage. The setup repair after the tree sized only
(``repair: setup WNS 0.218 ns after sizing``) and added no buffer.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, tree
     - Setup, global route
     - Hold fast, tree
     - Hold fast, global route
   * - Tile SRAM read
     - +0.220 (108 under 0.3)
     - +0.214 (91 under 0.3)
     - +2.289
     - +2.285
   * - Decimator
     - +0.218
     - +0.333
     - +0.133
     - over +0.1
   * - Gain
     - +0.324
     - +0.321
     - +0.146
     - over +0.1
   * - Port ``fbus_``
     - +1.924
     - +1.901
     - +0.145
     - over +0.1
   * - Port ``axi_``
     - (no setup end)
     - (no setup end)
     - +0.047
     - +0.051
   * - SRAM address and write
     - (no setup end)
     - (no setup end)
     - +0.050
     - +0.050

Setup ends are classed by where they end, so the AXI inputs' registers
and the SRAM pins count under their units for setup. TNS is 0.000 ns in every class at both stages and both corners. The first
global route reported 302 gcells over the adjusted capacity (286 of them
on Metal2); after the repair 122 gcell edges exceed the adjusted capacity
by 245 tracks, all with free tracks, and detailed routing ended with no
violation. The removal after global route took out 618 of 624 repair
buffers and after placement 933 of 2,316.

Clock insertion and skew at the tree stage and after global route
------------------------------------------------------------------

Computed later (in the session of runs TP1 to TP3) on L1's own stage
databases, which are also W7's and W8's: ``4_cts.odb`` and ``5_1_grt.odb``
written out as DEFs, then ``CORE_PERIOD_NS=8 scripts/clock_report.sh DEF
placement``, which times the clock network on placement estimates of its
wires in both modes at both corners. Both stages give the same figures,
since nothing changes the clock network between them and both are
estimated from placement. All four mode and corner runs pass against the
125 MHz limits (2.16 ns, 0.48 ns).

.. list-table::
   :header-rows: 1

   * - ``clk_core``, func and shift alike
     - Slow corner
     - Fast corner
   * - Latest insertion
     - 1.951 ns
     - 1.030 ns
   * - Skew, every sink against its planned arrival (tile SRAMs at the
       mean register arrival less 0.55 ns)
     - 0.152 ns
     - 0.341 ns
   * - Spread over every sink without the planned advance
     - 0.678 ns
     - 0.370 ns
   * - Tile SRAM clocks ahead of the mean register arrival
     - 0.590 to 0.606 ns (window 0.40 to 0.70 ns)
     - 0.274 to 0.293 ns (the window holds at the slow corner)

On the routed layout (run W7, sign-off extraction) the latest insertion
is 1.664 ns and the skew against the planned arrivals 0.197 ns: the
placement estimates read the insertion about 0.29 ns later and the skew
0.05 ns smaller.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - W6 (release 5.0)
     - L0
     - L1
   * - Cells, cell area (um2)
     - 34,914, 613,097
     - 34,513, 614,107
     - 34,712, 618,859
   * - Setup, 100 MHz (worst path)
     - +1.261 (``fbus_out_data``)
     - +2.073 (``fbus_out_data[48]``)
     - +1.925 (``fbus_rst_n`` to a first stage strobe)
   * - Setup, 125 MHz
     - +0.239
     - +0.197
     - +0.212 (a tile SRAM read)
   * - Hold, fast corner
     - +0.063
     - +0.071 (``fbus_in_data[42]``)
     - +0.094 (a tile SRAM write data pin)
   * - Sign-off clock skew, port skew (ns)
     - 0.203, 0.100
     - 0.262, 0.095
     - 0.211, 0.094
   * - ``clk_core`` mean arrival at the port registers, slow
     - 1.528
     - 1.709
     - 1.541
   * - Power at 125 MHz, typical (sign-off)
     - 55.51 mW
     - not run
     - 57.20 mW
   * - IR drop at 125 MHz, typical (sign-off)
     - 0.25% (3.04 mV)
     - not run
     - 0.30% (3.61 mV)

In L1 the ``fbus_out_`` outputs no longer appear among the worst paths at
either grade; the 100 MHz grade's worst is the bus reset into the first
stage strobes, which now passes the delay cell (about 0.7 ns at the slow
corner), and the second stage strobes read +1.989 ns. The foreign bus
costs power: L1's combinational power is 8.85 mW against W6's 6.72 mW at
125 MHz, from the corridor's buffers, the strobe repeaters and the delay
cells.

Cells by kind and stage
-----------------------

``make cell-origin`` on L1, against W6 and RB1 from the record of run RB1.
Every buffer left that no visible limit or path needs is counted in the
rows "no visible miss".

.. list-table::
   :header-rows: 1

   * - Kind
     - W6
     - RB1
     - L1
   * - Placement repair buffers, in, out, final
     - 2,265, 971, 943
     - 2,221, 934, 1,287
     - 2,316, 933, 1,383
   * - of which no visible miss without them
     - 188
     - 239
     - 248
   * - Setup repair buffers and inverters after the tree
     - 1,150
     - 0
     - 0
   * - Repair buffers after global route, in, out, final
     - 144, 0, 139
     - 650, 644, 6
     - 624, 618, 6
   * - of which no visible miss without them
     - 134
     - 5
     - 5
   * - Setup repair cells after global route
     - 98
     - 0
     - 0
   * - Hold buffers after the tree, after global route, ECO
     - 534, 99, 450
     - 536, 122, 328
     - 519, 80, 428
   * - Foreign bus delay cells, strobe repeaters
     - none
     - none
     - 144, 51 (3,554 um2)
   * - Spare cells
     - 870
     - 870
     - 1,010
   * - All cells, cell area
     - 34,914, 613,097 um2
     - 34,373, 612,180 um2
     - 34,712, 618,859 um2

Against W6, the surplus of the repairs fell by 1,150 setup repair buffers
after the tree and 129 repair buffers after global route, while the
placement repair keeps 440 more buffers (1,383 against 943), since the
setup repair after the tree no longer rebuilds its trees: 849 of them form
the scan enable's tree. The cell area rose by 5,762 um2: 3,554 um2 of foreign
bus cells, 1,639 um2 of spare cells on the fitted grid, and 569 um2 net
over the other kinds, which this record does not break down further.

Not run on L0 or L1: DRC, LVS, equivalence, gate-level simulation, the
own checks and the views. Run W7 runs them all on L1's flow.
