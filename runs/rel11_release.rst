REL11: release 1.1
==================

Release 1.1 is release 1.0 with ECO 1. It rests on two runs of the sign-off
command on one build, the clean clone of run E2 beside the locked limits:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Result
   * - E2
     - 1c9e15a
     - ``make eco1-signoff RECORD=1`` (rebuilds release 1.0 and the ECO
       layout, then the sign-off command in full and the own checks)
     - SIGNOFF PASS, 30 checks; own checks 6 of 6 pass
   * - release
     - 708a137
     - ``signoff run signoff/wcp_eco1.toml --release --out
       build/eco1/signoff-release`` on E2's build
     - SIGNOFF PASS, 31 checks

Between the two commits only documents, run records, the README, the hand
mutants with their script, the induction proof and make targets that the
sign-off run does not use changed. The ECO's patches, scripts and
configuration, and ``runs/signoff.csv``, are the same in both. The release
run therefore timed, checked and compared the same layout, netlist and
views as E2.

Release run, last lines::

   PASS  lvs          12 of 12 items passed, 505 s
   PASS  drc          3 of 3 items passed, 521 s
   PASS  gatesim      24 of 24 items passed, 549 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_rows_per_s=3.9062e+05 synth_cells=30286 die_area_um2=2.9267e+06 core_area_um2=2.8535e+06
     cell_area_um2=6.5918e+05 wire_length_um=2.3253e+06 power_mw=57.684 period_ns=10 setup_slack_ns=1.047
     hold_slack_ns=0.067362 ...
   SIGNOFF PASS wcp-eco1: 31 passed; not applicable: rebuilt, levels, faults

The release run's DRC left out the kit's extra rules, as the command does
for a release of over 10,000 cells; E2 ran them (862 rules) on the same GDS
and passed. Neither run checked the kit's density rules, which the
configuration does not ask for, as in release 1.0. The record check compared
all 16 figures with the ``wcp-eco1`` rows of ``runs/signoff.csv``, which run
E1 wrote and E2 reproduced.

The goals of the ECO (cells added at most 250, none moved or removed, nets
rerouted at most 400) passed with 148, 0, 0 and 326, and the frozen check
found no change to ports, pins, pin order, outline or placement against
release 1.0's ``6_final.def``.

Notes worth knowing at hand-off, beyond those of release 1.0:

- The rtl check compares 240 of 18,928 points by 20,000 random cycles rather
  than by proof (decimator product registers, as in release 1.0). Our own
  proof (``make eco1-equiv``) found the ECO's final netlist equivalent to
  the patched RTL, with ``scan_en`` and ``test_mode`` at 0 and from a reset
  of all three domains.
- The sign-off command's mutant draw put nothing in the ECO's logic; run M2
  covers it by hand.
- Release 1.0 is rebuilt by ``make signoff`` and release 1.1 by
  ``make eco1-signoff``; both start from the same committed files.
