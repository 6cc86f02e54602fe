TP1 to TP3: the trunk patch mended after run W7
===============================================

Run W7's layout failed two of our own checks: the compliance report found
2.19 um of core-clock trunk wire on Metal3, and the clock spacing check
found one pair under the clock rule's spacing (``clknet_4_11__f_clk_axi``
and ``_00485_``, 0.432 um on Metal4 against 0.55 um). The three runs are
``make gds`` in the development build, which starts again from the ECO and
trunk patch stage (placement, tree and routing are L1's, byte for byte
W7's), each followed by ``python3 scripts/compliance.py`` and
``scripts/clock_spacing.py`` as the own checks call them. TP2 and TP3 were
also judged by ``signoff run ... --only slack,clocks,electrical`` at both
grades, each into a folder of its own. TP3's flow is commit e0acd22.

Causes found on W7's layout
---------------------------

The patch's last round in W7 left 13 trunk nets as routed. Besides the two
root nets whose ports are on Metal2 and one ``clk_axi`` leaf net whose
notches do not close, ten were blocked by another trunk net's routed
Metal4, read from the patch's log and, for the one whose message named no
net (``clknet_3_3_0__00407_``), from the clashes that the patch recorded:

- nine had no room for Via3 at a pin, for example ``_00453_`` at the clock
  gate's ``GCLK`` pin (443.52, 1450.26) um, over which ``clknet_0__00453_``
  runs on Metal4 at x = 443.70 um from y = 1439.34 to 1464.54 um, on its
  way from that gate's own buffer to a leaf buffer further up;
- ``clknet_3_3_0__00407_`` had no room for Metal4 at any point of its
  buffer's output pin, beside the wire of ``clknet_2_0_0__00407_``, which
  drives the same buffer's input.

The patch could take up only signal nets, so these stayed on Metal3. The
spacing pair of W7 is a different cause: ``_00485_`` had been taken up
and routed again with the clock rule's spacing, but the router drew the
first 0.29 um of its Metal4 above a Via3 at the default rule (tapered),
0.432 um from a notch fill of the clock net that closes against a tapered
pin access jog.

Runs
----

TP1 (patch change 1): a trunk whose routed Metal4 blocks another trunk's
pin stack keeps only its own pin stacks and is routed again by the router
around the completed stack, on Metal4 and Metal5 (the same layer limit as
the first routing); notch fills against a tapered shape are tapered. The
patch took up 15 trunk nets over seven rounds and left the three nets
above. Compliance PASS (no trunk wire below Metal4, 0 vias off the
stacks). The clock spacing check FAILED on two pairs: ``clknet_2_0_0_clk_fbus``
and ``clknet_2_0_0__00440_`` (0.210 um on Metal4) and ``clknet_3_1_0_clk_fbus``
and ``clknet_2_0_0__00441_`` (0.537 um). Both are trunks that TP1 routed
again; they have no rule of their own, and the router keeps a fixed
wire's rule only against nets that it routes with a rule, as the plan
already says for signal nets.

TP2 (change 2): a trunk taken up without a rule of its own is routed with
the clock rule's spacing, as the signal nets taken up are. The patch took
up 14 trunk nets (15 times) and converged in the eighth and last allowed
round. Compliance PASS. The clock spacing check FAILED on one pair:
``clknet_3_1_0_clk_core`` and ``net1600`` (0.277 um on Metal4), again a
net routed with the rule whose first 0.29 um above a Via3 is tapered.
``--only slack,clocks,electrical``: PASS at both grades, setup +1.926 ns
(10 ns) and +0.212 ns (8 ns), hold +0.093 ns.

TP3 (change 3, commit e0acd22): where a net that already has the rule
comes within a ruled trunk's spacing, the patch takes up the trunk (not
the net, whose rule would bring the same again and keep the rounds from
ending) and the router routes the trunk with its rule around the net; the
flow allows twelve rounds and counts a round with a trunk taken up as not
converged. The patch took up 16 trunk nets (17 times: 15 for another
trunk's pin stack, 2 for a ruled net within spacing,
``clknet_1_0_0_clk_fbus`` and ``clknet_3_1_0_clk_core``) and converged in
the eighth round; after the ECO's second pass its rounds found nothing to
do, and the third pass found nothing to repair.

::

    trunk: 600 trunk nets, 0 patched, ... 0 signal nets taken up (0 for a ruled trunk's spacing),
      3 left as routed, ... 0 trunk nets taken up for another trunk's pin stack, 0 for a ruled net ...
    trunk: left clk_axi: its port is on Metal2
    trunk: left clk_fbus: its port is on Metal2
    trunk: left clknet_leaf_3_clk_axi: Metal4 notches that do not close
    compliance: PASS, 0 misses        (trunk wire below Metal4 0.000 um, 1699 pin stacks, 0 partial)
    clock_spacing: PASS, 1 known net pairs by layer under the rule's spacing

The one known pair (``clknet_0__00402_`` and ``_00408_``, 0.220 um on
Metal5 against 0.44 um) is a net that the patch could draw only at the
default spacing and names in its log, as the check allows.

.. list-table::
   :header-rows: 1

   * - Figure
     - W7 (e70b965)
     - TP3 (e0acd22)
   * - Trunk wire below Metal4 (compliance)
     - 2.190 um on Metal3, five nets
     - 0
   * - Clock spacing pairs under the rule (not known)
     - 1
     - 0
   * - Setup, slow corner, 10 ns
     - +1.925 ns (``fbus_rst_n``)
     - +1.917 ns (``fbus_rst_n`` into ``u_fbus.stage1_strobe[1]``)
   * - Setup, slow corner, 8 ns
     - +0.212 ns (tile SRAM read)
     - +0.213 ns (tile SRAM read)
   * - Hold, fast corner
     - +0.094 ns
     - +0.093 ns
   * - ``clk_fbus`` mean insertion, slow (flow's report)
     - 1.395 ns
     - 1.431 ns
   * - Cells and cell area (flow's report)
     - 34,712, 618,859 um2
     - 34,816, 619,634 um2

With the ``clk_fbus`` trunk ``clknet_1_0_0_clk_fbus`` routed again, the
bus registers are clocked 36 ps later on the mean by the flow's report
(84 ps by sign-off's mean arrival at the port registers, 1.553 against
1.469 ns, run W8), and the bus reset path at 100 MHz lost 8 ps. TP3 has 104 cells more than W7 (the ECO's repairs on
the wires routed again; not broken down by kind). Power, IR drop, DRC and
the other sign-off checks were not run on TP3; run W8 gives them.
