RB1: the repair's surplus buffers
=================================

Release 5.0's layout (run W6) holds buffers that serve neither a limit nor
a path. ``make cell-origin`` counts 1,150 setup repair buffers and
inverters from the repair after the tree, where sizing alone had closed
every end in run FN1, and 188 placement repair buffers and 137 repair
buffers after global route whose removal leaves no visible miss. Run RB1
is ``make gds`` in a worktree of commit 81e5154 with the fix below, from
synthesis on. Its netlist is release 5.1's (ECO 2 in the RTL), with 27,762
synthesis cells against W6's 27,734. Run RB2 is RB1 with one more removal
after the tree, which did not pay.

Cause
-----

We repeated each repair in a scratch session on W6's databases, one change
at a time, and traced every new buffer back to the net that it split. The
design repair after placement (``3_3_place_gp.odb``, run as the flow runs
it) put 2,215 buffers on 1,102 nets:

.. list-table:: Design repair after placement on W6's database
   :header-rows: 1

   * - Change
     - Buffers
     - On nets of 7 loads
     - On nets of 8 loads
     - On the scan enable
   * - None (the flow's call)
     - 2,215
     - 327 (317 of 937 nets)
     - 480 (463 of 872 nets)
     - 992
   * - ``set_opt_config -default_max_fanout`` 0 or 20,
       ``-disable_buffer_pruning 1``, ``-keep_port_buffers 0``;
       ``-spare_tight_limits``; no ``-match_cell_footprint``;
       ``set_max_fanout 20`` on the design
     - 2,214 to 2,215
     - 327 to 328
     - 478 to 480
     - 992
   * - Liberty ``default_max_fanout`` 100 (scratch copy)
     - 517
     - 13
     - 3
     - 121
   * - Same, with ``set_max_fanout 9`` on the design
     - 1,850
     - 14
     - 467
     - 954
   * - Kit's Liberty, ``set_max_fanout 6`` on the design
     - 3,906
     - 791
     - 981
     - 1,299

The repair splits nets within one or two loads of whichever fanout limit
binds, the Liberty's or the constraints', although the timer counts
fanout violations only above it (37 nets of 9 loads here). Of the nets of
7 and 8 loads it takes the long ones, with a median bounding box of 162
to 169 um against 47 to 65 um for those it leaves. No option of the
repair or of ``set_opt_config`` moves that rule. Raising the Liberty limit
would hide the kit's limit of 8 from the repairs and the timer, and with
it at 100 the repair split only 2 of the 37 nets that break the limit.

The design repair after global route does the same. On W6's tree database
it put 140 buffers on 140 nets, 135 of them on nets of 7 or 8 loads, and 4
with the Liberty limit at 100. On RB1's tree database, where no setup
repair had rebuilt those nets, it put 647 on 643 nets, 641 of them on 621
nets of 7 or 8 loads. The ECO's design repair on extracted wires added 1
buffer in RB1 and none in W6.

The setup repair after the tree rebuilds the same splits. We built W6's
tree again in a scratch session from ``3_place.odb`` (without the SRAM
clock taps and root delays, so it began at -1.00 ns) and repaired setup:

.. list-table:: Setup repair after the tree, scratch copy of W6's tree
   :header-rows: 1

   * - Repair
     - Buffers in
     - Buffers out
     - WNS, TNS (ns)
   * - Full (the flow's call)
     - 1,550
     - 750
     - -0.355, -25.91
   * - Full, Liberty limit 100
     - 382
     - 1,571
     - -0.371, -28.37
   * - Sizing only (``-sequence sizeup,swap``)
     - 2
     - 0
     - -0.360, -25.12

The buffering gains no slack, and the trees it rebuilds follow the
fanout rule. Sizing alone did as well, as it did in run FN1.

Fix
---

The rule lies in the repair itself, so the splits are taken out by script
after each repair that adds them, and the setup repair after the tree no
longer buffers when sizing closes.

* After placement, ``flow/unbuffer.tcl`` runs as before, but a removal
  must now meet every limit at both corners. Checked at the slow corner
  alone, a scratch trial after global route on W6's database left a
  flop's output over its 0.30 pF limit at the fast corner.
* After the tree (``flow/hooks/post_cts.tcl``) the setup repair sizes
  first, and the full repair runs only if sizing leaves a miss. In RB1
  sizing closed every end, from -1.309 to +0.164 ns on estimates with 604
  cells sized up, so no buffer went in.
* After global route, ``flow/hooks/pre_global_route.tcl`` joins the same
  removal to the flow's design repair, ahead of the incremental route that
  follows it, with the same setup floor of 0.5 ns. The trials run on
  placement estimates. On global-route estimates the timer kept a merged
  net's old wire until the next removal, and the script's final check
  stopped the run with a kept buffer (``max_cap10632``) at 0.32 pF against
  0.30 pF. A removal may not take a load's hold slack below the flow's
  hold margin (0.05 ns) either, since a hold buffer would only take its
  place. RB1 took out 644 of 650.

``scripts/cell_origin.py`` now takes a tree stage without setup buffers and
reads the removal after global route. Its report
stopped on RB1 before that change, since ``4_1_cts.log`` no longer says how
many setup buffers went in.

Results
-------

.. list-table:: Cells by kind and stage (``make cell-origin``)
   :header-rows: 1

   * - Kind
     - W6
     - RB1
   * - Placement repair buffers, in, out, final
     - 2,265, 971, 943
     - 2,221, 934, 1,287
   * - of which no visible miss without them
     - 188
     - 239
   * - Setup repair buffers and inverters after the tree
     - 1,150 (and 734 others taken out)
     - 0
   * - Repair buffers after global route, in, out, final
     - 144, 0, 139
     - 650, 644, 6
   * - of which no visible miss without them
     - 134 (and 3 with no timed end)
     - 5
   * - Setup repair cells after global route
     - 98
     - 0
   * - Hold buffers after the tree, after global route, ECO
     - 534, 99, 450
     - 536, 122, 328
   * - Floorplan setup repair buffers
     - 331
     - 415
   * - Synthesis cells as synthesized
     - 21,015
     - 21,459
   * - All cells, cell area
     - 34,914, 613,097 um2
     - 34,373, 612,180 um2

.. list-table:: Sign-off, ``--only slack,clocks,electrical``
   :header-rows: 1

   * - Figure
     - W6 (run REL5)
     - RB1
   * - Checks passed, 100 and 125 MHz
     - all
     - 3 of 3, 3 of 3
   * - Setup, 100 MHz, slow corner
     - +1.260 ns
     - +1.960 ns
   * - Setup, 125 MHz, slow corner
     - +0.239 ns
     - +0.235 ns
   * - Hold, slow and fast corners
     - +0.193, +0.063 ns
     - +0.199, +0.071 ns

The remaining placement repair buffers serve the fanout limit (848, the
scan enable tree among them), slew (127), capacitance (62), setup (8) and
hold (3). Of the 239 without a visible miss, placement kept 130 for slew
and 104 for the setup floor, on placement estimates before the tree's
sizing. The port buffers (525 without a visible miss) and the hold
buffers are as the plan leaves them.

The cell count fell by 541 but the area only by 917 um2. In W6 the setup
repair after the tree also took out 734 buffers, 294 of them from
synthesis, and sized 660 cells down, where RB1's sizing only sized up. The two netlists differ by ECO 2's 28 synthesis cells, so the
figures against W6 are not a pure measure of the fix.

RB2 tried the placement repair buffers again after the tree, once sizing
had closed setup and ahead of the hold repair, with the floors of the
removal after global route. It
took out 101 of 1,287 (RB1's tree database gave 193 after the hold
repair). The design repair after global route then put 711 buffers on
703 nets and kept 18 of them, and the ECO put in 449 hold buffers against 328,
so RB2 ended with 34,384 cells and 612,215 um2, 11 cells more than RB1.
That removal is not in the flow, and RB2 was not signed off.

Not checked
-----------

Sign-off was run with slack, clocks and electrical only. DRC, LVS,
antenna, equivalence, gate-level simulation, power, IR drop and the own
checks were not run, and ``make cell-origin`` ran without the power
report. RB1 is one placement, and the scratch experiments on the tree
left out the SRAM clock taps and root delays.
