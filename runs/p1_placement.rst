P1: first placement of the full netlist
=======================================

The N = 14 netlist was taken through floorplan, macro placement, pins, the
rule script, scan swap, power grid, global placement and scan stitching in
about 20 seconds.

- Die 1,447.20 x 2,022.30 um, core 1,427.04 x 1,999.62 um, 52.0% utilization
  at the floorplan and 56.1% after placement, 35,169 cells.
- Eight chains of 694 or 695 scan flops, two lockup latches.
- Setup WNS clk_core -0.43 ns (TNS -3.38 ns, 12 endpoints), clk_axi
  +3.57 ns, clk_fbus +1.90 ns, with ideal clocks.

All twelve failing endpoints are counters of the ingress (ping number and
row count) reached from the ``bf_valid`` port, whose 4.0 ns input delay
leaves 6 ns for the handshake and the counter update::

   4.00    4.00 ^ input external delay
   0.83    5.02 ^ input7296/X (sg13g2_buf_1)
   1.54    7.78 ^ _25845_/Y (sg13g2_nor3_1)        slew 1.72 ns
   ...
           9.78 ^ u_ingress.ping_number[7]/D
          -0.43   slack (VIOLATED)

The path is driven by a weak input buffer and a nor3 with a slew of 1.7 ns,
which placement repairs only for design rules. The miss is within the 0.5 ns
that the trial netlist allows at placement, and we leave it to timing repair
after the clock tree. If that repair does not close it, the fix is in the
ingress: update the ping and row counters one cycle later from the
registered beat.

The early sign-off run on this DEF passed its constraint, exception and
design-rule checks, the floorplan check passed, and the placed netlist was
proved equivalent to the RTL.
