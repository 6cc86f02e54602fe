A1R: lane 1 on lane 0's control registers
=========================================

Both lanes get the same beat control (valid, row start, ping start, ping
take, ping end), the same reset, the same row gain and the same row taps.
Only I and Q differ. Every register whose next value depends on nothing
but these shared inputs and on other such registers therefore holds the
same value in both lanes. Synthesis keeps both copies, because its register
policy keeps equal registers. We now build the control registers in lane 0
only. ``wcp_gain``, ``wcp_cordic`` and ``wcp_decimator`` have an
``OWN_CONTROL`` parameter and a ``control_state`` output. Lane 1 is built
with ``OWN_CONTROL`` at 0 and takes lane 0's ``control_state`` on its
``shared_state`` inputs, where those registers become plain wires. Its data
registers, their clock gates and its SRAMs stay as they were. The block's
ports are unchanged.

Shared groups
-------------

The netlist column counts lane 1's registers of each group in release 2.0's
synthesized netlist, and the area is that count at 49.0 um2 a flop
(``sg13g2_dfrbpq_1``). Synthesis had already dropped the bits that nothing
in lane 1 reads (mostly the ping take and ping end bits, ``tap_wanted`` and
the ``emit`` stages), so the RTL count is higher.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Equal from
     - RTL flops
     - Netlist flops
     - Area (um2)
   * - gain
     - ``input_control``, ``partial_control``, ``out_control``
     - the first reset cycle
     - 15
     - 9
     - 441
   * - CORDIC
     - ``phase_row``, ``wanted[0:14]``, ``control[0:14]``
     - the first reset cycle
     - 93
     - 61
     - 2,988
   * - decimator
     - ``beam``, ``row``, ``old_window``
     - the first reset cycle
     - 13
     - 13
     - 637
   * - decimator
     - ``coef[0:1]`` and their clock gate
     - the first row start after a reset
     - 24
     - 24
     - 1,207
   * - decimator
     - ``product_``, ``tap_`` and ``sum_`` control, beam, slot and
       wanted stages
     - the third reset cycle
     - 59
     - 43
     - 2,107
   * - total
     -
     -
     - 204
     - 150
     - 7,379

The reset registers take the same value in the first reset cycle and the
same next value from then on. The slot stages have no reset, but they load
every cycle from the position registers, so they are equal after three
cycles of reset, and ``rst_core_n`` is held for at least eight. The
coefficient registers have neither a reset nor a load in every cycle. They
differ only until the first valid row start after a reset, which loads
both lanes. The first beat that the ingress counts after a reset is a row
start, so no valid beat is ever multiplied by an unloaded coefficient, and
products of beats that are not valid reach neither an SRAM nor
``out_valid``.

These registers were looked at and left alone:

- Each tile's write port registers (``write_pending``, ``write_bank_q``,
  ``write_address``, 12 flops) are equal in both tiles. The tiles sit on
  opposite sides of the corridor, about 600 um apart, and these registers
  drive their own banks' address and enable pins. Sharing them would put a
  corridor crossing on a register-to-SRAM path to save about 590 um2.
- The tiles' read registers differ, because the reader enables each
  tile's read by its own source beam.
- Lane 1's log stage flags and the valid bit that goes to the threshold
  were already gone from the netlist, since only an assertion reads them.
- The angle registers' gates and the decimator's two phase gates stay one
  per lane. Each gates its own lane's data registers, and one gate for both
  lanes would stretch the gated clock across both arrays.

Placement
---------

The two CORDICs sit side by side in the north-west (implementation plan,
Floorplan), so lane 0's ``wanted`` stages reach lane 1's angle gates over a
short distance. The decimators are farther apart. Both SRAM pairs stand on
the east edge, lane 0's from y = 1,020.60 um and lane 1's from
y = 1,515.78 um (lower-left corners), about 500 um apart. About 55 shared
decimator nets now run from lane 0's registers to lane 1's SRAM address and
enable pins, multipliers and phase mux, roughly 0.5 mm each. In exchange,
lane 1 no longer needs the row taps (24 nets) or its own control from the
CORDIC in the north-west. Lane 1's SRAM write address now comes from lane
0's ``sum_beam``, so that write port gets more wire. The port had release
2.0's smallest hold margin (+0.029 ns, on write data, which stays in its
lane). No layout was run for this change, so the wire and its timing are
not measured yet.

Results
-------

``make synth`` at bb3d691 (release 2.0) and on the changed RTL, from
``build/synth/cells.txt``. The area includes the nine SRAMs
(973,924.4 um2), which did not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Shared control
     - Difference
   * - Cells
     - 28,184
     - 27,849
     - -335
   * - Area (um2)
     - 1,458,047.7
     - 1,449,418.2
     - -8,629.5
   * - Standard cell area (um2)
     - 484,123.3
     - 475,493.8
     - -8,629.5 (-1.8%)
   * - Flops
     - 5,420
     - 5,270
     - -150
   * - Flop area (um2)
     - 265,524.7
     - 258,187.3
     - -7,337.4
   * - Clock gates
     - 81
     - 80
     - -1
   * - Synthesis WNS, TNS (ns)
     - -1.244, -22.09
     - -0.641, -8.44
     -

The flop area fell by 7,337 um2, 11 um2 less than the 150 flops of the
group table, because three of lane 0's decimator registers
(``tap_zero[1]``, ``coef[0][2]`` and ``coef[0][7]``) were sized up to drive
both lanes. The other 1,292 um2 is
the next-state logic of lane 1's copies and the clock gate. The worst
synthesis path lies in the CORDIC's first stage (``folded_q`` to
``x_stage`` and ``y_stage``) in both runs. It is a synthesis estimate, and
we don't read the change as a gain.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make bench``
     - 12 passed, 0 failed
   * - Sign-off ``lock``, ``design``, ``bench``
     - pass (3, 14 and 17 items)
   * - Sign-off ``coverage``
     - lines 99.522% (833 of 837), branches 97.626% (329 of 337).
       Release 2.0 gives 99.517% (824 of 828) and 97.626% (329 of 337)
       in the same command, run on an export of bb3d691.
   * - Sign-off ``mutants``
     - all 29 of 30 (one proved equivalent, two set aside), control 19 of
       20
   * - Trace comparison with release 2.0
     - 12 of 12 runs clean, 2,070 signals in both traces, none differs
   * - Trace comparison with release 1.1
     - 12 of 12 runs clean, as before
   * - CORDIC proof (``make cordic-formal``)
     - pass in 211 s, the wrong-gate copy fails
   * - Equivalence, netlist against this RTL (``make equiv-synth``)
     - equivalent, registers free
   * - Equivalence, netlist against release 2.0's RTL
     - no answer (see below)

A first version wrote the three control stages of the gain and of the
decimator in one ``always_ff`` each. Coverage then fell to 99.515% and
97.568%, because the same four lines and eight branches stayed uncovered
out of a smaller total. The stages are now written one block each, as in
release 2.0.

Two mutants survive. Mutant 24 is the bit of the threshold's phase line
that release 2.0 also left. Mutant 110 takes the reset off lane 0's
``wanted`` stages 1 to 14. A core reset shorter than the 15 stages (the
minimum is eight cycles) can then leave a stale ``wanted`` bit in flight,
which loads the angle registers and the decimator's two phase stages for a
beat that is not valid. The decimator takes a phase only at a valid beat of
a wanted row, and that beat loads every stage itself, so no port sees the
stale value. This comes from reading the RTL. It was neither proved nor
simulated on a mutated copy. Release 2.0's other survivor, lane 1's
decimator control reset, has no register left to mutate.

The trace comparison is ``tests/trace_compare/run.sh OUT "" 2.0``. It now
takes the release as a third argument (1.1 by default) and allows no
difference against release 2.0. Every signal of the same name in both
traces was compared. These include every port of every instance that both
designs have, the block's ports through the testbench, and lane 1's
control registers of release 2.0 against the wires that replace them. Forty
signals exist only in the new RTL (the ``control_state`` and
``shared_state`` ports, their nets and the ``OWN_CONTROL`` parameters).
Ten exist only in release 2.0, the coefficient gates of both lanes, since
lane 0's moved into ``g_control``.
A copy of the new RTL with ``tap_fresh`` and ``tap_emit`` swapped in lane
1's ``shared_state`` failed all 12 runs on the decimator's phase assertion,
with 1,215 to 1,780 differing signals, and the rerun named those two
signals at 15 ns as the first differences. A release other than 1.1 or 2.0
is refused.

Equivalence
-----------

The project's equivalence job compares the designs at their ports from a
reset of eight cycles, with scan off and registers not paired one to one.
It proves the new netlist equal to the new RTL in 16 s with the synthesis
hints (``make equiv-synth``).

With release 2.0's RTL as the reference and the same netlist, the job gave
no answer twice. The first run was the project's job with its 3,000 s
budget. The second let registers without a reset take any value after the
reset, as the checker proposed, added the new synthesis hints and had
1,800 s. Both times the checker reported 150 reference registers without a
partner as merged, the count of lane 1's shared copies, and 303 without a
partner in all. It found no relation between the registers and no run on
which the designs part. Since lane 1's registers have no partner, the
checker has to find by itself that the two lanes' control registers are
equal in the reference, and that search did not end within the budget.

So the checker proves the netlist against this RTL, but not this RTL
against release 2.0. That step rests on the derivation above and on the
trace comparison, which is simulation over the bench runs from an all-zero
start and not a proof over every input sequence.

Not run
-------

No layout was run, so wire length, timing, power, scan chain lengths and
the sign-off command's later checks are not measured for this change. The
chains will hold 150 flops fewer. The exhaustive CORDIC run
(``make cordic-exhaustive``) was not run, because it starts eight
processes. The CORDIC's data path did not change, and its default build
(own control) is the one that the proof covers.

Runs A5 and W4 later laid this RTL out on release 3.0's outline: the
layout has 34,441 cells and passes sign-off with +0.051 ns of hold at the
fast corner and +1.726 ns of setup (run W4), and the trace comparison with
release 2.0 was run again on the final RTL, with the reader's check that
takes the tile words at the macro's output: 12 of 12 runs clean, 2,062
signals in both traces, none differs.
