FN1 and FN2: findings 2 to 4 of the review of release 4.0
=========================================================

Release 4.0's layout (run W5) is the reference for the three findings
below. Each run is ``make gds`` on a copy of W5's build, which restarts
from the first stage whose inputs changed. Each is judged at 125 MHz by
``signoff run signoff/wcp125.toml --only slack,clocks,electrical``, by
``scripts/ir_corners.sh`` after ``scripts/power_corners.sh`` and by
``make cell-origin``, and FN2 also by sign-off's own ``ir`` check
(``--only ir``). Run FN1 holds the fixes of all three findings, and
run FN2 is FN1 without the fix of finding 3, which did not pay. FN2 is the
candidate for release 5.0's flow. The netlist, the outline and the pins
are release 4.0's in both runs. On FN2 sign-off's slack, clocks and
electrical checks pass at both grades (``signoff/wcp.toml`` too), the
floorplan check passes against the pin groups, and the compliance report
finds no miss.

The placement of FN1 moved the clock tree, and the trunk patch then stopped
on a wire that starts at a pin stack it moved, since it took the wire for
a via. ``flow/trunk_patch.py`` now takes only vias there, and both runs
patched cleanly.

Foreign bus output buffers in the corridor (finding 2)
------------------------------------------------------

The buffers serve the foreign bus's output path. It runs from the second
stage register (``u_fbus.stage2_data``) through the buffer that global
placement puts on every port, to the ``fbus_out_data`` pins at the foot of
the corridor. Nothing holds the bus to its pins. Each bit is a chain of
two-pin nets from a north pin to a south pin, so wirelength does not care
where along the corridor its cells stand, and the placer puts them where
the corridor has room. The corridor is not kept clear for the bus either:
the threshold unit fills it from y = 350 to 730 um, and the reader and
the lane logic fill it below that, each at the target density. In W5's
global placement 68 of the 128 data output buffers pressed against the
edge of the threshold logic at y = 730 to 750 um, and 86 stood within
y = 700 to 800 um. Legalization packed about 40 of them into the rows at
(617 to 687, 737 to 741) um, each driving 700 to 900 um of wire to its
pin, and the worst drop sat on those rows. Release 3.0's placement had the same cause but spread them over
y = 600 to 900 um, which is why the drop rose from 3.5 to 6.2 mV. The input
side is alike (the input buffers stand 1,000 um from the north pins), but
the chip drives those wires.

The fix is a placement guide in the hook after the placement repair
(``flow/hooks/post_resize.tcl``). Every ``fbus_out_`` port buffer is put at
its pin in the bottom row, and legalization places it. The second stage
registers stay where the placer put them and drive the long wire
themselves. For the 50 bits whose registers stand near the north pins the
wire is about 1.9 mm, over the register's 0.3 pF limit, so the same hook
runs the design repair again before the removal of the buffers that serve
no limit. The repair buffered those 50 nets, and later repairs spread a
few more repeaters along them. The worst drop is now at the output buffers
in the bottom row, which drive short wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - W5
     - FN1
     - FN2
   * - Worst IR drop, typical corner (sign-off's ``ir`` check)
     - 6.19 mV (0.52%)
     - not run
     - 3.18 mV (0.26%)
   * - Worst IR drop, VSS, fast corner (``scripts/ir_corners.sh``)
     - 6.18 mV (0.47%)
     - 3.63 mV (0.28%)
     - 3.59 mV (0.27%)
   * - Worst IR drop, VSS, typical corner (``scripts/ir_corners.sh``)
     - 6.20 mV (0.52%)
     - 3.17 mV (0.26%)
     - 3.17 mV (0.26%)
   * - Worst place
     - ``fbus_out_data`` buffers at y = 737 um
     - ``fbus_out_data`` buffers at y = 19 um
     - ``fbus_out_data`` buffers at y = 19 um
   * - ``fbus_out_`` output setup, slow corner, worst
     - +2.107 ns
     - +2.013 ns
     - +1.260 ns (``fbus_out_data[23]``, a northern bit)
   * - Mean output setup of the 128 data bits
     - +2.349 ns
     - +2.293 ns
     - +2.048 ns
   * - ``fbus_out_`` output hold, fast corner, worst
     - +0.300 ns
     - +0.295 ns
     - +0.302 ns
   * - Power on the workload, typical (``scripts/power_corners.sh``)
     - 56.79 mW
     - 56.82 mW
     - 56.49 mW

W5's output timing is from run G3's sign-off of the same layout. The
output setup of the northern bits falls by up to 0.85 ns, since their
output path now carries the 1.9 mm wire, and keeps over 1.2 ns against the
4.0 ns budget. ``clk_fbus`` has the same period at both grades, so these
bits now set the worst setup slack of the 100 MHz grade: +1.260 ns in FN2
(``signoff run signoff/wcp.toml --only slack,clocks,electrical``) against
W5's +2.102 ns, whose worst path, a tile SRAM read, has +2.098 ns in FN2.
Putting the second stage registers of the northern bits at the foot of the
corridor too, or leaving their buffers by their registers, would give that
back; we did not try either.

Buffers put back after the tree (finding 3)
-------------------------------------------

The repair after the tree is not fixing margin, slew or its estimate. We
took the database of the tree stage just before the repair and repeated
the repair in a scratch session, one change at a time. Sizing alone (the
repair's first step) closed all 36 failing ends, from -0.973 to +0.122 ns
on placement estimates. The repair then ran its buffering step anyway,
which rebuilds the buffer trees of nets whose paths already meet. It took
out 947 buffers (placement repair, synthesis and floorplan buffers), put in
1,249, and the worst slack stayed +0.122 ns. Of the new cells 448 went
into the scan enable tree, which case analysis holds at 0 in functional
timing, so no slack asks for them, and the tree grew from 850 to 990
cells. Of the other 745, 431 sit on nets with 2 ns of slack or more. The
count hardly moved with a setup margin below zero (1,244), with the
router's plain wire estimate in place of its forecast (1,202), with no
fanout limit of the repair's own (1,249) or with no price on area
(1,162). With the scan enable tree held dont_touch the other nets still
got 795. With buffering and buffer removal left out, the same repair ended
at +0.161 ns, as the full one did, with no buffer added.

The trees that it rebuilds are the design repair's. That repair splits
every net of 7 or 8 loads, under the kit's fanout limit of 8, each time it
runs, and it names them as fanout repairs although the timer counts no
fanout violation. On FN1's database after the tree it put 701 buffers on
696 nets for a single slew violation, with the constraints' fanout limit
at 8 or 10 and with the repair's own at 0 or 12 alike.

We tried the fix in ``flow/hooks/post_cts.tcl`` in run FN1: the setup repair
after the tree sized first, without buffering or buffer removal, and the
full repair would have run only if sizing had left a setup miss. Sizing
closed every end (-1.000 to +0.188 ns on estimates), so no buffer was
added after the tree. It does not pay. The design repair after global
routing then put 758 buffers on 754 nets, where it had put 251 in W5, and
717 of the 744 left in the final layout split nets of exactly 7 or 8
loads. The buffers that the full repair would have taken out stayed. FN1 ended with
207 cells and 2,823 um2 more than FN2, which keeps the full repair, so
``flow/hooks/post_cts.tcl`` is left as it was. A fix that pays has to
take out the splits of the design repair after global routing as well,
as ``flow/unbuffer.tcl`` does after placement.

.. list-table:: Cells by kind (``make cell-origin``)
   :header-rows: 1

   * - Kind
     - W5
     - FN1 (sizing first)
     - FN2 (full repair)
   * - Setup repair buffers and inverters after the tree
     - 986
     - 0
     - 1,033
   * - Buffers that the same repair took out
     - 684
     - 0
     - 627
   * - Repair buffers after global route
     - 235
     - 744
     - 114
   * - Placement repair buffers, final
     - 909
     - 1,271
     - 1,049
   * - Floorplan setup repair buffers, final
     - 309
     - 417
     - 297
   * - Synthesis cells as synthesized
     - 20,902
     - 21,163
     - 20,968
   * - Hold buffers (after the tree, after global route, ECO)
     - 1,048 (609, 147, 292)
     - 1,192 (532, 157, 503)
     - 1,227 (528, 160, 539)
   * - All cells, cell area
     - 34,370, 608,757 um2
     - 34,582, 611,707 um2
     - 34,375, 608,884 um2
   * - Sign-off setup, 125 MHz (a tile SRAM read)
     - +0.162 ns
     - +0.160 ns
     - +0.158 ns

Both runs hold the fixes of findings 2 and 4, which add 50 repair buffers
on the foreign bus (finding 2) and 211 and 247 ECO hold buffers
(finding 4) against W5.

Hold gap between the ECO and sign-off (finding 4)
-------------------------------------------------

The gap is in the extraction. We timed W5's layout with
``scripts/timer_gap.tcl`` at the 220 endpoints that
``scripts/timer_gap.py`` takes from sign-off (G3's sign-off of the same
layout), once with the parasitics as the ECO took them (the router's own
extraction, scaled by corner) and once with sign-off's own SPEF files in
the same timer. Over the 50 worst hold ends at the fast corner the router
read 45.1 ps more slack than sign-off on its own extraction (3.2 to
59.0 ps) and 0.4 ps more (-0.3 to +4.3 ps) on sign-off's files. So neither
the trunk patch (the ECO's last pass timed the patched layout) nor the
corner (libraries, derates and capacitance factors are the same) makes the
gap. The router's extraction leaves out the via resistance, as run V1
found for the views, and release 4.0's tree reaches its sinks over long
Metal4 and Metal5 hops and pin stacks. At the worst end, ``B_ADDR[1]`` of
``u_lane0.u_dec.g_ram[0]``, the SRAM's clock arrived 108 ps later in
sign-off and the launching register's 63 ps later, and the data path was
20 ps slower, so the ECO saw +0.054 ns where sign-off saw +0.027 ns. Run
G2's 23 ps at a margin of 0.03 ns is the same gap.

The fix is in ``flow/eco.tcl``. The ECO writes a DEF of the layout it
times, takes OpenROAD's nominal extraction of it with the views' script
(``flow/views_extract.tcl``) and scales it by corner as before. On W5's
layout that file is byte for byte as large as sign-off's typical SPEF, and
its total capacitance is the same. The ECO's content stamp now includes
that script. The router's timer and sign-off now time the same
parasitics, and over the 50 worst fast hold ends of FN2 they differ by
+8.6 ps on average (-9.3 to +14.6 ps). The rest is the two timers: the
router reads 9 ps less at input port paths (``fbus_in_``, ``bf_``) and
15 ps more at the AXI register file's write data, on ``clk_axi``. The
ECO's margin of 0.05 ns covers that, so the margins need not grow, and at
the worst end the ECO saw +0.065 ns where sign-off reads +0.073 ns.
``scripts/timer_gap.tcl`` takes ``GAP_PARASITICS=openroad`` for the ECO's
new parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - W5
     - FN1
     - FN2
   * - ECO's first view, fast corner hold
     - +0.006 ns
     - -0.050 ns
     - -0.031 ns
   * - ECO's last view, fast corner hold
     - +0.054 ns
     - +0.064 ns
     - +0.065 ns
   * - Sign-off hold, fast corner
     - +0.027 ns (``B_ADDR[1]``, decimator SRAM)
     - +0.073 ns (``A_DIN[0]``, tile SRAM)
     - +0.073 ns (``u_ingress.beat_data[8]`` from ``bf_data[8]``)
   * - Worst decimator SRAM pin, sign-off hold
     - +0.027 ns
     - +0.100 ns
     - +0.101 ns
   * - Router against sign-off, 50 worst fast hold ends, mean (range)
     - +45.1 ps (+3.2 to +59.0)
     -
     - +8.6 ps (-9.3 to +14.6)
   * - ECO hold buffers
     - 292
     - 503
     - 539
   * - ECO passes
     - 2
     - 2
     - 3

The ECO now repairs about 50 ps more hold than before, which took 211 and
247 more hold buffers in FN1 and FN2, and in FN2 its first pass left the fast
corner at +0.010 ns, so it needed its third and last pass. If that turns
out to be common, the repair after global routing could time on the
router's extraction with the via resistance, or the flow could allow a
fourth pass.
