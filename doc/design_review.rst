Design review
=============

The plan was reviewed against the requirements before any design work, by
readers who had no part in it, and reviewed again later from the plan and
the requirements alone. Each entry is a case that was worked through the plan
and failed there. The plan and the interface specification were changed as
shown, and no requirement was eased. Bench runs are named by their plusargs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Configuration loaded at the ingress on a ping's first beat reaches the
       rows of the previous ping still in the gain, CORDIC and threshold
       stages, and the last bank is read with the next ping's roll.
     - serious
     - A ping-start flag travels with the data and each unit loads its
       active copy when the flag reaches it. The roll is stored with each
       tile bank.
     - ``test=vectors,case=config,commit_race`` (back-to-back pings with different
       coefficients, offsets and roll, checked record by record)
   * - 2
     - Partial sums of an unfinished window leak into the next ping, and a
       part-filled bank waits for a ping that may never come.
     - serious
     - The first rows of a ping write fresh sums, incomplete windows are
       dropped, and the ping's end closes its bank with its row count.
     - ``test=vectors,case=lengths_a,lengths_b`` (1 to 47 rows, the last
       ping with none after it)
   * - 3
     - With a fractional roll the two beams of a pair sit at different
       indices in the two lanes, and at the swath edge the pair runs past
       beam 511.
     - serious
     - Separate lane addresses, a swap bit, and a sample sent only when its
       pair lies inside beams 0 to 511. The roll register saturates at
       64 beams.
     - ``test=vectors,case=roll`` (zero, odd and even fractions, both limits,
       saturation)
   * - 4
     - A core reset during a gain-curve read leaves ``axi_rvalid`` low for
       ever, and an AXI reset clears address bits of a queued curve write.
     - serious
     - Resets are asserted and released on their own clock. A curve access
       accepted before a core reset ends with SLVERR, and the core side
       latches a request whole before it starts.
     - ``test=reset_core``, ``test=reset_axi`` (a reset in each cycle of a
       curve access, then a read-back of the curve)
   * - 5
     - A ping that starts between coefficient writes is filtered with a mix
       of old and new taps.
     - moderate
     - A commit bit: a ping takes the shadow set only when a commit is
       pending.
     - ``test=vectors,case=config,commit_race`` (a ping starting in
       mid-update)
   * - 6
     - At 300k rows/s one cycle in four is empty, and a delay line that
       shifts every cycle reads the mean 25% low.
     - moderate
     - The line shifts only on valid pairs and drains after a row.
     - ``test=gaps,case=gaps`` and the random gaps of every vector run
   * - 7
     - Padded flops two sites apart leave their NWells under the kit's
       NW.b spacing, and filling the gap puts a neighbour into the padding.
     - serious
     - Padding sites hold only ``sg13g2_fill_1`` or ``sg13g2_fill_2`` and
       count as empty. The compliance report fails on any other cell there.
     - DRC in the whole sign-off run (clean), and the compliance report's
       padding check (clean on the final layout, and seen to fail on a
       logic cell in a padding site)
   * - 8
     - A Metal1 rail on a reserved Metal5 track can't be joined to TopMetal1
       by a straight stack.
     - serious
     - Jogged stacks through a short Metal4 stub to a free Metal5 band.
     - Grid and IR checks of the whole sign-off run (0.26% drop), and the
       compliance report's reserved-track check (clean)
   * - 9
     - The threshold band overlapped tile bank A and the lowest decimator
       SRAM.
     - serious
     - Tile cluster at y 0 to 880 um, threshold band 920 to 1000 um,
       decimator SRAMs from 1040 um, scaled to the real core.
     - Macro placement check and ``scripts/check_floorplan.py`` in CI
   * - 10
     - A two-flop synchronizer on the foreign bus reset drops the byte
       enables of the first two beats after release.
     - moderate
     - ``fbus_rst_n`` is a synchronous input on ``clk_fbus`` and clears only
       the byte enables.
     - ``test=fbus`` (a beat in the first cycle after release)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - A commit that arrives while a ping's start flag is between the
       decimator and the tile is taken by the later units only, so one ping
       runs with a mixed set, and every later one too.
     - serious
     - The commit is sampled once, at the ingress with the ping's first
       beat, which copies the whole shadow set into a staged set. Units load
       from the staged set, and no further take happens until the last unit
       has loaded.
     - ``test=vectors,case=config,commit_race`` (a commit 1 to 200 beats
       into a ping, while its start is still in flight)
   * - 12
     - Asynchronous clear pins let one domain's reset change its flops in
       mid-cycle on paths that static timing does not check, reaching the
       other domain and the ports.
     - serious
     - Every flop is reset synchronously, through its D input, from its
       domain's synchronized reset, so assertion is timed as a data path.
     - ``scripts/check_sync_reset.py`` on every netlist in CI, static
       timing of both modes, and ``test=reset_min``
   * - 13
     - After a core reset in mid-row the ingress counts the held beat as
       beam 0 of row 0, and plausible but wrong records go out.
     - serious
     - After every core reset, power-up included, the ingress discards beats
       up to and including the next ``bf_ping_last``.
     - ``test=reset_core``
   * - 14
     - ``rec_last`` was undefined, and a ping with no flagged sample at its
       end, or none at all, never marks its end.
     - serious
     - Every ping ends with an end record (``rec_last`` = 1) that carries its
       row and sample counts, even when its last bank is empty.
     - ``test=vectors,case=lengths_a,lengths_b``
   * - 15
     - Paths between ``clk_core`` and ``clk_axi`` had no allowance for skew
       between the two clock ports, so a near-zero hold path fails on
       silicon while sign-off is clean.
     - moderate
     - The ports' edges must be aligned within 150 ps. That skew is added to
       the uncertainty of every path between the two clocks, and chip
       integration checks it.
     - Static timing of the func mode; the integration notes

ECO 1 review
------------

The stall status of release 1.1 (``STATUS.STALL`` and ``STALLS``) was
reviewed before its RTL by a reader who had no part in it and got only the
changed sections of the interface specification and the ECO plan. The table
keeps the cases that failed there, the ambiguities, and the points found to
depend on released logic. Runs E1 and the hand mutants are recorded under
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - A first beat waits in cycle 9 and the core domain enters reset at edge
       10, a ``clk_axi`` edge. With a reset on the stretch registers,
       ``stall_event`` is high in cycle 10 only, neither edge 10 nor edge 12
       samples it, and STALL misses a stall that the specification counts.
     - serious
     - The stall condition excludes the reset, and ``stall_delayed`` and
       ``stall_event`` have no reset, so the stretch outlives the reset's
       first cycles. The count keeps its reset.
     - ``test=stall`` (core reset at offsets 0 to 15 cycles, during a wait
       and after a clear); the equivalence proofs of run E1
   * - 17
     - ORing the new bits into the read data input would change a held read
       response (STALLS 5 becoming 7 while ``axi_rvalid`` waits for
       ``axi_rready``) if the term were not tied to the load cycle.
     - serious (conditional)
     - The OR terms carry ``read_execute``, the register's load condition,
       so a held response never changes.
     - Equivalence with the patched RTL (run E1); ``test=stall_random``
   * - 18
     - "An event in the same cycle as the clearing write" has no single cycle
       when the event comes from ``clk_core``: an event one cycle before the
       ``clk_axi`` edge is kept or cleared depending on that edge's phase.
     - moderate
     - The specification now states the window: any of the last three
       ``clk_core`` cycles before the clearing edge leaves the bit set or
       sets it again at the next edge, and an earlier event is cleared.
     - ``test=stall`` (clears and reads swept across a long wait)
   * - 19
     - An event in the last ``clk_core`` cycles of an AXI reset shows in
       STALL after the release, and one a cycle earlier does not.
     - moderate
     - The specification states that an event during an AXI reset may be
       lost.
     - ``test=stall`` (AXI reset during a wait)
   * - 20
     - A clear with all write strobes low, or a clear that lasts more than
       one ``clk_axi`` cycle, would clear STALL where ROW_ERROR is kept.
     - moderate (conditional)
     - The clear uses the same write enable (any strobe set) and one-cycle
       execute as the ROW_ERROR clear.
     - Equivalence with the patched RTL (run E1); ``test=stall``
   * - 21
     - A new flop hung on a gated or inverted clock leaf, or on a net named
       as a leaf that drives further buffers, is clocked early or on the
       wrong edge.
     - moderate
     - Leaves are nets of the ungated tree, traced through buffers alone to
       the port, that drive clock pins and no buffer. Flops with no such
       leaf near them get a copy of a leaf buffer on its own parent net.
       A first trial that took an inner net named as a leaf failed sign-off's
       port skew by 0.15 ns, which is how this was found.
     - Sign-off clocks check of run E1; the own clock report
   * - 22
     - Scan enable of the new flops, chain order and balance were not
       stated, and equivalence runs with scan held off.
     - moderate
     - Each new flop takes the nearest scan enable net with room, and goes
       in front of a released flop of its domain that no lockup latch feeds.
     - Own scan shift through all eight chains on the ECO layout (run E1)
   * - 23
     - The frozen check would count filler cells taken out and put back as
       removed and added cells.
     - moderate
     - Measured: the frozen check counts standard cells, not fill. Fill is
       taken out before legalization and put back after routing.
     - Frozen check and goals of run E1
   * - 24
     - Software cannot tell release 1.1 from 1.0 by ID, which is unchanged.
     - minor
     - None. The rest of the map is to stay as it is, and a read of 0x01C
       tells the releases apart (SLVERR in 1.0, OKAY in 1.1).
     - ``test=axi``
   * - 25
     - STATUS bit 2 (ROW_ERROR) was listed both among the bits that read 0 in
       a core reset and as kept by it.
     - minor
     - The register map lists the core-domain fields without bit 2 and says
       that ROW_ERROR and STALL keep their value.
     - ``test=stall`` (STATUS read across core resets)

The reader also worked cases that did not fail: a STALLS read in the cycle in
which the count moves (every bit is launched by the same ``clk_core`` edge and
captured on a timed path, so no read mixes old and new bits); saturation (the
wait that would make 65,536 leaves 65,535); two waits back to back and the
first row after the discard state; and the 0x01C error flags of both
channels. Saturation is covered by the long run ``test=stall_saturate``.

Power review
------------

The power plan of release 2.0 (plan, section Power) was reviewed from the
requirements and the plan by a reader who had no part in it, before the
levers were laid out. The reader worked the phase path through gaps, pings
that start mid-block, pings shorter than 8 and 16 rows, a core reset with
beats in the CORDIC, the first row after reset and a commit racing a ping
start, and found no fault there. It found the following.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - Inverters in place of the leaf buffers would clock every sink under
       them on the falling edge: a half-cycle path beside an unchanged
       flop, insertion near 5 ns against 2.7 ns, and record outputs late.
     - serious
     - None needed in the flow: the tree builder keeps an even number of
       inversions from the port to every sink when it is given inverters
       for the leaves, as in run PW1. A falling-edge sink would fail the
       sign-off slack and clocks checks and the own clock report's 2.7 ns
       bound on insertion.
     - Runs PW1 and PW2 (sign-off clocks and slack pass, insertion
       2.11 ns and 2.17 ns), own clock report of run W3
   * - 27
     - Without the leaf lever the estimates come to 51.5 mW, 0.4 mW under
       the goal, less than the spread seen between layouts of one RTL; the
       want bits, the gates' own clock pins and the constant z flops were
       not counted.
     - moderate
     - Each lever measured on its own layout (PW1, PW2, PW3), the word
       widths added as a further lever, and the goal made a sign-off goal
       so that the whole run judges it.
     - Runs PW1 to PW3, goal ``power_mw`` of run W3
   * - 28
     - The equivalence proof compares the netlist with the new RTL, so a
       gate whose enable misses a load (the gain curve's address loaded at
       a row start and again for the second breakpoint; the bank control's
       row count cleared and stepped in one row) is on both sides and
       passes.
     - moderate
     - Every gated register is listed with its load condition in the plan.
       Both named cases keep their second load in the enable. The RTL of
       release 1.1 and this RTL were traced register by register over the
       twelve bench runs, all registers starting at 0: the only
       differences were in z and the phase path, in cycles where nothing
       reads them, and in the reader's latency tags, which only the
       assertion reads (``make trace-compare``). A copy whose gain curve
       address gate lacked the second-breakpoint load failed it in all twelve
       runs, four of which the bench alone passed.
     - Mutants (28 of 30, 20 of 20), the extra bench's configuration and
       commit cases, ``make trace-compare``
   * - 29
     - The reader's latency assertion compares a cycle count with tags that
       shift on the free-running clock beside the data path, so it always
       reads 5 cycles: a copy with an extra stage passed it.
     - moderate
     - The tag is taken when the tile address register loads and travels
       with the sample through the same gated registers.
     - The assertion fails on a copy with one more stage and passes on the
       RTL (every bench run)
   * - 30
     - The plan's y widths were those entering each stage, off by one from
       the stored registers, and gave no width for the folded input, which
       reaches +131,072 for I < 0 and Q = -32,768.
     - minor
     - The plan lists the width after each stage and keeps the folded input
       as a 17-bit Q.
     - Exhaustive comparison of the CORDIC with release 1.1's over all
       2^32 inputs

Release 2.0 review
------------------

Release 2.0 (commit bb3d691) was read once more after its release. Its
findings were worked in release 3.0.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 31
     - Hold at the fast corner read 0.029 ns in sign-off at a decimator
       SRAM's write data, while the ECO had left every scene at 0.098 ns or
       more. A net on that path, which the trunk patch took up after the
       ECO and routed again 1.5 mm shorter, lost 315 ps, and the ECO timed
       both corners with one nominal extraction, 12% heavier than sign-off's
       fast corner.
     - serious
     - The ECO times each corner with sign-off's scaled parasitics and runs
       again after the trunk patch until a pass finds nothing to repair.
       The hold margin is 0.03 ns, from the gap that remains.
     - Run H1 (the gap over the 220 worst endpoints before and after),
       sign-off slack of run W4
   * - 32
     - The router warned at 55 places that the clock rule's spacing was not
       kept beside the patched trunks.
     - moderate
     - The nets that the patch takes up are routed with the clock rule's
       spacing, its jogs and fills keep it, and its pin stacks are written
       tapered as the router writes its own pin access.
     - Run C1, ``scripts/clock_spacing.py`` among the own checks
   * - 33
     - The upper levels of the clock tree follow the placement: 121
       ``buf_8`` in one layout and 227 in another, 1 mW apart.
     - moderate
     - Not held. A scripted upper tree with the builder below it left
       1.45 ns of skew, and the builder's own root and tree cell options
       stopped it; a leaf slew aim, a cluster diameter and an inverter-only
       cell list each moved the count by less than the spread between
       placements. The plan derives the builder's bounds, and the tree is
       reported by level.
     - Runs C1 and A2 to A5, ``scripts/clock_levels.sh`` among the own
       checks
   * - 34
     - The reader latency check compared tags in registers of their own, so
       a stage added to the data path alone passed it.
     - moderate
     - The check takes the words at the addressed tile macro's output and
       wants exactly the queue entry that they give five edges after the
       address register loads.
     - ``make reader-latency``: fires on copies with one stage more and one
       fewer, passes on the RTL
   * - 35
     - The interface specification left open whether a commit answered
       just before a ping's first beat applies to that ping, when
       COMMIT_PENDING clears after a take, and CONFIG_BUSY's length under
       back-pressure.
     - minor
     - The interface specification gives each, in cycles from named edges
       (section Commit timing).
     - The extra bench ``tests/config_timing`` (three runs), seen to fail
       on five mutated copies (run X1)
   * - 36
     - The fast corner's IR drop was scaled from the typical one.
     - minor
     - Measured with the fast corner's power (``scripts/ir_corners.sh``),
       which agrees with sign-off's typical figure within 0.01 mV.
     - Run H1, own checks of run W4
   * - 37
     - The two surviving mutants rested on argument.
     - minor
     - Each proved to change no output port of its unit by a miter and
       k-induction (``make mutants-formal``). Release 3.0's draw leaves the
       threshold's survivor and a new one, the reset of one stage of lane
       0's ``wanted`` bits, which both lanes now share; the second is proved
       on a miter of both lanes.
     - Runs X1 and X2

Area review
-----------

The area plan of release 3.0 (plan, sections Outline, Area, Timing margins
and Clock trees, and the lane sharing under Units and pipeline) was read
from the requirements and the plan by a reader who had no part in it,
after the first layouts on the new outline. The reader worked the shared
lane registers through resets of each domain, ping and row boundaries,
gaps and back-pressure and found no failing sequence, and found no fault
in the outline's arithmetic, the area table or the trunk patch's rules.
It found the following.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 38
     - The plan's macro table was run P1's, on release 1.0's core: on the
       new core the gain SRAM would end 9 um past the die and the
       decimator SRAMs 5 um past it.
     - serious (documents)
     - The script places the macros at shares of the core, and the table
       now gives release 3.0's positions, all inside the core.
     - The macro script's own checks and sign-off's macros check (run A5,
       run W4)
   * - 39
     - The outline moves after the first RTL freeze, so the east and north
       pins move, and nothing held the pin order or the foreign bus
       columns.
     - serious
     - Release 3.0 is a new freeze with a new outline, at the
       specification's 52%. The floorplan check now holds each pin group's
       side, layers, span and order and the matching ``fbus_in_`` and
       ``fbus_out_`` columns, and the integration notes list what moved.
     - ``scripts/check_floorplan.py`` in CI, seen to fail on a layout with
       two pins swapped
   * - 40
     - The skew budget counted the derates on one side and counted the
       builder's routing reserve twice, 0.599 ns against 0.6 ns.
     - moderate
     - The budget counts early and late derates on the unshared part of the
       tree and the builder's reserve once: 0.55 ns. Sign-off's own figure
       is reported beside ours.
     - Sign-off clocks check and the own clock report of run W4
   * - 41
     - The 0.03 ns hold margin is measured only for the ECO on extracted
       wires, but is also used in the repairs after the tree and after
       global routing, and the ECO and patch turns had no stated limit.
     - moderate
     - Kept in the earlier repairs, since the ECO repairs what they leave at
       the same margin on extracted wires; the plan states the three-turn
       limit, at which the flow stops.
     - Sign-off hold of runs A4 (0.048 ns), A5 and W4
   * - 42
     - 52% is counted on the synthesized netlist, before the scan swap adds
       about 77,000 um2.
     - minor
     - Kept, as in every release; the plan says which netlist counts and
       the final utilization is reported beside it.
     - ``scripts/utilization.tcl`` and the floorplan check
   * - 43
     - The lane sharing is costed only in synthesis, and its equality rests
       on argument: the registers without reset differ between lanes
       until they first load.
     - moderate
     - Measured on the layouts of runs A5 and W4. Every bench run traces
       equal to release 2.0's RTL at every common signal; the equivalence
       checker gave no answer against release 2.0's RTL.
     - ``make trace-compare``, runs A1R, A5 and W4
   * - 44
     - Marking the shared SRAM ties dont_touch takes them out of every
       later repair.
     - minor
     - The tie script fails if a tie drives more than the kit's fanout
       limit or pins of two macros; the ties drive only SRAM inputs.
     - Sign-off's electrical and antenna checks of run W4
   * - 45
     - Sums in the area table missed four hold buffers and two placement
       buffers, and the ratio's rectangle was not named.
     - minor
     - Corrected in the plan.
     - None needed

Speed grade review
------------------

The speed-grade plan of release 4.0 (plan, sections Speed grade, Clock
trees, Timing margins and Manufacturability rules, with runs G0 and C2) was
read from the requirements, the grade table of the interface specification
and the plan by a reader who had no part in it, after run C2. The reader
checked every share of the 125 MHz grade against the constraints and both
limits files (3.2, 4.0, 7.2 and 4.0 ns, 0.24 and 0.48 ns of uncertainty,
2.16 and 0.48 ns for the tree, 488,281 rows/s, the 0.15 ns alignment kept),
the builder's 1.72 ns bound, the window's lower end of 0.35 ns, the tile
SRAM taps against the flow script (ungated clocks, tap nets counted as
trunk nets), and the utilization of the 8 ns netlist (51.92%), and found
them right. It found the following.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 46
     - The clock report leaves the four advanced tile SRAMs out of its
       skew figure. Over every sink, C2's spread is 0.644 ns (earliest
       tile SRAM 0.925 ns, latest register 1.569 ns), over 0.48 ns and over
       the 100 MHz grade's 0.6 ns, while release 3.0's figure counted every
       SRAM pin.
     - serious
     - Skew as the specification means it: the spread at the slow corner
       over every sink of the ``clk_core`` tree, each against its planned
       arrival, with the tile SRAMs at their arrival plus the planned
       advance of 0.55 ns (plan, section Clock trees, which derives it).
       The clock report judges that figure at each grade and prints the
       spread without offsets beside it; it fails with the offset set to
       0 (0.623 ns over 0.48 ns, W5's layout). W5: 0.175 ns planned,
       0.623 ns without offsets.
     - ``clock_skew_planned`` and ``clock_spread_all_sinks`` in our clock
       report of W5 (rerun on W5's layout) and W6
   * - 47
     - The repair-buffer removal (``flow/unbuffer.tcl``) was uncommitted,
       unmeasured in C2, contradicts the Area table ("not taken"), rests
       on a 0.40 ns loss with no record, and checks no hold.
     - serious
     - Measured in runs U1 and G2, recorded in the run record of G1 to G3;
       the Area table says it is taken in release 4.0. Hold is repaired
       after the tree, after global route and by the ECO at the sign-off
       margin, so a removal's hold change is repaired there like any other.
     - Runs U1, G2, G3 and W5 (sign-off hold at both corners)
   * - 48
     - The integrator is not told that the clock insertion changed: the
       mean ``clk_core`` arrival moved from 2.278 to about 1.45 ns at the
       slow corner (0.94 typical, 0.65 fast), which a chip balanced for
       release 3.0 would lose from its own budgets.
     - serious
     - The integration notes give the mean arrival of each clock at each
       corner for release 4.0 beside release 3.0's and say that the chip's
       clocks must be balanced again at either grade, with the port
       budgets of both grades.
     - Integration notes at W5; views compared with sign-off per grade
   * - 49
     - The tap window counts the advance from the mean register arrival,
       not from each SRAM's own capture registers, so a bank whose
       registers sit early reads with less slack than derived; taps landed
       0.107 ns off the aim.
     - moderate
     - Kept; the read's setup is judged by sign-off on the routed layout.
       Run G2 showed it: advances of 0.41 to 0.42 ns left +0.066 ns, so the
       aim is now 0.55 ns with a window of 0.40 to 0.70 ns.
     - Sign-off setup of runs G2, G3 and W5
   * - 50
     - Run G1 had no record, and its decimator figure (+1.7 ns) could not
       be set beside C2's (+0.284 ns).
     - moderate
     - G1's class figures came from a router session that did not time the
       slow corner alone and are withdrawn. The same flow timed on
       sign-off's extraction (run U1's reference layout) gives the
       decimator +0.304 ns and the gain +0.438 ns with release 3.0's tree,
       as C2 does with the new one. Recorded.
     - Run record of G1 to G3
   * - 51
     - Power and IR drop at 125 MHz were not measured on any layout.
     - moderate
     - Measured at both grades by the own checks of ``make signoff``.
     - Run W5
   * - 52
     - Numbers that do not add up: the estimated read gain, the late
       derate counted twice in the slack per advance, the skew budget's
       derates against a report that reads late arrivals only, and a
       builder bound said to hold a routing reserve that the builder
       warned was 117 ps.
     - minor
     - Corrected in the plan.
     - None needed
   * - 53
     - The advance at the fast corner (0.19 to 0.25 ns) and in shift mode
       is not stated, nor the hold into the tile SRAMs.
     - minor
     - Stated in the plan with the figures of the final layout.
     - Our clock report (fast corner lines), sign-off hold of W5
   * - 54
     - Text left at 100 MHz (clock table, the opening, Timing margins'
       "1.8 ns of slack", a budget row and a pairing of budgets), the
       silent 8 ns default of ``flow/grade.mk``, and an environment
       override of the tile window in the clock report.
     - minor
     - Text corrected; ``flow/grade.mk`` is stated as the layout's grade
       (the constraints still stop without a grade); the override is
       removed, so the window comes from the flow settings alone.
     - None needed

Spare-cell and ECO 2 review
---------------------------

The spare-cell plan of release 5.0 (plan, section Spare cells, as of run
SP3) and the plan of ECO 2 (the ECO 2 plan, with its RTL patch and scripts)
were read against the requirements by a reader with no part in either.
The reader ran nothing; the figures are the plans' and the reader's
arithmetic on them. Findings 66 to 68 are the open findings of the review
of release 4.0 (finding 46 there is the first).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 55
     - The mix does not follow ECO 1: mapped onto two-input spares ECO 1
       needs 267 gates for 19 flops (14 a flop, 5.3 inverters a flop),
       while a pair of modules gave 6 gates and 1.5 inverters a flop; the
       plan's "six gates to a flop" was the ratio before mapping. ECO 1
       would use 76% of the fabric's inverters, while 43 ``xor2`` and 44
       ``o21ai`` stood against ECO 1's 1 and 9.
     - serious
     - The ``o21ai`` and ``xor2`` sites became inverters (175 against
       131), each logic module holds 3 inverters; the plan states the mapped
       demand, the fabric's supply of each kind (1.5 to 4 times ECO 1's)
       and that a change of ECO 1's shape runs out of a region's gates
       before its flops.
     - Run SP4 (``scripts/spare_report.sh``), W6
   * - 56
     - A new register's clock was to come from the nearest leaf with room,
       with no check of its clock or gate: a leaf behind another clock gate
       would load the register only while that gate is open, and scan
       shift hides it. Only ``clk_core`` leaves were counted.
     - serious
     - The plan's rule takes a leaf of the register's own clock behind the
       same gate or none; ``scripts/clock_leaves.tcl`` traces every leaf
       to its root and gates and counts them by clock (SP4: ``clk_core``
       392 ungated, 381 with room; ``clk_axi`` 15 and ``clk_fbus`` 55
       ungated, all with room).
     - Run SP4 (``scripts/clock_leaves.tcl``); no ECO has added a register
   * - 57
     - Every spare flop's ``RESET_B`` is on ``tielo`` and every tie held 8
       pins, so a flop could not be used without a constant 1 brought
       from another module or a re-tie of two more nets.
     - serious
     - Each tie now holds 7 pins and keeps one load free, so a flop's
       ``RESET_B`` moves to its own module's ``tiehi``; two inverters of
       each logic module and one of each register module sit on ``tielo``
       as constant-1 sources.
     - Run SP4 (``scripts/spare_report.sh`` checks ties and fanout), ET2
   * - 58
     - A register added by an ECO is off the scan chains, since the spare
       flops are plain ``dfrbpq_1``; stitching at a chain's tail would need
       only two nets.
     - moderate
     - Not changed: a scan flop has five signal inputs, which the module's
       ties cannot hold with one free load each. The plan states that an
       ECO register is tested only functionally and scan coverage loses
       it; listed as open.
     - None; open item in the README
   * - 59
     - The ``inv_2`` new-leaf route had no count of parent nets with room,
       ignores that the branch is trunk (Metal4 and Metal5 with pin stacks,
       the tree's spacing) and that a fixed spare may sit under the grid's
       stacks; its 10 to 20 ps skew figure had no run.
     - moderate
     - Parent nets counted (SP4: 64, 10 and 9 for the three clocks, all
       with room); the plan states the trunk rule for the branch and that
       no ECO has routed one and its skew is not measured. No trial routed.
     - Run SP4 (``scripts/clock_leaves.tcl``); the rest open
   * - 60
     - The ECO's own checks left out the four-state reset check (the patch
       takes two registers' reset away), clock spacing, clock levels, the
       spare report, utilization and the views' comparison.
     - moderate
     - The four-state reset check of the patched RTL, clock spacing and
       clock levels join the ECO's own checks. The spare report describes
       the release's unused fabric and the utilization is the release's
       (no cell changes); the ECO's views are written but not compared
       with sign-off.
     - Run E3 (``make eco2-signoff``)
   * - 61
     - The ECO plan named no spare, distance or net of release 5.0's
       layout and pointed to a run that did not exist; the only trial was
       a stand-in with four modules of another mix.
     - moderate
     - The stage ran on SP3 (run ET1) and on SP4 (run ET2, ``spare_013_inv_0``
       at 30.2 um, 2 nets, 0 cells changed); the ECO plan gives both.
     - Runs ET1, ET2, E3
   * - 62
     - The second erratum's fix ("a flop and 2 gates") moves edge R and
       the reset lengths, adds a non-scan flop to the test-mode reset path
       and needs the constant and leaf of 56 and 57.
     - moderate
     - Not planned as an ECO; the plan says why. The erratum stays as the
       specification states it.
     - None needed
   * - 63
     - The 200 um grid does not divide the core: the last column is 11 um
       wide and can never hold a register module; dense points fall under
       the lane 1 tile banks, so the dense block got 34 of 40 modules.
     - minor
     - Not changed in release 5.0; stated in the plan with the count of
       points dropped (8). For release 6.0 the grid is fitted to the core
       (7 by 10 cells of 201.6 by 197.7 um), and a point without free sites
       moves to the nearest run that holds its module.
     - Run SP4 (the flow's spare line); run SG1 (7 points moved, none
       dropped)
   * - 64
     - The ECO's routing said antennas were mended with metal alone but
       checked none.
     - minor
     - ``eco/eco2_check.tcl`` runs the antenna check on the spliced layout
       and stops on any violation or an unread count.
     - Runs ET2 (0 nets), E3; sign-off's antenna check
   * - 65
     - Counts and texts that disagree: the dense block's 51/49/50, the
       sign-off reason naming a tie-high net, the ECO plan's spare names.
     - minor
     - Corrected from run SP4 and the scripts.
     - None needed
   * - 66
     - About 40 ``fbus_out_data`` output buffers stood in the corridor
       700 um north of their pins and gave the worst IR drop (6.2 mV,
       release 3.0 3.5 mV), with no stated reason.
     - moderate
     - Cause: nothing holds the bus to its pins, and global placement
       pressed the buffers against the threshold logic. The hook after the
       placement repair puts each output buffer at its pin and repairs the
       long wires that follow (run FN2: 3.18 mV; output setup of the
       northern bits +1.260 ns, now the 100 MHz grade's worst path).
     - Runs FN1, FN2, SP4, W6 (sign-off ``ir``)
   * - 67
     - After the repair-buffer removal the setup repair after the tree put
       back 986 buffers on nets with ample slack.
     - moderate
     - Cause found: sizing alone closes every end, and the repair's
       buffering step then rebuilds the design repair's splits of nets of 7
       or 8 loads anyway (448 of the new cells on the scan enable tree).
       Sizing first (run FN1) removed them after the tree but the repair
       after global routing put 744 back; not taken. Left open with the
       cause stated.
     - Runs FN1, FN2 (``make cell-origin``); open
   * - 68
     - Hold at the fast corner was +0.027 ns where the router's timer read
       23 ps more than sign-off.
     - moderate
     - Cause: the router's extraction leaves out via resistance (45 ps mean
       over the 50 worst ends). The timing ECO now reads OpenROAD's
       extraction of its own layout; what remains is 9 ps between the two
       timers, inside the 0.05 ns margin (FN2 sign-off hold +0.073 ns).
     - Runs FN2, SP4, W6

Release 6.0 review
------------------

The plan of release 6.0 (plan, sections Foreign bus, Area and Spare cells,
with their scripts and the records of runs FB1 to FB5, RB1 and SG1) was
read against the requirements by a reader with no part in it. The reader
ran nothing and read the logs and the placed design of a build of the
flow as it then stood. Findings 69 to 74 are its own.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 69
     - No release 6.0 layout had reached GDS on release 6.0's netlist. On
       that netlist run FB5n stopped because the ECO still repaired hold at
       ``u_fbus.stage1_data[2]/D`` in its third pass, and the flow without
       the foreign bus change stopped the same way at an AXI input, so
       whether the flow finishes depended on the layout. The delay cells
       ahead of the first stage registers were in no run.
     - serious
     - Run L1 took release 6.0's netlist with the fitted spare grid, the
       repair change and the foreign bus bands (delay cells included) to
       GDS: the ECO's second pass left +0.090 ns of fast hold and its third
       found nothing to repair; the trunk patch, which needed six rounds
       there, may now take eight (plan, section Clock trees). Delay cells
       at other input groups were not added: the ECO closed them in L1
       and in run W7, whose flow is L1's.
     - Runs L1, W7, W8 (sign-off hold at the fast corner by port group)
   * - 70
     - The setup repair after the tree decides on the worst slack with a
       margin of 0, since ``SETUP_SLACK_MARGIN`` is not set, while the
       plan spoke of 0.05 ns. A layout whose tile SRAM reads start 0.17 ns
       worse than RB1's at the tree would set off the full repair, whose
       buffers carry names that the removal does not try, and the layout
       would quietly regain W6's 1,150 surplus cells.
     - moderate
     - Not changed in release 6.0's flow. The plan now states the margin
       of 0 and the fall-back. The tree stage prints the slack after
       sizing, and ``make cell-origin`` counts the setup repair's buffers,
       so a run that falls back shows it. Gating the fall-back on the
       class of the missing ends is left open.
     - Runs L1, W7, W8 (``repair: setup WNS ... after sizing`` and the
       cell-origin count of setup repair buffers)
   * - 71
     - The placement repair buffers each foreign bus data bit's corridor
       net with one ``buf_2``, which drives exactly the kit's 0.3 pF limit,
       and puts it a third of the way down, at the height of the strobes'
       middle repeaters. In FB5 106 of the 128 stood between y = 1,300 and
       1,400 um and set the worst static drop (4.94 mV) and 1.0 mW of
       power.
     - moderate
     - Left open. Sign-off's electrical check holds every net to its
       limits, and the drop stays far inside the 2% budget. Scripted and
       staggered data repeaters are the next step.
     - Runs L1, W7, W8 (electrical, IR drop, power)
   * - 72
     - The spare modules are placed without regard to the foreign bus
       bands, so a logic module lands in a register row of the north band
       (``spare_099``) and two modules stand in the row past the south band
       into which the script moves the cells it clears.
     - minor
     - Left open. Legalization places the displaced registers next to
       their aims, and the timing effect is small.
     - Runs L1, W7, W8 (foreign bus slack at both grades)
   * - 73
     - The spare grid counts cells from global placement, when they still
       overlap the macros, so cells wholly under a tile bank pass the
       20-cell rule and their modules move up to 184 um to double up with
       others east of bank B.
     - minor
     - Left open. No point is dropped, every module is placed, and the
       distances to the nearest spare of each kind are reported.
     - Run SG1 (moved points and distances)
   * - 74
     - After global route the removal of the repair's buffers is judged
       on placement estimates, so it cannot see a limit that only the
       global routes break, and the ECO must then add that buffer on the
       extracted layout.
     - minor
     - Left open. Sign-off's electrical check judges every net, and the
       ECO's design repair count shows how often it happens (1 buffer in
       RB1).
     - Runs RB1, W7, W8 (electrical, ECO design repair count)

Release 7.0 review
------------------

The changes of release 7.0 (the tile bank taken at a ping's row 15, the
count of pings waiting for their end records, the discard state after a
core reset, and the fifth stage of the core reset synchronizer) were
reviewed from the requirements, the plan and the interface specification
alone.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 75
     - The discard state also ended on a beat without ``bf_ping_last``
       after discarded beats with ``bf_ping_last`` alone, for a start-up
       beat with that marker alone. A beamformer that marks beats 0 and
       255 of a last row, and a core reset that ends in row 10 of a
       40-row ping, give beat 1 of row 39 as beat 0 of ping 0, and every
       row after it is framed one beat off. No rule on the markers can
       tell such a row from a lone start-up beat and a ping.
     - serious
     - The clause is dropped: the state ends only after a beat with both
       markers, and the start-up beat must carry both (interface
       specification, section Beamformer stream; integration notes,
       section Resets).
     - ``+test=resync`` (port tests): last rows marked with gaps, on
       every beat, on beat 255, a reset released in the marked row, and a
       lone beat with ``bf_ping_last`` alone, which no longer ends the
       state
   * - 76
     - If the test for row 32k + 15 read the row count that stops at
       4,095, no credit would be taken at row 4,111 and later, and a bank
       would open over one that the reader is still in.
     - serious, if so built
     - The test reads the low five bits of the row counter, which wraps;
       only the gain's row index saturates. The plan and the
       specification say so.
     - ``+test=long +case=long_curve`` (pings of 4,112 rows, in the long
       runs); no run holds ``rec_ready`` low past row 4,095
   * - 77
     - The reader's test "the bank at its pointer is not the next ping's"
       left open whether a free bank with a stale ping number matches;
       after a core reset, or 4,096 pings later, it would wait for a bank
       that never closes.
     - minor
     - The plan states that only a closed bank counts and that both ping
       numbers are 4,095 after reset; at most 16 pings wait, so no number
       aliases.
     - ``+test=bank_rate`` and ``+test=bank_hold`` (port tests), the
       locked bench's reset runs
   * - 78
     - The register map's STALLS row said "whose first beat waited for a
       tile bank", while the stall events also count a first beat held
       for end records.
     - minor
     - The row refers to the stall events.
     - ``+test=bank_hold`` (STALLS against the bench's count)
   * - 79
     - P(e) of section Beamformer stream could be read to count the
       discarded ping, which would put the hold one ping early.
     - minor
     - P counts processed pings only.
     - ``+test=bank_hold``
   * - 80
     - "While the beat waits, COMMIT_PENDING reads 1" is false when no
       commit was written since the last take.
     - minor
     - "a pending commit stays pending".
     - ``+test=busy`` (commit-timing bench)
   * - 81
     - A start-up beat with ``bf_ping_last`` alone before a one-row ping
       marked on every beat lost that ping.
     - minor
     - Removed with the fix of 75.
     - ``+test=resync``
   * - 82
     - The plan did not say what opens the AXI readies again after a
       core reset; if the notice fell three cycles before the reset, an
       access would be accepted while the core domain is in reset.
     - minor
     - The plan states that the notice stays high while any stage after
       the first is low, so it falls with the reset itself.
     - the locked bench's ``reset_core`` and ``reset_min`` runs (an
       access in the first cycle after each reset; readies low in reset)
   * - 83
     - With every flop reset through its D input, the core-domain fields
       still hold their values in the cycle after R, so a read accepted
       at R - 1 would not read 0 unless the read path forces it.
     - minor
     - The plan states that the read path forces them to 0 while the
       core domain's reset is high.
     - ``+test=read_before_reset`` (0 at A = R - 1)
   * - 84
     - "A GAIN access that was accepted before a core reset completes
       with SLVERR" gave no outcome when the curve unit's acknowledge and
       the reset meet at one ``clk_axi`` edge.
     - minor
     - SLVERR unless the curve access ended by the last ``clk_axi`` edge
       at or before R - 3; the SRAM is written in full or not at all.
     - the locked bench's GAIN accesses cut by a core reset at every
       offset; ``+test=axi_reset_accept``
   * - 85
     - The plan derived the minimum core reset length from the
       synchronizer's latency, which does not shorten the time in reset.
     - note
     - Derived from what it must cover: five low edges to reach R, one
       to clear, one ``clk_axi`` cycle; still 8 cycles.
     - the locked bench's ``reset_min`` run
