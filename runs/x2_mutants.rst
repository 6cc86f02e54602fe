X2: the surviving mutants of release 3.0
========================================

This record covers release 3.0's RTL at its freeze, unchanged. The sign-off
mutant check passes on it with two survivors::

   survivor 24 (all): u_threshold.in_phase1[8] inverted in 'memwr_v2', in the
     logic of u_threshold.phase1_line (Yosys's $memwr_v2, pin DATA, bit 8 of 14)
   survivor 110 (control): rtl/wcp_cordic.sv:120: u_lane0.u_cordic.reset stuck
     at 0 in 'wanted[i+1] <= wanted[i]', in the logic of u_lane0.u_cordic.wanted

We mapped both to the RTL from the draw's mutated netlist, proved both
unobservable at the ports of their unit, and took out release 2.0's
decimator proof. ``make mutants-formal`` runs the proofs.

Where the mutations are
-----------------------

The draw builds every mutant into one netlist, each behind one bit of a
select word. Bit 24 appears in one cell only, an XOR on bit 8 of
``in_phase1`` that feeds the write of ``phase1_line[2]`` whose enable is
``in_valid && !in_row``::

   u_threshold.phase1_line [3'h2] <= { _0350_[13:9], _1063_, _0350_[7:0] };
   assign _1063_ = _0350_[8] ^ _1204_[24];

That is the prefill loop of ``wcp_threshold`` at stage 2, the same mutation
as release 2.0's survivor 25. ``wcp_threshold.sv`` has not changed since
release 2.0, and the proof's copy (sed on the prefill line, stage 2, 14
phase bits) makes exactly this change, so the threshold proof of run X1
covers it as it stands. Its contract still holds in release 3.0, where lane 1's
valid is its own log stage register loaded from lane 0's shared
``sum_control`` and ``sum_emit``, so it equals lane 0's valid.

Bit 110 appears in one cell only. It keeps the normal write of
``wanted[7]`` enabled during reset, and that write comes after the reset
write, so it wins::

   if (_1511_) \u_lane0.u_cordic.wanted [4'h7] <= 1'h0;
   if (_1893_) \u_lane0.u_cordic.wanted [4'h7] <= _1891_;
   assign _1893_ = ~ _1160_;
   assign _1160_ = _1511_ & ~(_1204_[110]);

So only stage 7 of the generate loop (``i == 6``) loses its reset. The other
thirteen stages keep theirs. We proved this exact mutation, and also the
wider one in which every stage from 1 to 14 loses its reset.

Why survivor 110 is unobservable
--------------------------------

``wanted`` marks the beats whose angle the decimator keeps (rows 0, 8, 16
and so on of a ping). It only enables the angle registers' clock gates in
both lanes' CORDICs and the phase stages of both decimators
(``product_phase``, ``tap_phase``, and ``product_wanted`` and
``tap_wanted`` along the way). A stale bit left by the missing reset sits
in a later stage than any beat that enters after the reset, and the
control stages beside it are cleared. It can therefore load an angle or
phase register only where no valid beat reads it. Every real wanted beat
loads each stage it passes, so the phase that it carries to the SRAMs and
to ``lane_phase`` is the same in both copies. Note that the decimator's own
check ``!tap_wanted || (tap_control[0] && tap_fresh)`` fails on the mutant.
Simulation would see that, but the mutant check reads no assertions.

Proof of survivor 110
---------------------

The unit is both lanes as the top level connects them, lane 1 on lane 0's
control state, from the beat inputs to the lane outputs and the pins of the
four decimator SRAMs. The mutant copy is a ``wcp_cordic`` changed in
exactly one line, and a ``wcp_lane`` whose only change is that it
instantiates it. The miter compares, in every cycle after the first:

- ``lane_valid``, ``lane_row_last`` and the ping flags of both lanes
- ``lane_amp`` and ``lane_phase`` when ``lane_valid`` is set, the only
  cycles in which the threshold unit loads them (its input clock gate)
- every SRAM's read enable, read address and write enable, and the write
  address and data when the write enable is set

These assumptions were made:

.. list-table::
   :header-rows: 1

   * - Assumption
     - Reason
   * - The first cycle is a reset
     - The design's state means nothing before its first core reset. No
       reset length is assumed, so the proof holds for resets of one cycle
       and up.
   * - Both copies start in the same arbitrary state, SRAM contents
       included
     - A mutant is compared with the design from the same state.
       Registers that are loaded from the same inputs are merged, and the
       rest are assumed equal in the first cycle only.
   * - Matching SRAMs of the two copies return the same read word, which is
       otherwise free
     - Every write pin is compared, so the first write that differs fails
       before any read can return it.
   * - ``scan_en`` is 0
     - The proof covers functional mode. In scan shift every register goes
       out on the chains, where the angle registers (which have no reset)
       would differ.
   * - The decimator's own two assertions on the phase flags are removed
     - They are simulation checks. The real copy's version of them is
       proved as a helper assertion.

The beat stream is otherwise free, so the proof rests on nothing that the
ingress does. The helper assertions make the port assertions 1-inductive.
In the real copy each stage's ``wanted`` equals what the decimator's row
count will say of that beat (the miter counts forward from the
decimator's ``row`` over the beats still in the CORDIC), and
``product_wanted`` and ``tap_wanted`` match their beats' fresh rows. Each
wanted bit of the real copy is also set in the mutant, and each angle or
phase register that holds a real wanted beat is equal in both. The
registers that hold their own count (``phase_row``, ``beam``, ``row``,
``old_window``) and everything that they drive are asserted equal, since
merging cannot pair them up.

Results
-------

``make mutants-formal`` (``tests/formal_mutants/run.sh``, z3 for the
proofs, ABC's bmc3 for the two bounded lane runs, two tasks of each unit at
a time on 4 threads) gave::

   formal mutants: lanes prove (wanted stage 7 kept in reset, by induction) PASS in 48 s, expected PASS
   formal mutants: lanes kept_control (control stage 7 kept in reset, must reach the SRAM pins) FAIL in 52 s, expected FAIL
   SBY 12:39:49 [lanes_kept_control] summary:   failed assertion lanes_miter._witness_.check_4514 at lanes_miter.sv:152.9-152.115 step 8
   formal mutants: PASS in 56 s

.. list-table::
   :header-rows: 1

   * - Task
     - Mutant or property
     - Expected
     - Result
   * - threshold prove
     - survivor 24, k-induction (depth 10)
     - PASS
     - PASS, 17 s
   * - threshold stage0
     - the same bit at stage 0
     - FAIL
     - FAIL at thr_phase1, step 8
   * - threshold short_rows
     - survivor 24 with rows of two pairs, outside the contract
     - FAIL
     - FAIL at thr_phase1, step 6
   * - threshold never_valid
     - false property: thr_valid never rises
     - FAIL
     - FAIL, step 8
   * - lanes prove
     - survivor 110 (stage 7), k-induction (depth 2)
     - PASS
     - PASS, 48 s
   * - lanes every_stage
     - stages 1 to 14 without reset, k-induction (depth 2)
     - PASS
     - PASS, 38 s
   * - lanes kept_control
     - control stage 7 without reset, the neighbouring line
     - FAIL
     - FAIL at lane 0's SRAM read enable, step 8
   * - lanes never_written
     - false property: lane 0 never writes its slot 0 SRAM
     - FAIL
     - FAIL, step 22

The whole make target took 58 s. The failing tasks leave out the helper
assertions, so they fail at the ports. We also ran a copy of the script,
outside the repository, whose stage 7 copy was made with the control line
instead. There ``lanes prove`` failed in its base case after 19 s, and the
script ended with ``formal mutants: FAIL`` and exit status 1. In that run
``never_written``, on the neighbour's copy, needed 541 s to find its trace
at step 22 (44 to 56 s on the survivor's copy), so its time depends on the
copy and can approach the script's 600 s time-out.

Release 2.0's decimator proof
-----------------------------

We took it out. It still ran and passed (19 s), but it proved that lane 1's
``sum_control`` reset could be changed without effect at the ports of one
decimator. That register no longer exists, because lane 1 now takes lane
0's decimator control state. The same RTL line now builds only lane 0's
``sum_control``, which also sets lane 1's SRAM write enables and valid, so
a proof at one decimator's ports no longer covers all its effects, and the
release 3.0 draw has no survivor there. Its model also had a fault.
``opt_merge -share_all`` had merged the read registers of all four SRAM
cuts before their inputs were made free (all four read ``32'x``), so both
slots of both copies always read the same word and the watched-address
harness constrained nothing. ``sram_2p_cut.sv`` stays for the lanes proof.

What failed on the way
----------------------

The first lanes induction, without the equality helpers for the counting
registers, failed after 3 minutes with the two copies' ``phase_row`` apart
in the first step. ``opt_merge -share_all`` also merged the four free SRAM
words into one, which would have made every SRAM read the same word. The
free cells are now kept, and the script asserts that four remain after
merging.

The first observable neighbour was ``wanted[7]`` held at 0 out of reset,
on the survivor's own line. Its effect reaches the ports only when a
wanted beat arrives at the SRAMs, 22 cycles after the reset. Bounded runs
to 26 steps reached step 15 in 20 minutes with z3 and stalled at step 22
for 10 minutes with bmc3. Both were stopped by their time-outs, so that
neighbour was never seen to fail, and the control line took its place.

Run time of the false property
------------------------------

The lanes file runs its four tasks under one 600 s time-out, and
``never_written`` once took 541 s of it. The property reads only lane 0's
control path, and its bounded run must reach step 22, where the first beat
after the reset arrives at the SRAM write port. The model was large because
of the start assumptions. Each ties a mutant register to its real twin, so
they kept both copies' datapaths in every frame. ABC unrolled 3626
registers into 593,794 variables at step 22 on the survivor's copy and
3999 into 702,290 on the neighbour's (the control line). Finding the write
there took 138 conflicts on the first and 1,407,535 on the second::

   Running "bmc3". PI/PO/Reg = 4385/1/3999. And =  69739. Lev =    79. ObjNums = 46241.
   22 + : Var =  702290. Cla =  2355342. Conf =1407535. Learn = 151694.    4 MB 159 MB   555.35 sec

On that model Glucose needed 149 s and CaDiCaL 3.5 s, so the time came from
the solver's search and not from the depth, which cannot go below 23 steps.

The false property's run now leaves out the start assumptions (they are
under ``ifndef NEVER_WRITTEN`` in the miter). They rule out no start of the
real copy, so they cannot decide whether it writes. The reset in the first
cycle and the free beat stream stay, and so does the depth of 24. The model
becomes 66 registers and 306 AND gates, and ABC finds the write at step 22 in
0.04 s on either copy::

   Running "bmc3". PI/PO/Reg = 174/1/66. And =    306. Lev =    12. ObjNums =   391.
   Output 0 of miter "model/design_aiger" was asserted in frame 22. Time =     0.04 sec

``kept_control`` still runs with every assumption and fails at step 8, which
shows that together they admit a run on its copy.

The figures below were measured on this machine at commit e6d81f9, before
and after the change, with a load average of 5 to 9 from other work. The
single-task rows are ``sby -j 1 -f lanes.sby never_written`` on copies of the
lanes folder that ``make mutants-formal`` writes, the neighbour's with the
``kept_control`` CORDIC in place of the stage 7 one.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``never_written`` alone, survivor's copy
     - FAIL at step 22, 16 s
     - FAIL at step 22, 2 s
   * - ``never_written`` alone, neighbour's copy
     - FAIL at step 22, 574 s
     - FAIL at step 22, 2 s
   * - ``never_written`` in ``make mutants-formal``
     - FAIL, 42 s
     - FAIL, 30 s
   * - whole ``make mutants-formal``
     - PASS, 52 s
     - PASS, 40 s

Most of the 30 s in the make target is spent waiting for one of the two
slots of the lanes file, and the task's own processes take 4 s. Every other
task kept its result, and its time moved only with the load (``lanes
prove`` 25 s to 52 s, ``every_stage`` 25 s to 41 s, ``kept_control`` 32 s
to 41 s, threshold tasks 2 s to 16 s).

Two copies of the script, outside the repository, showed that the check
still fails where it should. With the survivor's copy made from the control
line, ``lanes prove`` failed in its base case at step 1 after 7 s,
``never_written`` failed at step 22 in 39 s, and the script ended with
``formal mutants: FAIL`` and exit status 1. With the false property bounded
at 20 steps, short of the first write, the script reported::

   formal mutants: lanes never_written (false property: lane 0 never writes its slot 0 SRAM) PASS in 25 s, expected FAIL

and it also exited with status 1.

``kept_control`` has the same large model, but its counterexample at step 8
needs no conflicts and 0.1 s of solving, and its time is spent building the
model. It was left as it is. The threshold tasks use z3 on a small unit and
were not changed either. The false property no longer shows that the start
assumptions admit a run on the survivor's copy itself, only ``kept_control``
does so on its own. No run was made on a machine loaded beyond a load
average of 9.

Not proved or not run
---------------------

The mutant draw was not run again, since neither the design nor the draw
changed. Scan mode is outside the lanes proof. The claim that only the
threshold unit reads the lane outputs, and only with ``lane0_valid``, comes
from reading ``wcp.sv`` and ``wcp_threshold.sv``. The threshold proof's
contract rests on reading the lanes, as in run X1. Both proofs are written
for 14 CORDIC iterations, and the script stops if the design has another
count.
