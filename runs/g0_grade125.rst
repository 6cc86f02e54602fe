G0: release 3.0 at 125 MHz
==========================

Run G0 times release 3.0's routed layout (run W4, rebuilt from 5ff484a),
unchanged, with the constraints of the 125 MHz grade: ``clk_core`` at 8 ns
with 0.24 ns of setup uncertainty, ``clk_axi`` at 16 ns with 0.48 ns, the
port budgets at 3.2 ns (``bf_``), 4.0 ns (``rec_``), 7.2 ns (``axi_``) and
4.0 ns (``fbus_``). The constraint files are those of commit e6d81f9, which
take the period from ``CORE_PERIOD_NS``. What was run, on a checkout of
e6d81f9 whose build folder is W4's::

    signoff run signoff/wcp125.toml --only slack,clocks,electrical,sdc,constrained,exceptions
    signoff run signoff/wcp.toml --only slack,clocks,sdc
    scripts/timing_classes.tcl (slow and fast, each in its own session, on
      sign-off's extracted parasitics of that corner), scripts/timing_classes.py
    scripts/path_summary.py on the 20 worst setup paths at the slow corner

At 100 MHz the same files give W4's sign-off figures to the picosecond
(setup +1.7259 ns, hold +0.0514 ns at the fast corner), so the constraints
that take the period change nothing at the first grade.

Result
------

At 125 MHz sign-off fails only setup at the slow corner: **WNS -0.214 ns,
TNS -5.404 ns, 87 of 10,976 endpoints**. Hold, the output paths, pulse
width, the electrical limits, the constraint checks and the port skew all
pass. Setup at the typical corner is +2.17 ns and at the fast corner
+2.72 ns. Hold is +0.224 ns at the slow corner and +0.051 ns at the fast
corner (``axi_wdata[4]`` to ``u_regs.write_data[4]``), as at 100 MHz, since
no hold bound depends on the period.

Setup at the slow corner by class (endpoints within 3 ns of failing; a
class that is not listed has more than 3 ns):

.. list-table::
   :header-rows: 1

   * - Class
     - Failing
     - WNS (ns)
     - TNS (ns)
     - Under 0.3 ns
   * - Tile SRAM reads
     - 83
     - -0.214
     - -4.903
     - 108
   * - Decimator (multiplier products)
     - 4
     - -0.201
     - -0.501
     - 20
   * - Gain (multiplier products)
     - 0
     - +0.031
     - 0
     - 15
   * - Log
     - 0
     - +0.322
     - 0
     - 0
   * - Threshold
     - 0
     - +0.442
     - 0
     - 0
   * - CORDIC
     - 0
     - +0.695
     - 0
     - 0
   * - Packer
     - 0
     - +0.996
     - 0
     - 0
   * - Reader
     - 0
     - +1.092
     - 0
     - 0
   * - ``rec_`` ports
     - 0
     - +1.155
     - 0
     - 0
   * - ``bf_`` ports
     - 0
     - +1.560
     - 0
     - 0
   * - Tiles and bank control
     - 0
     - +1.763
     - 0
     - 0
   * - Decimator SRAM reads
     - 0
     - +1.874
     - 0
     - 0
   * - ``fbus_`` ports
     - 0
     - +2.055
     - 0
     - 0
   * - Gain SRAM read
     - 0
     - +2.107
     - 0
     - 0
   * - Ingress
     - 0
     - +2.654
     - 0
     - 0
   * - SRAM address and write, ``axi_`` ports, AXI crossing, register file,
       foreign bus stages, resets
     - 0
     - over +3
     - 0
     - 0

The 20 worst setup paths at the slow corner (clock network delay of the
launch and capture register, data path from the launch clock pin, in ns):

.. list-table::
   :header-rows: 1

   * - Slack
     - Cell stages
     - Launch / capture clock
     - Data path
     - Start point
     - End point
   * - -0.214
     - 1
     - 2.259 / 2.175
     - 7.677
     - ``u_tile1.g_bank[0].u_sram.u_macro``
     - ``u_tile1.g_bank[0].u_sram.read_data[23]$_DFF_P_``
   * - -0.214
     - 1
     - 2.259 / 2.175
     - 7.677
     - ``u_tile1.g_bank[0].u_sram.u_macro``
     - ``u_tile1.g_bank[0].u_sram.read_data[24]$_DFF_P_``
   * - -0.209
     - 1
     - 2.259 / 2.177
     - 7.673
     - ``u_tile1.g_bank[0].u_sram.u_macro``
     - ``u_tile1.g_bank[0].u_sram.read_data[25]$_DFF_P_``
   * - -0.208
     - 1
     - 2.259 / 2.182
     - 7.679
     - ``u_tile1.g_bank[0].u_sram.u_macro``
     - ``u_tile1.g_bank[0].u_sram.read_data[20]$_DFF_P_``
   * - -0.207
     - 1
     - 2.259 / 2.177
     - 7.672
     - ``u_tile1.g_bank[0].u_sram.u_macro``
     - ``u_tile1.g_bank[0].u_sram.read_data[26]$_DFF_P_``
   * - -0.207
     - 1
     - 2.259 / 2.182
     - 7.679
     - ``u_tile1.g_bank[0].u_sram.u_macro``
     - ``u_tile1.g_bank[0].u_sram.read_data[19]$_DFF_P_``
   * - -0.202
     - 1
     - 2.259 / 2.182
     - 7.673
     - ``u_tile1.g_bank[0].u_sram.u_macro``
     - ``u_tile1.g_bank[0].u_sram.read_data[22]$_DFF_P_``
   * - -0.202
     - 1
     - 2.259 / 2.182
     - 7.674
     - ``u_tile1.g_bank[0].u_sram.u_macro``
     - ``u_tile1.g_bank[0].u_sram.read_data[21]$_DFF_P_``
   * - -0.200
     - 34
     - 2.526 / 2.160
     - 7.256
     - ``u_lane0.u_dec.coef[1][7]$_DFF_P_``
     - ``u_lane0.u_dec.product_high[1][22]$_DFF_P_``
   * - -0.142
     - 33
     - 2.526 / 2.160
     - 7.184
     - ``u_lane0.u_dec.coef[1][7]$_DFF_P_``
     - ``u_lane0.u_dec.product_high[1][21]$_DFF_P_``
   * - -0.117
     - 32
     - 2.526 / 2.132
     - 7.149
     - ``u_lane0.u_dec.coef[1][7]$_DFF_P_``
     - ``u_lane1.u_dec.product_high[1][22]$_DFF_P_``
   * - -0.106
     - 1
     - 2.226 / 2.206
     - 7.654
     - ``u_tile1.g_bank[1].u_sram.u_macro``
     - ``u_tile1.g_bank[1].u_sram.read_data[17]$_DFF_P_``
   * - -0.106
     - 1
     - 2.226 / 2.206
     - 7.655
     - ``u_tile1.g_bank[1].u_sram.u_macro``
     - ``u_tile1.g_bank[1].u_sram.read_data[16]$_DFF_P_``
   * - -0.104
     - 1
     - 2.226 / 2.205
     - 7.652
     - ``u_tile1.g_bank[1].u_sram.u_macro``
     - ``u_tile1.g_bank[1].u_sram.read_data[18]$_DFF_P_``
   * - -0.091
     - 1
     - 2.259 / 2.197
     - 7.676
     - ``u_tile1.g_bank[0].u_sram.u_macro``
     - ``u_tile1.g_bank[0].u_sram.read_data[3]$_DFF_P_``
   * - -0.089
     - 1
     - 2.259 / 2.199
     - 7.677
     - ``u_tile1.g_bank[0].u_sram.u_macro``
     - ``u_tile1.g_bank[0].u_sram.read_data[6]$_DFF_P_``
   * - -0.088
     - 1
     - 2.226 / 2.223
     - 7.658
     - ``u_tile1.g_bank[1].u_sram.u_macro``
     - ``u_tile1.g_bank[1].u_sram.read_data[24]$_DFF_P_``
   * - -0.087
     - 1
     - 2.226 / 2.223
     - 7.657
     - ``u_tile1.g_bank[1].u_sram.u_macro``
     - ``u_tile1.g_bank[1].u_sram.read_data[25]$_DFF_P_``
   * - -0.087
     - 1
     - 2.259 / 2.197
     - 7.673
     - ``u_tile1.g_bank[0].u_sram.u_macro``
     - ``u_tile1.g_bank[0].u_sram.read_data[4]$_DFF_P_``
   * - -0.086
     - 1
     - 2.226 / 2.223
     - 7.657
     - ``u_tile1.g_bank[1].u_sram.u_macro``
     - ``u_tile1.g_bank[1].u_sram.read_data[23]$_DFF_P_``

The tile SRAM read is the class that the kit sets. The macro's clock pin
arrives at 2.259 ns and its access takes 7.677 ns with the 5% derate, the
capture register (a scan flop, ``sg13g2_sdfrbpq_1``) beside the macro wants
0.315 ns of setup, the uncertainty is 0.24 ns and the common part of the two
clock paths gives back 0.102 ns. No logic lies between the macro and its
register, so only an earlier macro clock, a faster capture register or a
later capture clock moves it; the interface specification fixes the
reader's latency at 5 cycles at most, which the reader already uses, so a
second cycle for the read is not free. The address, write enable and data
paths into the tile SRAMs have more than 3 ns of setup slack and +0.064 ns
of hold at the fast corner, so an earlier macro clock has room on that side.

The decimator paths start at lane 0's coefficient registers, which drive
the multipliers of both lanes since release 3.0 shares lane 0's control,
and take 32 to 34 cell stages and 7.15 to 7.26 ns. Their launch register's
clock arrives 0.37 to 0.39 ns after the capture register's, so most of the
miss is clock skew between the decimator's two ends. The gain products
start at the gain curve's output register ``u_tvg.gain``, which feeds the
multipliers of both lanes.

Clock tree against the 125 MHz grade
------------------------------------

The tree is W4's, so our clock report's figures are W4's (slow corner,
func mode): ``clk_core`` latest insertion **2.474 ns against 2.16 ns
(fails)**, earliest 2.081 ns, spread **0.393 ns against 0.48 ns (passes)**;
``clk_axi`` 2.286 ns and ``clk_fbus`` 2.352 ns latest. At the fast corner
1.082 ns latest and 0.170 ns spread. Sign-off's port skew is 0.075 ns for
``clk_core`` at the slow corner (limit 0.5 ns).

What follows
------------

Three classes need work at 125 MHz: the tile SRAM read, the decimator and
gain products (-0.2 to +0.03 ns), and the clock tree's insertion delay
(0.31 ns over). The plan's section Speed grade takes each with its fix.
