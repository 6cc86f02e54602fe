V1: hand-off views
==================

The hand-off views are checked against the run that made them. Here that
is run W2: ``make signoff RECORD=1`` at commit 256be4c wrote the views with
``flow/views.sh`` from W2's routed database, timed them on their own (one
mode and corner per session, in OpenROAD's timer, which the sign-off command
uses, and in the router's), and then ran the sign-off command. We compared
the two afterwards, in W2's build folder, with

    python3 scripts/views_compare.py build/views/check.txt build/signoff-full/timing --run W2

which exited 0 (``views_compare: 39 groups, OpenROAD's timer within 5.0 ps
of sign-off in every one``). The comparison is not part of ``make``. To see
where the router's timer differs, the worst path of each such group was
reported in both timers from a copy of the views, with ``report_checks
-format full_clock_expanded`` on the views' own LEF, Liberty, netlist, SPEF
and constraints.

What the views hold
-------------------

The constraints in ``constraints/`` source the sign-off command's helper for
the mean clock arrival, so the views carry constraints that the timer writes
after the routed design, its parasitics and those constraints are loaded
(``flow/views_sdc.tcl``), one file for each mode and corner, because the
register pin at the mean arrival differs between corners. A grep in
``flow/views.sh`` stops on any ``source``, ``read_sdc`` or ``include`` line and
any absolute path. It found nothing in W2's six files, and each of them
loaded in a session that read only the views.

The parasitics come from OpenROAD's extraction of the DEF with the kit's
rules and the LEF's via resistance, with the capacitance scaled by 1.12 at
the slow corner and 0.88 at the fast one, as in sign-off. Each W2 SPEF holds
the same 37,849 nets and the same wire capacitance as the sign-off
command's (371.734, 331.906 and 292.077 pF, slow to fast). The views check
found every loaded net annotated. The 156 drivers without wires drive no
load.

The netlist is written from the database with only the fill cells left out,
so it holds W2's 24 antenna diodes, which the flow's ``6_final.v`` lacks.
``scripts/views_gds.py`` found all nine SRAMs placed in the GDS and each
equal to the kit's GDS, layer by layer. The abstract reads back with 555
pins, VDD on 18 and VSS on 17 TopMetal1 straps, Metal5 blocked in 1,205
bands between the reserved tracks, nothing on a reserved track or on
TopMetal2, and ``clk_core`` as a Metal5 pin at y = 950.78 to 950.98 um on the
west edge.

Two findings on W1's views still shape them. The router's own extraction
leaves out the via resistance (916 against sign-off's 1,697 ohm on the
1.9 mm wire of ``fbus_out_strobe[3]``, worth 111 ps of setup slack at the fast
corner), and the flow's ``6_final.v`` drops the antenna diodes, hence the
extraction and netlist above.

Timing from the views
---------------------

In OpenROAD's timer every group is within 0.6 ps of sign-off, for setup and
hold, in both modes and at all three corners. The router's timer is within
3.8 ps for hold, and up to 191.8 ps away for setup, on the same files. The
differences have two causes.

An output budgeted from a reference pin is captured, in the router's timer,
at that pin's early clock arrival derated by 0.95, where OpenROAD takes the
late arrival derated by 1.05. Where the path starts at an input port, the
router credits no reconvergence pessimism and the whole gap shows. In shift
mode at the slow corner the worst ``clk_core`` path is ``rst_core_n`` to
``bf_ready`` and the worst ``clk_axi`` path ``rst_axi_n`` to ``axi_awready``::

   reference pin, capture edge at 40 ns     router     OpenROAD
   read_data[17] of u_lane0.u_dec.g_ram[0]   41.7948    41.9834
   coef[3] of u_regs.g_coef[1]               41.8422    42.0356

so the required times are 30.5948 against 30.7834 ns and 30.6422 against
30.8356 ns. With the router's arrival 6.2 and 1.6 ps earlier, that leaves
182.4 and 191.8 ps less slack.

In functional mode the launching register shares most of its clock tree
with the reference pin and the router credits 176 ps back as reconvergence
pessimism, so ``fbus_out_data[81]`` at the slow corner is only 17.3 ps short
of sign-off.

The router's timer also reduces the extracted wires differently. The core
reset's path from ``u_rst_core.stage_n[3]`` into ``u_regs.read_error`` arrives
28 ps earlier (15.9776 against 16.0058 ns), which gives ``clk_axi`` its
28.8 ps more setup slack at the slow corner. The worst ``clk_core`` path in
W2 is a tile SRAM read (``u_tile1.g_bank[1]``, ``A_DOUT[7]``) into its
read-data register, which now sits at the macro. That output reaches 0.083
against 0.082 ns of slew, and the two timers agree to 0.4 ps.

.. list-table:: Worst slack of each path group (ns), run W2
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Group
     - Sign-off
     - Views, OpenROAD's timer
     - Views, router's timer
   * - func
     - slow_1p08V_125C
     - hold
     - clk_axi
     - 0.3377
     - 0.3377 (+0.0 ps)
     - 0.3339 (-3.8 ps)
   * - func
     - slow_1p08V_125C
     - hold
     - clk_core
     - 0.2914
     - 0.2914 (+0.0 ps)
     - 0.2917 (+0.3 ps)
   * - func
     - slow_1p08V_125C
     - hold
     - clk_fbus
     - 0.3526
     - 0.3531 (+0.5 ps)
     - 0.3532 (+0.6 ps)
   * - func
     - slow_1p08V_125C
     - setup
     - clk_axi
     - 4.7431
     - 4.7431 (+0.0 ps)
     - 4.7719 (+28.8 ps)
   * - func
     - slow_1p08V_125C
     - setup
     - clk_core
     - 1.6703
     - 1.6703 (+0.0 ps)
     - 1.6699 (-0.4 ps)
   * - func
     - slow_1p08V_125C
     - setup
     - clk_fbus
     - 2.2687
     - 2.2693 (+0.6 ps)
     - 2.2514 (-17.3 ps)
   * - func
     - slow_1p08V_125C
     - setup
     - path delay
     - 7.3028
     - 7.3028 (+0.0 ps)
     - 7.3028 (+0.0 ps)
   * - func
     - typ_1p20V_25C
     - hold
     - clk_axi
     - 0.1969
     - 0.1969 (+0.0 ps)
     - 0.1970 (+0.1 ps)
   * - func
     - typ_1p20V_25C
     - hold
     - clk_core
     - 0.1503
     - 0.1503 (+0.0 ps)
     - 0.1500 (-0.3 ps)
   * - func
     - typ_1p20V_25C
     - hold
     - clk_fbus
     - 0.1869
     - 0.1872 (+0.3 ps)
     - 0.1872 (+0.3 ps)
   * - func
     - typ_1p20V_25C
     - setup
     - clk_axi
     - 6.5572
     - 6.5572 (+0.0 ps)
     - 6.5730 (+15.8 ps)
   * - func
     - typ_1p20V_25C
     - setup
     - clk_core
     - 3.4078
     - 3.4079 (+0.1 ps)
     - 3.4082 (+0.4 ps)
   * - func
     - typ_1p20V_25C
     - setup
     - clk_fbus
     - 2.8205
     - 2.8208 (+0.3 ps)
     - 2.8004 (-20.1 ps)
   * - func
     - typ_1p20V_25C
     - setup
     - path delay
     - 7.5722
     - 7.5722 (+0.0 ps)
     - 7.5722 (+0.0 ps)
   * - func
     - fast_1p32V_m40C
     - hold
     - clk_axi
     - 0.1178
     - 0.1178 (+0.0 ps)
     - 0.1170 (-0.8 ps)
   * - func
     - fast_1p32V_m40C
     - hold
     - clk_core
     - 0.0673
     - 0.0673 (+0.0 ps)
     - 0.0672 (-0.1 ps)
   * - func
     - fast_1p32V_m40C
     - hold
     - clk_fbus
     - 0.1011
     - 0.1013 (+0.2 ps)
     - 0.1013 (+0.2 ps)
   * - func
     - fast_1p32V_m40C
     - setup
     - clk_axi
     - 7.5665
     - 7.5665 (+0.0 ps)
     - 7.5765 (+10.0 ps)
   * - func
     - fast_1p32V_m40C
     - setup
     - clk_core
     - 3.8780
     - 3.8782 (+0.2 ps)
     - 3.8782 (+0.2 ps)
   * - func
     - fast_1p32V_m40C
     - setup
     - clk_fbus
     - 3.0875
     - 3.0878 (+0.3 ps)
     - 3.0734 (-14.1 ps)
   * - func
     - fast_1p32V_m40C
     - setup
     - path delay
     - 7.7157
     - 7.7157 (+0.0 ps)
     - 7.7157 (+0.0 ps)
   * - shift
     - slow_1p08V_125C
     - hold
     - clk_axi
     - 0.3377
     - 0.3377 (+0.0 ps)
     - 0.3339 (-3.8 ps)
   * - shift
     - slow_1p08V_125C
     - hold
     - clk_core
     - 0.2914
     - 0.2914 (+0.0 ps)
     - 0.2916 (+0.2 ps)
   * - shift
     - slow_1p08V_125C
     - hold
     - clk_fbus
     - 0.3526
     - 0.3531 (+0.5 ps)
     - 0.3532 (+0.6 ps)
   * - shift
     - slow_1p08V_125C
     - setup
     - clk_axi
     - 16.9810
     - 16.9810 (+0.0 ps)
     - 16.7892 (-191.8 ps)
   * - shift
     - slow_1p08V_125C
     - setup
     - clk_core
     - 15.4791
     - 15.4791 (+0.0 ps)
     - 15.2967 (-182.4 ps)
   * - shift
     - slow_1p08V_125C
     - setup
     - clk_fbus
     - 17.7175
     - 17.7175 (+0.0 ps)
     - 17.7170 (-0.5 ps)
   * - shift
     - typ_1p20V_25C
     - hold
     - clk_axi
     - 0.1969
     - 0.1969 (+0.0 ps)
     - 0.1970 (+0.1 ps)
   * - shift
     - typ_1p20V_25C
     - hold
     - clk_core
     - 0.1503
     - 0.1503 (+0.0 ps)
     - 0.1500 (-0.3 ps)
   * - shift
     - typ_1p20V_25C
     - hold
     - clk_fbus
     - 0.1869
     - 0.1872 (+0.3 ps)
     - 0.1872 (+0.3 ps)
   * - shift
     - typ_1p20V_25C
     - setup
     - clk_axi
     - 17.7117
     - 17.7117 (+0.0 ps)
     - 17.5938 (-117.9 ps)
   * - shift
     - typ_1p20V_25C
     - setup
     - clk_core
     - 16.7975
     - 16.7975 (+0.0 ps)
     - 16.6861 (-111.4 ps)
   * - shift
     - typ_1p20V_25C
     - setup
     - clk_fbus
     - 18.1107
     - 18.1107 (+0.0 ps)
     - 18.1104 (-0.3 ps)
   * - shift
     - fast_1p32V_m40C
     - hold
     - clk_axi
     - 0.1178
     - 0.1178 (+0.0 ps)
     - 0.1170 (-0.8 ps)
   * - shift
     - fast_1p32V_m40C
     - hold
     - clk_core
     - 0.0674
     - 0.0674 (+0.0 ps)
     - 0.0673 (-0.1 ps)
   * - shift
     - fast_1p32V_m40C
     - hold
     - clk_fbus
     - 0.1011
     - 0.1013 (+0.2 ps)
     - 0.1013 (+0.2 ps)
   * - shift
     - fast_1p32V_m40C
     - setup
     - clk_axi
     - 18.1289
     - 18.1289 (+0.0 ps)
     - 18.0524 (-76.5 ps)
   * - shift
     - fast_1p32V_m40C
     - setup
     - clk_core
     - 17.5527
     - 17.5527 (+0.0 ps)
     - 17.4788 (-73.9 ps)
   * - shift
     - fast_1p32V_m40C
     - setup
     - clk_fbus
     - 18.3077
     - 18.3077 (+0.0 ps)
     - 18.3075 (-0.2 ps)

The differences are from the sign-off figure. The check's lines are in the
views folder's ``check.txt``.

Bad inputs and what was not checked
-----------------------------------

Each check was seen to fail once on a bad input, on W1's views: the
abstract's read-back on a copy with one VDD strap moved to Metal5, the SDC
grep on the committed constraints (line 42 of ``constraints/wcp_func.sdc``,
``source /opt/signoff/sdc.tcl``), the GDS comparison on a copy with the gain
SRAM emptied and on one with a layer of a two-port SRAM removed, the
annotation check on a SPEF without the net of ``rec_valid``, and the pin
table on a DEF with ``clk_core`` on a reserved Metal5 track. The comparison
failed again on W2, on a copy of ``check.txt`` with OpenROAD's func, slow,
setup ``clk_core`` figure moved by 10 ps (exit 1).

- The Liberty models were not compared with the netlist's timing. Only
  their clock-to-output of ``rec_valid`` was read (2.63, 1.63 and 1.07 ns at
  the first table point, slow to fast, W2), which shows each corner's own
  delays. No model of the shift mode is written.
- The views were not loaded into a chip, and the netlist was not run
  through LVS on its own.
- The workload current at the slow and fast corners is estimated, not
  measured.
- ``make views`` ran only inside W2's ``make signoff``, and the comparison
  above was run by hand on its output.
