X1: commit timing in the specification, and the two surviving mutants
=====================================================================

This record covers release 2.0's RTL, unchanged. The interface
specification left three points of the commit open, and the mutant draw left
two survivors that M1 argued away by reading and simulation. We settled the
three points from the RTL, wrote them into the specification (Configuration
and commit, Commit timing), and added a testbench for them to the extra
bench. We then proved both survivors unobservable at the ports of their
unit.

Commit timing
-------------

The ingress uses ``commit_pending`` straight from the AXI domain, which is
synchronous, and takes the set when it accepts the first beat of a ping. The
pending bit is cleared by ``commit_taken``, a two-cycle pulse from the take,
at the next ``clk_axi`` edge, and a commit write at that edge wins. The take
travels as a flag down the front end (13 + N register stages to the bank
control), and ``config_busy`` clears one cycle after it arrives. Nothing on
that path looks at ``rec_ready``, but the threshold unit holds a ping start
that arrives while it drains the edge samples of a decimated row.

The new bench ``tests/config_timing/config_timing_tb.sv`` places every event
on an exact edge and measures at the ports. It has three runs:

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Cycles
     - Time
   * - ``+test=commit``
     - a commit whose ``axi_bvalid`` rises 3 cycles before to 3 cycles after
       the accepting edge, alone and after an earlier commit; the ping's
       samples (threshold 0 or 4,095) show which set it used
     - 38,379
     - 0.3 s
   * - ``+test=pending``
     - STATUS reads at A - T = -4 to 4 and CTRL reads at -1 to 2
     - 5,101
     - 0.1 s
   * - ``+test=busy``
     - both ends of CONFIG_BUSY with the record stream free, held, and
       stalling the first beat (commit made during the wait), and after a
       ping ending on row 15 with gaps of 1 to 5 cycles
     - 93,135
     - 0.8 s

Times are in Verilator, built as the sign-off command builds it. The three
runs also pass in the project's simulator (four states, seed 1) with the same
printed values. The measured ends of CONFIG_BUSY were::

   no back-pressure: STATUS read at A - T = 25 gives 00020002
   no back-pressure: STATUS read at A - T = 26 gives 00030000
   stall, release delay 1: STATUS read at A - T = 25 gives 00120012
   drain, gap 1: STATUS read at A - T = 29 gives 001a0012
   drain, gap 1: STATUS read at A - T = 30 gives 001c0010

that is 27 cycles, and 31 after a gap of 1.

Each behaviour was changed in a mutated copy of the RTL in a scratch folder
outside the repository, and the bench failed on every copy:

.. list-table::
   :header-rows: 1

   * - Copy
     - Failing run and first error
   * - ingress sees ``commit_pending`` one cycle late
     - commit: ``commit offset 1: ping 17 did not take the set``
   * - ``commit_taken`` starts one cycle late
     - commit: ``commit offset -1: COMMIT_PENDING 0 after ping 12, expected 1``;
       pending: ``STATUS reads 00060003 at A - T = 1``
   * - ``config_loaded`` one cycle late
     - busy: ``STATUS reads 00030002 at A - T = 26``
   * - CONFIG_BUSY held while no bank is free
     - busy: ``records held, ping 8: STATUS reads 00060003 at A - T = 25``
   * - drained ping start leaves one cycle later
     - busy: ``drain, gap 1: STATUS reads 001c0012 at A - T = 30``

All runs passed on the real RTL. A first copy that let the ping start pass
the drain stopped on the threshold unit's own assertion rather than on the
bench, so it was replaced by the last row of the table.

Surviving mutants
-----------------

``signoff run signoff/wcp.toml --only mutants --out build/mut0`` (612 s)
gave ``PASS mutants 2 of 2 items passed`` with these survivors::

   survivor 20 (all): rtl/wcp_decimator.sv:202: bit 0 of a constant inverted
     in 'sum_control <= 5'd0;', in the logic of u_lane1.u_dec.sum_control
   survivor 25 (all): u_threshold.in_phase1[8] inverted in 'memwr_v2', in the
     logic of u_threshold.phase1_line (Yosys's $memwr_v2, pin DATA, bit 8 of 14)

The netlist of the draw shows survivor 25 on the prefill write of
``phase1_line[2]``. Both are M1's mutants 3 and 21. The whole block is far
too large for a proof, so each proof is a miter of one unit and its mutated
copy with the same inputs and every output port compared, under the unit's
port contract. ``tests/formal_mutants/run.sh`` makes the copies with sed,
checks that each changes exactly one line, and runs:

.. list-table::
   :header-rows: 1

   * - Task
     - Mutant or property
     - Expected
     - Result
   * - threshold prove
     - survivor 25, k-induction (depth 10, z3)
     - PASS
     - PASS, 20 s
   * - threshold stage0
     - the same bit at stage 0
     - FAIL
     - FAIL at thr_phase1, step 8
   * - threshold short_rows
     - survivor 25 with rows of two pairs, outside the contract
     - FAIL
     - FAIL at thr_phase1, step 6
   * - threshold never_valid
     - false property: thr_valid never rises
     - FAIL
     - FAIL, step 8
   * - decimator prove
     - survivor 20, k-induction (depth 4, z3)
     - PASS
     - PASS, 19 s
   * - decimator ping_bit
     - sum_control reset to 4 (ping start bit)
     - FAIL
     - FAIL at out_ping_start, step 8
   * - decimator never_dirty
     - false property: the copies' SRAMs never differ
     - FAIL
     - FAIL, step 2

The whole script took 21 s on 4 threads. The failing tasks are bounded runs
without the helper assertions, so they fail at the ports.

Contract of the threshold unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both copies start in any state, each its own, with reset in the first cycle.

- Lane 1's valid is lane 0's. Both lanes get the same control from the
  ingress and have the same control logic.
- No valid pair in reset. The lane's valid is a register with synchronous
  reset, and the unit's own input register is reset in the first cycle.
- After a reset the valid pairs come in rows of exactly 256, and only the
  256th carries the row end. The ingress passes exactly 256 beats a row, the
  first data after a core reset is row 0 of a ping (Beamformer stream), and
  the decimator emits all 256 beams of a completing row and marks beam 255.
- At least 8 cycles without a valid pair after a row's last one. Decimated
  rows complete at most once every 8 rows (Range decimator).
- A ping start never comes with a valid pair or a ping end, a ping end comes
  with a valid pair only on a row's last, and no ping event follows a ping
  start or end within 8 cycles. Ping events ride on the first and last beat of
  a ping of at least one row, and row 0 completes no window.

The unit's own assertions of its input rules stayed in the proof and hold
under this contract. The sample fields are compared only with thr_valid,
where the tiles and the bank control take them.

Contract of the decimator
~~~~~~~~~~~~~~~~~~~~~~~~~

- Both copies start in the same arbitrary state, SRAM contents included, and
  registers that are equal in both are merged before the proof.
- Reset in the first cycle, and every reset lasts at least 8 cycles. That is
  the specification's minimum for ``rst_core_n``, and the synchronizer only
  delays it.
- The beat stream comes from a model of the ingress's counting: the first
  valid beat after a reset starts a ping, every row is 256 valid beats, and a
  ping ends on beat 255. It reaches the decimator through two reset stages,
  one apart as in the CORDIC. A shorter chain than the real 3 + N stages only
  admits more sequences. ``phase_wanted`` follows the CORDIC's rule, and the
  magnitude, phase and taps are free and the same for both copies.
- The SRAM macros are cut at their pins. For one watched address, chosen
  freely, the harness records whether the copies have written it differently
  since the start. A read of any other address, or of a clean watched one,
  gives both copies the same word, and between reads the output holds. This
  is sound because the first difference at any address is a failed assertion
  of the run that watches that address.
- Valid, row end and ping flags are compared in every cycle out of reset, and
  sum and phase when the real copy's valid is set. The threshold unit takes
  lane 1's sample only with lane 0's valid (its input gate), and the values
  that it loads in reset are overwritten before any use.

The decimator's own assertions on its phase gating were removed from this
proof and are left to simulation.

What failed on the way
----------------------

The threshold miter without helper assertions ran under PDR for 30 minutes
without a result, and the decimator miter without them for 15. With the
helpers but without merging the equal registers, the decimator's induction
step did not finish in 15 minutes, because z3 had to show that the copies'
multipliers agree. All three were stopped by their time-outs and count as
failures. The first decimator runs also showed that the SRAM cut must be a
register: a hierarchical reference to the macro's undriven output net was
bound to another net than the one the proof script made free.

Results
-------

``signoff run signoff/wcp.toml --only lock,design,bench,coverage --out
build/so1`` gave SIGNOFF PARTIAL::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 106 s
   PASS  coverage     3 of 3 items passed, 112 s

The bench check runs the design's twelve runs only. Its note (73 s of runs,
over the 40 s guide) came with a load average of 10 to 13 on the machine from
other work, and the twelve runs are those of M1. Coverage counts the extra
benches, and stayed at 99.5% of lines and 97.6% of branches.

The mutant draw was run again with the new bench in the set (``--out
build/mut1``, 406 s). It gave the same two survivors, 28 of 30 caught over
all modules and 20 of 20 in control logic, as the proofs say it must.

Not run
-------

The new bench was not run on the netlists. The proofs cover one unit each,
and their contracts rest on the specification and on reading the units
around them, with no proof of those units. The threshold proof is for 14
phase bits, as the design has.
