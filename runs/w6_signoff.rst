W6: sign-off of release 5.0 at 100 MHz and 125 MHz
==================================================

Run W6 is ``make signoff RECORD=1`` in a clean clone of commit e9a443d
beside the lock, with an empty build folder: synthesis at 8 ns, the
floorplan on release 4.0's outline, the layout to GDS with the spare-cell
fabric, the hand-off views of both grades, the final equivalence proof,
the sign-off command for ``wcp`` (100 MHz) and ``wcp125`` (125 MHz) side by
side, and the own checks. The sign-off runs started 12 minutes after the
clone and ended 2 h 40 min later (the DRC deck took 2 h 29 min of each,
both at once and beside the two runs of ECO 2's sign-off). The final DEF
and netlist are byte for byte those of run SP4 and of run E3's rebuild of
release 5.0, and the GDS is the same record by record but for its dates
(``scripts/same_release.py``).

Result
------

The sign-off command gave SIGNOFF PASS for ``wcp`` and for ``wcp125``, 29
checks each, the goals among them (rows per second 390,625 and 488,281, die
area, ``power_mw`` 45.42 mW against at most 51.9 and 55.51 mW against at
most 64.9), DRC with the kit's extra rules and LVS clean. Frozen, rebuilt,
levels, faults and record do not apply to this run; with ``RECORD=1`` each
wrote its 14 figures to ``runs/signoff.csv``. The final netlist was proved
equal to the RTL by our own equivalence job (``make equiv-final``) and by
sign-off's equiv and rtl checks; the spare cells drive no net that reaches
a port or a register, and every port compares. All 16 own checks passed, those that depend on the clock once at each
grade, and the record check found both sets of 14 rows in
``runs/signoff.csv``; the whole run took 3 h 16 min::

    own-checks python3 scripts/compliance.py: passed
    own-checks scripts/scan_shift.sh: passed
    own-checks scripts/reset_xcheck.sh: passed
    own-checks timeout 900 openroad -no_init -exit -threads 4 scripts/utilization.tcl: passed
    own-checks tb/long_runs.sh: passed
    own-checks python3 scripts/clock_spacing.py --def "$WCP_FINAL_DEF" ...: passed
    own-checks scripts/clock_levels.sh: passed
    own-checks scripts/spare_report.sh: passed
    own-checks at 100 MHz scripts/clock_report.sh: passed
    own-checks at 100 MHz scripts/power_corners.sh: passed
    own-checks at 100 MHz scripts/ir_corners.sh: passed
    own-checks at 100 MHz python3 scripts/views_compare.py ...: passed
    own-checks at 125 MHz scripts/clock_report.sh: passed
    own-checks at 125 MHz scripts/power_corners.sh: passed
    own-checks at 125 MHz scripts/ir_corners.sh: passed
    own-checks at 125 MHz python3 scripts/views_compare.py ...: passed
    own checks: 16 passed, 0 failed
    record_check: wcp: 14 rows as in build/signoff-full/report.json
    record_check: wcp125: 14 rows as in build/signoff-full125/report.json

The compliance report (``runs/w6_compliance.txt``) finds no miss and no
trunk wire below Metal4. The views agree with sign-off within 2 ps in all
39 path groups at each grade.

Before and after
----------------

Sign-off figures unless a script is named. Release 4.0 is run W5; both
grades judge one layout in each release.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0 (W5), 100 / 125 MHz
     - Release 5.0 (W6), 100 / 125 MHz
   * - Outline, pins
     - die 1,431.36 x 1,999.62 um
     - the same; DIEAREA and PINS of the DEF byte for byte W5's
   * - Synthesized cells, cell area
     - 27,725, 474,749 um2
     - the same netlist
   * - Spare cells, area
     - none
     - 870, 10,133 um2 (87 modules)
   * - Placed cells, cell area
     - 34,370, 608,757 um2
     - 34,914, 613,097 um2
   * - Utilization at the floorplan and final (``scripts/utilization.tcl``)
     - 51.93%, 56.73%
     - 52.29% with the spares (51.93% without), 56.89%
   * - Setup, slow corner
     - +2.102 / +0.162 ns (a tile SRAM read)
     - +1.261 ns (``fbus_out_data``, a northern bit) / +0.239 ns
   * - Setup, typical and fast corners
     - +2.714, +3.053 / +2.270, +2.824 ns
     - +2.269, +2.833 ns at both (``clk_fbus`` paths, 8 ns at both grades)
   * - Hold, fast and slow corners
     - +0.027, +0.249 ns
     - +0.063 (a tile SRAM write data pin), +0.193 ns
   * - Power on the workload, typical (goal)
     - 46.55 / 56.95 mW
     - 45.42 / 55.51 mW (at most 51.9 / 64.9)
   * - Clock network, registers, combinational, SRAMs (typical)
     - 6.11, 17.47, 6.15, 16.82 / 7.45, 21.18, 7.29, 21.02 mW
     - 4.92, 18.10, 5.58, 16.82 / 5.97, 21.81, 6.72, 21.02 mW
   * - ``clk_core`` mean arrival at the port registers, slow, typical, fast
     - 1.561, 0.998, 0.688 ns
     - 1.528, 0.979, 0.671 ns
   * - ``clk_axi``, ``clk_fbus`` mean arrival, slow
     - 1.620, 1.523 ns
     - 1.579, 1.521 ns
   * - Sign-off clock skew, port skew
     - 0.180, 0.101 ns
     - 0.203, 0.100 ns
   * - IR drop, typical
     - 0.51% / 0.52% (6.2 mV, VSS)
     - 0.25% (3.04 mV, VSS, at the foreign bus output buffers of the
       bottom row)
   * - Bench rate
     - 390,625 / 488,281 rows/s
     - the same
   * - Coverage, lines and branches
     - 99.53%, 97.69%
     - 99.53%, 97.69% at both periods
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 at both grades
   * - DRC with the extra rules, LVS
     - clean
     - clean

Own scripts at each grade on the final layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0 (W5)
     - Release 5.0 (W6)
   * - ``clk_core`` latest insertion, slow (``scripts/clock_report.sh``;
       limit 2.7 / 2.16 ns)
     - 1.662 ns
     - 1.648 ns
   * - ``clk_core`` skew against the planned arrivals, slow (limit 0.6 /
       0.48 ns); without the offset
     - 0.175 ns; 0.623 ns
     - 0.221 ns; 0.659 ns
   * - Tile SRAM advance, slow
     - 0.525 to 0.545 ns
     - 0.525 to 0.553 ns (window 0.40 to 0.70 ns)
   * - Power, slow, typical, fast (``scripts/power_corners.sh``), 100 MHz
     - 38.78 mW slow, 57.44 mW fast (typical not recorded)
     - 37.90, 45.29, 56.08 mW
   * - The same at 125 MHz
     - 47.41 mW slow, 70.34 mW fast
     - 46.27, 55.36, 68.61 mW
   * - IR drop, VSS, typical and fast (``scripts/ir_corners.sh``), 125 MHz
     - 6.19 mV, 6.18 mV
     - 3.04 mV (0.253%), 3.44 mV (0.261%)
   * - Scan chains (``scripts/scan_shift.sh``)
     - 658 or 659 flops
     - 658 or 659 flops, all eight shifted end to end

What changed and why: the spare-cell fabric (plan, section Spare cells;
runs SP1 to SP4), the foreign bus output buffers at their pins (finding 2
of the review of release 4.0: the IR drop halves, and the northern bits'
output setup, now the 100 MHz grade's worst path, falls to +1.261 ns), and
the timing ECO on OpenROAD's extraction (finding 4: fast hold +0.063 ns
where the ECO saw its own margin, against +0.027 ns). The clock tree was
built again around the spares, and the mean arrivals at the port registers moved 2 to
41 ps earlier; the chip balances its clocks to the new figures
(integration notes, section Clocks). Cells by kind are those of run SP4,
whose layout is W6's byte for byte (record of runs SP1 to SP4).
