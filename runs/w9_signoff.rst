W9: sign-off of release 7.0 at 100 MHz and 125 MHz
===================================================

Run W9 is ``make signoff RECORD=1`` in a clean clone of commit 89de05d
beside the lock, with an empty build folder: synthesis at 8 ns of release
7.0's RTL (run record B3), the floorplan on release 3.0's outline, the
layout to GDS with the tile SRAM tap's second band (run record L2, W9a and
D1), the hand-off views of both grades, the final equivalence proof, the
sign-off command for ``wcp`` (100 MHz) and ``wcp125`` (125 MHz) side by
side, and the own checks. Its final DEF and netlist are byte for byte run
D1's. The layout reached GDS 6 minutes after the clone; the sign-off runs
ended 1 h 41 min after it, and the own checks 36 minutes later; the whole
run took 2 h 23 min.

Result
------

The sign-off command gave SIGNOFF OPEN for ``wcp`` and for ``wcp125``::

    SIGNOFF OPEN wcp (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN wcp125 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record

Every check passed but four, and those four are open only for the rows of
``tb/pending``: the locked bench's runs ``gaps``, ``axi,fbus,row_error_reset``
and ``stall,stall_random``, which judge release 6.0's rules (run record
B3), fail on the RTL (bench: 14 of 17 items passed) and on both netlists
from every start (gatesim: 18 of 24), and coverage and mutants give no
figure because they need every run to pass. The other runs of the locked
bench, the five power-case runs, the commit-timing bench and the five port
tests passed on the RTL and on both netlists. The goals passed (rows per
second 390,625 and 488,281, die area, ``power_mw`` 46.87 mW against at
most 51.9 and 57.03 mW against at most 64.9), and DRC with the kit's extra
rule decks and LVS were clean. With ``RECORD=1`` each run wrote its 14
figures to ``runs/signoff.csv``. Release 7.0 is therefore not signed off.

Every own check passed, those that depend on the clock once at each grade,
and the record check found both sets of 14 rows::

    own-checks python3 scripts/compliance.py: passed
    own-checks scripts/scan_shift.sh: passed
    ...
    own-checks at 125 MHz python3 scripts/views_compare.py ...: passed
    own checks: 16 passed, 0 failed
    record_check: wcp: 14 rows as in build/signoff-full/report.json
    record_check: wcp125: 14 rows as in build/signoff-full125/report.json

The compliance report (``runs/w9_compliance.txt``) finds no trunk wire
below Metal4 (417 trunk nets, 1,782 pin stacks, none stopping below
Metal4), no block shape on a reserved Metal5 track or on TopMetal2, and
padding on every pin-dense instance. The clock spacing check finds 41 nets
with a non-default rule and no pair under the rule. The final netlist was
proved equal to the RTL by our own equivalence job and by sign-off's equiv
and rtl checks, and the views agree with sign-off within 2.0 ps in all 39
path groups at each grade.

The 100 MHz grade's worst setup path is again the foreign bus reset into a
first-stage strobe (``timing/func/slow_1p08V_125C/setup.rpt``)::

    Startpoint: fbus_rst_n (input port clocked by clk_fbus)
    Endpoint: u_fbus.stage1_strobe[11]$_SDFF_PP0_
                              4.0000    5.5380 ^ input external delay
         1   25.2254    0.1708    0.2653    6.1327 ^ _44424_/X (sg13g2_and2_1)
         1   11.5298    0.1050    0.7155    6.8482 ^ fbus_hold7936/X (sg13g2_dlygate4sd3_1)
                                        6.8492   data arrival time
                                        1.9740   slack (MET)

At 125 MHz the worst is a tile SRAM read, ``u_tile1.g_bank[0].u_sram``
into ``read_data[16]``, +0.161 ns. Hold at the fast corner is +0.081 ns at
both grades, a tile SRAM write data pin (``u_tile1.write_word[11]`` into
``u_tile1.g_bank[1].u_sram.u_macro``).

No release bars were run: ``--release`` allows nothing open.

Before and after
----------------

Sign-off figures unless a script is named; both grades judge one layout in
each release.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 6.0 (W8), 100 / 125 MHz
     - Release 7.0 (W9), 100 / 125 MHz
   * - Outline, pins
     - die 1,431.36 x 1,999.62 um
     - the same; the PINS section of the final DEF byte for byte release
       6.0's rebuilt at fbc62e4
   * - Synthesized cells
     - 27,753
     - 27,902
   * - Spare cells, area (``scripts/spare_report.sh``)
     - 1,010, 11,772 um2 (101 modules)
     - 880, 10,202 um2 (88 modules; the grid follows global placement)
   * - Placed cells, cell area
     - 34,816, 619,634 um2
     - 35,212, 618,612 um2
   * - Utilization at the floorplan and final (``scripts/utilization.tcl``)
     - 52.37% (51.95% without the spares), 57.12%
     - 52.38% (52.01% without the spares), 57.08%
   * - Setup, slow corner
     - +1.917 ns (``fbus_rst_n``) / +0.213 ns (a tile SRAM read)
     - +1.974 ns (``fbus_rst_n``) / +0.161 ns (a tile SRAM read)
   * - Setup, typical and fast corners
     - +2.592, +2.961 / +2.167, +2.765 ns
     - +2.660, +3.033 / +2.292, +2.816 ns
   * - Hold, fast and slow corners
     - +0.093, +0.256 ns
     - +0.081, +0.228 ns
   * - Power on the workload, typical (goal at most 51.9 / 64.9 mW)
     - 47.05 / 57.21 mW
     - 46.87 / 57.03 mW
   * - Clock network, registers, combinational, SRAMs (typical)
     - 4.90, 17.62, 7.71, 16.82 / 5.98, 21.35, 8.86, 21.02 mW
     - 4.90, 17.90, 7.25, 16.82 / 5.99, 21.62, 8.40, 21.02 mW
   * - ``clk_core`` mean arrival at the port registers, slow, typical, fast
     - 1.553, 0.984, 0.665 ns
     - 1.473, 0.948, 0.654 ns
   * - ``clk_axi``, ``clk_fbus`` mean arrival at the port registers, slow
     - 1.619, 1.553 ns
     - 1.400, 1.465 ns
   * - Sign-off clock skew, port skew
     - 0.199, 0.097 ns
     - 0.318, 0.178 ns
   * - IR drop, typical
     - 0.297% / 0.305% (3.57 / 3.66 mV)
     - 0.390% / 0.406% (4.68 / 4.87 mV)
   * - Bench rate (the workload run)
     - 390,625 / 488,281 rows/s
     - the same
   * - Coverage, mutants
     - 99.53%, 97.69%; 29 of 30, 19 of 20
     - no figure (open); 99.54%, 98.03% and 29 of 30, 19 of 20 with the
       three runs left out (run C1 below)
   * - DRC with the extra rules, LVS
     - clean
     - clean
   * - Compliance report, clock spacing (own checks)
     - clean, clean (1 pair named by the patch)
     - clean, clean

Own scripts on the final layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 6.0 (W8)
     - Release 7.0 (W9)
   * - ``clk_core`` latest insertion, slow (``scripts/clock_report.sh``;
       limit 2.7 / 2.16 ns)
     - 1.671 ns
     - 1.705 ns
   * - ``clk_core`` skew against the planned arrivals, slow and fast
       (limit 0.6 / 0.48 ns); without the offset, slow
     - 0.195 ns; 0.658 ns
     - 0.329 and 0.401 ns; 0.754 ns
   * - Tile SRAM clocks ahead of the mean register arrival, slow, routed
       (window 0.40 to 0.70 ns)
     - 0.525 to 0.553 ns
     - 0.431 to 0.548 ns
   * - Power, slow, typical, fast (``scripts/power_corners.sh``), 100 MHz
     - 39.28, 46.92, 57.95 mW
     - 39.14, 46.74, 57.73 mW
   * - The same at 125 MHz
     - 47.71, 57.05, 70.55 mW
     - 47.57, 56.87, 70.34 mW
   * - IR drop, VSS, typical and fast (``scripts/ir_corners.sh``), 125 MHz
     - 3.65 mV (0.304%), 3.70 mV (0.280%)
     - 4.88 mV (0.407%), 4.94 mV (0.374%)
   * - Scan chains (``scripts/scan_shift.sh``)
     - 658 or 659 flops, all eight shifted end to end
     - 662 or 663 flops (5,302 in all), all eight shifted end to end

The clock tree of this placement is wider than release 6.0's: the skew
against the planned arrivals rose from 0.195 to 0.329 ns (0.401 ns at the
fast corner, 0.08 ns inside the 125 MHz limit), the sign-off skew and the
port skew with it, and the 125 MHz read of a tile SRAM lost 0.05 ns, while
the 100 MHz worst path gained 0.06 ns. The static drop rose by about a
third (VSS 4.88 against 3.65 mV) and stays near a fifth of the 2% limit.
The fabric of spare cells is smaller because the grid puts its modules by
the density of global placement (88 modules against 101); the rules are
the same. None of these was tuned for this run.

Coverage and mutants without the three runs (run C1)
----------------------------------------------------

To see what coverage and mutants would give, ``signoff run --only
bench,coverage,mutants`` was run in a scratch copy of commit 720d287 (the
same RTL and benches as 89de05d) whose design file leaves out the runs
``gaps`` and ``stall,stall_random`` and runs ``axi,fbus`` without
``row_error_reset``, with the pending rows removed. It is not a sign-off
figure, and the scratch copy was not committed. Coverage reached 99.54% of
lines and 98.03% of branches (99.1% and 97.5% by the locked bench alone),
and 29 of 30 mutants and 19 of 20 control mutants were caught (28 and 19 by
the locked bench alone). The survivors are ``u_threshold.in_phase1[8]``
inverted at its delay-line write and the CORDIC's ``wanted`` register's
reset stuck at 0 in lane 0; neither is in logic that release 7.0 changed.
