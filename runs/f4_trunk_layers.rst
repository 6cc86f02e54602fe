F4: core clock trunk layers
===========================

The compliance report on the first routed layout was clean for the
reserved Metal5 tracks, TopMetal2 and padding, but found 155 core clock
trunk nets with wire off Metal4 and Metal5, 535 um in all (385 um on Metal3,
150 um on Metal2). There were two causes. The rule script's trunk trace
stopped at clock gates, so the trees behind them were left out, and the
layer range bound only global routing, so detailed routing left 30 nets
with Metal3 pieces over 3 um.

The trace now passes through clock gates (323 trunk nets over all clocks),
and the router keeps those nets on Metal4 and Metal5 in detailed routing
too. Run 4 then left 82.7 um off Metal4 and Metal5 in 144 nets, every piece
2.1 um or shorter and 106 nets at 0.5 um or less. These are the ways from
the Metal1 pins of the tree's buffers and gates up to Metal4. Run 5 kept the
router's vias inside the Metal1 pins and changed nothing, so it was not
kept. The miss stays in the pending list with its figure.

Run 4's layout met setup by +1.760 ns (``clk_core``), +5.284 ns (``clk_axi``) and
+2.452 ns (``clk_fbus``) at the slow corner, and hold by at least +0.105 ns at
the fast corner in both modes. The ``clk_core`` tree reached its sinks at
1.444 to 1.713 ns at the slow corner (skew 0.269 ns) and 0.608 to 0.731 ns at
the fast one.
