SP1 to SP4 and ET1, ET2: spare-cell layouts of release 5.0 and the ECO 2 stage on them
======================================================================================

Release 5.0 is release 4.0's RTL, outline and pins with the spare-cell
fabric (plan, section Spare cells). The runs are named SP, since S1 is
release 1.0's sizing run, and the ECO trials ET, since E1 and E2 are ECO
1's. Each run SP is ``make gds`` at the
layout's grade (8 ns), restarting from the first stage whose inputs
changed, and is judged at 125 MHz. Runs ET1 and ET2 are ``make eco2-route``
on the layouts of SP3 and SP4: ECO 2's stage alone, before any sign-off of
it.

- SP1: first fabric, spares kept out of the soft blockages between the
  decimator SRAMs; the logic there lay up to 789 um from a spare. Stopped
  in the clock tree stage.
- SP2: first full layout. Sign-off's electrical check failed on
  ``scan_in[4]``, which drove a flop with no buffer: the setup repair after
  the tree had taken out scan input buffers (release 4.0 had lost four and
  was saved by hold buffers in their place). The eight scan input buffers
  are now dont_touch from the stitch on.
- SP3: the fabric of the first plan (logic module 2 ``nand2``, 2 ``nor2``,
  ``a21oi``, ``o21ai``, 2 ``inv``; register module 2 flops, ``xor2``,
  ``nand2``, ``nor2``, ``inv``, ``inv_2``, ``buf_2``, delay cell; 87
  modules, 913 cells, 10,917 um2).
- SP4: the fabric after the plan's review (design review 55 and 57: 3
  inverters in the logic module, no ``o21ai`` or ``xor2``, one free load
  on each tie; 870 cells, 10,133 um2) with the flow fixes of runs FN1 and
  FN2 (the foreign bus output buffers at their pins, the timing ECO on
  OpenROAD's extraction; record of runs FN1 and FN2). SP4 is release 5.0's
  layout at commit e9a443d, from which run W6 rebuilt it.

SP3's figures are from ``signoff run signoff/wcp125.toml --only
structure,equiv,rtl,placement,routing,electrical,slack,constrained,clocks,sdc``
(all ten passed) and the own scripts named; SP4's from ``signoff run
signoff/wcp125.toml --only slack,clocks,electrical,structure,placement,ir``
and ``signoff run signoff/wcp.toml --only slack,clocks,electrical`` (all
passed), ``scripts/clock_report.sh`` (``CORE_PERIOD_NS=8``),
``scripts/spare_report.sh``, ``scripts/utilization.tcl``,
``scripts/compliance.py`` and the global route log.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0 (W5)
     - SP3
     - SP4
   * - Setup, slow corner, 125 MHz (sign-off)
     - +0.162 ns
     - +0.190 ns
     - +0.239 ns
   * - Setup, slow corner, 100 MHz (sign-off)
     - +2.102 ns
     - not run
     - +1.261 ns (``fbus_out_data``, run FN2's cost)
   * - Hold, fast corner (sign-off)
     - +0.027 ns
     - +0.018 ns
     - +0.063 ns
   * - WNS and TNS by class, both corners
     - 0 failing
     - 0 failing in every class
     - 0 failing (sign-off slack, 30 items)
   * - ``clk_core`` insertion, latest, slow corner
     - 1.662 ns
     - 1.712 ns
     - 1.648 ns
   * - Skew against the planned arrivals, slow corner
     - 0.175 ns
     - 0.178 ns
     - 0.221 ns
   * - Spread over every sink without the offset
     - 0.623 ns
     - 0.626 ns
     - 0.659 ns
   * - Tile SRAM advance, slow corner
     - 0.525 to 0.545 ns
     - 0.524 to 0.565 ns
     - 0.525 to 0.553 ns
   * - Global route overflow (final congestion report)
     - 162
     - 135
     - 154
   * - IR drop, typical corner (sign-off ``ir``)
     - 0.52% (6.19 mV)
     - not run
     - 0.25% (3.04 mV, VSS)
   * - Spare cells, area
     - none
     - 913, 10,917 um2
     - 870, 10,133 um2
   * - Starting utilization with spares, final
     - 51.93%, 56.73%
     - 52.32%, 56.88%
     - 52.29%, 56.89%
   * - Cells, cell area (final)
     - 34,370, 608,757 um2
     - 34,800
     - 34,914, 613,097 um2
   * - Compliance report, scan chains
     - clean, 658/659
     - clean, 658/659 (scan shift passed)
     - clean
   * - Spare report
     - fails (no spare)
     - passes
     - passes

In SP3 the worst fast hold (+0.018 ns, shift, ``scan_in[0]`` to a CORDIC
control register) was 31 ps under the flow's own +0.049 ns, more than the
margin's basis of 23 ps; SP4 carries the ECO's new extraction (finding 4 of
the review of release 4.0), and the gap there closes to sign-off's
+0.063 ns.

Cells by kind in SP4
--------------------

``make cell-origin`` on SP4 (power not measured in this run), with the
spares as a kind of their own:

.. list-table::
   :header-rows: 1

   * - Kind (stage)
     - Cells
     - Area (um2)
   * - logic from synthesis, as synthesized and resized
     - 21,558
     - 206,629
   * - scan flops, as swapped and resized
     - 5,270
     - 334,993
   * - clock gates
     - 80
     - 2,468
   * - tie cells, one per load (floorplan)
     - 1,155
     - 8,383
   * - spare cells and their tie cells (``flow/spares.tcl``)
     - 870
     - 10,133
   * - port and scan port buffers
     - 542
     - 4,029
   * - repair buffers: floorplan setup, placement, after global route
     - 331, 943, 139
     - 1,916, 7,604, 1,027
   * - clock tree cells, root delay buffers, tile SRAM clock taps
     - 1,638, 10, 6
     - 15,493, 145, 96
   * - setup repair after the tree, after global route (and rebuilt logic)
     - 1,150, 80 (18)
     - 7,608, 570 (154)
   * - hold buffers after the tree, after global route, ECO
     - 534, 99, 450
     - 7,468, 815, 3,293
   * - antenna diodes, lockup latches and their tie
     - 38, 3
     - 207, 65
   * - all cells
     - 34,914
     - 613,097

Against W5 the setup repair after the tree put back 1,150 buffers (W5 986,
finding 3 of the review of release 4.0, left open), the ECO's hold
buffers rose from 292 to 450 with its new extraction (finding 4), and (in
run FN2) 50 repair buffers carry the foreign bus's long output wires
(finding 2).
Of the placement repair buffers, 188 serve no visible limit when each
kind is taken out alone, and the scan enable tree holds 850 buffers.

ECO 2's stage on the spare layouts
----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ET1 (on SP3)
     - ET2 (on SP4)
   * - Spare taken
     - ``spare_027_inv_0`` (input on ``spare_027_lo``) at 69.8 um from
       the a21o's A2 pin, of 44 free inverters on a ``tielo``
     - ``spare_013_inv_0`` (input on ``spare_013_lo``) at 30.2 um, of
       131 free inverters on a ``tielo``
   * - Net left by A2
     - ``_00735_``
     - ``net11107`` (the inverted reset behind a repair buffer)
   * - Cells added, removed, resized, moved (``eco/eco2_compare.py``)
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets new, repinned, rerouted
     - 1, 1, 1
     - 1, 1, 1
   * - Router rule and wiring check; antenna check
     - 0, 0; not run
     - 0, 0; 0 nets
   * - Worst slack at 8 ns against the release, the router's timer
     - setup and hold unchanged to the picosecond in func; shift clk_fbus
       setup within 5 ps
     - func setup slow +0.200 ns against +0.206 ns; the rest unchanged

ET1 first failed its compare, which counted the new net as a change beyond
the changed nets; the compare now accepts a new net that the stage lists.
