W5: sign-off of release 4.0 at 100 MHz and 125 MHz
==================================================

Run W5 is ``make signoff RECORD=1`` in a clean clone of commit fca4711
beside the lock, with an empty build folder: synthesis at 8 ns, the
floorplan on release 3.0's outline, the layout to GDS, the hand-off views
of both grades, the final equivalence proof, the sign-off command for
``wcp`` (100 MHz) and ``wcp125`` (125 MHz) side by side, and the own checks,
in 3 h 18 min. The final netlist and DEF are byte for byte run G3's, apart from the
tools' header lines.

Result
------

The sign-off command gave SIGNOFF PASS for ``wcp`` and for ``wcp125``, 29
checks each, the goals among them (rows per second 390,625 and 488,281, die
area, ``power_mw`` 46.546 mW against at most 51.9 and 56.947 mW against at
most 64.9). Frozen, rebuilt, levels, faults and record do not apply to this
run; with ``RECORD=1`` each wrote its 14 figures to ``runs/signoff.csv``,
and ``scripts/record_check.py`` found both sets there, as the two runs
wrote the file side by side. All 15 own checks passed, those that depend on
the clock once at each grade::

    own-checks python3 scripts/compliance.py: passed
    own-checks scripts/scan_shift.sh: passed
    own-checks scripts/reset_xcheck.sh: passed
    own-checks timeout 900 openroad -no_init -exit -threads 4 scripts/utilization.tcl: passed
    own-checks tb/long_runs.sh: passed
    own-checks python3 scripts/clock_spacing.py --def "$WCP_FINAL_DEF" ...: passed
    own-checks scripts/clock_levels.sh: passed
    own-checks at 100 MHz scripts/clock_report.sh: passed
    own-checks at 100 MHz scripts/power_corners.sh: passed
    own-checks at 100 MHz scripts/ir_corners.sh: passed
    own-checks at 100 MHz python3 scripts/views_compare.py ...: passed
    own-checks at 125 MHz scripts/clock_report.sh: passed
    own-checks at 125 MHz scripts/power_corners.sh: passed
    own-checks at 125 MHz scripts/ir_corners.sh: passed
    own-checks at 125 MHz python3 scripts/views_compare.py ...: passed
    own checks: 15 passed, 0 failed

The utilization check read 51.93% at the floorplan and 56.73% on the final
layout, on release 3.0's outline (``flow/outline.mk`` unchanged). The clock
report at 125 MHz judged 1.662 ns against 2.16 ns and 0.175 ns against
0.48 ns, and the tile SRAMs' advance of 0.525 to 0.545 ns against its
window of 0.40 to 0.70 ns; it prints 0.623 ns as the spread over every
sink, which nothing judges (design review 46). The views agree with
sign-off to 0.0 ps in all 39 path groups at each grade. The run took
3 h 18 min on a machine that also ran the release bars and other work for
the last 40 minutes of it; the DRC deck's extra rules took 130 minutes in
each configuration, both at once.

Before and after
----------------

Sign-off figures unless a script is named. Release 3.0 is run W4.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (W4, 100 MHz)
     - Release 4.0 (W5), 100 MHz
     - Release 4.0 (W5), 125 MHz
   * - Outline
     - die 1,431.36 x 1,999.62 um
     - the same
     - the same
   * - Synthesized cells (without the macros), cell area
     - 27,840, 475,614 um2
     - 27,725, 474,749 um2
     - the same netlist
   * - Placed cells, cell area
     - 34,441, 609,702 um2
     - 34,370, 608,757 um2
     - the same layout
   * - Utilization at the floorplan and final (``scripts/utilization.tcl``)
     - 51.96%, 56.76%
     - 51.93%, 56.73%
     - the same
   * - Setup, slow corner
     - +1.726 ns
     - +2.102 ns
     - +0.162 ns (a tile SRAM read)
   * - Setup, typical and fast corners
     - 
     - +2.714 ns, +3.053 ns
     - +2.270 ns, +2.824 ns
   * - Hold, fast and slow corners
     - +0.051 ns, +0.224 ns
     - +0.027 ns, +0.249 ns
     - +0.027 ns, +0.249 ns
   * - Power on the workload, typical (goal)
     - 47.25 mW (at most 51.9)
     - 46.55 mW (at most 51.9)
     - 56.95 mW (at most 64.9)
   * - Clock network, registers, combinational, SRAMs (typical)
     - 6.44, 17.41, 6.58, 16.82 mW
     - 6.11, 17.47, 6.15, 16.82 mW
     - 7.45, 21.18, 7.29, 21.02 mW
   * - Power, slow and fast (``scripts/power_corners.sh``)
     - 39.36 mW, 58.31 mW
     - 38.78 mW, 57.44 mW
     - 47.41 mW, 70.34 mW
   * - ``clk_core`` latest insertion, slow (our clock report; limit)
     - 2.474 ns (2.7)
     - 1.662 ns (2.7)
     - 1.662 ns (2.16)
   * - ``clk_core`` spread, slow, judged and over every sink (limit)
     - 0.393 ns, the same (0.6)
     - 0.175 ns, 0.623 ns (0.6)
     - 0.175 ns, 0.623 ns (0.48)
   * - Tile SRAM advance over the mean register arrival, slow and fast
     - none planned
     - 0.525 to 0.545 ns, 0.241 to 0.254 ns
     - the same
   * - ``clk_core`` mean arrival at the port registers, slow (sign-off); sign-off skew
     - 2.278 ns; 0.25 ns
     - 1.561 ns; 0.180 ns
     - the same
   * - Port skew
     - 0.132 ns
     - 0.101 ns
     - 0.101 ns
   * - IR drop, typical (sign-off)
     - 0.29% (3.51 mV, VSS)
     - 0.51% (6.16 mV, VSS)
     - 0.52% (6.19 mV, VSS)
   * - IR drop, fast (``scripts/ir_corners.sh``)
     - 0.27% (3.57 mV, VSS)
     - 0.47% (6.14 mV, VSS)
     - 0.47% (6.18 mV, VSS)
   * - Bench rate (goal)
     - 390,625 rows/s
     - 390,625 rows/s (at least 390,000)
     - 488,281 rows/s (at least 488,000)
   * - Scan chains
     - 658 or 659 flops
     - 658 or 659 flops, shifted end to end
     - the same
   * - Coverage, lines and branches
     - 99.53%, 97.69%
     - 99.53%, 97.69%
     - 99.53%, 97.69% (bench at 8 ns)
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20


Cells by kind (``make cell-origin`` on the development build of the same
layout, whose netlist and DEF are W5's byte for byte; release 3.0 from run
W4):

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 3.0 (W4)
     - Release 4.0 (W5)
   * - Tie cells
     - 1,160
     - 1,156
   * - Clock trees, root delays and tile SRAM taps
     - 1,868
     - 2,083 (2,067 tree cells, 9 root delays, 7 taps)
   * - Hold buffers (after the tree, after global route, ECO)
     - 1,112 (663, 238, 211)
     - 1,048 (609, 147, 292)
   * - Placement repair buffers (2,216 inserted, 972 taken out again)
     - 1,557
     - 909
   * - Setup repair cells after the tree (buffers, rebuilt logic)
     - 960
     - 1,020 (986, 34)
   * - Setup repair of the floorplan and after global route
     - 
     - 426 (309, 117)
   * - Port buffers
     - 526
     - 526
   * - Repair after global route, diodes, lockup latches, scan port
       buffers
     - 153
     - 286 (235, 38, 2, 11)

Of the 909 placement repair buffers of the final layout, taken out one kind
at a time, 634 serve the fanout limit, 44 slew, 28 capacitance, 5 timing
and 7 have no timed end; 191 serve no visible limit (release 3.0: 360). The
script took out all but 118 of those right after the repair; most of the
rest were kept for slew at placement, and their drivers were upsized
later. The scan enable's buffer tree holds 850 of the buffers that the
repair inserted.

The tree has 14 levels and 1,632 cells of ``clk_core`` (58 clock gates),
against 27 levels and 1,565 in release 3.0, and every cell drives at most 8
loads (``scripts/clock_levels.sh``). The compliance report
(``runs/w5_compliance.txt``) finds 658 trunk nets, 2,289 pin stacks and no
trunk wire below Metal4; the clock spacing check passes with the known
``clk_axi`` pairs that the patch drew at the default spacing. The trunk
patch took one round (978 trunk nets, 201 patched, 21 signal nets routed
again) and an empty second, and the ECO's second pass found nothing to
repair.

The worst IR drop moved from 3.5 mV to 6.2 mV at both grades, at the same
place: a cluster of about 40 ``sg13g2_buf_1`` output buffers of
``fbus_out_data`` at (617 to 687, 737 to 741) um, in the corridor, which
drive the long wires to the south pins. Their clock, ``clk_fbus``, is the
same at both grades, so the worst drop hardly moves with the core clock
(0.51% and 0.52%, limit 2%); the cause of the tighter cluster was not
looked into. The mean drop is 0.5 to 0.6 mV.

DRC with the extra rules and LVS are clean at both configurations (each
ran them on the same GDS); the kit's density rules were not run, as in the
earlier releases. Not run in W5: the trace comparison, the CORDIC proof and
exhaustive run, the mutant proofs and the reader latency copies, which run
outside ``make signoff``; release 4.0's RTL is release 3.0's byte for byte
(``git diff e47ce97 -- rtl tb design.json`` is empty), on which each passed
(runs A1R, X2, W4), and ``make mutants-formal`` passed again on it with the
new false-property model (run X2, section Run time of the false property).

