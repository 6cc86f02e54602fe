REL4: release 4.0
=================

Release 4.0 is the layout of run W5, signed off at two speed grades. Its
release bars were run on W5's build from a clone of commit b5cec2a, whose
changes from fca4711 are records, documents, the cell account's script and
``runs/signoff.csv`` renewed by W5; the sign-off runs read none of the
design's sources differently. Both ran side by side, each into its own
folder::

    signoff run signoff/wcp.toml --release --out build/release100
    signoff run signoff/wcp125.toml --release --out build/release125

Result: SIGNOFF PASS for ``wcp`` and for ``wcp125``, 30 checks each,
frozen, rebuilt, levels and faults not applicable. In each the record check
compared all 16 recorded figures with W5's, and the lock check passed
beside the locked bench (both in about 33 minutes, side by side, on a
machine that also ran W5's own checks).

As in the earlier releases, the release runs' DRC left out the kit's extra
rules (the command does so above 10,000 cells); W5 ran them on the same GDS
at both configurations and passed. No run checked the kit's density rules.
At a release the coverage and mutant bars count the locked bench alone:
99.5% of lines, 97.7% of branches, 29 of 30 mutants and 19 of 20 in control
logic at both grades, the two survivors the same as release 3.0's and
proved to change no port of their unit (run X2).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 4.0, 100 MHz
     - Release 4.0, 125 MHz
   * - Die, pins
     - 1,431.36 x 1,999.62 um
     - the same, pins unchanged
     - the same
   * - Starting utilization
     - 51.96%
     - 51.93%
     - the same
   * - Power, workload, typical (goal)
     - 47.248 mW (51.9)
     - 46.546 mW (51.9)
     - 56.947 mW (64.9)
   * - Setup, slow
     - +1.726 ns
     - +2.102 ns
     - +0.162 ns
   * - Hold, fast
     - +0.051 ns
     - +0.027 ns
     - +0.027 ns
   * - IR drop, typical
     - 0.29% (3.51 mV, VSS)
     - 0.51% (6.16 mV, VSS)
     - 0.52% (6.19 mV, VSS)
   * - Synthesized cells, placed cells, placed cell area
     - 27,840, 34,441, 609,702 um2
     - 27,725, 34,370, 608,757 um2
     - the same layout

The own checks are those of W5 (15 of 15), the utilization check at 51.93%
among them.

Hand-off views
--------------

``make views``, run by W5's ``make signoff``, wrote one GDS with the SRAMs
merged, the LEF abstract, the netlist and the SPEF at the three corners,
and for each grade the constraints of both modes and the Liberty model of
the functional mode at each corner, each corner in a session of its own
(``wcp_MODE_GRADE_CORNER.sdc``, ``wcp_GRADE_CORNER.lib``). The constraints are
written in OpenROAD's timer, which sign-off runs, so that each port budget
counts from sign-off's own reference register. Timed from the views alone,
OpenROAD's timer gives sign-off's slack in all 39 path groups at each grade and every corner, to the 0.1 ps that the reports show (own check
``scripts/views_compare.py``, which fails beyond 2 ps). Release 3.0's views
read 10 to 11 ps more ``clk_fbus`` slack at the typical corner, because the
router's timer had left the scan lockup latch out of the mean arrival.

Integration notes: the grade table, the pins and outline unchanged from
release 3.0 (held by ``scripts/check_floorplan.py`` against
``doc/pin_groups.csv``), the earlier clock arrivals that the chip balances
to, power and IR at both grades, and the port budgets of both grades.
