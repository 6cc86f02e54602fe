B1: bench and hand mutants of ECO 2 (release 5.1)
==================================================

ECO 2 fixes the first erratum of release 5.0. The ingress stretches a row
error over two ``clk_core`` cycles for the AXI domain. Up to release 5.0 the
core reset also cleared that stretch, so that a row error on the beat
accepted at edge R, the edge at which the core domain enters reset, was held
for one cycle only and was lost when R+1 was not a ``clk_axi`` edge. In
release 5.1 (``eco/rtl.patch``) the stretch has no reset, and the error term
is masked while the core domain is in reset instead. The bench tests below
come from the interface specification, section Resets, subsection Row error
at a core reset, and section Register map.

Bench changes
-------------

``eco/tb.patch`` adds the test ``row_error_reset`` to the testbench. As
first written, ``eco/bench_json.py`` appended one run of it,
``+test=row_error_reset +seed=16``, to the ECO copy's design files of both
grades, and the figures below up to the section "Joined to the AXI run"
are from that version. The limits allow 12 bench runs, which the release
already has, so sign-off's design check failed the ECO's first sign-off
attempt (13 runs), and the test now joins the AXI and foreign bus run as
``+test=axi,fbus,row_error_reset +seed=11`` (each test of a run starts
from a reset). The test takes 1,430 ``clk_core`` cycles (about 1 s in the
simulator). It has two parts.

Core reset. With ROW_ERROR cleared and the ingress at the first beat of a
row, ``rst_core_n`` falls just after edge E0, so that the core domain
enters reset at R = E0 + 4. Beats are accepted back to back at E0 + 1 to R,
one of them with ``bf_row_last`` on beat 2 or 3 (the row error). From R on
a beat with ``bf_row_last`` on beat 4 is offered for six cycles, which the
core domain must not take as a row error. E0 is placed so that R+1 is or is
not a ``clk_axi`` edge, and ``rst_axi_n`` falls with ``rst_core_n`` in half
of the cases. The bench checks at the ports that every case is placed as
planned (the edge that accepted the error against the edge at which
``bf_ready`` fell, and the ``clk_axi`` phase), and reads STATUS once both
domains are out of reset.

Clear. A clear of ROW_ERROR takes effect at the ``clk_axi`` edge C at which
its ``axi_bvalid`` rises. Row errors accepted at C-4 to C+1 must leave
ROW_ERROR at 0 for C-4 and C-3 and at 1 from C-2 on. This part was added
for the mutants that change the length or the start of the event (below).

Results on releases 5.0 and 5.1
-------------------------------

Commands, from the project's root, each on three cores:

.. code-block:: sh

   make eco2-bench                          # build/eco2/bench, release 5.1
   make eco2-bench ECO2_BENCH_RELEASE=5.0   # build/eco2/bench50, RTL as in 5.0
   make eco2-bench-verilator THREADS=3      # build/eco2/bench, ECO's run in Verilator

.. list-table:: ROW_ERROR after the reset(s), run ``row_error_reset`` at 10 and 8 ns
   :header-rows: 1

   * - Row error accepted at
     - R+1 a ``clk_axi`` edge
     - Resets
     - Expected
     - Release 5.0
     - Release 5.1
   * - R-1
     - no
     - core
     - 1
     - 1
     - 1
   * - R
     - no
     - core
     - 1
     - **0 (fails)**
     - 1
   * - none
     - no
     - core
     - 0
     - 0
     - 0
   * - R-1
     - yes
     - core
     - 1
     - 1
     - 1
   * - R
     - yes
     - core
     - 1
     - 1
     - 1
   * - none
     - yes
     - core
     - 0
     - 0
     - 0
   * - R-1, R or none
     - no, yes
     - core and AXI
     - 0
     - 0
     - 0

On release 5.0 the run fails at both periods with one error each, and every
other run of the bench passes (24 passed, 2 failed)::

   FAIL 10 ns +test=row_error_reset +seed=16 (.../build/eco2/bench50/runs/run13.log)
   FAIL 8 ns +test=row_error_reset +seed=16 (.../build/eco2/bench50/runs/run26.log)
   ERROR 7086 ns: row error at R, R+1 no clk_axi edge, core reset alone: STATUS reads 00000008 after the reset, ROW_ERROR should be 1
   ERROR 5669 ns: row error at R, R+1 no clk_axi edge, core reset alone: STATUS reads 00000008 after the reset, ROW_ERROR should be 1

Only that one case fails, as the erratum says. An error accepted at R-1
raises the event at R-1, and in release 5.0 the reset cleared it at R+1,
which is where the two-cycle stretch ends anyway, so the ``clk_axi`` edge at
R or R+1 sees it. An error accepted at R was held from R to R+1 only, and is
seen only when R+1 is a ``clk_axi`` edge. With the AXI reset as well,
ROW_ERROR is 0 in both releases. The beats offered in reset set nothing in
release 5.0 either, since the reset cleared the stretch. The clear cases pass
on both releases.

On release 5.1 the whole bench passes at both periods, 13 runs at 10 ns and
13 at 8 ns (``eco2-bench: 26 passed, 0 failed``). The bench built in
Verilator 5.046 passes ``row_error_reset`` at both periods too
(``eco2-bench-verilator: 2 passed, 0 failed``). Its build took 580 s on
three cores.

Joined to the AXI run
---------------------

With the test in the AXI and foreign bus run (commit 781329f), in the
development build:

.. code-block:: text

   make eco2-bench                          eco2-bench: 24 passed, 0 failed
   make eco2-bench ECO2_BENCH_RELEASE=5.0   eco2-bench: 22 passed, 2 failed
     FAIL 10 ns +test=axi,fbus,row_error_reset +seed=11
     FAIL 8 ns +test=axi,fbus,row_error_reset +seed=11
     ERROR 243086 ns: row error at R, R+1 no clk_axi edge, core reset alone: STATUS reads 00000008 after the reset, ROW_ERROR should be 1
   make eco2-mutants                        11 mutants, 10 killed, 1 survived and proved equivalent (99 s)

The same case fails on release 5.0 as before, and every mutant is killed
by the joined run or proved as before. The Verilator build was not run
again; sign-off's bench check runs the joined run in Verilator.

Hand mutants
------------

``eco/mutants/`` holds eleven changes of the patched row-error logic, and
``eco/hand_mutants.sh`` (``make eco2-mutants``) applies each to a copy of
``build/eco2/bench/src/rtl`` and runs the bench at 10 ns, the ECO's run
first and then the other twelve, until one fails. A mutant that passes every
run is then compared with the unmutated ingress by induction in Yosys
(``equiv_simple`` and ``equiv_induct`` over the unit's ports). The script
exits 1 if a mutant survives without that proof. The unmutated copy runs
first as a control and must pass.

.. list-table:: Run ``make eco2-mutants`` (ECO2_CPUS=0-2), 71 s in all
   :header-rows: 1

   * - Mutant
     - Change
     - Without ``row_error_reset``
     - With it
   * - 01_stretch_reset
     - both stretch registers reset again, as in 5.0
     - survived
     - killed (error at R, R+1 no ``clk_axi`` edge)
   * - 02_mask_removed
     - no mask in reset
     - survived
     - killed (beat offered at R, no error)
   * - 03_stretch_one_cycle
     - event without the delayed term
     - killed (``vectors``, case rows)
     - killed (error at C-2)
   * - 04_delayed_unmasked
     - delayed copy takes the unmasked error
     - survived
     - killed (beat offered at R, R+1 a ``clk_axi`` edge)
   * - 05_event_unmasked
     - event takes the unmasked error
     - survived
     - killed (beat offered at R, R+1 no ``clk_axi`` edge)
   * - 06_event_from_delayed
     - event from the delayed copy only
     - killed (``vectors``, case rows)
     - killed (error at C-1)
   * - 07_event_reset
     - event register reset, delayed copy not
     - survived
     - killed (error at R, R+1 no ``clk_axi`` edge)
   * - 08_delayed_reset
     - delayed copy reset, event register not
     - survived, equivalent
     - survived, equivalent
   * - 09_stretch_three_cycles
     - event held for three cycles
     - survived
     - killed (error at C-3)
   * - 10_delayed_from_event
     - delayed copy fed from the event
     - killed (``vectors``, case rows)
     - killed (error at C-3)
   * - 11_event_held_in_reset
     - event held while the core domain is in reset
     - survived
     - killed (error at R-1, core and AXI reset, R+1 a ``clk_axi`` edge)

The column without the ECO's run comes from the same script on a copy whose
bench and design file were the main line's (7 survived, exit 1). Mutant 11
shows why the AXI reset cases matter: its event stays high until the core
domain leaves reset, and when the AXI domain leaves reset first, the event
sets ROW_ERROR again after the AXI reset has cleared it.

Mutant 08 is equivalent. The delayed copy loads ``reset ? 0 : row_error &
~reset``, which equals ``row_error & ~reset`` for both values of ``reset``,
so the mutant changes no register's next state. The induction proves all
427 equivalence cells of the unit (``build/eco2/mutants/08_delayed_reset/
equiv.log``: "Equivalence successfully proven!").

Checks seen to fail
-------------------

- ``row_error_reset`` fails on release 5.0's RTL (above) and on ten of the
  mutants. A case that is not placed as planned fails on its own: the first
  draft compared the ``clk_axi`` phase the wrong way round and failed all
  12 cases with "R+1 is on the wrong clk_axi phase".
- ``eco/hand_mutants.sh`` stopped with exit 2 when the copy's ingress was
  release 5.0's (the control failed ``row_error_reset``), and exited 1 with
  seven survivors when the copy's bench had no ``row_error_reset``.
- The same Yosys script, run by hand on mutant 07 (which the bench kills),
  failed with one unproven equivalence cell, and in the run without
  ``row_error_reset`` above it failed on all seven survivors, so a mutant
  that is not equivalent cannot pass as one.

Not run
-------

The sign-off command was not run on the ECO copy, since its configuration
and design file for ECO 2 are written elsewhere. It should take the
design file that ``eco/bench_json.py`` writes, or append the same run. In
Verilator only the ECO's run was run, not the whole bench, and the
saturation runs of ``tb/long_runs.sh`` were not run on release 5.1.
