B2: release 6.0's RTL against releases 5.0 and 5.1, bench and long runs
=======================================================================

Release 6.0 takes ECO 2 into the sources at commit 81e5154: ``rtl/`` holds
the ingress with the row error stretch without reset (``eco/rtl.patch``),
and the bench holds the test ``row_error_reset``, joined to the AXI and
foreign bus run of both design files as ``+test=axi,fbus,row_error_reset
+seed=11``. This run checks that the RTL is release 5.1's, that the test
still finds the erratum on release 5.0's RTL and passes on 6.0's at both
core periods, and runs the whole bench and the long runs at both grades.
All runs are on commit 81e5154 with the changes listed at the end, on a
machine loaded to about 15 to 25 by other work.

RTL against release 5.1
-----------------------

``scripts/release_rtl.py`` rebuilds release 5.0's RTL with ``git show
c97e99b:rtl/...`` and release 5.1's from it with c97e99b's own
``eco/rtl.patch`` (``patch --forward --fuzz=0``), and compares the SHA-256
of every file in either folder with ``rtl/``:

.. code-block:: text

   make release-rtl                      rtl compare: 20 same, 0 different      (2 s)
   make release-rtl RELEASE_COMPARE=5.0  rtl compare: 19 same, 1 different      (exit 2)
     DIFFERENT wcp_ingress.sv         46ee40b557f8d080 30747c357f1fcd91

.. list-table:: SHA-256 of ``wcp_ingress.sv``, the one file that differs between releases
   :header-rows: 1

   * - Source
     - SHA-256
   * - Release 5.0 (c97e99b)
     - ``46ee40b557f8d080b1c6e1407263e06f66f4246964f7a7fe251f8cd4d4ba6ff9``
   * - Release 5.1 (c97e99b with its ``eco/rtl.patch``)
     - ``30747c357f1fcd91c3170f933da7886bbe31e2ace26c2d2e22792aaa40dec00a``
   * - ``rtl/`` at 81e5154
     - ``30747c357f1fcd91c3170f933da7886bbe31e2ace26c2d2e22792aaa40dec00a``

The other 19 files are the same in all three. The main line at 6edb10a
gave the same 20 of 20, since no commit after 81e5154 touches ``rtl/``.

Equivalence
~~~~~~~~~~~

The equivalence checker cannot compare two RTL designs directly. We wrote
the reference of each design as the project's equivalence jobs do and gave
the second one as the candidate. The checker refused it at once (exit 3),
because the candidate must be a netlist of library cells and the reference
is made of word-level cells with parameters. The two references were
byte-identical (SHA-256 ``f21805c7...``), as expected from identical
sources. ``make release-equiv`` therefore proves release 5.1's rebuilt RTL
against the synthesized netlist of ``rtl/``, and ``make equiv-synth`` proves
``rtl/`` against the same netlist. Both jobs use the settings of the
project's other equivalence jobs (three clocks, scan held off, eight reset
rounds, 4 threads). The checker's own lines of every job are kept in
``tools/b2_equiv_excerpts.txt``.

.. list-table:: Equivalence jobs on the netlist of ``rtl/`` (27,762 cells)
   :header-rows: 1

   * - Target
     - Golden
     - Verdict
     - Wall time
   * - ``make release-equiv``
     - release 5.1, rebuilt
     - EQUIVALENT (exit 0), 9 boxes compared at their pins
     - 21 s, with synthesis
   * - ``make equiv-synth``
     - ``rtl/``
     - EQUIVALENT (exit 0)
     - 12 s
   * - ``make release-equiv RELEASE_COMPARE=5.0``
     - release 5.0, rebuilt
     - INCONCLUSIVE (exit 2), no trace
     - 2,188 s

The references of the first two jobs are byte-identical too.

Test ``row_error_reset``
------------------------

``make row-error-bench`` runs the joined entry and the test alone, with the
simulator as ``make bench`` runs it (the entry's position, 11, as seed and
``+period_ns`` last), on release 5.0's rebuilt RTL and on ``rtl/`` at 10 and
8 ns. A run on release 5.0 counts as expected only if it fails with exactly
one error and that error is the erratum's case. Every run must report its
period and all 12 core reset cases placed as planned.

.. list-table:: ``make row-error-bench``, 8 runs in 11 s
   :header-rows: 1

   * - Run
     - Release 5.0, 10 ns
     - Release 5.0, 8 ns
     - Release 6.0, 10 ns
     - Release 6.0, 8 ns
   * - ``+test=axi,fbus,row_error_reset +seed=11``
     - FAIL, 1 error at 243,086 ns
     - FAIL, 1 error at 195,685 ns
     - BENCH PASS
     - BENCH PASS
   * - ``+test=row_error_reset +seed=11``
     - FAIL, 1 error at 7,086 ns
     - FAIL, 1 error at 5,669 ns
     - BENCH PASS
     - BENCH PASS

Each error on release 5.0 is the erratum's case, as in run B1::

   ERROR 243086 ns: row error at R, R+1 no clk_axi edge, core reset alone: STATUS reads 00000008 after the reset, ROW_ERROR should be 1

The joined run takes about a second in the simulator, like the test alone,
so both were run.

Whole bench
-----------

``make bench`` runs every entry of ``design.json`` at 10 ns, and the new
target ``make bench125`` every entry of ``design125.json`` at 8 ns, with the
same recipe:

.. code-block:: text

   make bench       bench of design.json at 10 ns      bench: 12 passed, 0 failed   (44 s)
   make bench125    bench of design125.json at 8 ns    bench: 12 passed, 0 failed   (40 s)

Every run log reports the period it was given. Both targets and
``make row-error-bench`` were run twice, before and after the last edit of
the make files, with the same results; the times above are the second runs.

Long runs at both grades
------------------------

``tb/long_runs.sh`` reads the core period from ``design.json`` beside its own
folder. ``scripts/long_runs_grade.sh`` (``make long-runs GRADE=100`` or
``125``) builds a scratch tree in ``build/long_runs/GRADE/tree`` with the
grade's design file copied in as ``design.json``, and links to ``rtl/``,
``tests/`` and each file of ``tb/``, so the locked script itself runs through
its link and finds the grade's period. The wrapper passes only when the
script exits 0, prints its closing ``long_runs: PASS, N runs`` line and one
``PASS`` line a run, and every run log reports the grade's period.

.. list-table:: Long runs in Verilator 5.046 (``-j 4``), one grade after the other
   :header-rows: 1

   * - Grade
     - Build
     - ``long_curve`` (1.07 M cycles)
     - ``stall_saturate`` (17.1 M cycles)
     - Result
     - Wall time
   * - 100 MHz, 10 ns
     - 733 s
     - PASS, 23 s
     - PASS, 398 s
     - PASS, 2 runs
     - 1,154 s
   * - 125 MHz, 8 ns
     - 841 s
     - PASS, 28 s
     - PASS, 323 s
     - PASS, 2 runs
     - 1,192 s

At 10 ns ``stall_saturate`` reported "65545 rows waited in 17108274 cycles,
65549 rows in all" in 17,112,229 cycles and ``long_curve`` compared 603
records in 1,066,085 cycles, and at 8 ns both runs gave the same lines. The
build is most of the wall time. The run times follow the load rather than
the period: ``long_curve`` took longer at 8 ns and ``stall_saturate`` at
10 ns.

Note that the locked script stops each run after 600 s. ``stall_saturate``
took 398 s at a load of about 20, so a more heavily loaded machine can end
it by the time-out, which the script and the wrapper report as a failure.

Checks seen to fail
-------------------

- ``make release-rtl RELEASE_COMPARE=5.0`` exits 2 and names
  ``wcp_ingress.sv`` (above).
- ``scripts/row_error_bench.sh build/row_error_bench_bad rtl``, which gives
  ``rtl/`` as release 5.0's RTL, failed the four runs of "release 5.0"
  ("pass, expected erratum") and exited 1 (``row_error_bench: 4 passed,
  4 failed``).
- ``scripts/long_runs_grade.sh`` exited 2 on ``GRADE=99``, and 1 with a
  missing script (``LONG_RUNS_SCRIPT`` set to a path that does not exist:
  "no script"), with a ``PATH`` without Verilator ("no verilator on
  PATH"), with a stand-in script that exits 0 with a ``PASS`` line but no
  closing line ("no pass line"), and with one that prints both lines but
  leaves no run log ("no .../work/run1.log").
- ``make release-equiv RELEASE_COMPARE=5.0`` failed (exit 2), but without
  a counterexample. The checker ran out of its budget after 2,184 s with no
  trace, and named as suspects the data of ``u_ingress.row_error_event``
  and ``u_ingress.error_delayed``, the two registers that ECO 2 changed.
  The designs part only when the core domain enters reset in the middle of
  a row error, which the search did not reach. The job fails, as every
  answer but a proof does, but it is no proof that the releases differ;
  the bench shows that (above).

Not run
-------

No direct proof of RTL against RTL was possible in the equivalence
checker (above), and no open tool was used in its place. The sign-off
command was not run, so the bench was not run in Verilator beyond the
long runs. The ECO copy targets (``make eco2-bench`` and the others built on
``tools/eco2_bench.mk`` and ``eco/eco2_design.py``) were not run. They apply
``eco/tb.patch``, and for release 5.1 ``eco/rtl.patch``, to copies of the
main line's ``tb/`` and ``rtl/``, which already hold both, so they can only
fail on release 6.0: ``patch --dry-run`` reports the RTL patch as reversed
and fails one of the two hunks of the bench patch. In release 5.0 mode the
copy's RTL would also be release 6.0's.
