M1: surviving mutants
=====================

The mutant draw of the whole sign-off run W1 left four survivors out of 30
(26 caught, the bar is 26). One of them needed a longer ping than any run had,
and we added a run for it. The other three change nothing that a port can
see, and we give the reason for each below. The draw was the same in both
runs, because the RTL did not change.

Bank row number, bit 8
----------------------

``u_bank_ctrl.row_number`` counts the decimated rows of a ping, and a bank
takes ``row_number[12:2]`` as its first row when it opens. With bit 8 stuck
at 0 the count falls back from 255 to 0, so the first wrong bank is the one
opened at decimated row 256. That row exists only in pings of at least
2,064 rows (8 x 257 + 8), and the longest ping of any run had 90 rows.

The model generator now writes two long cases. ``long_rows`` is a ping of
2,080 rows (259 decimated rows) and then one of 24. ``long_curve`` is a ping
of 4,112 rows (513 decimated rows), which passes the last gain breakpoint at
row 4,080 and the saturation of the gain row number at 4,095, and then one
of 20. Both write all 256 breakpoints. Echoes are only in the first rows and
in the rows that the case is there for, and the rows between carry zero data,
so the files (13 MB and 26 MB) compress to about 0.4 MB each. A new
testbench test, ``+test=long``, plays one case with the input at full rate
and random back-pressure on the record stream. Random input gaps, as the
vector runs use, would nearly double the cycles.

With the mutation made by hand in a copy of the RTL, both runs fail at the
first sample of decimated row 256::

   ERROR 5363070 ns: record 0000000009928263: out of beam-major order
   ERROR 5363070 ns: record 603: got 0 0000000009928263, expected 0 0000080009928263
   BENCH FAIL: 127 errors in test long

and both pass on the real RTL.

Run times in Verilator, built with the sign-off command's options on this
machine:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Time
   * - ``+test=long +case=long_rows +seed=4``
     - 545,500
     - 3.7 s
   * - ``+test=long +case=long_curve +seed=12``
     - 1,066,085
     - 7.5 s
   * - the twelve sign-off runs before
     - 
     - 8.0 s
   * - the twelve sign-off runs after
     - 
     - 11.5 s

The sign-off command gave 12.3 s of RTL simulation for the new set (15.3 s
in W1, on a busier machine). We put ``long_rows`` in the sign-off set and
merged the ``roll`` and ``curve`` vector runs into one, to stay within twelve
runs. ``long_curve`` would take the total near 20 s, and every gate-level
start and every surviving mutant repeats it, so it runs outside CI from
``tb/long_runs.sh``. The script builds the testbench in Verilator and fails
unless every run ends with BENCH PASS. It failed on the copy with the
mutation and passed on the real RTL (64 s with the build).

Lane 1 decimator valid at reset
-------------------------------

The mutant resets ``u_lane1.u_dec.sum_control`` to 1, so the valid bit of
the accumulate stage is 1 from the first clock edge of a reset to the first
cycle after it. That bit has two loads. The first is ``out_valid``, together
with ``sum_emit``, which is 0 from the fourth reset cycle on because the row
and window counters that drive it are reset. Lane 1's ``out_valid`` only feeds
an assertion in the threshold unit, and its log stage clears its own valid
during reset, so nothing changes there.

The second load is the write enable of lane 1's two slot SRAMs, so the
mutant writes stale sums into them around a reset. No such word is ever
read. After every core reset the ingress discards beats up to the end of a
ping, so the first data is row 0 of a ping, with the row counter at 0 and
``old_window`` clear. In row 0 every beam's slot 0 is written without a read
(``zero_slot``), and slot 1 is not read in rows 0 to 7 and is written
without a read in row 8. The ingress counts exactly 256 beats per row, so
every beam of both slots is written before it is read. The SRAMs are not
reset and their contents are not visible at any port. The copy with the
mutation in lane 1 only passed the twelve runs of W1's set and both long
runs.

Threshold phase line, prefill of stage 2
----------------------------------------

The first pair of a decimated row fills all five stages of the delay line
``phase1_line`` with that pair's odd-beam phase, and every later pair shifts
the line by one. ``thr_phase1`` loads stage 4 only when ``center_valid`` is
set, which is from the fourth shift after the fill (``fill`` = 3) and in the
drain after the last pair. After k shifts stage 4 holds what the fill put in
stage 4 - k, so the first load takes the filled stage 0. The filled stage 2
reaches stage 4 at the second shift and leaves at the third, before any load.
A drain can only start after the row's 256th pair, and a core reset clears
``fill`` and ``in_row``, so the next pair fills the line again. Apart from
the shift, stage 4 is the line's only reader, so the value that the fill
puts in stages 1 to 4 of a phase line never reaches a port. The amplitude
lines are different, since their stage 4 feeds the window sum. The copy
with the mutation passed the twelve runs of W1's set and both long runs.

Curve unit, single read
-----------------------

``u_tvg.single_read`` is read only in ``curve_read``, in the second cycle
after a row start (``step[1]``), where it drops the read of g[k+1] when the
next row is 4,080 or later. The design loads it with ``curve_end`` at the
row start. The mutant loads it in every other cycle and holds it at the row
start, so in the ``step[1]`` cycle it holds ``curve_end`` from the cycle
before, one after the row start. ``curve_end`` follows only the gain row
number, which the ingress changes when it accepts the last beat of a row
(or at reset). That beat comes at least one cycle before the row start, and
the next such beat 255 beats after it, so both samples see the same row
number, and the read sequence, the gain and the slots left for AXI accesses
are the same. After a reset ``step`` is clear until the next row start. The
copy with the mutation passed ``long_curve``, in which 33 rows take the
single read, ``long_rows`` and the twelve runs of W1's set.

Results
-------

``signoff run --only bench,coverage,mutants`` on the changed work tree gave
SIGNOFF PARTIAL with these lines::

   PASS  bench        17 of 17 items passed, 21 s
   PASS  coverage     3 of 3 items passed, 23 s
   PASS  mutants      2 of 2 items passed, 135 s

.. list-table::
   :header-rows: 1

   * - Mutant
     - W1
     - M1
   * - 0, ``row_number`` bit 8 stuck at 0
     - survived
     - caught by ``test=long,case=long_rows,seed=4``
   * - 3, ``sum_control`` reset value of lane 1
     - survived
     - survived (not visible at a port)
   * - 21, fill of ``phase1_line`` stage 2, bit 8
     - survived
     - survived (not visible at a port)
   * - 30, ``single_read`` load condition
     - survived
     - survived (not visible at a port)
   * - all mutants
     - 26 of 30
     - 27 of 30
   * - control mutants
     - 20 of 20
     - 20 of 20
   * - lines, branches
     - 99.48%, 97.48%
     - 99.48%, 97.48%

Coverage did not change. ``long_curve`` alone reaches three branch arms that
the sign-off set misses (the saturated gain row number in the ingress and
the two ``curve_end`` choices in the curve unit), as Verilator's line
coverage of that run shows, so moving it into the set would give 313 of
318 branches.

Not checked
-----------

The new run was not simulated on the netlists. At the gate-level speed of
W1 (about 43 us of simulated time a second) it will take about two minutes
for each of the eight starts of the gate-level check. ``tb/long_runs.sh``
is not yet part of ``make signoff``. Mutants 3, 21 and 30 rest on the
reasoning above and on simulation, and no proof was run for them.
