S1: synthesis and the CORDIC size
=================================

We synthesized the complete RTL at the slow corner with the functional
constraints three times, with ``CORDIC_ITERATIONS`` at 10, 12 and 14, to
choose the size as the specification asks: the setting whose logic-cell
count comes nearest the planned 32,000.

.. list-table::
   :header-rows: 1

   * - N
     - All cells
     - Buffers and ties
     - Logic cells
     - Registers
     - Worst slack, fan-out wires (ns)
   * - 10
     - 27,348
     - 1,492
     - 25,847
     - 4,905
     - -0.77
   * - 12
     - 28,599
     - 1,466
     - 27,124
     - 5,235
     - -0.80
   * - 14
     - 30,203
     - 1,511
     - 28,683
     - 5,555
     - -1.30

All cells include the nine SRAMs. The worst paths were CORDIC stage adders
and the gain multiplier's first stage. Synthesis's own estimate of the
layout met the clock in every case, while its plain report, with wires by
fan-out alone, did not. We took N = 14, which leaves the design about 10%
under the planned count with every unit at full function, and judged the
slack at placement (run P1).

Per unit at N = 12, from synthesis with the hierarchy kept: each lane about
9,000 cells (gain 2,551, CORDIC 3,860, decimator 2,758, log 168), threshold
1,827, reader 2,142, packer 708, bank control 627, curve unit 1,032, ingress
827, register file 901, foreign bus 324.
