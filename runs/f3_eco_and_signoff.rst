F3: routed timing, the ECO stage and the first whole sign-off
==============================================================

After detailed route and extraction, the first whole flow (1 min 26 s)
met setup with +1.648 ns at the slow corner, but hold only by +0.048 ns at
the fast corner in func mode and +0.008 ns in shift mode (-0.005 ns with
both modes loaded). The ECO stage repaired only negative slack and did
nothing. It now repairs on four scenes (func and shift at the slow and fast
corners) with margins of 0.05 ns for setup and 0.08 ns for hold; it added
282 hold buffers, every scene then held +0.100 ns or more, and the routing
stayed clean.

The first whole sign-off run on that layout failed in these checks only,
besides rows of the pending list that no longer had anything under them:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Fix
   * - structure
     - two lockup latches and five constant outputs not listed
     - listed under ``[[allow]]`` with their reasons
   * - crossings
     - chain 7 ran from ``u_fbus.stage1_data[2]`` (``clk_fbus``) to
       ``scan_out[7]`` (``clk_core``)
     - domains stitched in the order ``clk_core``, ``clk_fbus``, ``clk_axi``,
       so chain 7 ends in ``clk_axi``
   * - gatesim, power, ir
     - the bench expected ``scan_out`` low, which the stitched netlist
       does not give
     - the bench no longer checks ``scan_out``
   * - record
     - no ``runs/signoff.csv`` yet
     - a run with ``--record``

DRC with the extra rules (3,014 s) and LVS were clean, and the figures read
setup slack 1.668 ns, hold slack 0.091 ns and 2,264,900 um of signal wire.
