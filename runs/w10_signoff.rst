W10 and REL8: sign-off and release bars of release 7.0
======================================================

Run W10 is ``make signoff RECORD=1`` in a clean clone of commit 8d60b2b
beside the lock, with an empty build folder. Commit 8d60b2b is run W9's
commit 89de05d with the locked testbench brought to release 7.0's rules
(below), ``tb/pending`` holding the locked
row alone, and documents. RTL, constraints and flow are W9's, and W10's
final DEF, final netlist and layout picture are byte for byte W9's (only
the GDS header's date differs). The layout reached GDS 7 minutes after
the clone; the two sign-off runs ended 1 h 44 min after that, most of it
in the DRC decks, and the own checks 55 minutes later, beside run REL8;
the whole run took 2 h 47 min.

Run REL8 is ``signoff run signoff/wcp.toml --release`` and the same for
``signoff/wcp125.toml``, each into its own folder, on W10's build at the
same commit, started when W10's sign-off runs had ended, beside W10's own
checks. W10 rewrote ``runs/signoff.csv`` with the same 28 rows that W9 had
recorded, so the clone held W10's figures without a new commit.

The locked testbench
--------------------

Against W9's, the locked ``tb/wcp_tb.sv`` now:

- allows a first-beat hold at every row 32k + 15 (k >= 0), and at a
  ping's first beat only when P(e) - E(e) is 16, with the end records
  counted by the tracker and used one edge late, as the interface
  specification defines E;
- leaves the discard state after a core reset on a beat with both
  ``bf_ping_last`` and ``bf_row_last``, and ``stall_reset_start`` presents
  such a beat;
- places R at E0 + 5 in ``row_error_reset_case`` (five beats taken up to
  R), with its extra cycle before E0 on the other ``clk_axi`` phase;
- sends a 16-row ping ahead of the 64-row ping in ``run_stall``, so that
  row 47 waits, and releases it before the check of a first beat without
  ``bf_valid``;
- gives ``stall_random`` a longer release of ``rec_ready`` once in 32
  holds, up to 64 cycles, with its bar of 100 held first beats.

Before the clone, the sign-off bench alone (``signoff run --only bench``,
each grade into its own folder) passed 17 of 17 items at both grades on
commit 8d60b2b's RTL, at 390,625 and 488,281 rows/s; coverage and mutants
alone (``--only coverage,mutants`` at 100 MHz) gave the figures that W10
repeats.

Result
------

The sign-off command gave SIGNOFF PASS for ``wcp`` and for ``wcp125``::

    SIGNOFF PASS wcp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS wcp125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The locked bench's 12 runs passed on the RTL (bench, 17 of 17 items) and
on the synthesized and final netlists from four starts each (gatesim, 24
of 24), at 10 ns and at 8 ns. Coverage and mutants, at both grades:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - W10, both grades
   * - Lines
     - at least 90%
     - 99.539% (863 of 867; not ``wcp_reader.sv`` 133-134,
       ``wcp_threshold.sv`` 239-240)
   * - Branches
     - at least 90%
     - 98.034% (349 of 356)
   * - Mutants, all
     - at least 85%
     - 96.667%, 29 of 30 caught (1 proved equivalent, 2 set aside);
       survivor ``u_threshold.in_phase1[8]`` inverted at its delay-line
       write
   * - Mutants, control
     - at least 70%
     - 95%, 19 of 20 caught (2 set aside); survivor the reset of lane 0's
       CORDIC ``wanted`` register stuck at 0

The survivors are the draw's mutants 24 and 110, the two that run X2
proved to change no port of their unit, in files that release 7.0 did not
change; ``make mutants-formal`` repeated those proofs on commit 8d60b2b's
RTL (PASS in 81 s, each proof with its mutant that must fail and its false
property failing as expected). The goals passed (390,625 and
488,281 rows/s, die area, ``power_mw`` 46.87 mW against at most 51.9 and
57.03 mW against at most 64.9), and DRC with the kit's extra rule decks
and LVS were clean. Timing is W9's: setup +1.974 ns (``fbus_rst_n`` into
a first-stage strobe) and +0.161 ns (a tile SRAM read), hold +0.081 ns at
the fast corner, sign-off clock skew 0.318 ns, port skew 0.178 ns, IR
drop 0.390% / 0.406%.

Own checks
----------

Every own check passed, those that depend on the clock once at each grade,
and the record check found both sets of 14 rows::

    own-checks python3 scripts/compliance.py: passed
    own-checks scripts/scan_shift.sh: passed
    ...
    own-checks at 125 MHz python3 scripts/views_compare.py ...: passed
    own checks: 16 passed, 0 failed
    record_check: wcp: 14 rows as in build/signoff-full/report.json
    record_check: wcp125: 14 rows as in build/signoff-full125/report.json

The compliance report (``runs/w10_compliance.txt``) is W9's but for the
clone's folder and its header: no trunk wire below Metal4, no block shape
on a reserved Metal5 track or on TopMetal2, padding on every pin-dense
instance. The own checks' figures (clock report, power and IR drop at the
corners, scan chains, utilization, spares) are W9's, given in its record.

Release bars
------------

Both release runs gave SIGNOFF PASS, 30 checks each, the record check
passing 16 of 16 items of each; each took 35 to 37 minutes::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS wcp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS wcp125: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars judge only what the sign-off command checks; our own
checks are W10's above. Release 7.0 is signed off by runs W10 and REL8.
