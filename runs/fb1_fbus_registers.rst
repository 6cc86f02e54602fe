FB1 to FB5: the foreign bus registers at their edges
====================================================

Cause
-----

The foreign bus is two register stages on ``clk_fbus`` (8 ns at both
grades) from the ``fbus_in_`` pins at the head of the corridor to the
``fbus_out_`` pins at its foot, about 1.9 mm below. Every net of a bit has
two pins, so wirelength does not care where along the corridor the placer
puts a bit's cells, and nothing held them. In W6's placement all 144
second stage registers stood 746 to 1,963 um from their pins (mean
1,180 um) and 94 input buffers stood over 200 um from theirs (mean 665 um).
The hook after the placement repair put every output buffer at its pin, so
each second stage register drove the corridor wire through the output path,
whose budget is 4.0 ns: ``fbus_out_strobe[11]`` had +1.260 ns at the slow
corner, the worst setup of the 100 MHz grade (release 4.0: +2.102 ns).

Fix
---

``flow/fbus_place.tcl``, sourced by the hook after global placement and
before the scan stitch, finds each bit's cells from its pins through the
netlist and puts the input buffer and first stage register in the rows by
the north pin, the second stage register and output buffer in the rows by
the south pin, each centred on its pin's x, in pin order (plan, section
Foreign bus). It stops the flow with ``utl::error`` on a missing pin,
register or stage-to-stage link. The corridor wire is then the register to
register net of a whole period, which the placement repair buffers with
one ``buf_2`` half way. Three things came out of the runs:

- The strobes' second stage register has a reset gate on its data input,
  fed straight from the ``fbus_rst_n`` pin (4.0 ns input delay). Whichever
  end the gate stands at, that port path crosses the corridor. With the
  gate at the south (FB1) it ran through the reset buffers, +1.452 ns at
  global route, the new worst. FB2 puts both stages' gates and the reset's
  fanout tree by the north pins; FB5 adds ``buf_8`` repeaters at most
  650 um apart on those 16 nets, held dont_touch, because in FB3 (two
  repeaters on each of the 144 nets, not held) the timing repair after the
  tree took 21 of the 288 out and sized 256 of the rest down to ``buf_1``
  or ``buf_2``.
- The stitch orders each domain bottom band first, so the foreign bus
  segment ended at the north band and hopped 2.5 mm to the AXI domain's
  lockup latch, +1.407 ns at placement in FB3 against W6's +1.657 ns.
  ``flow/scan.tcl`` now runs that domain from the top band down: the chain
  comes in from the core domain's last flops at the top and leaves at the
  bottom by the AXI flops, +2.863 ns at placement in FB5.
- The cells stay PLACED. From the script's places to the final layout the
  registers moved 2.9 um on average and 17.2 um at most (FB5), so nothing
  needs them FIRM, and FIRM cells would clash with the spare modules, which
  are placed after the stitch without looking at them.

The hook after the placement repair no longer moves the output buffers;
its repair and the removal of surplus buffers stay.

Runs
----

All runs are ``flow/run_all.sh`` (what ``make gds`` runs, with
``CORE_PERIOD_NS=8`` as ``flow/grade.mk`` sets it) on W6's synthesized
netlist (``1_2_yosys.v`` of W6's build, release 5.0's RTL), so that the
layout is the only change against W6; each ran in its own folder under
``/var/cache/wcp-h-fbus``, 14 to 18 minutes each. After FB5 only the
comments and the message numbers of ``flow/fbus_place.tcl`` changed.

- FB1: the registers and port buffers at their pins, the strobes' second
  stage gate at the south.
- FB2: both reset gates and the reset tree at the north.
- FB3: FB2 with two ``buf_8`` repeaters on all 144 corridor nets, not held.
- FB4: FB3 with the foreign bus domain stitched from the top band down. It
  did not finish: the ECO still repaired hold in its third pass, at
  ``u_fbus.stage1_data[21]/D``, an input port path (+0.018 ns in its timer
  against its 0.05 ns margin).
- FB5: FB4 with repeaters only on the 16 strobe nets, at most 650 um apart,
  held dont_touch. The ECO settled in its third pass. Release 6.0's
  flow is FB5's with the delay cells below.
- FB6: FB5 with a ``buf_1`` before each first stage register (see below;
  not taken).

FB5 was judged by ``signoff run ... --only slack,clocks,electrical`` at
each grade (configurations that point at FB5's DEF and W6's netlist,
``build/so-fb5-100`` and ``build/so-fb5-125``): slack 30 of 30 items,
clocks 22 of 22 and electrical 19 of 19 passed at each grade, SIGNOFF
PARTIAL as ``--only`` gives; ``clk_fbus``'s port registers reach within
0.013 ns of their mean arrival (W6 0.018 ns). FB3 was judged the same way
and passed the same three checks at both grades.

Before and after
----------------

Placement and global route figures are our own timer at 100 MHz on
placement estimates (ideal clocks) and on the global routes (built tree);
the final ones are sign-off's. ``clk_fbus`` is 8 ns at both grades, so its
paths have the same slack at both; the worst of each group is given.

.. list-table::
   :header-rows: 1

   * - Figure
     - W6
     - FB5
   * - ``fbus_out`` setup, slow: placement / global route / sign-off
     - +1.859 / +1.223 / +1.260 ns
     - +2.545 / +2.725 / +2.741 ns
   * - ``fbus_out`` hold, fast: placement / global route / sign-off
     - +0.440 / +0.349 / +0.284 ns
     - +0.146 / +0.131 / +0.157 ns
   * - ``fbus_in`` setup, slow: placement / global route / sign-off
     - +2.649 / +2.346 / +2.531 ns
     - +3.092 / +2.787 / +2.823 ns
   * - ``fbus_in`` hold, fast: placement / global route / sign-off
     - +0.090 / +0.055 / +0.071 ns
     - +0.090 / +0.063 / +0.063 ns
   * - Corridor (first to second stage), setup, slow, sign-off
     - +6.378 ns
     - +4.899 ns (one ``buf_2`` half way, 1.95 ns of delay)
   * - ``fbus_rst_n`` to the strobes, setup, slow: placement / global
       route / sign-off
     - +2.755 / +2.615 / +2.645 ns
     - +2.033 / +1.915 / +1.987 ns
   * - Lockup latch into the AXI domain, slow: placement / global route
     - +1.657 / +2.186 ns
     - +2.863 / +2.886 ns
   * - Worst setup, slow, sign-off, 100 MHz
     - +1.260 ns (``fbus_out_strobe[11]``)
     - +1.987 ns (``fbus_rst_n`` to ``stage2_strobe[12]``); next a tile
       SRAM read, +2.126 ns, then ``fbus_out``, +2.741 ns
   * - Worst setup, slow, sign-off, 125 MHz
     - +0.239 ns (a tile SRAM read)
     - +0.186 ns (a tile SRAM read)
   * - Worst hold, sign-off (fast, both grades)
     - +0.063 ns (a tile SRAM input)
     - +0.063 ns (``fbus_in_data[92]``)
   * - ``clk_fbus`` insertion and skew, slow (flow's report)
     - 1.415 to 1.457 ns, 0.042 ns
     - 1.365 to 1.389 ns, 0.025 ns
   * - Global route, the flow's congestion report: gcells over the
       adjusted capacity and their overflow in tracks; of them in the
       corridor (x 528 to 708 um)
     - 34, 154; 12, 14, all half way up (y 1,051 to 1,145 um)
     - 41, 161; 20, 23, all half way up (y 1,037 to 1,202 um); none at
       either band
   * - Detailed route markers
     - 0
     - 0
   * - Cells, cell area (flow's report)
     - 34,914, 613,097 um2
     - 35,092, 616,256 um2
   * - Power on the workload, typical, 125 MHz (sign-off's ``power``)
     - 55.51 mW
     - 57.31 mW: the repair buffers half way down the 128 data nets
       +1.00 mW, the other clock trees +0.74 mW, the strobe repeaters
       +0.38 mW, the bus registers -0.22 mW, ``clk_fbus``'s tree -0.12 mW
   * - Static IR drop, typical, VSS and VDD (sign-off's ``ir``, 125 MHz)
     - 3.04 mV (0.25%) at the output buffers of the bottom row; 2.64 mV
       (0.22%)
     - 4.94 mV (0.41%) at a strobe repeater half way up the corridor
       (694.6, 1,341.6 um); 3.27 mV (0.27%) at a data bit's repair buffer
       (628.7, 1,353.0 um)

The other runs, sign-off's slow setup at 100 MHz (FB3) or our timer at
global route (FB1, FB2): FB1 ``fbus_out`` +2.423 ns and ``fbus_rst_n``
+1.452 ns; FB2 +2.333 and +1.898 ns; FB3 +2.444 ns (``fbus_out_strobe[9]``)
and +1.718 ns in sign-off, 125 MHz +0.156 ns.

The 100 MHz grade's ``fbus_out`` setup is back over 2.1 ns, as planned, and
nothing misses at either grade. The grade's worst setup is now the bus
reset's path into the second stage strobes at +1.987 ns, 0.66 ns under
W6's for that path and 0.11 ns under release 4.0's +2.102 ns worst: the
reset reaches the strobe gates from a pin 1.9 mm away within 3.4 ns, and
only the RTL (the second stage's reset taken from the first stage) or a
smaller input delay on ``fbus_rst_n`` would give that back. The 125 MHz
grade lost 0.053 ns on a tile SRAM read, which the bus does not touch; the
layout around it changed with the bus's cells. The bus's fast-corner
hold margins fall with its shorter wires; they stay positive in sign-off,
+0.063 ns at the inputs, but that is close to the ECO's 0.05 ns margin
(below).

The worst static drop grew from 3.04 to 4.94 mV (limit 2%, 24 mV). The
placement repair puts each data bit's one buffer half way down its net, so
106 of the 128 stand between y = 1,300 and 1,400 um, across the corridor's
140 um, and the strobe repeaters half way down stand among them: the same
crowding of drivers in a few rows that W5's output buffers showed. Placing
the data bits' buffers in the script too, at heights staggered bit by bit,
would spread them; we did not try it. Power rose by 1.80 mW, of which
1.00 mW are those buffers, which drive 0.30 pF each with a 0.96 ns slew.

On release 5.1's netlist
------------------------

Today's ``main`` synthesizes release 5.1's RTL. On that netlist the flow
without this change (FB0n) stopped where FB4 did, the ECO still repairing
hold in its third pass, and gives 94 spare modules where W6 had 87, from
the netlist alone. FB1's placement on it stopped at the clock tree's tap for
``u_tile0.g_bank[1]``'s advance (FLW-0963). FB2's placement on it (FB2n)
finished, ``clk_fbus`` setup +1.576 ns in the flow's timer. FB5's flow on
it (FB5n) did not finish: the ECO repaired hold at
``u_fbus.stage1_data[2]/D`` in each of its three passes (to +0.059 ns in its
estimate, +0.011 to +0.026 ns again on the wires routed after it). FB0n
stopped the same way at ``u_regs.write_data[1]/D``, also an input port
path.

So the bus's input ports are now a risk to the flow. With the input buffer
16 um from its pin and the register 60 um further, the input path's hold
at the fast corner is about the ECO's 0.05 ns margin (+0.063 ns in FB5's
sign-off, W6 +0.071 ns), and the ECO's hold buffers on it do not stay
repaired after the trunk patch routes again. Before this lands, the input
paths need hold margin by construction, and the flow has to finish on
release 5.1's netlist.

We tried one such step, not taken: a ``buf_1`` held dont_touch before
each first stage register (FB6 on W6's netlist, FB6n on release 5.1's).
Both flows finished, the ECO settling in its second and third pass; on
release 5.1's netlist only FB2n and FB6n reached GDS. But in
FB6's sign-off the input hold grew only to +0.069 ns (FB5 +0.063 ns), the
100 MHz worst stayed the reset path at +1.978 ns, ``fbus_out`` had
+2.897 ns, hold +0.056 ns at a decimator SRAM input, and the 125 MHz grade
fell to +0.138 ns on a tile SRAM read (W6 +0.239, FB5 +0.186 ns). So the
settling may be chance again, and a real margin needs a slower cell there
(a delay cell costs setup, of which the input paths have +2.6 ns).

Not checked
-----------

Scan shift from end to end (``scripts/scan_shift.sh``), DRC and LVS, the
equivalence of the final netlist, the views, the clock report and the other
own checks were not run on FB5, nor the full sign-off. Power and IR drop
come from one sign-off run at 125 MHz (``--only power,ir``,
``build/so-fb5-ir``): not the 100 MHz grade's power, nor
``scripts/power_corners.sh`` and ``scripts/ir_corners.sh`` at the other
corners. The ECO loop settled in FB1, FB2, FB3, FB5, FB6 and FB6n, not in
FB4, FB5n and FB0n.

The flow that was taken
-----------------------

Release 6.0's flow puts a ``sg13g2_dlygate4sd3_1`` ahead of each first
stage register, held dont_touch, in rows of its own between the band's
buffers and its registers, so that input hold no longer rests on the ECO.
Run L1 (record of runs L0 and L1) took that flow to GDS on release 6.0's
netlist with the fitted spare grid and the repair change: the ECO settled
in its third pass, the ``fbus_out_`` outputs left the list of worst paths
at both grades, and the 100 MHz grade's worst is the bus reset into the
first stage strobes at +1.925 ns, behind the delay cell.
