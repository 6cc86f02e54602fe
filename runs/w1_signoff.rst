W1: whole sign-off from the frozen RTL
=======================================

``make signoff RECORD=1`` at commit 58d0415 rebuilt synthesis, placement,
the clock trees, routing, the ECO stage, GDS and the views, ran the
sign-off command in full in both modes at the slow, typical and fast
corners, and then the project's own checks. The sign-off command took
about 50 minutes, 48 of them in the DRC deck with its extra rules.

Sign-off report, last lines::

   PASS  lvs          12 of 12 items passed, 573 s
   PASS  drc          3 of 3 items passed, 2905 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wcp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow corner
     - +1.763 ns
   * - hold slack, func, fast corner
     - +0.079 ns
   * - clock arrival of ``clk_core`` / ``clk_axi`` / ``clk_fbus``, slow
     - 1.717 / 1.756 / 1.778 ns
   * - clock skew (sign-off), port skew
     - 0.264 ns, 0.148 ns
   * - power (bench workload), static IR drop
     - 55.6 mW, 0.26% (3.1 mV)
   * - cells placed, cell area, utilization
     - 37,173, 651,762 um2, 57.0%
   * - DRC, router markers
     - 0, 0
   * - lines, branches, mutants (all, control)
     - 99.5%, 97.5%, 26 of 30, 20 of 20

The worst setup path of ``clk_core`` is a tile SRAM read, whose 7.73 ns
access at the slow corner reaches its capture register with 1.76 ns to
spare::

   1.5349 ^ u_tile1.g_bank[0].u_sram.u_macro/A_CLK
   9.2686 ^ u_tile1.g_bank[0].u_sram.u_macro/A_DOUT[1]
   9.4173 ^ max_cap8667/X (sg13g2_buf_8)
   9.4203 ^ u_tile1.g_bank[0].u_sram.read_data[1]/D
           1.7627   slack (MET)

Repair placed a buffer between that SRAM output and its capture register
for the wire's capacitance, so the register is not right at the pin.

The project's own checks gave four passes and one failure:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/compliance.py``
     - FAIL: no shape on a reserved Metal5 track (least clearance
       0.215 um) or on TopMetal2, no padding miss in 9,342 instances, but
       82.72 um of trunk wire on Metal2 (49.39 um) and Metal3 (33.33 um)
       in 144 of 215 trunk nets, against 45,426 um on Metal4 and Metal5
   * - ``scripts/clock_report.sh``
     - PASS: ``clk_core`` insertion 1.824 ns and skew 0.428 ns at the slow
       corner, 0.824 ns and 0.171 ns at the fast one (own extraction)
   * - ``scripts/scan_shift.sh``
     - PASS: a pattern through each of the eight chains of 694 or 695
       flops
   * - ``scripts/reset_xcheck.sh``
     - PASS: no control output unknown after the minimum reset lengths
   * - ``scripts/utilization.tcl``
     - PASS: 51.96% at the floorplan, 56.97% final

The design is therefore not signed off: the trunk pin access stays on the
pending list with its figure.
