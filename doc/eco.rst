Metal-only ECOs
===============

From release 5.0 on, the routed layout carries a fabric of spare cells
(plan, section Spare cells), so that a logic fix after tape-out can be made
in the metal masks alone. A metal-only ECO rewires gate pins of a release's
routed database onto spare cells and new nets. No cell is added, moved or
removed, and only Metal1 to Metal5 and Via1 to Via4 change. Release 5.1 was
the first such ECO (ECO 2, on release 5.0), and its stage is kept in a
generic form for the next one, on release 6.0's routed layout.

An ECO has three parts of its own, which we write for each fix:

* the RTL and bench change in ``rtl/`` and ``tb/``, made on the release's
  commit (on a branch, if the main line has moved on) and then on the main
  line, so that the next full layout has it in every mask;
* a change script, ``eco/changes/NAME.tcl``, that finds the gates and
  spares of the release's layout by query and moves their pins;
* its sign-off goals, ``eco/changes/NAME.toml``, set in the ECO plan
  before the first run: at least the number of nets routed again.

Everything else is shared: the stage that applies the change and routes the
changed nets, the start-to-end compare, the ECO's own checks and the two
sign-off configurations.

Running an ECO
--------------

The start of an ECO is a release's final results folder, holding
``6_final.odb``, ``6_final.def`` and ``6_1_fill.sdc``. Make never rebuilds
it, because a layout rebuilt after the RTL change would not be the release's.
It is given as ``ECO_START``, which defaults to the build's own final results
(``build/flow/results/ihp-sg13g2/wcp/eco``). That default is right only while
the build still holds the release's layout, so for a real ECO we name the
release's build explicitly::

    make eco ECO=NAME ECO_START=/path/to/release/flow/results/ihp-sg13g2/wcp/eco
    make eco-signoff ECO=NAME ECO_START=...

The ECO's work lives in ``build/eco/NAME``. The stage copies the start into
``build/eco/NAME/build/flow/start``, writes the ECO's results as the flow
variant ``eco`` of ``build/eco/NAME/build/flow`` and its hand-off views to
``build/eco/NAME/build/views``. The folder reads the rest of the project
through links, so the own checks find the ECO's layout and views where they
look for the release's.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``eco``
     - the ECO stage (below) and the hand-off views of the ECO
   * - ``eco-route``
     - the ECO stage alone
   * - ``eco-equiv``
     - equivalence of the ECO's final netlist with the RTL of the working
       tree, which holds the ECO's RTL change
   * - ``eco-own-checks``
     - the own checks of ``eco/own_checks.txt`` and
       ``eco/own_checks_grade.txt`` on the ECO's layout, at both grades
   * - ``eco-signoff``
     - all of the above, then ``signoff/wcp_eco.toml`` and
       ``signoff/wcp125_eco.toml`` side by side (``RECORD=1`` renews their
       rows of the sign-off record)
   * - ``eco-regression``, ``eco-antenna``
     - the flow's own cases, described below

``ECO_CHANGE`` and ``ECO_GOALS`` name the change script and goals when
they are not in ``eco/changes``, as for the test cases.

The change script
-----------------

``eco/metal_eco.tcl`` reads the start database and sources the change
script, which sees the database as ``$block`` and has the procs below. Every
pin that the script moves goes through ``eco_connect``, which records both
the net the pin leaves and the net it joins. Those nets, and no others, are
routed again.

.. list-table::
   :header-rows: 1

   * - Proc
     - Returns or does
   * - ``eco_flop REGISTER``
     - the one flop that holds an RTL register (``u_ingress.row_error_event``),
       matched on the instance name before its first ``$``
   * - ``eco_pin_net INST PIN``
     - the net on a pin; an open pin stops the stage
   * - ``eco_driver NET``
     - the output pin that drives a net
   * - ``eco_source NET``
     - the net behind any repair buffers and delay cells, where the
       signal starts
   * - ``eco_spare KIND NEAR ?TIE?``
     - takes the free spare whose master matches ``KIND``
       (``sg13g2_inv_*``) nearest to the pin ``NEAR``, or returns ``""``.
       A spare is free while its outputs are open and every input is on a
       spare tie net; with ``TIE`` (``sg13g2_tielo``) every input must be
       on that kind of tie. A taken spare is not offered again.
   * - ``eco_spare_tie MASTER NEAR MAX_FANOUT``
     - the spare tie net of ``MASTER`` nearest to ``NEAR`` whose load is
       below ``MAX_FANOUT``, or ``""``
   * - ``eco_new_net NAME``
     - a new net
   * - ``eco_connect ITERM NET``
     - moves a pin onto ``NET``; a clock or supply net on either side stops
       the stage
   * - ``eco_center``, ``eco_distance``, ``eco_um``, ``eco_pin_name``
     - pin positions, Manhattan distance, microns and names for messages

The script finds each cell through register names and their cones, never
through the numbered names of a synthesis run, and checks the structure it
expects (the master of a gate, which input carries which signal). Where the
layout differs it stops with ``utl::error``, naming what it found. It must
not add or remove cells, and every changed net must keep at least two pins.
The stage stops if either rule is broken, or if no pin moved.

The kinds of spare and their tie cells are those of the fabric: modules
``spare_NNN`` with cells ``spare_NNN_KIND_I``, a ``spare_NNN_tielo`` and a
``spare_NNN_tiehi`` driving ``spare_NNN_lo`` and ``spare_NNN_hi``. Each tie
keeps one load free for the reset pin of a spare flop, so a constant is best
taken from a spare inverter whose input is on the other tie. A spare flop is
not on a scan chain, so a register added by an ECO is tested functionally
only.

The goals file holds ``[[goal]]`` tables that the sign-off configurations
include, for example::

    [[goal]]
    figure = "nets_rerouted"
    max = 2

The stage
---------

``eco/run_eco.sh CHANGE START WORK`` runs these steps, and stops at the
first one that fails:

1. ``eco/metal_eco.tcl`` applies the change script to the start and writes
   the patched layout as DEF with the list of changed nets.
2. ``eco/splice.py hold`` writes a scratch DEF in which every other net,
   signals and clocks alike, is special wiring with its exact shapes: each
   segment with its end extensions drawn out, each via at its point and each
   patch as a path. The changed nets are left without wire.
3. ``eco/route_nets.tcl`` reads the scratch DEF, obstructs the reserved
   Metal5 tracks and routes the changed nets on Metal2 to Metal5, with the
   router's settings of ``tools/router_eco.tcl`` (antennas mended by metal
   bridges alone). The router does not move special wiring, so nothing else
   changes. The stage stops if any cell differs in name or master after
   routing, since the router can swap a fill cell for a diode and keep the
   count.
4. ``eco/splice.py splice`` puts the new wiring into the patched DEF, after
   checking that each net has the same pins in both.
5. ``eco/check.tcl`` reads the result and runs the router's rule and wiring
   check on the whole layout and the antenna check. Both report, and either
   one stops the stage. The layout is then saved as the fill stage of the
   variant, and the flow's own final stages write ``6_final`` (odb, DEF,
   netlist, SPEF) and the GDS.
6. ``eco/compare.py`` compares the start and end DEF: the same cells of the
   same masters in the same places and orientations, the same ports, and new
   pins and new wiring on the changed nets alone. Any other difference fails
   the stage.
7. Timing of both modes is reported at the slow and fast corners on the start
   and on the ECO, with extracted parasitics, and every line that changed is
   printed with its start value. The stage does not judge timing, and
   sign-off does.

The routed scratch layout's own violation count is not used, since the
special copies of held wires meet some rules only as regular wires. The
check in step 5 is the one that counts. For the record of a run, ``scripts/picture_eco.tcl``
draws the changed nets in a window around the new one.

Sign-off
--------

``signoff/wcp_eco.toml`` and ``signoff/wcp125_eco.toml`` are the release's
configurations with the ECO's files and a ``[frozen]`` table. ``make
eco-signoff`` gives them the ECO's name (``eco``) and goals file
(``goals``). The start is the copy of the release's final DEF in the ECO's
folder, and base layers, ports, pins, pin order and outline are kept. Both
hold the goals of every metal-only ECO (0 cells added, moved and removed)
and include the ECO's own goals after the locked limits. ``files.synth`` is
the synthesis of the working tree's RTL, which holds the fix, so the equiv
check compares the ECO's netlist with the fixed RTL.

ECO 2 as the first example
--------------------------

ECO 2 fixed the row error at a core reset (release 5.1). Its change moves
the A2 pin of the a21o that feeds ``u_ingress.row_error_event`` from the
inverted reset to a constant 1 from the nearest free spare inverter on a
``tielo``. The document "ECO 2: row error at a core reset" gives the logic,
the choice of spare and the masks. Its change script is kept as the test case
``tests/cases/eco_row_error/change.tcl`` with its goals in
``change.toml``, because its RTL change is now in ``rtl/``.

Two cases test the flow itself on release 5.0's routed layout. Both are
outside CI, because they need release 5.0's build, which commit c97e99b
makes (``make signoff``, and ``make eco2-signoff`` for release 5.1):

.. list-table::
   :header-rows: 1

   * - Target
     - Case
     - Passes when
   * - ``eco-regression``
     - ECO 2's change on release 5.0's results (``ECO_CASE_START``)
     - the end DEF has release 5.1's spare, changed nets and wires
       (``ECO_REFERENCE``, release 5.1's final DEF) and no other
       difference in cells or nets
   * - ``eco-antenna``
     - the a21o's A2 pin joined to the input of a spare inverter 547 um
       along its rows, a net with no driver routed on Metal2 and Metal3
     - the stage stops twice: at the route when the router mends the
       antenna with a diode (a new cell), and at the antenna check when
       the router is told to leave antennas alone
       (``tools/router_eco_skip_antennas.tcl``)

The record of run ET3 gives their results.
