F1: first clock trees
=====================

The stock tree (clusters of 8, buffer distance 160 um, no skew bound) put
the registers of ``clk_core`` at 1.459 to 1.545 ns at the slow corner but the
eight SRAM clock pins at 0.82 to 0.87 ns, 0.62 to 0.67 ns ahead of their
capture registers. The tree's own log read "Latency 815.4 - 1544.5 ps, skew
729.1 ps". ``clk_axi`` reached its registers at 0.83 ns against 1.50 ns for
``clk_core``, because the tree builder sees no path from its master and gives
it no source latency.

We bounded the tree's skew at 0.3 ns and delayed the ``clk_axi`` root with
six ``sg13g2_buf_4`` to the mean arrival of ``clk_core``. The next tree gave
``clk_core`` 1.794 to 1.893 ns (skew 0.099 ns), the SRAMs 0.23 to 0.26 ns
ahead of their registers, and ``clk_axi`` a mean of 1.857 ns. Repair after the
tree reached setup WNS +1.595 ns at the slow corner and hold +0.100 ns at the
fast one, with 587 hold buffers.

In shift mode that run still missed hold by 0.54 ns at ``scan_out[7]``,
because chain 7 ended in the ``clk_fbus`` domain, whose tree was 1.2 ns
shorter. The ``clk_fbus`` root is now delayed to the ``clk_core`` mean too.
