ET3: the generic metal-only ECO flow on release 5.0's layout
============================================================

ECO 2's stage was written for one change, with its own file names, make
targets and an RTL copy that the main line no longer needs, since the fix is
in ``rtl/`` and ``tb/``. The stage now takes any change script, and run ET3
shows that it still gives release 5.1 when given ECO 2's change, and that
its antenna check stops it on a bad input. All runs started from run W6's
routed database of release 5.0 (``6_final.odb``, ``6_final.def`` and
``6_1_fill.sdc`` of its ``eco`` variant), which the stage copies into its
own work folder, and the reference is run E3's final results of release
5.1. Neither build was written to.

What was run
------------

On commit 81e5154 with the generic flow in the working tree:

.. code-block:: text

   make eco ECO=row_error ECO_CHANGE=tests/cases/eco_row_error/change.tcl ECO_START=<W6 results>
   make eco-equiv ECO=row_error ECO_CHANGE=tests/cases/eco_row_error/change.tcl ECO_START=<W6 results>
   make eco-own-checks ECO=row_error ECO_CHANGE=tests/cases/eco_row_error/change.tcl ECO_START=<W6 results>
   make eco-regression ECO_CASE_START=<W6 results> ECO_REFERENCE=<E3 eco2/6_final.def>
   make eco-antenna ECO_CASE_START=<W6 results>
   signoff run signoff/wcp_eco.toml -D eco=row_error -D goals=tests/cases/eco_row_error/change.toml --only ...

The ECO stage took about 3 minutes, the views about 9 and the antenna case
about 1. The sign-off command ran on the 100 MHz configuration in three parts
(``--only frozen``, ``--only routing,antenna,equiv`` and ``--only
frozen,power,slack,electrical,goals``), not as a whole run.

The regression
--------------

ECO 2's change script, moved unchanged but for the procs it now calls,
found the same cells and took the same spare as in E3:

.. code-block:: text

   eco: event u_ingress.row_error_event$_DFF_P_, D _22603_ from _44964_ (sg13g2_a21o_1)
   eco: mask _44964_/A2 on net11107
   eco: spare spare_013_inv_0 (sg13g2_inv_1, FIRM) with its inputs on spare_013_lo, 30.2 um from _44964_/A2, of 131 free ones
   eco: _44964_/A2 moved from net11107 to eco2_row_error_mask_one
   eco: router check 0 violations and wiring faults, antenna check 0 nets in violation
   compare: cells added 0, removed 0, resized 0, moved 0
   compare: PASS, metal only
   reference: eco2_row_error_mask_one: 2 pins, spare ( spare_013_inv_0 Y ), pins the same, wires the same (16 statements)
   reference: net11107: 6 pins, pins the same, wires the same (64 statements)
   reference: 300391 cells, 34868 nets compared, 2 changed nets, 0 other nets different
   reference: PASS, the same spare, changed nets and wires as release 5.1

.. list-table::
   :header-rows: 1

   * - Figure
     - E3 (release 5.1)
     - ET3
   * - Spare, distance to the a21o's A2 pin
     - ``spare_013_inv_0``, 30.2 um
     - ``spare_013_inv_0``, 30.2 um
   * - Changed nets
     - ``eco2_row_error_mask_one``, ``net11107``
     - the same, with the same pins and wires
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Router rule and wiring check, antenna check
     - 0, 0 nets
     - 0, 0 nets
   * - Worst func setup, slow corner, 8 ns (router's timer)
     - +0.200 ns (start +0.206 ns)
     - +0.200 ns (start +0.206 ns), the rest unchanged
   * - Final DEF, netlist and GDS (``scripts/same_release.py``)
     - 
     - the same as E3's, the GDS record by record but for its dates

The sign-off parts on ET3's layout, with the generic configuration and
the case's goals file:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen
     - PASS, 5 of 5: base layers, ports, pins, pin order and outline;
       cells added, removed, resized, moved 0, 0, 0, 0, nets rerouted 2
   * - routing, antenna, equiv
     - PASS, 6 of 6, 1 of 1 and 6 of 6
   * - slack, electrical, power
     - PASS: setup +1.2605 ns, hold +0.0632 ns, power 45.423 mW on the
       workload (E3: +1.261 ns, +0.063 ns, 45.42 mW)
   * - goals
     - 5 of 7: the four ECO goals and power held; ``bench_rows_per_s`` and
       ``die_area_um2`` of the limits file failed as not measured, because
       the bench and size checks were left out of that part

``make eco-own-checks`` ran the ECO's own-check lists in
``build/eco/row_error``, whose links and build folder send every check to
the ECO's layout and views: 11 passed, 0 failed (compliance report with 0
misses, scan shift through all eight chains, four-state reset check, clock
spacing and levels, and at each grade the clock report, power at three
corners and IR drop, every rail within 2%).

Our equivalence job proved the ECO's final netlist equal to the main line's
RTL, which holds ECO 2's fix (``make eco-equiv``, verdict EQUIVALENT in about
3 minutes on 4 threads).

Bad inputs
----------

Each check was seen to fail on an input made for it:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Antenna check of the stage (``eco/check.tcl``)
     - ``tests/cases/eco_antenna``: the a21o's A2 pin joined to the input
       of ``spare_010_inv_0``, 547.1 um along its rows, so that the net has
       no driver and no diffusion; routed on Metal2 and Metal3 with the
       router's antenna cure left out
     - the stage stopped: 0 routing violations and wiring faults, 1 net in
       violation, cumulative area ratio on Metal3 243.48 at
       ``_44964_/A2`` and 257.40 at ``spare_010_inv_0/A`` against 200
   * - Cell check after the scratch routing (``eco/route_nets.tcl``)
     - the same net routed with the router's own antenna cure
     - the stage stopped: the router had put a diode ``ANTENNA_39`` and a
       one-site ``FILLER_ANT_1`` in place of fill, 300,391 cells before
       and after
   * - Start-to-end compare (``eco/compare.py``)
     - ET3's end DEF with ``spare_013_inv_0`` moved by one site; and the
       true end DEF with only ``eco2_row_error_mask_one`` listed as changed
     - FAIL, 1 change (the moved cell); FAIL, 2 changes (``net11107``
       rerouted and repinned, not a changed net)
   * - The regression's reference check (``reference.py``)
     - release 5.0's final DEF given as the reference
     - FAIL, 3 differences (no ``eco2_row_error_mask_one``, other pins and
       wires on ``net11107``)
   * - The antenna case's own script
     - the case run with the router's metal bridges in place of the
       settings that leave the cure out
     - FAIL, "the stage passed a net without antenna cure": the bridges
       mended the 547 um net (0 nets in violation)

Before ET3, a cell check that counted cells would have let the router's
diode through, since the diode took the place of a fill cell. The check now
compares every cell's name and master. ECO 2's runs did not meet this,
because the antenna bridges left no violation to cure.

What was not checked
--------------------

``make eco-signoff`` was not run as a whole (about three hours with the DRC
decks), so the sign-off command's lock, design, bench, coverage, mutants,
gatesim, DRC, LVS and the other checks not named above were not run on the
generic configurations, and the 125 MHz configuration was only read by
``signoff validate``. ``make check`` was checked with ``make -n`` alone,
since it uses none of the new targets. CI was not run.

The antenna case shows one kind of violation, a driverless net over the
cumulative ratio. A first try drove the same 547 um net from the spare's
output and gave no violation, since the driver's diffusion raises the
allowed ratio, and a violation on a driven net was not produced.
