B3: release 7.0's RTL against release 6.0's, port tests and the bench
=====================================================================

Release 6.0 showed four faults at its ports with inputs that the interface
specification allows. A ping took a tile bank at row 0 although it writes
nothing there before row 15, so with ``rec_ready`` held high a ping after
one that closed a full bank shortly before its end waited for the reader.
After a core reset the discard state ended at the first beat with
``bf_ping_last``, wherever it lay in the row. The AXI readies loaded at
``clk_axi`` edges from a notice two core cycles ahead of R, so an access was
still accepted at R when R was a ``clk_axi`` edge, and the same notice
zeroed the core-domain fields of a read accepted three cycles before R.
Release 7.0 mends each at its cause: the first bank of a ping is taken at
row 15, a ping's first beat waits while 16 pings wait for their end
records, the discard state ends after a beat with both markers, the core
reset synchronizer has a fifth stage so the notice comes three cycles
ahead, and the core-domain fields follow the core domain's own reset
(interface specification, sections Beamformer stream, Corner turn and
beam-pointing reader, Resets). The first RTL (commit 9080d8e) also ended
the discard state on an unmarked beat after beats with ``bf_ping_last``
alone, so that a lone start-up beat with that marker alone still served.
The design review of release 7.0 (finding 75) showed that this frames a
beamformer that marks its last row with gaps one beat off, and commit
147e37c dropped the clause.

Port tests
----------

``tests/port_faults/port_faults_tb.sv`` was written from the specification's
mended rules by someone other than the RTL's author, and run before the
mended RTL existed. ``make port-faults`` runs its six tests on ``rtl/`` and
on release 6.0's RTL (``git archive fbc62e4 rtl``) at 10 and 8 ns, and
needs each to pass on the first and fail on the second. At commit 5a401c5
(RTL of 9080d8e), about 14 seconds in all, and the same at the commit that
holds the final ``resync`` test and 147e37c's RTL:

.. code-block:: text

   main at 10 ns: bank_rate PASS ... read_before_reset PASS
   main at 10 ns: rate_long: 3184 rows in 815104 cycles at 10.0 ns, 390625 rows/s
   release at 10 ns: bank_rate FAIL
   ERROR 124450 ns, edge 12444: bf_ready low at row 0, beat 0 with rec_ready held high, from this cycle on
   release at 10 ns: rate_long: 3184 rows in 822404 cycles at 10.0 ns, 387157 rows/s
   release at 10 ns: resync FAIL
   ERROR 244886 ns, edge 24488: ping_last on the whole last row: 8 end records for 4 pings
   release at 10 ns: axi_reset_accept FAIL
   ERROR 54716 ns, edge 5471: read of STATUS, rst_core_n 0 cycles after the request: accepted at R+0, after the clk_axi edge before R (R-2) with the core domain in reset
   release at 10 ns: read_before_reset FAIL
   ERROR 122486 ns, edge 12248: read of STATUS, rst_core_n 3 cycles after the request: read at A = R-3 gives 00000000, expected 00020000
   port_faults_release: PASS

.. list-table:: Port tests, the same at 10 and 8 ns but for the rate
   :header-rows: 1

   * - Test
     - Release 6.0's RTL
     - Release 7.0's RTL
   * - ``bank_rate``
     - FAIL: after a ping of 48 rows the next first beat waits 1,825
       cycles; every sequence waits (24/1/1: 800, 40/4/4: 1,056, 55/40: 33,
       48 then twenty one-row pings: 2,085)
     - PASS, no cycle of ``bf_ready`` low after the start-up beat
   * - ``rate_long`` (80, 80, 1,008, 1,008, 1,008 rows)
     - FAIL: 822,404 cycles, 387,157 rows/s at 10 ns, 483,947 at 8 ns
     - PASS: 815,104 cycles, 390,625 and 488,281 rows/s
   * - ``bank_hold``
     - FAIL: holds after 5 one-row pings, for banks
     - PASS, holds exactly at 16 waiting pings
   * - ``resync``
     - FAIL with the last row marked on every beat, on beats 100-255, on
       beats 0 and 255, and on beats 0-127 and 255 (8 end records for 4
       pings, ROW_ERROR set), and where a lone beat with ``bf_ping_last``
       alone ended the state; marks on beat 255 alone pass
     - PASS; on 9080d8e's RTL it fails with beats 0 and 255 marked (8
       end records for 4 pings, ROW_ERROR 1), the case of finding 75
   * - ``axi_reset_accept``
     - FAIL: reads and writes accepted at R when R is a ``clk_axi`` edge
     - PASS; accesses at the ``clk_axi`` edge before R seen at both phases
   * - ``read_before_reset``
     - FAIL: STATUS 0 and PINGS 0 at A = R-3 and R-2
     - PASS: the values before the reset for A <= R-2, 0 at R-1

The test writer's first rule for the count of waiting pings took end
records up to edge e, and ``bank_hold`` failed on the mended RTL ("15 pings
waiting"): the packer registers the end record before the ingress counts
it, because the ingress sits at the far edge of the block. The
specification states the count one edge late, and the test was brought to
it (commit 5a401c5). The checks that pass on both RTLs were each seen to
fail on an edited copy of the bench (a ping 8 rows longer, no reset, a sweep
cut short of the edge before R, a second read in a trial, a read of an
unlisted address, and others), and the count rule on RTL copies held at 15
and at 17 waiting pings and with the end record one cycle late.

The commit-timing bench's stalled probe held its first beat with a
one-row ping in a bank; it now holds it behind 16 one-row pings, checks
every first beat against the count and expects the take two edges after
the first end record leaves. ``+test=busy`` passes on release 7.0's RTL
and fails on release 6.0's at both periods; ``commit`` and ``pending``
pass on both.

The locked bench
----------------

The locked bench (``tb/wcp_tb.sv``) was run on release 7.0's RTL with the
entries of both design files at 10 and 8 ns. Nine of its twelve entries
and all five power-case entries pass; three fail, each where the bench
judges a rule that release 7.0 replaced:

.. code-block:: text

   FAIL  bench        14 of 17 items passed, 135 s
     fail run/test=gaps,case=gaps,seed=6: BENCH FAIL: 56497 errors in test gaps
     fail run/test=axi,fbus,row_error_reset,seed=11: BENCH FAIL: 14 errors in test axi,fbus,row_error_reset
     fail run/test=stall,stall_random,seed=13: BENCH FAIL: 1 errors in test stall,stall_random

.. list-table::
   :header-rows: 1

   * - Run
     - What it reports
     - The rule it still judges
   * - ``gaps``
     - ``bf_ready low at row 15, which opens no bank``, under long holds
       of ``rec_ready``
     - a first-beat hold only at row 0 or at rows 32k + 15 with k >= 1
       (its ``row_opens_bank``)
   * - ``axi,fbus,row_error_reset``
     - 12 times ``beats taken up to 4 edges after E0, bf_ready 1 after
       it, expected 4 and 0``, and twice ROW_ERROR set by the beat that is
       now accepted at E0 + 5
     - R four edges after the first low sample, not five
   * - ``stall,stall_random``
     - ``row 47 of a long ping never waited``; ``stall_random`` alone:
       ``random back-pressure held only 71 first beats``
     - both tile banks filled by one-row pings, which open no bank now

Coverage and mutants need every run to pass, so the sign-off command gives
no figure for them while these runs fail. The three runs stand in
``tb/pending`` with their figures, at both grades and on the netlists, and
would need the bench changes named here. The long runs (``tb/long_runs.sh``:
``stall_saturate``, 65,545 rows waited in 16,980,002 cycles, and
``long_curve``) and the four-state reset check pass on release 7.0's RTL.

Not run here: the bench on the netlists (run W9 runs it), and the other
outside-CI targets that compare with earlier releases' RTL (``make
release-rtl``, ``release-equiv``, ``row-error-bench``, ``trace-compare``),
which hold for release 6.0 at commit fbc62e4.
