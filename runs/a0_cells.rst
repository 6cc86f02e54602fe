A0: where the cells of release 2.0 come from
=============================================

Release 2.0 synthesized 28,175 cells, and its final layout holds 36,597.
Run A0 accounts for the 8,422 more, cell by cell, on a copy of the build
folder of a full rebuild at commit bb3d691. Every instance of the final
database is given to the first stage database from which it stays to the
end, and checked against its name, so that a name prefix alone decides
nothing. Power is that of each cell on the workload at the typical corner,
from our own power report on the same layout::

    scripts/power_corners.sh build/flow/results/ihp-sg13g2/wcp/eco build/views
    scripts/cell_origin.sh build/flow/results/ihp-sg13g2/wcp build/synth/wcp.v build/a0 build/power

The first needs the parasitics and func constraints of the three corners,
which we wrote with the extraction and constraint steps of
``flow/views.sh`` alone. It reproduced W3's figures (48.678 mW typical, 99.99%
of the pins annotated). The second took 2 min 25 s with ``OPENROAD_EXE``
set as the tools' make include sets it. It fails on a missing stage
database, an instance that fits no kind, a netlist that is not the first
stage database, a repair log without its count, totals that differ from
the final report's cell count, and a removal that measured fewer buffers
than its group, and each of these was seen to fail once.

Cells by stage
--------------

.. list-table::
   :header-rows: 1

   * - Stage database
     - Cells
     - Cell area (um2)
   * - Synthesized netlist
     - 28,175
     - 484,245
   * - Floorplan (tie cells)
     - 35,198
     - 535,215
   * - Macro placement (scan swap)
     - 35,198
     - 613,888
   * - Global placement (port buffers, scan stitching)
     - 35,743
     - 617,916
   * - Placement repair
     - 33,049
     - 598,941
   * - Clock tree and its repair
     - 35,571
     - 626,774
   * - Global route
     - 35,804
     - 628,780
   * - Detailed route
     - 35,807
     - 628,797
   * - Timing ECO, final
     - 36,597
     - 635,009

The placement repair is the one step that shrinks the count: it put in
1,964 buffers and took out 4,658 of the 7,025 tie cells that the floorplan
had put on every tied pin.

Cells by kind
-------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Added by
     - Cells
     - Area (um2)
     - Power (mW)
   * - Logic from synthesis, as synthesized
     - synthesis
     - 20,951
     - 200,976
     - 3.427
   * - Logic from synthesis, resized
     - repair, on synthesis cells
     - 840
     - 6,866 (-869)
     - 0.427
   * - Scan flops
     - synthesis, swapped after the floorplan
     - 5,319
     - 337,783 (+77,206)
     - 17.401
   * - Scan flops, resized after the swap
     - synthesis, swap, repair
     - 101
     - 6,597 (+1,649)
     - 0.505
   * - Clock gates
     - synthesis
     - 81
     - 2,498
     - 0.120
   * - Tie cells
     - floorplan (one per tied pin), scan stitching (one)
     - 2,368
     - 17,186
     - 0.000
   * - Lockup latches and scan port buffers
     - scan stitching
     - 14
     - 163
     - 0.027
   * - Port buffers
     - global placement
     - 526
     - 4,422
     - 1.661
   * - Placement repair buffers
     - placement (``repair_design``)
     - 1,492
     - 11,697
     - 0.400
   * - Clock tree buffers and inverters
     - clock tree synthesis
     - 2,183
     - 23,587
     - 7.253
   * - Clock root delay buffers
     - post-CTS hook
     - 18
     - 261
     - 0.076
   * - Setup repair buffers and inverters, rebuilt logic
     - post-CTS hook (``repair_timing``)
     - 1,032
     - 6,274
     - 0.256
   * - Hold buffers after the tree
     - post-CTS hook
     - 646
     - 9,181
     - 0.185
   * - Repair buffers after global route
     - global route (``repair_design``)
     - 91
     - 673
     - 0.021
   * - Hold buffers after global route
     - global route
     - 113
     - 865
     - 0.014
   * - Hold buffers of the ECO
     - timing ECO
     - 790
     - 5,804
     - 0.112
   * - Antenna diodes
     - global and detailed route
     - 32
     - 174
     - 0.000
   * - All cells
     -
     - 36,597
     - 635,009
     - 31.886

Areas in brackets are the growth over the synthesized master. The SRAMs
take the other 16.792 mW of the 48.678 mW. The final layout also holds
277,340 fill cells (14,804 ``sg13g2_fill_1``, 262,536 ``sg13g2_fill_2``),
counted apart. No cell was ever given a name that an earlier, removed cell
had.

Of the 8,422, the flow added 9,305 cells and took out 883 synthesis cells:
the two tie cells of synthesis at the floorplan, and 817 buffers and
inverters and 64 logic cells in the setup repair after the tree. That
repair found no setup violation (WNS +1.016 ns with the tree built) and
still rebuilt buffer trees for area. It took out 1,346 buffers, among them
472 placement repair buffers and four of the eight scan input buffers, and
put in 1,038, so that step saves cells.

The clock trees have 26 levels on ``clk_core`` (1,808 cells, 787 of them
at level 24), 23 on ``clk_axi`` and 27 on ``clk_fbus``. The nine root
delay buffers of each of the two smaller clocks are their first levels. The leaves are 1,190
cells for 5,435 sinks, 4.6 sinks each against a cluster size of 8. The
scan swap is the largest area step, 14.5 um2 a flop, and the
specification's full scan asks for it.

Repair buffers and the limits they serve
----------------------------------------

The constraints set no slew, capacitance or fanout limit, so those limits
are the kit's Liberty: 2.5074 ns transition on every standard-cell pin at
the slow corner (tighter on SRAM inputs), each output's max capacitance,
and a default fanout of 8. Hold is checked with the constraints' 50 ps
uncertainty (200 ps between ``clk_core`` and ``clk_axi``) at the fast
corner. On top of these the flow repairs hold to 0.1 ns after the tree and
after global route (``HOLD_SLACK_MARGIN``), and the ECO to 0.08 ns hold and
0.05 ns setup. ``SLEW_MARGIN`` and ``CAP_MARGIN`` are not set, so the
placement repair runs with no margin.

Each kind of repair buffer was taken out of a scratch copy of the final
database with ``remove_buffers`` on its checked list, and the net that the
buffers split was measured in both modes at both corners. The timer's own
limit checks mark slew and capacitance, and the script counts fanout
itself, since case analysis holds ``scan_en`` constant in both modes and
the timer then checks no limit below the first level of its tree. A slack without the buffer is
the extracted slack of its end loads, moved by the change that placement
estimates give for the removal. The two placement-era kinds were also
taken out of their own stage database, right after the repair that added
them.

.. list-table::
   :header-rows: 1

   * - Kind (buffers)
     - Kit limit
     - Hold at 0
     - Flow margin only
     - None visible
   * - Placement repair, final (1,492)
     - 1,107 (618 in the ``scan_en`` tree)
     - 2
     -
     - 383
   * - Placement repair, at insertion (1,964)
     - 1,452 (1,051 in the ``scan_en`` tree)
     -
     -
     - 512
   * - Port buffers (526)
     - 1
     - 1
     -
     - 524
   * - Repair after global route (91, also at insertion)
     -
     -
     -
     - 91
   * - Hold after the tree (646)
     - 1
     - 327
     - 296
     - 22
   * - Hold after global route (113)
     -
     - 3
     - 77
     - 33
   * - Hold of the ECO (790)
     - 3
     - 94
     - 193
     - 500

The hold rows take all 1,549 hold buffers out together, since one end can
have buffers of all three. Taken out alone, the ECO's buffers leave a single
end under 0 ns, because the ECO also resized 285 cells, most of them delay
cells of the earlier hold repairs. The kit limits of the placement repair
at insertion are 1,311 on max slew, 77 on max fanout and 64 on max
capacitance. Without them the func setup WNS falls from +1.717 to
-2.491 ns on estimates, so they stay.

Of the 512 placement repair buffers that serve no limit at insertion, 467
split nets of 7 or 8 loads under the kit's limit of 8, and 88 of the 91
after global route do the same. This is the repair's own headroom, which
no setting of ours asks for, and no option of ``repair_design`` that we
found turns it off. Six of the 91 sit on nets that case analysis holds
constant, where only their fanout was checked. The 524 port buffers are
the stock flow's port buffering. Without them the func setup WNS is
+1.356 ns on estimates, and one input buffer holds off a hold miss.

Levers
------

.. list-table::
   :header-rows: 1

   * - Lever
     - Cells
     - Area (um2)
     - Power (mW)
     - How found
   * - Hold repaired to the constraints' own uncertainty (margins 0.1 and
       0.08 ns set to 0)
     - 1,121
     - 10,401
     - 0.14
     - measured by removal
   * - Hold buffers that no margin needs
     - 555 of the 1,121
     - 4,063
     - 0.05
     - measured by removal
   * - No port buffers (``DONT_BUFFER_PORTS = 1``)
     - 526
     - 4,422
     - up to 1.66
     - measured by removal, power not
   * - No buffers on nets that meet every kit limit
     - 474
     - 3,904
     - 0.32
     - measured by removal, no setting found
   * - SRAM tie pins shared, up to 8 a tie
     - about 1,350
     - about 9,800
     - 0
     - estimated (1,546 ties, 194 at fanout 8)
   * - Clock leaves filled to 8 sinks
     - up to 510
     - up to 3,700
     - not measured
     - estimated (1,190 leaves, 680 at 8 sinks)

Release 2.0 meets hold at the fast corner by +0.029 ns in sign-off with
every buffer in place, and the ECO's margin covers the gap between the
router's extraction and sign-off's. Hold repair to 0 ns would therefore
need sign-off's own hold figure on the result before it could be taken.
The port buffer power is their own power on the workload. Without them the
flops drive the port loads, and what that costs was not simulated. The
tie cells draw no power, and 1,546 of them each hold a single SRAM pin,
while the repair shares the flops' reset ties up to the fanout of 8.

Not measured
------------

The setup repair cells after the tree (970 buffers and inverters and 62
rebuilt cells) were not taken out, because its inverter trees carry
rewired polarity that ``remove_buffers`` cannot undo. The clock tree cells
were not taken out either. A removal was timed on placement estimates for
the changed nets with no new routing or legalization, and each group alone
except the hold buffers. Power after a removal, DRC and congestion after
any lever, and the two estimated levers were not run. Sign-off was not
run on any scratch copy.
