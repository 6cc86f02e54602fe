Runs
====

One line for each run of the flow that decided something. Figures are at
the slow corner (1.08 V, 125 C) with 5% derates and the specification's
uncertainty, from the tools' own timing unless a run says otherwise. The
SRAMs are timed by the kit's Liberty at each corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk_core (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - S1
     - 53069d5
     - synthesis at N = 10, 12, 14
     - -0.77, -0.80, -1.30 (fan-out wires)
     - 
     - 
     - 
     - 
     - 455,605, 480,865, 508,725 (cells without macros)
   * - P1
     - 53069d5
     - global placement
     - -0.43
     - -3.38
     - not timed (ideal clocks)
     - not routed
     - not routed
     - 626,365

   * - F1
     - e427d4b (flow under development)
     - clock tree and repair
     - +1.595
     - 0
     - +0.100 fast, func; -0.54 shift
     - not routed
     - not routed
     - 
   * - F2
     - e427d4b (flow under development)
     - global and detailed route
     - 
     - 
     - 
     - 38, then 0
     - 71,191, then 0
     - 
   * - F3
     - e427d4b (flow under development)
     - GDS, ECO, whole sign-off
     - +1.649 (sign-off +1.668)
     - 0
     - +0.100 (sign-off +0.091)
     - 0
     - 0
     - 650,827
   * - F4
     - e427d4b
     - GDS, ECO, whole sign-off
     - +1.760 (sign-off +1.763)
     - 0
     - +0.106 (sign-off +0.079)
     - 0
     - 0
     - 651,762
   * - W1
     - 58d0415
     - whole sign-off, SIGNOFF PASS; compliance fails
     - +1.763
     - 0
     - +0.079
     - 0
     - 0
     - 651,762

   * - T1
     - 58d0415 to 8a1539b
     - detailed route and trunk patch, seven attempts; core clock trunk
       wire below Metal4 from 82.72 um to 0
     - 
     - 
     - 
     - 
     - 0
     - 
   * - R1
     - 8bbdb8a (W2's layout at 256be4c)
     - SRAM registers at their macros
     - +1.690 (flow)
     - 0
     - +0.082 (flow)
     - 43 edges over the adjusted capacity, none short
     - 0
     - 
   * - M1
     - 3d6f3ce
     - bench, coverage and mutants; 27 of 30 and 20 of 20 caught
     - 
     - 
     - 
     - 
     - 
     - 
   * - W2
     - 256be4c
     - whole sign-off, SIGNOFF PASS; every own check passes
     - +1.670
     - 0
     - +0.067
     - 0
     - 0
     - 656,673
   * - V1
     - 256be4c (views of W2)
     - hand-off views, timed alone
     - see the record
     - 
     - 
     - 
     - 
     - 
   * - REL1
     - see the record
     - release bars on W2's build
     - +1.670
     - 0
     - +0.067
     - 0
     - 0
     - 656,673
   * - E1
     - db79fd6 (ECO inputs)
     - ECO 1 on release 1.0's database, whole sign-off of ``wcp-eco1``,
       SIGNOFF PASS; every own check passes; 148 cells added, none moved
     - +1.047
     - 0
     - +0.067
     - 0
     - 0
     - 659,177
   * - E2
     - 1c9e15a (clean clone)
     - E1 repeated from an empty build folder, release 1.0 rebuilt first;
       SIGNOFF PASS, every own check passes, same layout and figures
     - +1.047
     - 0
     - +0.067
     - 0
     - 0
     - 659,177
   * - M2
     - 1c9e15a
     - hand mutants of the ECO's logic; 17 of 20 caught, 3 shown not
       observable
     - 
     - 
     - 
     - 
     - 
     - 
   * - REL11
     - see the record
     - release bars of ``wcp-eco1`` on E2's build
     - +1.047
     - 0
     - +0.067
     - 0
     - 0
     - 659,177
   * - PW0
     - 077fa74 (clean clone)
     - release 1.1's RTL folded into the main line, release flow; power
       58.09 mW, breakdown by unit, clock and group; compliance fails
       (49.3 um of trunk wire below Metal4)
     - +1.673
     - 0
     - +0.095
     - 0
     - 0
     - 664,920
   * - PW1
     - 077fa74, flow of 47e346f
     - leaf inverters in the clock tree; 55.97 mW
     - +1.708
     - 0
     - +0.064
     - 0
     - 0
     - 657,999
   * - PW2
     - f7fe092 RTL, flow of 09574e4
     - phase path and rare loads behind clock gates; 49.62 mW
     - +1.794
     - 0
     - +0.077
     - 0
     - 0
     - 662,412
   * - PW3
     - a97687b RTL, flow of f7fe092
     - CORDIC word widths; 48.80 mW, compliance clean
     - +1.825
     - 0
     - +0.029
     - 0
     - 0
     - 635,009
   * - W3
     - a05660b (clean clone)
     - ``make signoff RECORD=1``: SIGNOFF PASS with power 48.80 mW; own
       checks 6 of 7 (utilization 51.10% at the floorplan, a listed miss)
     - +1.825
     - 0
     - +0.029
     - 0
     - 0
     - 635,009
   * - REL2
     - 52a135a on W3's build
     - release bars of ``wcp``: SIGNOFF PASS, 30 checks, the record check
       compared all 16 figures
     - +1.825
     - 0
     - +0.029
     - 0
     - 0
     - 635,009
   * - A0
     - bb3d691 (rebuilt)
     - every cell of release 2.0's final layout by kind and stage
       (``make cell-origin``)
     - +1.825
     - 0
     - +0.029
     - 0
     - 0
     - 635,009
   * - C1
     - bb3d691 and trials
     - clock tree: a scripted upper tree not held (1.45 ns skew); clock
       spacing beside the patched trunks kept
     - +1.805
     - 0
     - +0.104 (router)
     - 0
     - 0
     -
   * - H1
     - bb3d691 and the ECO fix
     - router's timer against sign-off at 220 endpoints; ECO on scaled
       parasitics and after the trunk patch
     - +1.822
     - 0
     - +0.084
     - 0
     - 0
     - 636,036
   * - X1, X2
     - bb3d691, a660164
     - commit timing bench; proofs of the surviving mutants
     -
     -
     -
     -
     -
     -
   * - A1R
     - a660164
     - lane 1 on lane 0's control registers, synthesis and RTL checks
     - -0.64 (synthesis)
     -
     -
     -
     -
     - 475,494 (synthesis)
   * - A1 to A5
     - cd4307b to e5e64f7
     - area levers on the new outline, to GDS (A5 sign-off partial: 10
       checks pass, 47.25 mW)
     - +1.726 (A5)
     - 0
     - +0.051 (A5)
     - 0
     - 0
     - 609,702 (A5)
   * - W4
     - 5ff484a (clean clone)
     - ``make signoff RECORD=1``: SIGNOFF PASS, 29 checks, power 47.25 mW;
       own checks 10 of 10 (utilization 51.96% at the floorplan)
     - +1.726
     - 0
     - +0.051
     - 0
     - 0
     - 609,702
   * - REL3
     - 1d76773 on W4's build
     - release bars of ``wcp``: SIGNOFF PASS, 30 checks, the record check
       compared all 16 figures
     - +1.726
     - 0
     - +0.051
     - 0
     - 0
     - 609,702
   * - G0
     - e6d81f9 on W4's build
     - W4's routed layout timed at 125 MHz (``signoff/wcp125.toml --only
       slack,clocks,...``): setup fails on 83 tile SRAM reads and 4
       decimator products; our clock report's 2.474 ns insertion is over
       the grade's 2.16 ns
     - -0.214
     - -5.404
     - +0.051
     - 0
     - 0
     - 609,702
   * - C2
     - e6d81f9 with the new tree settings and tile SRAM taps
     - GDS at 125 MHz, sign-off's slack and clock checks pass (setup
       +0.162 ns at 8 ns, +2.054 ns at 10 ns)
     - +0.162 (sign-off, 8 ns)
     - 0
     - +0.037 (sign-off)
     - 0
     - 0
     - 606,115
   * - G1
     - e6d81f9
     - 8 ns netlist, release 3.0's tree; trunk patch stopped (fixed in
       3170c29 and 2b90fa6)
     - -0.140 (ECO's timer)
     - 
     - +0.076 (ECO's timer)
     - 
     - 
     - 
   * - U1
     - 25e6270 with and without ``flow/unbuffer.tcl``
     - GDS; 972 of 2,216 repair buffers out, 590 cells fewer in the end
     - -0.206 / -0.126 (tile reads, before the taps)
     - 
     - +0.059 / +0.065
     - 
     - 0
     - 607,292 / 611,977
   * - G2
     - 8be5889 with the buffer removal
     - GDS; both grades pass slack with +0.066 ns setup and +0.007 ns hold
     - +0.066 (sign-off, 8 ns)
     - 0
     - +0.007
     - 
     - 0
     - 609,067
   * - G3
     - 19f7fd3
     - GDS; tile advance 0.55 ns, hold margin 0.05 ns; both grades pass
       slack, clocks and electrical
     - +0.162 (sign-off, 8 ns)
     - 0
     - +0.027
     - 162 tracks on 43 edges (global route)
     - 0
     - 608,757
   * - W5
     - fca4711 (clean clone)
     - ``make signoff RECORD=1``: SIGNOFF PASS for ``wcp`` and ``wcp125``,
       29 checks each, power 46.55 and 56.95 mW; own checks 15 of 15
     - +2.102 (10 ns), +0.162 (8 ns)
     - 0
     - +0.027
     - 162 tracks on 43 edges (global route)
     - 0
     - 608,757
   * - REL4
     - b5cec2a on W5's build
     - release bars of ``wcp`` and ``wcp125``: SIGNOFF PASS, 30 checks
       each, the record check compared all 16 figures of each
     - +2.102, +0.162
     - 0
     - +0.027
     - 0
     - 0
     - 608,757
   * - B1
     - aad537b
     - ECO 2's bench: ``row_error_reset`` fails on release 5.0's RTL in
       one case and the patched bench passes 26 of 26 on release 5.1 at
       both periods (24 of 24 once the test joined the AXI run at
       781329f); hand mutants 10 killed, 1 proved equivalent
     - 
     - 
     - 
     - 
     - 
     - 
   * - FN1
     - 5a6b4ab with the three fixes (W5's build)
     - GDS; foreign bus output buffers at their pins, ECO on OpenROAD's
       extraction, setup repair after the tree by sizing first
     - +0.160 (sign-off, 8 ns)
     - 0
     - +0.073
     - not read
     - not run
     - 611,707
   * - FN2
     - 5a6b4ab with fixes 2 and 4
     - GDS; as FN1 without the sizing-first repair
     - +0.158 (8 ns), +1.260 (10 ns, ``fbus_out``)
     - 0
     - +0.073
     - not read
     - not run
     - 608,884
   * - SP3
     - 1487787
     - GDS with the first spare fabric (913 cells, 10,917 um2)
     - +0.190 (sign-off, 8 ns)
     - 0
     - +0.018
     - 135
     - not run
     - not read
   * - SP4
     - e9a443d
     - GDS with the reviewed fabric (870 cells, 10,133 um2) and fixes 2
       and 4; release 5.0's layout
     - +0.239 (8 ns), +1.261 (10 ns)
     - 0
     - +0.063
     - 154
     - not run
     - 613,097
   * - ET1, ET2
     - 5f52e7d, e9a443d
     - ECO 2's stage on SP3 and SP4: 0 cells changed, 2 nets
     - +0.200 (router, 8 ns, ET2)
     - 0
     - +0.073 (router, ET2)
     - 
     - router check 0
     - unchanged
   * - W6
     - e9a443d (clean clone)
     - ``make signoff RECORD=1``: SIGNOFF PASS for ``wcp`` and ``wcp125``,
       29 checks each, power 45.42 and 55.51 mW; own checks 16 of 16
     - +1.261 (10 ns), +0.239 (8 ns)
     - 0
     - +0.063
     - 154
     - 0
     - 613,097
   * - E3
     - 781329f (clean clone)
     - ``make eco2-signoff RECORD=1``: release 5.0 rebuilt byte for byte,
       ECO 2 metal only (0 cells added, moved or removed; 2 nets); SIGNOFF
       PASS for ``wcp-eco2`` and ``wcp125-eco2``, 30 checks each
     - +1.261 (10 ns), +0.232 (8 ns)
     - 0
     - +0.063
     - 
     - 0
     - 613,097
   * - REL51
     - f4032c6 on E3's build
     - release bars of ``wcp-eco2`` and ``wcp125-eco2``: SIGNOFF PASS, 31
       checks each (frozen, goals, record with all 16 figures)
     - +1.261, +0.232
     - 0
     - +0.063
     - 
     - 0
     - 613,097
   * - ET3
     - 81e5154 and the generic ECO flow
     - ECO 2's change by the generic stage on W6: release 5.1's final DEF,
       netlist and GDS again; the antenna check stops the stage on a long
       driverless net
     - +0.200 (router, 8 ns)
     - 0
     - +0.073 (router)
     - 
     - router check 0
     - unchanged
   * - REL5
     - 66e9e57 on W6's build
     - release bars of ``wcp`` and ``wcp125``: SIGNOFF PASS, 30 checks
       each, the record check compared all 16 figures of each (second
       pair; the first timed out in gatesim on a loaded machine)
     - +1.261, +0.239
     - 0
     - +0.063
     - 
     - 0
     - 613,097
   * - SG0, SG1
     - 81e5154, and with the fitted spare grid
     - global placement; old grid 94 modules (8 points dropped), fitted
       grid 101 modules, 1,010 cells, 11,772 um2 (7 points moved, none
       dropped), starting utilization 52.37%
     - -1.159, -1.163 (ideal clocks)
     - -29.944, -29.974
     - not timed (ideal clocks)
     - not routed
     - not routed
     - 583,600, 584,574
   * - RB1
     - 81e5154 with the repair fix
     - GDS; setup repair after the tree by sizing first, repair buffers
       that serve no limit taken out after global route too (644 of 650);
       slack, clocks and electrical pass at both grades; 34,373 cells
     - +1.960 (10 ns), +0.235 (8 ns)
     - 0
     - +0.071
     - 
     - not run
     - 612,180
   * - FB1 to FB5
     - W6's netlist, the flow of e70b965 without the delay cells
     - foreign bus registers at their pins; FB5 (strobe repeaters, scan
       order) to GDS, ``--only slack,clocks,electrical`` PASS at both grades
     - +1.987 (10 ns, ``fbus_rst_n``; ``fbus_out`` +2.741), +0.186 (8 ns),
       FB5
     - 0
     - +0.063
     - 161
     - 0
     - 616,256

   * - L0
     - 6edb10a with the repair change (f03d711's flow)
     - GDS; fitted spare grid and repair change on release 6.0's netlist,
       ``--only slack,clocks,electrical`` PASS at both grades
     - +2.073 (10 ns, ``fbus_out_data[48]``), +0.197 (8 ns)
     - 0
     - +0.071
     - 
     - not run
     - 614,107
   * - L1
     - e70b965
     - GDS; release 6.0's flow (foreign bus bands with delay cells, trunk
       patch guard, eight patch rounds); classes at the tree and global
       route at 125 MHz, ``--only slack,clocks,electrical`` PASS at both
       grades, power 57.20 mW and IR 0.30% at 125 MHz
     - +1.925 (10 ns, ``fbus_rst_n``), +0.212 (8 ns)
     - 0
     - +0.094
     - 0 against real tracks
     - not run
     - 618,859

   * - W7
     - e70b965
     - ``make signoff RECORD=1`` in a clean clone: SIGNOFF PASS for
       ``wcp`` and ``wcp125``, 29 checks each; own checks 14 of 16
       (compliance: 2.19 um of trunk wire on Metal3; clock spacing: one
       pair under the rule), so release 6.0 is not released
     - +1.925 (10 ns), +0.212 (8 ns)
     - 0
     - +0.094
     - 
     - 0
     - 618,859
   * - REL6
     - 99d857c on W7's build
     - ``--release`` for both grades: SIGNOFF PASS, 30 checks each
     - +1.925, +0.212
     - 0
     - +0.094
     - 
     - 0
     - 618,859
   * - TP1
     - e0acd22's first change (development build)
     - GDS from the ECO and trunk patch stage on L1's routing; blocking
       trunks routed again; compliance PASS, clock spacing FAIL (two
       trunks routed again without a rule)
     - 
     - 
     - 
     - 
     - not run
     - 618,988 (flow)
   * - TP2
     - e0acd22's first two changes (development build)
     - as TP1, trunks routed again with the clock rule's spacing;
       compliance PASS, clock spacing FAIL (one ruled net's tapered piece),
       ``--only slack,clocks,electrical`` PASS at both grades
     - +1.926 (10 ns), +0.212 (8 ns)
     - 0
     - +0.093
     - 
     - not run
     - 619,763 (flow)
   * - TP3
     - e0acd22 (development build)
     - as TP2, a trunk crowded by a ruled net routed again; compliance and
       clock spacing PASS, ``--only slack,clocks,electrical`` PASS at both
       grades
     - +1.917 (10 ns, ``fbus_rst_n``), +0.213 (8 ns)
     - 0
     - +0.093
     - 
     - not run
     - 619,634 (flow)
   * - W8
     - e0acd22
     - ``make signoff RECORD=1`` in a clean clone: SIGNOFF PASS for
       ``wcp`` and ``wcp125``, 29 checks each; own checks 16 of 16; release
       6.0
     - +1.917 (10 ns), +0.213 (8 ns)
     - 0
     - +0.093
     - 
     - 0
     - 619,634
   * - REL7
     - 622eecb on W8's build
     - ``--release`` for both grades: SIGNOFF PASS, 30 checks each (record 16 of 16)
     - +1.917, +0.213
     - 0
     - +0.093
     - 
     - 0
     - 619,634
   * - B3
     - 5a401c5 to 720d287 (development build)
     - port tests on release 6.0's and 7.0's RTL (all pass on 7.0's, all
       fail on 6.0's, at 10 and 8 ns); the locked bench on 7.0's RTL: 9
       of 12 runs and the 5 power-case runs pass, 3 judge 6.0's rules
     - 
     - 
     - 
     - 
     - 
     - 
   * - L2
     - 9080d8e (development build)
     - GDS of release 7.0's first RTL; compliance and clock spacing PASS,
       ``--only slack,clocks,electrical`` PASS at both grades
     - +1.910 (10 ns), +0.214 (8 ns)
     - 0
     - +0.087
     - 
     - not run
     - 624,881 (flow)
   * - W9a
     - 720d287
     - ``make signoff RECORD=1`` in a clean clone: stopped at the clock
       tree, no tree net within 300 um could clock one tile SRAM early
       enough
     - 
     - 
     - 
     - not routed
     - not run
     - 
   * - D1
     - 720d287 with the tap's second band (the flow of 89de05d)
     - GDS; compliance, clock spacing and the 125 MHz clock report PASS,
       ``--only slack,clocks,electrical`` PASS at both grades
     - +1.974 (10 ns), +0.161 (8 ns)
     - 0
     - +0.081
     - 
     - not run
     - 618,612 (flow)
   * - W9
     - 89de05d
     - ``make signoff RECORD=1`` in a clean clone: SIGNOFF OPEN for
       ``wcp`` and ``wcp125``, 25 checks passed each, open only the
       pending locked bench runs with coverage and mutants; own checks 16
       of 16; release 7.0, not signed off
     - +1.974 (10 ns), +0.161 (8 ns)
     - 0
     - +0.081
     - 
     - 0
     - 618,612
   * - C1
     - 720d287 in a scratch copy
     - coverage and mutants with the three locked runs that judge 6.0's
       rules left out: 99.54% lines, 98.03% branches, 29 of 30 and 19 of
       20 mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - W10
     - 8d60b2b
     - ``make signoff RECORD=1`` in a clean clone (W9's layout byte for
       byte, the locked bench of release 7.0's rules): SIGNOFF PASS for
       ``wcp`` and ``wcp125``, 29 checks each; coverage 99.54% lines,
       98.03% branches, mutants 29 of 30, 19 of 20; own checks 16 of 16; release
       7.0
     - +1.974 (10 ns), +0.161 (8 ns)
     - 0
     - +0.081
     - 
     - 0
     - 618,612
   * - REL8
     - 8d60b2b on W10's build
     - ``--release`` for both grades: SIGNOFF PASS, 30 checks each
       (record 16 of 16)
     - +1.974, +0.161
     - 0
     - +0.081
     - 
     - 0
     - 618,612

Records: :doc:`s1_sizing`, :doc:`p1_placement`, :doc:`f1_clock_tree`,
:doc:`f2_route`, :doc:`f3_eco_and_signoff`, :doc:`f4_trunk_layers`,
:doc:`w1_signoff`, :doc:`t1_trunk_pins`, :doc:`r1_sram_registers`,
:doc:`m1_mutants`, :doc:`w2_signoff`, :doc:`v1_views`, :doc:`rel1_release`,
:doc:`e1_eco1`, :doc:`m2_eco_mutants`, :doc:`rel11_release`, :doc:`pw0_power`,
:doc:`pw1_pw3_levers`, :doc:`w3_signoff`, :doc:`rel2_release`, :doc:`a0_cells`,
:doc:`c1_clock_tree`, :doc:`h1_hold_gap`, :doc:`x1_spec_points_and_mutants`,
:doc:`x2_mutants`, :doc:`a1r_rtl_sharing`, :doc:`a1_a5_levers`,
:doc:`w4_signoff`, :doc:`rel3_release`, :doc:`g0_grade125`, :doc:`c2_clock_tree_125`, :doc:`g1_g3_layouts`, :doc:`w5_signoff`, :doc:`rel4_release`, :doc:`b1_eco2_bench`, :doc:`fn1_fn2_findings`, :doc:`sp1_sp4_spares`, :doc:`w6_signoff`, :doc:`e3_eco2_signoff`, :doc:`rel5_release`, :doc:`rel51_release`, :doc:`sg1_spare_grid`, :doc:`rb1_repair_buffers`, :doc:`b2_release6_bench`, :doc:`et3_eco_flow`, :doc:`fb1_fbus_registers`, :doc:`l0_l1_early`, :doc:`w7_signoff`, :doc:`tp1_tp3_trunk_patch`, :doc:`w8_signoff`, :doc:`b3_release7_bench`, :doc:`l2_d1_release7_layout`, :doc:`w9_signoff`, :doc:`w10_signoff`. The compliance reports of the released layouts are
``w2_compliance.txt`` (release 1.0) and ``e1_compliance.txt`` (ECO 1) and ``w3_compliance.txt`` (release 2.0) and ``w4_compliance.txt`` (release 3.0) and ``w5_compliance.txt`` (release 4.0) and ``w6_compliance.txt`` (release 5.0) and ``w7_compliance.txt`` (the first release 6.0 candidate, which fails) and ``w8_compliance.txt`` (release 6.0) and ``w9_compliance.txt`` (run W9, not signed off) and ``w10_compliance.txt`` (release 7.0).
