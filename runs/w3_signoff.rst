W3: sign-off of release 2.0
===========================

Run W3 is ``make signoff RECORD=1`` in a clean clone of commit a05660b
beside the lock, with an empty build folder: synthesis, the layout to GDS,
the hand-off views, the final equivalence proof, the whole sign-off command
and the own checks, in 56 min 45 s (42 min of it the DRC deck with the
extra rules). The flow's stages ran once each from their content stamps,
and the final netlist is byte for byte that of run PW3.

Result
------

The sign-off command gave SIGNOFF PASS for ``wcp``: 29 checks passed and the
goals with them (rows per second, die area and ``power_mw`` at 48.797 mW
against at most 51.9). Frozen, rebuilt, levels, faults and record do not
apply to this run. Six of the seven own checks passed (compliance, clock
report, scan shift through all eight chains, four-state reset check, long
runs, power at three corners). The utilization check failed::

    utilization: FAIL the floorplan is at 51.10%, not the starting 52%

The outline is fixed since RTL freeze, and release 2.0's levers took 154
flops and 2,111 synthesized cells out of the design (28,175 cells against
30,286 in run PW0), so the starting utilization on the fixed core fell
from 52.0% to 51.1%. The check's bound is that the figure rounds to 52%.
The miss stands in ``signoff/pending`` with this figure. We added no logic
to reach a size.

Before and after
----------------

Power on the workload at the typical corner, sign-off figures. Release 1.1
is run E2.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Release 1.1 (E2)
     - Release 2.0 (W3)
     - Change
   * - Clock network
     - 8.85
     - 7.45
     - -1.40
   * - Registers
     - 24.83
     - 18.01
     - -6.82
   * - Combinational
     - 7.19
     - 6.53
     - -0.66
   * - SRAMs
     - 16.81
     - 16.81
     - 0
   * - Total
     - 57.68
     - 48.80
     - -8.88 (-15.4%)
   * - of which internal, switching, leakage
     - 46.35, 11.32, 0.010
     - 38.33, 10.46, 0.010
     -

Our own report on the same layout and workload (``scripts/power_corners.sh``,
one corner a session):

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
     - 48.68
     - 7.45
     - 17.92
     - 6.52
     - 16.79
     - 0.010
     - 40.6
   * - slow, 1.08 V, 125 C
     - 40.59
     - 5.99
     - 15.11
     - 5.41
     - 14.08
     - 0.049
     - 37.6
   * - fast, 1.32 V, -40 C (SRAMs at -55 C)
     - 60.24
     - 9.16
     - 21.80
     - 7.81
     - 21.47
     - 0.023
     - 45.6

By unit at typical, the CORDICs fell from 8.82 and 8.60 mW (PW0) to 6.12
and 5.78 mW, the gain curve from 1.09 to 0.28 mW, bank control from 0.86
to 0.10 mW, the reader from 0.84 to 0.56 mW and the packer from 0.25 to
0.07 mW. The decimators (11.0 and 10.9 mW, 8.1 of each in the SRAMs) and
the foreign bus (3.8 mW) are now the largest units.

Timing and layout
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (E2)
     - Release 2.0 (W3)
   * - Setup, slow
     - +1.047 ns
     - +1.825 ns (tile SRAM read)
   * - Hold, fast
     - +0.067 ns
     - +0.029 ns
   * - ``clk_core`` mean insertion, slow (sign-off)
     - 1.89 ns
     - 2.27 ns
   * - Latest insertion and skew of ``clk_core`` (own clock report, slow)
     - 2.144 ns, 0.507 ns
     - 2.391 ns, 0.348 ns
   * - Port skew
     - 0.226 ns
     - 0.071 ns
   * - Clock-pin slew, typical
     - 57 ps
     - 84 ps
   * - IR drop
     - 0.36% (4.3 mV)
     - 0.42% (5.1 mV)
   * - Cells placed, utilization final
     - 37,484, 57.23%
     - 36,597, 56.38%
   * - Scan chains
     - 694 to 707 flops
     - 677 or 678 flops, all eight shifted end to end
   * - Clock gates
     - 26
     - 81 (59 on ``clk_core``, 2,339 sinks behind them; 22 on ``clk_axi``)
   * - Coverage, lines and branches
     - 99.49%, 97.56%
     - 99.52%, 97.63%
   * - Mutants, all and control
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20

The compliance report is clean (``runs/w3_compliance.txt``): 912 core clock
trunk nets in its count, 2,778 pin stacks, no trunk wire below Metal4, no
shape on a reserved Metal5 track or on TopMetal2, padding on every
pin-dense cell. The trunk patch took one round (264 nets) and found nothing
in the second. DRC with the extra rules and LVS are clean; the kit's
density rules were not run, as in the earlier releases.

Hold at the fast corner is the smallest of the three releases, +0.029 ns at
a decimator SRAM's write data pin (``B_DIN[20]`` of lane 0's slot 0 SRAM,
from ``sum[0][13]``); the next is +0.082 ns at a foreign bus input. The ECO stage repaired hold to +0.098 ns in the
router's timer, and the sign-off timer reads 0.07 ns less on the extracted
layout. The two mutants that survive are a reset constant of the
decimator's ``sum_control`` and one bit of the threshold's phase line
write, the same kinds as in release 1.1.

Not run in W3: the proof and the exhaustive run of the CORDIC (outside
``make signoff``), and the density rules.
