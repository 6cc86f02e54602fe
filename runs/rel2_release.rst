REL2: release 2.0
=================

Release 2.0 is the layout of run W3. Its release bars were run on W3's
build in the same clone, brought to commit 52a135a, whose changes from
a05660b are the W3 record, ``runs/signoff.csv`` renewed by W3 and
``signoff/pending`` with the utilization miss; the sign-off run reads none
of the design's sources differently::

    signoff run signoff/wcp.toml --release --out build/signoff-release

Result: SIGNOFF PASS for ``wcp``, 30 checks passed, frozen, rebuilt, levels
and faults not applicable. The record check compared all 16 recorded
figures with W3's, and the lock check passed beside the locked bench. As in
the earlier releases, the release run's DRC left out the kit's extra rules
(the command does so above 10,000 cells) and passed; W3 ran them on the
same GDS and passed too. Neither run checked the kit's density rules. At a
release the coverage and mutant bars count the locked bench alone: 99.5%
of lines, 97.6% of branches, 28 of 30 mutants and 20 of 20 in control
logic.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
   * - Power, workload, typical
     - 48.797 mW (goal at most 51.9)
   * - Setup, slow
     - +1.825 ns
   * - Hold, fast
     - +0.029 ns
   * - IR drop
     - 0.42% (5.08 mV, VSS)
   * - Synthesized cells, placed cell area
     - 28,175, 635,009 um2
   * - Die area
     - 2,926,673 um2

The own checks are those of W3: six of seven pass, and the utilization
check's miss (51.10% at the floorplan against 52%) is listed in
``signoff/pending``, which the release bars accept since its key is the
project's own.

Hand-off views
--------------

``make views``, run by W3's ``make signoff``, wrote the GDS with the SRAMs
merged, the LEF abstract (1,205 Metal5 bands between the reserved tracks),
the netlist, Liberty and SPEF at the three corners and the constraints of
both modes. Timed from the views alone, OpenROAD's timer is within 0.7 ps
of the sign-off command in all 39 path groups (``scripts/views_compare.py``
on W3's output); the router's timer differs by up to 219 ps on the
shift-mode output paths, as explained in run V1. The pin tables of the
integration notes, written again from W3's DEF, are those of release 1.0
and 1.1 but for the run's name.

Checks outside the sign-off run, at commit 9e643b8 on the same RTL:
``make cordic-formal`` (the gated phase path against the ungated pipeline,
proved by induction) and ``make cordic-exhaustive`` (all 2^32 inputs
against release 1.1's CORDIC) pass.
