PW0: where the power goes before any change
==========================================

Run PW0 lays out the main line at commit 077fa74, which is release 1.1's
function with ECO 1 folded into the RTL, with the release flow unchanged
(``make gds`` in a clean clone, empty build folder, about 3 minutes). Power
comes from the sign-off command (``--only power,slack,clocks,electrical``)
and from our own report ``scripts/power_corners.sh`` on the same layout
and the same workload run (``+test=workload +case=workload``, two pings of
64 rows at full rate, 352,376 ns). The beat valid is high in 93% of the
cycles.

Power at three corners
----------------------

Our own report times the workload's activity on the final netlist with
each corner's extracted parasitics, one corner a session. At typical it is
within 0.2% of the sign-off command (58.088 mW), group by group within 0.4%.

.. list-table::
   :header-rows: 1

   * - Corner
     - Total (mW)
     - Clock network
     - Registers
     - Combinational
     - SRAMs
     - Leakage
     - Current (mA)
   * - typical, 1.20 V, 25 C
     - 57.97
     - 8.95
     - 24.70
     - 7.53
     - 16.79
     - 0.011
     - 48.3
   * - slow, 1.08 V, 125 C
     - 48.25
     - 7.16
     - 20.77
     - 6.24
     - 14.08
     - 0.051
     - 44.7
   * - fast, 1.32 V, -40 C (SRAMs at -55 C)
     - 71.51
     - 11.11
     - 29.91
     - 9.02
     - 21.47
     - 0.024
     - 54.2

By unit and by clock
--------------------

A clock tree cell is shared out over the registers behind it, and a
combinational cell goes to the unit of the register, SRAM or port that it
drives. Typical corner, mW.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock network
     - Registers
     - Combinational
     - SRAMs
     - Total
   * - CORDIC, lane 0 / lane 1
     - 1.66 / 1.61
     - 5.72 / 5.58
     - 1.44 / 1.40
     -
     - 8.82 / 8.60
   * - Decimator, lane 0 / lane 1
     - 0.81 / 0.81
     - 1.93 / 1.83
     - 0.46 / 0.43
     - 8.13 / 8.13
     - 11.32 / 11.19
   * - Gain, lane 0 / lane 1
     - 0.32 / 0.27
     - 1.07 / 1.04
     - 0.62 / 0.62
     -
     - 2.01 / 1.92
   * - Log compression, lane 0 / lane 1
     - 0.07 / 0.06
     - 0.19 / 0.18
     - 0.06 / 0.11
     -
     - 0.31 / 0.34
   * - Foreign bus
     - 1.00
     - 2.67
     - 0.26
     -
     - 3.93
   * - Ingress
     - 0.37
     - 0.87
     - 0.12
     -
     - 1.35
   * - Threshold
     - 0.34
     - 0.80
     - 0.07
     -
     - 1.21
   * - Gain curve
     - 0.35
     - 0.74
     - 0.00
     -
     - 1.09
   * - Bank control, reader, packer
     - 0.59
     - 1.26
     - 0.10
     -
     - 1.95
   * - Tiles (two)
     - 0.41
     - 0.58
     - 0.03
     - 0.54
     - 1.55
   * - Register file
     - 0.21
     - 0.24
     - 0.02
     -
     - 0.47
   * - Port buffers
     -
     -
     - 1.79
     -
     - 1.79

By clock: ``clk_core`` 51.71 mW, ``clk_fbus`` 5.78 mW, ``clk_axi`` 0.47 mW.

The largest register groups are the CORDIC's x, y and z pipelines, 1.7 to
1.9 mW in each lane for each of the three (about 6.3 uW a flop, their data
toggling on a quarter to a half of the cycles), then the two foreign bus
stages at 1.18 mW each. A flop whose clock runs costs about 4.1 uW from its
clock pin alone, whatever its data does, and close to nothing behind a
closed clock gate: the 220 staged-configuration flops of the ingress draw
0.002 mW.

SRAM enables
------------

.. list-table::
   :header-rows: 1

   * - SRAM
     - Port A
     - Port B
   * - decimator slot 0 (each lane)
     - read 87.2%
     - write 87.2%
   * - decimator slot 1 (each lane)
     - read 75.6%
     - write 77.0%
   * - tile bank 0 / bank 1 (each lane)
     - 17.4% / 13.1% (read 11.6 / 8.7, write 5.8 / 4.4)
     -
   * - gain curve
     - 0.75%
     -

Each decimator access is one that the beat needs: slot 0 is read and
written on every beat but the first row of its window, slot 1 on the rows
of the old window less its last. The four decimator SRAMs draw 16.3 mW.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Clock
     - Buffers and inverters
     - Clock gates (registers behind)
     - Sinks
     - Levels
     - Wire (um)
     - Sink capacitance (pF)
   * - ``clk_core``
     - 1,128 (buf_8 284, buf_4 327, inv_4 219, ...)
     - 8 (1,185)
     - 4,966
     - 23 to 27
     - 119,438
     - 14.8
   * - ``clk_axi``
     - 149
     - 18 (220)
     - 334
     - 15 to 17
     - 20,185
     - 1.0
   * - ``clk_fbus``
     - 100
     -
     - 289
     - 26
     - 9,032
     - 0.86

640 of the 658 leaf cells of ``clk_core`` drive five to eight sinks, the
kit's fanout limit being eight.

Timing and layout
-----------------

Sign-off figures: setup +1.673 ns (slow), hold +0.095 ns (fast),
``clk_core`` mean insertion 2.21 ns at slow, skew 0.25 ns, port skew
0.114 ns, clock-pin slew 55 ps at typical. Utilization 52.0% at the
floorplan, 57.4% final.

The stall logic of ECO 1 now sits with the register file in the south-east
(its 20 flops around x = 1,165 um, y = 272 um) rather than beside the
ingress's port side, since its count is read there; ``bf_valid`` enters
on the west edge at y = 1,508 um. Port skew is 0.114 ns (release 1.1:
0.226 ns), and the worst setup path is again a tile SRAM read
(+1.673 ns), as in release 1.0.

Not clean: the compliance report of this layout fails with 49.3 um of core
clock trunk wire on Metal2 and Metal3 in 85 pieces. The trunk patch
stopped after its four rounds with 13 nets still patched each round, on a
tree of 479 trunk nets (release 1.0 had 215). This is the release flow's
behaviour on the folded RTL and is mended before release 2.0.
