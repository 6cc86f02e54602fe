PW1 to PW3: the power levers one at a time
==========================================

Each run lays out the whole block from an empty build folder with one more
lever than the run before (``make gds`` in a clean clone, then the
sign-off command with ``--only power,slack,clocks,electrical``), so that a
lever's line is the difference from the line above. Power is the sign-off
command's, on the workload at the typical corner. PW0 is release 1.1's
RTL with the release flow (run PW0).

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Total (mW)
     - Clock network
     - Registers
     - Combinational
     - SRAMs
     - Setup (ns)
     - Hold, fast (ns)
     - Insertion, skew (ns)
   * - PW0
     - 077fa74
     - 58.09
     - 8.95
     - 24.79
     - 7.54
     - 16.81
     - +1.673
     - +0.095
     - 2.21, 0.25
   * - PW1, leaf inverters
     - 077fa74 with the flow of 47e346f
     - 55.97
     - 7.05
     - 24.60
     - 7.52
     - 16.81
     - +1.708
     - +0.064
     - 2.11, 0.20
   * - PW2, phase path and rare loads gated
     - RTL of f7fe092, flow of 09574e4
     - 49.62
     - 6.45
     - 19.29
     - 7.08
     - 16.81
     - +1.794
     - +0.077
     - 2.17, 0.18
   * - PW3, CORDIC word widths
     - RTL of a97687b, flow of f7fe092
     - 48.80
     - 7.45
     - 18.01
     - 6.53
     - 16.81
     - +1.825
     - +0.029
     - 2.33, 0.23

Insertion is the latest mean register arrival of a clock at the slow
corner and skew the sign-off command's, both from its clocks check.

PW1. Giving the tree builder ``sg13g2_inv_2`` for the cells that drive the
sink clusters took the clock network from 8.95 to 7.05 mW. The builder kept
an even number of inversions to every sink, the clock-pin slew rose from 55
to 93 ps at typical (limit 150 ps), and insertion fell by 0.1 ns. Trial
trees on PW0's placement (buffers of size 2 and 4 at the leaves, a smaller
cluster span, size-4 buffers through the tree) saved less or stretched
insertion past 3 ns.

PW2. The phase path's 32 gates and 23 gates on registers that load once a
row or less took the registers from 24.60 to 19.29 mW, and the tree below
the gates from 7.05 to 6.45 mW. The gates' own share is 0.12 mW. The
latest register on ``clk_core`` is now a gated one (the decimator's
coefficients), 2.17 ns mean insertion at slow.

PW3. Narrowing x and y took 208 flops out of the CORDIC: registers 19.29 to
18.01 mW, combinational 7.08 to 6.53 mW. The clock network rose by 1.0 mW
because the builder put 227 ``buf_8`` cells in the upper tree on this
placement, against 121 in PW2, so the total fell by 0.8 mW. A trial tree on
PW3's placement with ``sg13g2_inv_8`` for the inner cells came to 0.9 mW
less clock power with 1.55 ns insertion, but 0.35 ns of the builder's own
skew, over its bound of 0.3 ns; we kept the tree of PW1 to PW3.

On PW3's layout the own clock report gives ``clk_core`` at 2.391 ns latest
and 0.348 ns skew (func, slow), the compliance report is clean with no trunk
wire below Metal4 (1,144 trunk nets patched in one round and checked in a
second), and hold at the fast corner is the lowest of the series at
+0.029 ns. Starting utilization is 51.1% (484,245 um2 of cells and
973,924 um2 of macros on the fixed core), 0.9 points under the plan's 52%
because the levers removed 154 flops net and their logic.

Not run on PW1 to PW3: DRC, LVS, IR drop, the function checks on the
netlists and the own checks other than those named above. These come with
the whole run W3.
