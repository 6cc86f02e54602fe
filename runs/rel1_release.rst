REL1: release 1.0
=================

Release 1.0 rests on two runs of the sign-off command on one build, the
clean clone of run W2 beside the locked limits:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Result
   * - W2
     - 256be4c
     - ``make signoff RECORD=1`` (rebuilds everything, then the sign-off
       command in full and the own checks)
     - SIGNOFF PASS, 29 checks; own checks 6 of 6 pass
   * - release
     - 51e02c7
     - ``signoff run signoff/wcp.toml --release --out build/signoff-release``
       on W2's build
     - SIGNOFF PASS, 30 checks

Between the two commits only documents, run records, ``runs/signoff.csv``
(W2's figures, which the release run's record check compares) and the
simulator's own bench target changed. The release run therefore timed,
checked and compared the same layout, netlist and views as W2.

Release run, last lines::

   PASS  drc          3 of 3 items passed, 450 s
   PASS  lvs          12 of 12 items passed, 453 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_rows_per_s=3.9062e+05 synth_cells=30170 die_area_um2=2.9267e+06 core_area_um2=2.8535e+06
     cell_area_um2=6.5667e+05 wire_length_um=2.3079e+06 power_mw=57.543 period_ns=10 setup_slack_ns=1.6703
     hold_slack_ns=0.067322 timed_endpoints=23482 exceptions=14 excepted_endpoints=52 max_delays_ns=18
   SIGNOFF PASS wcp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run's DRC left out the kit's extra rules, as the command does
for a release of over 10,000 cells; W2 ran them on the same GDS and passed
(2,401 s). The release adds the record check, which compared all 16 figures
with ``runs/signoff.csv`` and passed.

The own checks of W2 (compliance report, clock report, scan shift, four-state
reset check, utilization and the long bench run) all passed; run W2 gives
their figures, and ``runs/w2_compliance.txt`` holds the compliance report in
full.

Notes of the sign-off command worth knowing at hand-off:

- Its rtl check compares 242 of 18,871 points of the final netlist by
  20,000 random cycles rather than by proof (decimator product registers).
  The project's own proof (``make equiv-final``, part of W2) found the
  whole final netlist equivalent to the RTL, with ``scan_en`` and
  ``test_mode`` at 0 and from a reset of all three domains.
- Equivalence is checked with ``scan_en`` and ``test_mode`` at 0 and the
  ``scan_out`` ports left out; the chains are checked by
  ``scripts/scan_shift.sh``.
- Power comes from a bench run without cell delays, so glitch power is
  left out, and only the typical corner is measured.
- Three mutants survive (run M1 gives the reason for each).
