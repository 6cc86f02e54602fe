ECO 2: row error at a core reset
================================

The ingress stretches a row error over two ``clk_core`` cycles so that a
``clk_axi`` edge sees it, and in releases 1.0 to 5.0 the core reset clears
that stretch. An error on a beat accepted in the last cycles before a core
reset can then be lost (interface specification, section Errata, first
item). Release 5.1 fixes it as the specification's section Resets, "Row
error at a core reset", describes: the stretch has no reset, and the error
is masked while the core domain is in reset. The RTL change is
``eco/rtl.patch``. Release 5.0 is release 4.0's RTL laid out again with a
spare-cell fabric, and release 5.1 is a metal-only ECO on release 5.0's
routed database: no cell is added, moved or removed, and only Metal and Via
masks change.

This document describes release 5.1 as it was built. The main line has
since folded the RTL and bench changes into ``rtl/`` and ``tb/``, and the
ECO's patches, scripts and make targets named below are those of commit
c97e99b, from which releases 5.0 and 5.1 are rebuilt. The stage itself
lives on in a generic form for later ECOs (document "Metal-only ECOs"),
with this ECO's change as its first test case.

The logic
---------

In the released RTL both registers load 0 in reset. With ``row_error_cycle =
row_error & ~reset``, the two next-state functions are:

.. list-table::
   :header-rows: 1

   * - Register
     - Release 5.0
     - Release 5.1
   * - ``u_ingress.error_delayed``
     - ``row_error & ~reset``
     - ``row_error & ~reset``
   * - ``u_ingress.row_error_event``
     - ``~reset & (row_error | error_delayed)``
     - ``(row_error & ~reset) | error_delayed``

So the stretch keeps its function, and the event only loses the reset mask
on its ``error_delayed`` term. In the release netlist the stretch flop
(``u_ingress.error_delayed$_SDFF_PP0_``) takes the masked error from an
and2, and the event flop (``u_ingress.row_error_event$_DFF_P_``) is fed by an
a21o:

.. list-table::
   :header-rows: 1

   * - a21o pin
     - Release 5.0
     - Release 5.1
   * - A1
     - ``error_delayed`` (the stretch flop's Q)
     - unchanged
   * - A2
     - ``~reset``, an inverter's output
     - logic 1, from a spare inverter whose input is tied low
   * - B1
     - the masked error, the stretch flop's D
     - unchanged

With A2 at 1 the gate gives ``(row_error & ~reset) | error_delayed``, which
is release 5.1's function. The change is one pin and one spare cell's open
output. Each spare tie of the fabric keeps its one free load for the reset
pin of a spare flop (plan, section Spare cells), so the 1 comes from a
spare ``inv_1`` whose input is on its module's ``tielo``: its output is open
in release 5.0 and takes A2 alone. We also looked at four others. The free
load of a spare tie-high net would serve as well, and the stage falls back
to one if no such inverter is free. Joining A2 to A1's net gives the
same function without a spare, but loads the flop's output and uses no
spare. A spare or2 in place of the a21o takes a spare cell and routes four
nets. The tie cells that the release shares among flop reset pins sit
closer, but they belong to the released logic, while the fabric's cells are
kept for ECOs.

The ECO script finds every cell by the two flops' names and their cone, never
by the numbered names of a synthesis run. It takes the flop of each register,
the gate that drives the event flop's D (through any repair buffers), checks
that it is an a21o whose B1 is the stretch flop's D and one of whose A inputs
is the stretch flop's Q, and moves the other A input. Any other structure
stops the stage with the cell it found.

Spares and nets
---------------

The fabric's spare cells are named ``spare_<NNN>_<kind>_<i>``, with tie cells
``spare_<NNN>_tielo`` and ``spare_<NNN>_tiehi`` driving the nets
``spare_<NNN>_lo`` and ``spare_<NNN>_hi``, to which the spares' inputs are tied. The ECO takes
one spare inverter:

.. list-table::
   :header-rows: 1

   * - Kind
     - Chosen by
     - Joins
   * - inverter (``sg13g2_inv_*``, ``spare_*``) with its input on a
       ``sg13g2_tielo`` and its output open
     - the least Manhattan distance from its output pin to the a21o's A2 pin
     - its output drives the a21o's A2 pin, on a new net
       ``eco2_row_error_mask_one``

The stage prints the spare it takes and its distance, since both follow the
fabric's layout (runs ET1 and ET2, below). Two nets are routed again, and no other net
may change:

.. list-table::
   :header-rows: 1

   * - Net
     - Change
   * - the inverted core reset on A2 (``_00735_`` in release 4.0, with
       four loads)
     - loses the a21o's A2 pin, and its wire to it
   * - ``eco2_row_error_mask_one``, new
     - joins the spare inverter's output to the a21o's A2 pin

The estimate in both sign-off configurations is therefore 0 cells added,
moved or removed and 2 nets rerouted.

Masks
-----

The two nets are routed on the release's signal layers, Metal2 to Metal5,
with vias down to the cells' Metal1 pins. Metal1 (via landings on the pins),
Metal2 to Metal5 and Via1 to Via4 can change. TopVia1, TopMetal1, TopVia2
and TopMetal2 carry no signal and stay as they are, as does every base layer
(wells, implants, Activ, GatPoly, Cont).

Routing only the changed nets
-----------------------------

The router loads the wires that are already in a database but may move them
to make way, the clock trunks too, and a fixed wire type or dont_touch does
not stop it. Routing the changed nets on the full database (incremental
global route, detailed route) can touch neighbours as well. On the stand-in
layout below, routing the eight spare tie nets that way moved 16 other nets.
The two nets of this ECO happened to route there without moving any, but
that depends on the neighbourhood, and release 5.0's will differ.

So the stage routes in a scratch layout:

1. ``eco/eco2.tcl`` reads release 5.0's ``6_final.odb``, moves the pin and
   writes the patched layout as DEF with the list of changed nets.
2. ``eco/eco2_splice.py hold`` writes a scratch DEF in which every other
   net, signals and clocks alike, is special wiring with its exact shapes:
   each segment with its end extensions drawn out, each via at its point and
   each patch as a path. The changed nets are left without wire.
3. ``eco/eco2_route.tcl`` reads the scratch DEF, obstructs the reserved
   Metal5 tracks (``rules_reserve_metal5``) and routes the two nets on Metal2
   to Metal5 with antenna repair by metal alone, since no cell may be added.
   The router does not move special wiring, so nothing else changes. The
   scratch session's own rule count is not used, since the special copies of
   held wires meet some rules only as regular wires.
4. ``eco/eco2_splice.py splice`` puts the two nets' new wiring into the
   patched DEF, after checking that their pins are the same.
5. ``eco/eco2_check.tcl`` reads the result, runs the router's rule and
   wiring check on the whole layout and saves it as the fill stage of the
   flow variant ``eco2``. The flow's own final stages then write
   ``6_final`` (odb, DEF, netlist, SPEF) and the GDS.
6. ``eco/eco2_compare.py`` compares the start and end DEF: the same cells of
   the same masters in the same places and orientations, the same ports,
   and new pins and new wiring on the changed nets alone. It fails
   otherwise.
7. Timing of both modes is reported at the slow and fast corners on the
   release and on the ECO, with extracted parasitics.

The clock trunk pin patch of the release flow is not repeated, because no
clock wire moves.

Make targets
------------

At commit c97e99b these targets build release 5.1 (``make eco2-signoff``):

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``eco2-src``
     - copies the RTL and the benches to ``build/eco2``, applies
       ``eco/rtl.patch`` and, when it is there, ``eco/tb.patch`` (either one
       that does not apply stops it), and writes the design files of both
       grades (``eco/eco2_design.py``)
   * - ``eco2-synth``
     - synthesis of the patched RTL, the sign-off configurations'
       ``files.synth``
   * - ``eco2-route``
     - the ECO stage above on ``build/flow``, after release 5.0's layout
   * - ``eco2``
     - the three above and the hand-off views of the ECO
   * - ``eco2-equiv``
     - equivalence of the ECO's final netlist with the patched RTL
   * - ``eco2-signoff``
     - all of the above, then ``signoff/wcp_eco2.toml`` and
       ``signoff/wcp125_eco2.toml`` side by side (``RECORD=1`` renews their
       rows), and the ECO's own checks at both grades: compliance report,
       scan shift, clock report, power and IR drop

The sign-off configurations are those of the release with the ECO's files
and a ``[frozen]`` table: the start is release 5.0's final DEF, and base
layers, ports, pins, pin order and outline are kept, with goals of at most
0 cells added, moved and removed and 2 nets rerouted.

Trial on a stand-in layout
--------------------------

The stage was developed before the fabric was in the flow, on a copy of
release 4.0's final database with four spare modules (tie cells and ten
gates each, ``spare_001`` to ``spare_004``) placed on free sites 75 to 380
um from the event flop and routed. The first four figures come from
``eco/run_eco2.sh`` on that layout, the others from the make targets named
and from the sign-off command run with its frozen, equiv, structure, routing
and antenna checks alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - cells added, removed, resized, moved (``eco2_compare.py``)
     - 0, 0, 0, 0
   * - nets with other pins, nets rerouted
     - 2, 2 (the two changed nets)
   * - router check of the ECO layout
     - 0 violations, 0 wiring faults
   * - worst slack at 8 ns, both modes, slow and fast corners
     - equal to the start's to the picosecond (func setup +0.158 ns, hold
       +0.074 ns)
   * - sign-off, frozen: cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 2
   * - sign-off, equiv, structure, routing and antenna checks
     - passed
   * - equivalence of the final netlist with the patched RTL
       (``eco2-equiv``)
     - equivalent
   * - own checks at both grades (``eco2-own-checks``)
     - 8 passed: compliance 0 misses, scan shift through all 8 chains,
       clock report, power, and IR drop at most 0.517% at either grade

Runs on the spare layouts
-------------------------

The stage then ran unchanged but for the constant's source on the fabric's
layouts: ET1 on run SP3 and ET2 on run SP4, release 5.0's layout (record
of runs SP1 to SP4, ET1 and ET2).

.. list-table::
   :header-rows: 1

   * - Figure
     - ET1 (SP3)
     - ET2 (SP4, release 5.0)
   * - Spare taken, distance to the a21o's A2 pin
     - ``spare_027_inv_0``, 69.8 um
     - ``spare_013_inv_0``, 30.2 um
   * - Net that A2 leaves
     - ``_00735_``
     - ``net11107``, the inverted reset behind a repair buffer
   * - New net
     - ``eco2_row_error_mask_one``
     - ``eco2_row_error_mask_one``
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Router rule and wiring check, antenna check
     - 0, 0, not run
     - 0, 0, 0 nets
   * - Worst slack at 8 ns, the router's timer
     - unchanged in func; shift within 5 ps
     - func setup, slow corner, +0.200 ns against +0.206 ns; the rest
       unchanged

The stage finds the flops, the gate and the spare by query, and stops with
a message where the layout does not match the structure above. Run E3
(``make eco2-signoff`` in a clean checkout) gives the sign-off figures.
