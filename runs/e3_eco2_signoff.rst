E3: sign-off of release 5.1 (ECO 2) at 100 MHz and 125 MHz
==========================================================

Run E3 is ``make eco2-signoff RECORD=1`` in a clean clone of commit
781329f beside the lock, with an empty build folder. Make first built
release 5.0 from the committed files (synthesis, layout to GDS, views), then
the ECO's patched RTL copy and its synthesis, the ECO stage on release
5.0's routed database, the ECO's views, our equivalence proof of the ECO's
final netlist against the patched RTL, the sign-off command for
``wcp-eco2`` (100 MHz) and ``wcp125-eco2`` (125 MHz) side by side, and the
ECO's own checks at both grades.

A first attempt in a clean clone of e9a443d was stopped after its sign-off
runs failed the design check: the ECO's design files held 13 bench runs
where the limits allow 12. The ECO's test now joins the AXI and foreign bus
run (record of run B1), and E3 started again from a new clean clone.

Release 5.0 rebuilt
-------------------

E3's release 5.0 is run W6's: ``scripts/same_release.py`` finds the final
DEF and netlist byte for byte the same, and the GDS the same record by
record but for its dates, in E3's, W6's and the development build's
results.

The ECO stage
-------------

.. code-block:: text

   eco2: stretch u_ingress.error_delayed$_SDFF_PP0_, D _22602_, Q u_ingress.error_delayed
   eco2: event u_ingress.row_error_event$_DFF_P_, D _22603_ from _44964_ (sg13g2_a21o_1)
   eco2: mask _44964_/A2 on net11107
   eco2: spare inverter spare_013_inv_0 (sg13g2_inv_1, FIRM) with its input on spare_013_lo, 30.2 um from _44964_/A2, of 131 free ones, drives eco2_row_error_mask_one
   eco2: _44964_/A2 moved from net11107 to eco2_row_error_mask_one
   splice: 34864 nets held as special wiring, 2 left to route: eco2_row_error_mask_one, net11107
   eco2: router check 0 violations, 0 wiring faults
   compare: cells added 0, removed 0, resized 0, moved 0
   compare: nets added or removed 1, with other pins 1, rerouted 1, ports unchanged
   compare: PASS, metal only

``runs/wcp_e3_eco2_change.png`` shows the two nets in a window around the
new one (``scripts/picture_eco2.tcl`` on E3's final DEF), the new net
highlighted in yellow from the spare inverter to the a21o.

Our equivalence job proved the ECO's final netlist equal to the patched RTL
(``eqcheck`` verdict EQUIVALENT, ``make eco2-equiv``).

Result
------

The sign-off command gave SIGNOFF PASS for ``wcp-eco2`` and
``wcp125-eco2``, 30 checks each (rebuilt, levels, faults and record not
applicable), DRC with the extra rules and LVS clean. The frozen check
against release 5.0's final DEF found 0 changes in base layers, ports,
pins, pin order and outline, and the goals set from the ECO plan before
the first run held: cells added 0, moved 0, removed 0 (resized 0), nets
rerouted 2 (at most 2). With ``RECORD=1`` each run wrote its figures to
``runs/signoff.csv``. The own checks:

In the make run, ten of the ECO's eleven own checks passed (compliance
report, scan shift through all eight chains, clock spacing, clock levels,
and at each grade the clock report, power at three corners and IR drop).
The four-state reset check of the patched RTL failed because it could not
find its files: it built the path of each RTL file of the copy's design
files as ``build/eco2/rtl/eco2/rtl/...``. Commit f821192 takes each file
by its name within the RTL folder; run in E3's ECO copy, the check then
passed (no control output unknown after the minimum reset lengths, on the
patched ingress). ``make eco2-own-checks`` then ran all eleven again in
E3's clone at commit f4032c6, on E3's build with nothing rebuilt: 11
passed, 0 failed. The record check of the two runs' rows was run by hand
on ``runs/signoff.csv`` and passed, since the make run stops at a failed
own check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 5.0 (W6), 100 / 125 MHz
     - Release 5.1 (E3), 100 / 125 MHz
   * - Setup, slow corner
     - +1.261 / +0.239 ns
     - +1.261 / +0.232 ns
   * - Hold, fast corner
     - +0.063 ns
     - +0.063 ns
   * - Power on the workload, typical
     - 45.42 / 55.51 mW
     - 45.42 / 55.52 mW
   * - IR drop, typical
     - 0.25% (3.04 mV)
     - 0.25% (3.04 mV)
   * - Sign-off clock skew, port skew
     - 0.203, 0.100 ns
     - 0.209, 0.106 ns
   * - Coverage, lines and branches
     - 99.53%, 97.69%
     - 99.53% (99.5255), 97.69%, with the patched bench
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Cells, cell area
     - 34,914, 613,097 um2
     - the same cells in the same places

Masks that change: Metal1 to Metal5 and Via1 to Via4 where the two nets run
(the new net ``eco2_row_error_mask_one`` from the spare inverter to the
a21o's A2 pin, and ``net11107``, which lost that pin); no base layer,
TopMetal or TopVia changes. The 125 MHz setup figure fell by 7 ps on the
same path as in W6, a tile SRAM read (``u_tile1.g_bank[1]``,
``A_DOUT[25]``) that the ECO's nets do not touch; the cause of that
difference was not looked into.
