W4: sign-off of release 3.0
===========================

Run W4 is ``make signoff RECORD=1`` in a clean clone of commit 5ff484a
beside the lock, with an empty build folder: synthesis, the outline's
floorplan, the layout to GDS, the hand-off views, the final equivalence
proof, the whole sign-off command and the own checks, in 118 min. The DRC
deck with the extra rules took 87 min of it (42 min in run W3, on a less
busy machine). The final layout is byte for byte run A5's, apart from the
tools' header lines.

Result
------

The sign-off command gave SIGNOFF PASS for ``wcp``: 29 checks passed, the
goals among them (rows per second, die area and ``power_mw`` at 47.248 mW
against at most 51.9). Frozen, rebuilt, levels, faults and record do not
apply to this run. All ten own checks passed::

    own-checks python3 scripts/compliance.py: passed
    own-checks scripts/clock_report.sh: passed
    own-checks scripts/scan_shift.sh: passed
    own-checks scripts/reset_xcheck.sh: passed
    own-checks timeout 900 openroad -no_init -exit -threads 4 scripts/utilization.tcl: passed
    own-checks tb/long_runs.sh: passed
    own-checks scripts/power_corners.sh: passed
    own-checks scripts/ir_corners.sh: passed
    own-checks python3 scripts/clock_spacing.py ...: passed
    own-checks scripts/clock_levels.sh: passed
    own checks: 10 passed, 0 failed

The utilization check read 51.96% at the floorplan and 56.76% on the final
layout, so ``signoff/pending`` is empty.

Before and after
----------------

Sign-off figures unless a script is named. Release 2.0 is run W3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (W3)
     - Release 3.0 (W4)
   * - Die
     - 1,447.20 x 2,022.30 um
     - 1,431.36 x 1,999.62 um
   * - Core
     - 1,427.04 x 1,999.62 um
     - 1,411.20 x 1,976.94 um
   * - Synthesized cells, cell area
     - 28,175, 484,245 um2
     - 27,840, 475,614 um2
   * - Placed cells, cell area
     - 36,597, 635,009 um2
     - 34,441, 609,702 um2
   * - Utilization at the floorplan and final (``scripts/utilization.tcl``)
     - 51.10%, 56.38%
     - 51.96%, 56.76%
   * - Power, typical (clock network, registers, combinational, SRAMs)
     - 48.80 mW (7.45, 18.01, 6.53, 16.81)
     - 47.25 mW (6.44, 17.41, 6.58, 16.82)
   * - Power, slow and fast (``scripts/power_corners.sh``)
     - 40.59 mW, 60.24 mW
     - 39.36 mW, 58.31 mW
   * - Setup, slow corner
     - +1.825 ns
     - +1.726 ns
   * - Hold, fast and slow corners
     - +0.029 ns, +0.195 ns
     - +0.051 ns, +0.224 ns
   * - ``clk_core`` mean insertion, slow; sign-off skew
     - 2.27 ns, 0.23 ns
     - 2.28 ns, 0.25 ns
   * - ``clk_core`` latest insertion and arrival spread (own clock report)
     - 2.391 ns, 0.348 ns
     - 2.474 ns, 0.393 ns
   * - Port skew
     - 0.071 ns
     - 0.132 ns
   * - IR drop, typical (sign-off)
     - 0.42% (5.08 mV, VSS)
     - 0.29% (3.51 mV, VSS)
   * - IR drop, fast (``scripts/ir_corners.sh``)
     - estimated 0.47%
     - 0.27% (3.57 mV, VSS)
   * - Scan chains
     - 677 or 678 flops
     - 658 or 659 flops
   * - Coverage, lines and branches
     - 99.52%, 97.63%
     - 99.53%, 97.69%
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 29 of 30, 19 of 20

Cells by kind (``make cell-origin``; run A0 for release 2.0):

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 2.0 (W3)
     - Release 3.0 (W4)
   * - Tie cells
     - 2,368
     - 1,160
   * - Clock trees and root delays
     - 2,201
     - 1,868
   * - Hold buffers (after the tree, after global route, ECO)
     - 1,549 (646, 113, 790)
     - 1,112 (663, 238, 211)
   * - Placement repair buffers
     - 1,492
     - 1,557
   * - Setup repair cells after the tree
     - 1,032
     - 960
   * - Port buffers
     - 526
     - 526
   * - Repair after global route, diodes, lockup latches, scan port
       buffers
     - 137
     - 153

The flow added 6,601 cells to the synthesized netlist against 8,422 in
release 2.0, and the RTL took 335 more out.

The earliest ``clk_core`` sink of the own clock report is now a decimator
SRAM's clock pin, and the latest a gain curve register, 2.474 ns against
the 2.7 ns limit. The port skew rose to 0.132 ns (limit 0.5 ns). The hold
margin at sign-off is 0.051 ns, 0.021 ns over the router's 0.03 ns, at
the fast corner.

The compliance report (``runs/w4_compliance.txt``) finds 732 trunk nets,
2,296 pin stacks and no trunk wire below Metal4, and the clock spacing
check finds no place under the clock rule's spacing. The trunk patch took
one round with 36 nets taken up and a second with one net routed again for
a ruled trunk's spacing, and the ECO's second pass found nothing to repair.
DRC with the extra rules and LVS are clean; the kit's density rules were
not run, as in the earlier releases.

Not run in W4: the trace comparison, the CORDIC proof and exhaustive run,
the mutant proofs and the reader latency copies, which run outside
``make signoff``; each passed on the same RTL (runs A1R, X2, and
``make cordic-formal``, ``make cordic-exhaustive``, ``make reader-latency``
on release 3.0's RTL).
