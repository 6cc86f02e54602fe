H1: hold margin of the ECO against sign-off, and the fast corner's IR drop
==========================================================================

Release 2.0 (run W3) signed off with +0.029 ns of hold at the fast corner,
at ``B_DIN[20]`` of lane 0's first decimator SRAM
(``u_lane0.u_dec.g_ram[0].u_ram.u_macro``, launched by ``sum[0][13]``),
while the ECO stage had ended with every scene at +0.098 ns or more against
its hold margin of 0.08 ns. We timed a copy of W3's build in the router's
timer, set up as the ECO stage sets it up (both modes at both corners, the
project's constraints, the kit's rules for extraction), and compared it
with the sign-off run endpoint by endpoint. The endpoints are the 50 worst
hold endpoints and the 5 worst setup endpoints of each mode and corner in
sign-off, 220 in all. Gap below means the router's slack less sign-off's,
so a positive gap is slack that sign-off does not see.

Cause
-----

There are two causes, and the first one made the figure above.

The trunk patch runs after the ECO and routes again the signal nets that
it takes up for the pin stacks (36 to 38 nets in a run), and nothing timed
the layout after it. One of those nets is ``net8640``, between the two
buffers on the path to ``B_DIN[20]``. The router had given it 2,058 um of
wire in a box of 87 by 250 um, and the patch routed it again in 595 um. Its
load fell from 216 to 59 fF, and the hold slack that the ECO saw there,
+0.373 ns, fell to +0.058 ns in the same timer. The ECO had had no reason
to pad that endpoint.

The ECO also timed all four scenes with one nominal extraction. Sign-off
scales the wire capacitance by 1.12 at the slow corner and by 0.88 at the
fast one, as the hand-off views do (run V1). At the fast corner the lighter
wires make the data paths faster, so hold slack is lower in sign-off. That
is 10.5 ps on average over the 50 worst fast endpoints and 23.5 ps at
``B_DIN[20]``.

The rest is small. The router's extraction differs from sign-off's
extraction net by net (it leaves out the via resistance, run V1), and its
timer reads sign-off's own SPEF files 4 ps more optimistically at the fast
corner. The derates, uncertainty and libraries are the same on both sides.
The ECO reads the project's constraints, so it applies the 5% derates on
cells and wires and the 0.05 ns hold uncertainty, and both sides take the
cells at -40 C with the SRAMs at -55 C. On the ``B_DIN[20]`` path the
reconvergence credit is 30.2 against 30.6 ps and the SRAM's hold time
0.3434 against 0.3450 ns, the latter from a data slew 2 ps slower in the
router's timer.

.. list-table:: ``B_DIN[20]``, func mode, fast corner, W3's layout
   :header-rows: 1

   * - Timed on
     - Slack (ns)
     - Change (ps)
   * - The ECO's own result, nominal extraction
     - 0.3727
     -
   * - W3's final layout, after the trunk patch, same extraction
     - 0.0583
     - -314.4
   * - Same, capacitance scaled to sign-off's fast corner
     - 0.0348
     - -23.5
   * - Same, with sign-off's SPEF in the router's timer
     - 0.0295
     - -5.3
   * - Sign-off
     - 0.0295
     - 0.0

Over the 50 worst fast hold endpoints the gap is +21.0 ps on average
against the ECO's own result (+8.0 to +343.2), +14.8 ps against the final
layout in the same timer (+8.2 to +28.8), +4.3 ps with the capacitance
scaled (-7.0 to +13.1) and +4.1 ps with sign-off's SPEF (-0.2 to +4.6).

Fix
---

The ECO now times each corner with the parasitics that sign-off uses. It
writes the nominal extraction as SPEF, scales the capacitance with
``scripts/views_spef.py`` by 1.12 and 0.88, and reads one file for each
corner into its scenes. The timer keeps what it has read under a name, so
the extraction after the ECO's own routing comes in under new scene names.

The ECO and the trunk patch now take turns in ``flow/run_all.sh``. The ECO
runs on the routed layout, the patch follows, and the ECO runs again on the
patched layout. This goes on until an ECO pass finds nothing to repair, so
the final layout is the one that the last pass timed. The flow stops if the
third pass still repairs. Both steps share one content stamp.

In this build the first pass found the fast corner at +0.013 ns and ended
at +0.093 ns, the patch then took up 36 nets, the second pass found
+0.042 ns and ended at +0.083 ns, the patch found nothing to do, and the
third pass found nothing to repair::

   eco: before func_fast  setup WNS   3.168 ns, hold WNS   0.042 ns
   eco: after  func_fast  setup WNS   3.168 ns, hold WNS   0.083 ns
   eco: before func_fast  setup WNS   3.168 ns, hold WNS   0.083 ns
   eco: nothing to repair

The first rebuild left the fill cells of the second pass off VDD and VSS,
and sign-off's grid check failed on them::

   FAIL  grid         6 of 7 items passed, 112 s
           fail pins: 554150 supply pins are on no net of their kind

The patched layout is read back from DEF, which carries no connection
rules, so the second pass's ``global_connect`` had nothing to apply. The
ECO now gives the grid's rules again before it connects its new cells. The
second rebuild printed the same ECO figures, and sign-off's grid check
passed on it.

Sign-off's slack check on the new layout passed with hold +0.0836 ns (at
``B_DIN[19]`` of the same SRAM, where the last ECO pass saw +0.0835 ns) and
setup +1.8221 ns.

Before and after
----------------

The same 220 endpoints, from W3's sign-off run. The ECO's view is the
ECO's own result before (nominal extraction) and the final layout after
(scaled extraction, which the last pass timed). Slack in ns, gap in ps as
mean (least to most). The shift mode's hold rows equal the func mode's,
since its worst hold endpoints are the same.

.. list-table::
   :header-rows: 1

   * - Scene, check
     - Sign-off before
     - ECO before
     - Gap before
     - Sign-off after
     - ECO after
     - Gap after
   * - func fast, hold
     - 0.0295
     - 0.0981
     - +21.0 (+8.0 to +343.2)
     - 0.0889
     - 0.0933
     - +3.7 (-14.0 to +12.9)
   * - func slow, hold
     - 0.1951
     - 0.3025
     - -1.3 (-47.7 to +727.0)
     - 0.3299
     - 0.3336
     - +0.3 (-14.8 to +27.6)
   * - func fast, setup
     - 3.1467
     - 3.1450
     - +6.7 (-1.7 to +33.5)
     - 3.1473
     - 3.1679
     - +23.1 (+10.2 to +53.7)
   * - func slow, setup
     - 1.8252
     - 1.8039
     - -23.5 (-24.4 to -21.3)
     - 1.8221
     - 1.8093
     - -14.4 (-14.9 to -12.8)
   * - shift fast, setup
     - 17.8082
     - 17.6659
     - -75.4 (-142.3 to +33.5)
     - 17.8169
     - 17.7427
     - -31.6 (-78.8 to +53.7)
   * - shift slow, setup
     - 16.1354
     - 16.1218
     - +11.5 (-61.5 to +97.1)
     - 16.1647
     - 15.9458
     - -116.9 (-227.3 to +53.2)

At the 50 worst fast hold endpoints of the new sign-off run the gap is
+4.9 ps on average (-2.8 to +13.1). The setup gaps at the fast corner grew.
The router already timed those paths faster than sign-off, likely because
its extraction leaves out the via resistance, and their wires now carry
12% less capacitance as well. They sit at 3.1 ns of slack. The shift
mode's setup gaps come from the output budgets of run V1.

The fix cost 134 hold buffers. The ECO passes added 924 buffers and resized
307 cells, against 790 and 285 in W3. The design has 36,731 cells against
36,597, and 636,036 um2 of cell area against 635,009. Utilization stays at
56.4%.

Fast corner IR drop
-------------------

``scripts/ir_corners.sh`` runs OpenROAD's grid analysis on the final DEF at
the typical corner (1.20 V) and the fast one (1.32 V). It feeds each supply
net at its block pins on TopMetal1 (18 straps for VDD, 17 for VSS), as
sign-off does, and takes each instance's power at that corner from
``scripts/power_corners.sh`` on the same layout. It stops on a missing
file, a power report that it can't read or that does not match the
layout, a net with no pin on TopMetal1, and a grid report without a drop.

.. list-table:: Static IR drop on the new layout, workload power
   :header-rows: 1

   * - Corner
     - Power (mW)
     - VDD (mV)
     - VSS (mV)
     - Worst, % of supply
   * - typical, 1.20 V, 25 C
     - 48.70
     - 3.27
     - 5.11
     - 0.426
   * - fast, 1.32 V, -40 C (SRAMs at -55 C)
     - 60.26
     - 3.35
     - 5.14
     - 0.389
   * - sign-off, typical, same layout
     - 48.82
     - 3.27
     - 5.10
     - 0.425
   * - sign-off, typical, W3
     - 48.80
     - 3.26
     - 5.08
     - 0.42

The typical figures agree with sign-off's to 0.01 mV on the same layout, at
the same two cells (``clkbuf_9_5_0_clk_core`` for VDD and ``load_slew8663``
at 710.8, 1085.1 um for VSS). The fast corner's worst drop is at the same
places and grows by less than the block's current. The block draws 12.5%
more current at the fast corner and the mean drop grows by 10.5%, but the
cells within 30 um of the worst point draw only 5% more. The scaled
estimate of 0.47% in the integration notes is thus above the measured
0.39%, inside the block's 0.5%.

The grid's resistance is the kit's at both corners, so the lower metal
resistance at -40 C is not counted, which makes the fast figure slightly
pessimistic. On the first rebuild's layout, doubling every instance's power
doubled both drops exactly, so the figures follow the power given.

Commands
--------

In a copy of W3's build, with ``OPENROAD_EXE`` naming the router as in the
tools' make include::

   signoff run signoff/wcp.toml --only slack --out build/so_before
   python3 scripts/timer_gap.py build/so_before/timing --endpoints build/gap/endpoints.txt
   WCP_LAYOUT=... GAP_PARASITICS=extract|scaled|spef GAP_ENDPOINTS=build/gap/endpoints.txt \
     GAP_OUT=build/gap/NAME.txt $OPENROAD_EXE -exit -threads 4 scripts/timer_gap.tcl
   python3 scripts/timer_gap.py build/so_before/timing --same build/gap/endpoints.txt --timer NAME=FILE ...
   make gds
   signoff run signoff/wcp.toml --only placement,grid,antenna,electrical,clocks,routing --out build/so_more
   make gds
   signoff run signoff/wcp.toml --only slack,grid,power,ir --out build/so_final
   make views
   scripts/power_corners.sh
   scripts/ir_corners.sh

``scripts/timer_gap.tcl`` also takes ``SLOW_LIB_FILES``, ``FAST_LIB_FILES``,
``WCP_SDC_FUNC``, ``WCP_SDC_SHIFT`` and ``PLATFORM_DIR`` as the ECO does, and
``GAP_SPEF_SLOW`` and ``GAP_SPEF_FAST`` for sign-off's files. ``make gds``
took 4 min 15 s and 3 min 45 s from the ECO on, ``scripts/ir_corners.sh``
2 min 20 s.

Not run
-------

On the final layout sign-off ran its slack, grid, power and IR checks. On
the first rebuild, whose ECO passes printed the same figures and whose
layout timed the same at all 220 endpoints, it also ran its placement,
antenna, electrical, clocks and routing checks. All passed but the grid
check named above. DRC, LVS, equivalence, the benches and the own checks
other than the power report were not run on either. The flow's stop after
a third ECO pass that still repairs was not exercised. The router's
extraction still differs from sign-off's by up to 14 ps at single hold
endpoints, which the 0.08 ns margin covers. The table of runs and the
integration notes' paragraph on IR drop still give W3's figures and the
scaled estimate.
