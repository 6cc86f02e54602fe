M2: hand mutants of ECO 1
=========================

The sign-off command's mutant draw for ``wcp-eco1`` (runs E1 and E2: 27 of
30 and 20 of 20 caught, the same three survivors as in W2) put no mutant in
the logic that ECO 1 adds. We therefore mutated that logic by hand:
``eco/mutants/`` holds 20 one-line changes of the patched RTL, and
``eco/hand_mutants.sh`` (``make eco1-mutants``) applies each to a copy of
``build/eco1/src/rtl`` and runs it against the bench: the sign-off runs
``test=stall``, ``test=stall_random`` and ``test=axi`` in the simulator, and
only when all of them pass, the saturation run ``test=stall_saturate`` in
Verilator. A mutant that every run passes survives, and the script then
exits 1. The unmutated copy runs first as a control and must pass.

The script was seen to fail on bad inputs: a comment-only mutant was
reported as a survivor (exit 1), a control made to fail stopped the run
(exit 2), and a patch that did not apply stopped it too (exit 2).

First run
---------

The first full run, on the bench before commit 1c9e15a, caught 14 of 20. Six
survived:

- ``04_set_from_delayed`` and ``20_event_single_cycle`` make the stall event
  a single ``clk_core`` cycle. Every wait in the bench lasted 9 cycles or
  more, so a one-cycle event between two ``clk_axi`` edges was never made.
- ``11_no_reset_term`` drops the reset from the stall condition. The bench
  never started a core reset while ``bf_valid`` was high on a first beat, the
  one case in which ``bf_ready`` falls for the reset alone.
- ``09_no_sync_term`` and ``10_no_bank_term`` drop the discard-state and
  needs-a-bank terms.
- ``16_read_unmasked`` reads STALLS without the core-reset mask.

Better tests
------------

The stall test now ends with two more steps (eco/tb.patch at commit
1c9e15a):

- Short waits: with ``rec_ready`` held low the bench makes a first beat find
  both banks taken, frees one bank by a single cycle of ``rec_ready``, and
  presents the beat one or two cycles before the bank is free, at either
  ``clk_axi`` phase, until it has seen waits of one and two cycles at both
  phases (it fails if it cannot make them). After each, STALL must read 1.
- Reset start: with a bank free and STALL cleared, ``rst_core_n`` falls and a
  ping's first beat is presented 0 to 6 cycles later, from both phases, and
  held. The bench records when ``bf_ready`` falls in the beat's own cycle.
  After the reset STALL and STALLS must read 0.

Survivors that cannot be seen
-----------------------------

- 09 and 10. Out of reset, ``bf_ready`` is low only while the ingress holds a
  first beat that needs a bank with none free, or the beat after one that
  ended the discard state, a ping or the row before a bank row, which is
  again such a first beat; while it is low nothing is accepted, so neither
  term can change. ``eco/formal/run.sh`` (``make eco1-formal``) proves this
  by k-induction on the patched ingress from reset (depth 12), reaches the
  reset case of mutant 11 by a cover, and fails a deliberately false
  property; it also failed on an ingress changed to hold ``bf_ready`` low in
  the discard state.
- 16. The mask matters only for a read accepted in the two ``clk_core``
  cycles before the core domain enters reset, whose value is sampled one
  ``clk_core`` cycle into it. The design then answers 0 and the mutant the
  count, and the interface specification allows either for a read accepted
  before a core reset, so no test can fail the mutant without testing the
  RTL's sampling point rather than the specification.

Final run
---------

``make eco1-mutants`` on the bench of commit 1c9e15a, in the development
build (report of ``eco/hand_mutants.sh``, first bench error of each caught
mutant):

.. code-block:: text

   control                PASS all runs (302 s)
   01_clear_wins          CAUGHT by +test=stall +seed=13 (3 s): ERROR 50766 ns: read 1 clk_axi cycles after a clear during a held first beat: STATUS reads 00000000
   02_clear_bit2          CAUGHT by +test=stall +seed=13, +test=stall_random +seed=14 (3 s): ERROR 52286 ns: after a write of all ones but bit 4: STATUS reads 00000000, STALL should be 1
   03_never_set           CAUGHT by +test=stall +seed=13, +test=stall_random +seed=14 (3 s): ERROR 49346 ns: first beat held: STATUS reads 00000000, STALL should be 1
   04_set_from_delayed    CAUGHT by +test=stall +seed=13 (4 s): ERROR 506246 ns: after a wait of 1 cycles at clk_axi phase 1: STATUS reads 00000000, STALL should be 1
   05_flag_no_reset       CAUGHT by +test=stall +seed=13, +test=axi +seed=11 (3 s): ERROR 36206 ns: register 008 reads 000000X8, expected 00000008 under mask 0000001f
   06_flag_core_reset     CAUGHT by +test=stall +seed=13 (3 s): ERROR 254346 ns: core reset 0 cycles after the request: STATUS reads 00000008, STALL should stay 1
   07_count_every_cycle   CAUGHT by +test=stall +seed=13, +test=stall_random +seed=14 (3 s): ERROR 49426 ns: first beat held: STALLS reads 0000001e, the bench counted 1 to 1 rows
   08_count_on_delayed    CAUGHT by +test=stall +seed=13, +test=stall_random +seed=14 (4 s): ERROR 49426 ns: first beat held: STALLS reads 00000000, the bench counted 1 to 1 rows
   09_no_sync_term        SURVIVED all runs (325 s)
   10_no_bank_term        SURVIVED all runs (295 s)
   11_no_reset_term       CAUGHT by +test=stall +seed=13 (3 s): ERROR 519846 ns: first beat presented 4 cycles after rst_core_n fell: STATUS reads 00000010, STALL should be 0
   12_count_wraps         CAUGHT by +test=stall_saturate +seed=15 (Verilator) (317 s): ERROR 171095386 ns: 65536 rows waited: STALLS reads 00000000, the bench counted 65535 to 65535 rows
   13_saturates_early     CAUGHT by +test=stall_saturate +seed=15 (Verilator) (342 s): ERROR 171095386 ns: 65536 rows waited: STALLS reads 0000fffe, the bench counted 65535 to 65535 rows
   14_read_at_pings       CAUGHT by +test=stall +seed=13, +test=stall_random +seed=14, +test=axi +seed=11 (3 s): ERROR 36286 ns: after reset: read of STALLS: status 0 response 10, not OKAY
   15_read_at_020         CAUGHT by +test=stall +seed=13, +test=stall_random +seed=14, +test=axi +seed=11 (2 s): ERROR 36286 ns: after reset: read of STALLS: status 0 response 10, not OKAY
   16_read_unmasked       SURVIVED all runs (344 s)
   17_read_sign_extended  CAUGHT by +test=stall_saturate +seed=15 (Verilator) (319 s): ERROR 85570906 ns: 32768 rows waited: STALLS reads ffff8000, the bench counted 32767 to 32768 rows
   18_read_duplicated     CAUGHT by +test=stall +seed=13, +test=stall_random +seed=14 (3 s): ERROR 49426 ns: first beat held: STALLS reads 00010001, the bench counted 1 to 1 rows
   19_write_unlisted      CAUGHT by +test=stall +seed=13, +test=axi +seed=11 (3 s): ERROR 51726 ns: write of all ones to STALLS: status 0 response 10, not OKAY
   20_event_single_cycle  CAUGHT by +test=stall +seed=13 (3 s): ERROR 502626 ns: after a wait of 1 cycles at clk_axi phase 0: STATUS reads 00000000, STALL should be 1
   hand_mutants: 20 mutants, 17 caught, 3 survived, 2287 s in all

17 of 20 are caught, 14 of them by the stall sign-off run in a few seconds
and 3 (the count's wrap, early saturation and a sign-extended read) only by
the saturation run. The three survivors are 09, 10 and 16 above, and the
script exits 1 for them: it has no list of survivors to accept, so
``make eco1-mutants`` stays failing on them by design.
