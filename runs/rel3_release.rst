REL3: release 3.0
=================

Release 3.0 is the layout of run W4. Its release bars were run on W4's
build in the same clone, brought to commit 1d76773, whose changes from
5ff484a are records, documents, the cell account's script and the mutant
proofs outside ``make signoff``, ``runs/signoff.csv`` renewed by W4 and
``signoff/pending`` removed; the sign-off run reads none of the design's
sources differently::

    signoff run signoff/wcp.toml --release --out build/release

Result: SIGNOFF PASS for ``wcp``, 30 checks passed, frozen, rebuilt, levels and faults not applicable. The record check compared all 16 recorded figures with W4's, and the lock check passed beside the locked bench (18 min 15 s). As in the earlier releases, the release run's DRC left
out the kit's extra rules (the command does so above 10,000 cells); W4 ran
them on the same GDS and passed. Neither run checked the kit's density
rules. At a release the coverage and mutant bars count the locked bench
alone: 99.5% of lines, 97.7% of branches, 29 of 30 mutants and 19 of 20 in
control logic, the two survivors proved to change no port of their unit
(run X2).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 3.0
   * - Die
     - 1,447.20 x 2,022.30 um
     - 1,431.36 x 1,999.62 um
   * - Starting utilization
     - 51.10%
     - 51.96%
   * - Power, workload, typical
     - 48.797 mW
     - 47.248 mW (goal at most 51.9)
   * - Setup, slow
     - +1.825 ns
     - +1.726 ns
   * - Hold, fast
     - +0.029 ns
     - +0.051 ns
   * - IR drop, typical
     - 0.42% (5.08 mV, VSS)
     - 0.29% (3.51 mV, VSS)
   * - Synthesized cells, placed cells, placed cell area
     - 28,175, 36,597, 635,009 um2
     - 27,840, 34,441, 609,702 um2

The own checks are those of W4: all ten pass, the utilization check at
51.96% among them.

Hand-off views
--------------

``make views``, run by W4's ``make signoff``, wrote the GDS with the SRAMs
merged, the LEF abstract (1,191 Metal5 bands between the reserved tracks),
the netlist, Liberty and SPEF at the three corners and the constraints of
both modes. Timed from the views alone, OpenROAD's timer is within 1.9 ps
of the sign-off command in 36 of the 39 path groups; at the typical corner
``clk_fbus`` reads 10 to 11 ps more slack, because the views' constraints
count its port budgets from another register than sign-off's
(``scripts/views_compare.py`` on W4's output, integration notes, section
Hand-off views). The pin tables and the table of what moved in the
integration notes are written from W4's DEF; every pin group keeps its
side, layers and order, and the foreign bus its matching columns.

Checks outside the sign-off run, on release 3.0's RTL: ``make
trace-compare`` against release 2.0 (12 of 12 runs, 2,062 signals, none
differs), ``make cordic-formal``, ``make cordic-exhaustive``,
``make mutants-formal`` and ``make reader-latency`` pass. CI's
``.ci/run`` passed in a fresh clone with an empty HOME at commit 9df51e9
(9 steps, 12 min 21 s).
