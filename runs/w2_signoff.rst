W2: whole sign-off of the closed layout
=======================================

``make signoff RECORD=1`` in a clean clone at commit 256be4c rebuilt
synthesis, placement, the clock trees, routing, the timing ECO, the trunk
patch, GDS and the views, proved the final netlist equal to the RTL, ran the
sign-off command in full in both modes at the slow, typical and fast
corners, and then the project's own checks. It took about an hour, 40
minutes of it in the DRC deck with its extra rules. The clone stood beside
the locked limits, so the lock check compared them.

A first attempt at 604f9aa was stopped after the sign-off command's
electrical check failed ``port_buffers``: ``scan_in[5]`` met its chain's first
flop with no buffer between. With the read-data registers moved to their
macros that flop no longer needed a hold buffer, and nothing else stood at
the port. The scan stitch now puts a buffer at every ``scan_in`` port
(256be4c), and the electrical check passed on the rebuilt layout before this
run started.

Sign-off report, last lines::

   PASS  lvs          12 of 12 items passed, 429 s
   PASS  drc          3 of 3 items passed, 2401 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wcp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - W1
     - W2
   * - setup slack, func, slow corner
     - +1.763 ns
     - +1.670 ns
   * - hold slack, func, fast corner
     - +0.079 ns
     - +0.067 ns
   * - mean clock arrival of ``clk_core`` / ``clk_axi`` / ``clk_fbus``, slow
     - 1.717 / 1.756 / 1.778 ns
     - 1.890 / 1.939 / 1.928 ns
   * - clock skew, port skew
     - 0.264 ns, 0.148 ns
     - 0.263 ns, 0.121 ns
   * - power (bench workload, typical), static IR drop
     - 55.6 mW, 0.26% (3.1 mV)
     - 57.5 mW, 0.36% (4.3 mV)
   * - cells placed, cell area, utilization
     - 37,173, 651,762 um2, 57.0%
     - 37,336, 656,673 um2, 57.1%
   * - die area (goal at most 2,927,000 um2)
     - 2,926,673 um2
     - 2,926,673 um2
   * - DRC, router markers
     - 0, 0
     - 0, 0
   * - lines, branches, mutants (all, control)
     - 99.5%, 97.5%, 26 of 30, 20 of 20
     - 99.5%, 97.5%, 27 of 30, 20 of 20

Worst slack of each clock, from the flow's final timing report (the
router's timer on the extracted layout), in ns:

.. list-table::
   :header-rows: 1

   * - Mode, check
     - ``clk_core``
     - ``clk_axi``
     - ``clk_fbus``
   * - func setup, slow
     - +1.690
     - +5.025
     - +2.391
   * - func setup, fast
     - +3.864
     - +7.527
     - +3.182
   * - func hold, slow
     - +0.237
     - +0.339
     - +0.332
   * - func hold, fast
     - +0.082
     - +0.118
     - +0.106
   * - shift setup, slow
     - +15.564
     - +16.893
     - +17.791
   * - shift hold, fast
     - +0.082
     - +0.118
     - +0.106

The sign-off command's own worst paths are a tile SRAM read for setup
(+1.670 ns, ``u_tile1.g_bank[1].u_sram.u_macro/A_DOUT[7]`` to its capture
register) and a decimator SRAM address for hold (+0.067 ns at the fast
corner, ``u_lane0.u_dec.beam[3]`` to ``u_lane0.u_dec.g_ram[1]`` ``A_ADDR[3]``).
In shift mode the least setup slack is +15.48 ns (``rst_core_n`` to
``bf_ready``) and the least hold slack the same address path. Run R1 gives
the SRAM read paths of each macro type.

The workload power rose by 1.9 mW (3.4%) from W1. We did not break the rise
down by cause. The IR drop stays under a fifth of the limit.

The project's own checks all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/compliance.py``
     - PASS: no shape on a reserved Metal5 track (least clearance 0.215 um)
       or on TopMetal2, ``clk_core`` on Metal5, 225 trunk nets with 1,139 pin
       stacks and no trunk wire below Metal4, no padding miss in 9,301
       instances; full text in ``runs/w2_compliance.txt``
   * - ``scripts/clock_report.sh``
     - PASS: ``clk_core`` latest insertion 2.061 ns and skew 0.424 ns at the
       slow corner, 0.895 ns and 0.188 ns at the fast one, SRAM clock pins
       included (own extraction)
   * - ``scripts/scan_shift.sh``
     - PASS: a pattern through each of the eight chains of 694 or 695
       flops, no bit wrong
   * - ``scripts/reset_xcheck.sh``
     - PASS: no control output unknown after the minimum reset lengths
   * - ``scripts/utilization.tcl``
     - PASS: 51.96% at the floorplan, 57.14% final
   * - ``tb/long_runs.sh``
     - PASS: the 4,112-row ping in 7 s

The layout picture is ``runs/wcp_routed.png``.
