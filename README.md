# Vratsa-WCP

`wcp` is the water-column imaging processor of a 512-beam multibeam
echosounder SoC, one block per sonar head. It takes range rows of 512 beams
from the beamformer, two beams a cycle at 100 MHz or, in the faster speed
grade, 125 MHz, applies time-varying gain, converts I and Q to magnitude
and phase with a 14-stage CORDIC, decimates in range by 8, compresses to a
12-bit log amplitude, flags samples above the local across-track mean,
turns the tiles from range-major to beam-major order, stabilizes the beams
for roll and sends the flagged samples to the record DMA. It is built on
IHP SG13G2 with nine kit SRAMs, and the chip's DDR write-data bus passes
through it in two register stages.

**Release 7.0** mends four faults that release 6.0 showed at its ports: a
ping took its first tile bank at row 0, so with `rec_ready` held high a
ping could wait up to 2,048 cycles for the reader; after a core reset a
beamformer that marks more than beat 255 of a ping's last row was framed
one beat off; the AXI slave accepted an access at the edge at which the
core domain enters reset; and a read accepted three cycles before that
edge returned the core-domain fields as 0. Each is mended in the RTL
(interface specification, sections Beamformer stream, Corner turn and
beam-pointing reader, Resets, Errata), on a new layout with release 6.0's
outline and pins and a spare fabric by the same rules. Run W10 (`make
signoff RECORD=1` in a clean clone of commit 8d60b2b) gave SIGNOFF PASS
for `wcp` (100 MHz) and `wcp125` (125 MHz), 29 checks each, with DRC
with the extra rules and LVS clean, and all 16 of our own checks passed;
run REL8 passed the release bars at both grades. Release 7.0 is the
latest signed-off release. All releases are described
in the [release notes](doc/releases.rst).

![Routed layout of release 7.0 (run W10)](runs/wcp_w10_routed.png)

*Routed layout of release 7.0, run W10 (commit 8d60b2b).*

## Targets and results

Results are the sign-off command's report of run W10 for `wcp` (100 MHz)
and `wcp125` (125 MHz), unless a row names one of the project's own
scripts, which ran in the same clone as part of `make signoff`. The SRAMs
are timed by the kit's Liberty at each corner, and both grades judge one
layout. Release 6.0's figures (run W8) are in the release notes.

| Target | Limit, 100 MHz / 125 MHz | Release 7.0 (W10), 100 / 125 MHz |
|---|---|---|
| Setup, slow corner, all modes | >= 0 | +1.974 ns (`fbus_rst_n` into a first stage strobe) / +0.161 ns (a tile SRAM read) |
| Hold, fast and slow corners, all modes | >= 0 | +0.081 ns, +0.228 ns |
| Sustained input rate | >= 390,000 / 488,000 rows/s | 390,625 / 488,281 rows/s on the workload; the same over pings of 80, 80, 1,008, 1,008 and 1,008 rows (`make port-faults`, run B3), where release 6.0 gave 387,157 / 483,947 |
| Power (workload, typical corner) | at most 51.9 / 64.9 mW (goals) | 46.87 / 57.03 mW; 39.14 mW slow and 57.73 mW fast at 100 MHz (`scripts/power_corners.sh`) |
| Cells | planned 32,000, at most 64,000 | 27,902 synthesized, 35,212 placed (880 spare cells) |
| Outline | fixed at release 3.0's | unchanged, die 1,431.36 x 1,999.62 um; pins byte for byte release 6.0's |
| Starting utilization | 52% | 52.38% with the spares, 52.01% without (`scripts/utilization.tcl`) |
| Core clock insertion delay | <= 2.7 / 2.16 ns | latest 1.705 ns (`scripts/clock_report.sh`) |
| Core clock skew (every sink against its planned arrival) | <= 0.6 / 0.48 ns | 0.329 ns slow, 0.401 ns fast; 0.754 ns without the tile SRAMs' planned advance (`scripts/clock_report.sh`) |
| Static IR drop | <= 2% per rail | 0.390% / 0.406% typical (sign-off); 0.374% fast at 125 MHz (`scripts/ir_corners.sh`) |
| Scan chains | 8, within 10% | 8 of 662 or 663 flops, all shifted end to end (`scripts/scan_shift.sh`) |
| Reader latency | <= 5 cycles | exactly 5 cycles (the bench's reader check, in W10's bench at both grades) |
| Port budgets and skew at port registers | specification | pass, 0.178 ns |
| Hand-off views against sign-off | within 2 ps (own check) | within 2.0 ps in all 39 groups at each grade (`scripts/views_compare.py`) |
| DRC (with the extra rules) and LVS | clean | clean |
| Final netlist against the RTL | equivalent | proved (`make equiv-final`); sign-off's equiv and rtl pass |
| Bench | every run passes | pass: the locked bench's 12 runs on the RTL (17 of 17 items) and on the synthesized and final netlists from four starts each (24 of 24) |
| Coverage | at least release 3.0's | 99.54% of lines (863 of 867), 98.03% of branches (349 of 356) |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 control |
| Compliance report | clean | clean: no trunk wire below Metal4 (`runs/w10_compliance.txt`) |
| Clock rule spacing (own check) | no ruled clock net under its spacing | pass (`scripts/clock_spacing.py`) |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 checks each (W10); release bars SIGNOFF PASS, 30 checks each (REL8) |

## Errata

The interface specification's section Errata gives each with what software
sees and the releases it holds for. A row error on the beat accepted at the
edge at which the core domain enters reset can be lost from
`STATUS.ROW_ERROR` when the next edge is not a `clk_axi` edge (releases 1.0
to 5.0, fixed in 5.1). Four more hold for releases 1.0 to 6.0 and are
fixed in 7.0: with `rec_ready` held high a ping's first beat can wait up
to 2,048 cycles for a tile bank; after a core reset a beamformer that marks
more than beat 255 of a ping's last row is framed one beat off; an access
is accepted at the edge at which the core domain enters reset when that is
a `clk_axi` edge; and a read accepted two or three cycles before that edge
returns the core-domain fields as 0. The start of the 8-cycle window in
which core-domain events become visible is not defined, so software should
allow 8 `clk_core` cycles from the event to the read's address handshake
(all releases).

| Erratum | 1.0 | 1.1 | 2.0 | 3.0 | 4.0 | 5.0 | 5.1 | 6.0 | 7.0 |
|---|---|---|---|---|---|---|---|---|---|
| Row error lost at a core reset | open | open | open | open | open | open | fixed | fixed | fixed |
| First beat waits with `rec_ready` high | open | open | open | open | open | open | open | open | fixed |
| Framing after a core reset | open | open | open | open | open | open | open | open | fixed |
| Access accepted at the edge of a core reset | open | open | open | open | open | open | open | open | fixed |
| Core fields read 0 before a core reset | open | open | open | open | open | open | open | open | fixed |
| Start of the 8-cycle window | open | open | open | open | open | open | open | open | open |

Release 7.0 also changes two things that the chip sees: the beamformer's
start-up beat after a core reset must carry both `bf_ping_last` and
`bf_row_last` (a beat with `bf_ping_last` alone is discarded, and with it
the beamformer's first ping), and the core domain enters reset at the fifth
rising `clk_core` edge at which `rst_core_n` is low, not the fourth
(integration notes, section Resets).

## Open items

- Release 7.0's clock tree is wider than release 6.0's: skew against the
  planned arrivals 0.329 ns slow and 0.401 ns fast (0.195 ns in W8), 0.08 ns
  inside the 125 MHz limit, and the 125 MHz setup margin fell to +0.161 ns
  (a tile SRAM read). One tile SRAM's clock tap stands 361 um from its pin,
  beyond the 300 um that served every earlier layout (run records L2, W9a
  and D1). Neither was tuned.
- The trunk patch converged in two rounds in run W10; in run W8 it needed
  eight of its twelve and had the router route 16 trunk nets again (runs
  TP1 to TP3). A layout with more crowding at the trunk pins could need
  more rounds.
- The repairs' surplus buffers (finding 3 of the review of release 4.0):
  release 6.0's setup repair after the tree sizes first and added no
  buffer, and the removal after global route takes out what that repair's
  splits leave (runs RB1, L1). The placement repair still kept 248
  buffers that serve no visible limit in the final layout (run L1; not
  counted again for release 7.0), kept
  for slew or the setup floor before the tree's sizing. The repair's rule
  that splits long nets of 7 or 8 loads is inside the repair and no
  setting reaches it, so the removal runs after each repair that adds them.
- The foreign bus: release 6.0 places both register stages at their pins
  and the `fbus_out_` outputs left the worst paths, but the 100 MHz grade's
  worst setup is now the bus reset `fbus_rst_n` into the strobes,
  +1.974 ns (run W10; +1.917 ns in W8), below release 4.0's +2.1 ns. The reset must cross
  the 1.9 mm corridor within its input budget to reach the second stage,
  and the first stage's path now passes the delay cell that gives the
  inputs their hold margin. Only an RTL change (the second stage's reset
  taken from the first stage) or a smaller input delay would give it back.
  The bus costs about 1.7 mW at 125 MHz against release 5.0 (run L1).
- The placement repair puts each foreign bus data bit's corridor buffer a
  third of the way down, at the capacitance limit and at the height of the
  strobes' middle repeaters, which sets the worst static drop; scripted,
  staggered repeaters are the next step (design review 71).
- Findings 70, 72, 73 and 74 of the release 6.0 review stay open with
  their reasons (design review).
- A register added by a metal-only ECO would be off the scan chains (the
  spare flops are plain flops, whose three inputs fit the ties). No ECO has
  yet taken a spare flop or routed a new clock leaf, so the skew cost of
  that is unmeasured.
- Our equivalence job was not seen to give a counterexample on a wrong
  ECO netlist (a netlist with the mask pin tied low ran into its time-out,
  which counts as a failure). The ECO stage's antenna check has now been
  seen to stop the stage on a long driverless net (run ET3).
- The equivalence checker gave no answer when release 3.0's netlist was
  compared with release 2.0's RTL. The port behaviour of releases 3.0 to
  5.0 (the same RTL) rests on the trace comparison against release 2.0.
- The mutant proofs rest on input contracts that come from reading the
  neighbouring units, and scan mode is outside the lanes proof (run X2).
- The kit's density rules were not run by any release's DRC.
- The long bench runs run among the own checks at 100 MHz; at 125 MHz they
  run with `make long-runs GRADE=125` outside the own checks (run B2).

## Use

The test command, which CI runs through `.ci/run`, is

    make check

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the lock, design and bench checks of the 125 MHz grade (bench at a
core clock period of 8 ns), synthesis and its equivalence proof, the flow
through global placement with the spare cells, the equivalence proof of
the placed netlist, the early sign-off run on the placed design, the
floorplan check and the reset-structure check.
CI runs it as `.ci/run`. In a clean clone of commit 692188f with an empty
HOME on an otherwise idle machine it gave 10 passed, 0 failed, in 16 min
8 s, most of it in the mutant check, which runs the whole bench for each
mutant.

`make signoff` rebuilds everything from the committed files: synthesis,
the layout to GDS (clock trees, routing, timing ECO and the trunk patch),
the hand-off views and the final equivalence proof. It then runs the whole
sign-off command for both speed grades side by side, `signoff/wcp.toml`
(100 MHz) into `build/signoff-full` and `signoff/wcp125.toml` (125 MHz) into
`build/signoff-full125` (2 h 47 min from a clean checkout in run W10: the
layout to GDS in 7 minutes, the two sign-off runs ended 1 h 44 min later,
most of it in the DRC decks, and the own checks took 55 minutes more,
beside the release bars of run REL8).
The project's own checks follow.
Those in `scripts/own_checks.txt` run once, and those that depend on the
clock (clock report, power and IR drop at the corners, the views against
sign-off) run once for each grade from `scripts/own_checks_grade.txt`. With
`RECORD=1` both runs renew their rows of `runs/signoff.csv`.

A metal-only ECO on a release's routed layout runs from a change script
`eco/changes/NAME.tcl` and its goals `eco/changes/NAME.toml`:
`make eco ECO=NAME ECO_START=DIR`, where DIR is the release's final results
folder, then `make eco-signoff ECO=NAME ECO_START=DIR`, which signs off the
ECO at both grades with `signoff/wcp_eco.toml` and `signoff/wcp125_eco.toml`
(`doc/eco.rst`). `make eco-regression` and `make eco-antenna` run the
flow's own cases on release 5.0's layout (run ET3).

`make views` builds the hand-off views in `build/views`: the GDS with the
SRAMs merged in, the LEF abstract, the netlist and SPEF at the slow,
typical and fast corners, and for each speed grade the Liberty models and
the constraints of both modes written to stand alone. The integration
notes describe them.

These run outside CI, in about 1 to 8 minutes each:

| Target | What it does |
|---|---|
| `make cordic-formal` | proves by induction that the gated CORDIC gives the ungated pipeline's outputs (phase for every wanted beat) |
| `make cordic-exhaustive` | compares the CORDIC with release 1.1's over all 2^32 inputs |
| `make port-faults` | runs the port tests of release 7.0's rules on this RTL, where each must pass, and on release 6.0's (taken from git at fbc62e4), where each must fail, at 10 and 8 ns, with the 3,184-row rate run |
| `make trace-compare` | runs every bench run on release 2.0's RTL (or 1.1's, with `TRACE_RELEASE=1.1`) and on this one, and compares every signal that both have; releases of one function, so it runs at release 6.0's commit fbc62e4 |
| `make mutants-formal` | proves that the two surviving mutants of release 7.0's sign-off draw (run W10; survivors 24 and 110, as in run X2) change no port of their unit |
| `make reader-latency` | shows the reader's latency check fire on copies of the RTL with one stage more and one fewer |
| `make cell-origin` | counts the cells of the final layout by kind and by the stage that added them |
| `make outline` | writes the fixed outline from the frozen netlist (once, at RTL freeze) |
| `make bench125` | runs the bench entries of the 125 MHz design file at 8 ns |
| `make long-runs GRADE=100` or `125` | runs the long bench runs (about 20 minutes each) at either grade |
| `make release-rtl`, `make release-equiv` | compare release 6.0's RTL with release 5.1's file by file, and prove it through the synthesized netlist; they run at release 6.0's commit fbc62e4 |
| `make row-error-bench` | runs the row-error test on release 5.0's RTL, where it must fail, and on release 6.0's at 10 and 8 ns; it runs at fbc62e4, since the locked test now places R at release 7.0's edge, one later |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
a design is signed off only where that command prints SIGNOFF PASS. It
also needs OpenROAD-flow-scripts with the IHP SG13G2 kit in `$PDK_ROOT`,
OpenROAD, KLayout, Verilator and Python 3, and the proofs outside CI need
SymbiYosys with Z3. The tools that synthesize, place and route, simulate
and prove equivalence are named only in `tools/`, and
[tools/README.rst](tools/README.rst) gives their versions and the step
that each one runs.

## Earlier releases

Release 7.0's layout is rebuilt by `make signoff` at commit 8d60b2b, as in
run W10, and release 6.0 by `make signoff` at commit e0acd22, as in run W8;
the commits after each change only records and documents. Each earlier
release is rebuilt by checking out its commit and running its target. The release notes give each release's figures, runs and changes.

| Release | Commit | Command | As in runs |
|---|---|---|---|
| 7.0 | 8d60b2b | `make signoff` | W10, REL8 |
| 6.0 | e0acd22 | `make signoff` | W8, REL7 |
| 5.1 | c97e99b | `make eco2-signoff` (builds release 5.0 first) | E3, REL51 |
| 5.0 | c97e99b | `make signoff` | W6, REL5 |
| 4.0 | f321a8c | `make signoff` | W5, REL4 |
| 3.0 | e47ce97 | `make signoff` | W4, REL3 |
| 2.0 | bb3d691 | `make signoff` | W3, REL2 |
| 1.1 | 71891f9 | `make eco1-signoff` (builds release 1.0 first) | E2, REL11 |
| 1.0 | 71891f9 | `make signoff` | W2, REL1 |

Those commits hold the bench of their day, and up to release 3.0's also
its limits files, which differ from today's locked files. The sign-off
command's `lock` check will therefore fail there, and the rest of the run
rebuilds and judges the release as its record says.

## Documents

- [Implementation plan](doc/plan.rst)
- [Interface specification](doc/interface.rst)
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Release notes](doc/releases.rst)
- [Metal-only ECO flow](doc/eco.rst), with the [ECO 1 plan](doc/eco1.rst) and [ECO 2 plan](doc/eco2.rst) of releases 1.1 and 5.1
- [Runs](runs/index.rst), with a record of each run that decided something

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench, the four-state reset check and the scan shift bench |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | the test cases, the commit-timing bench, the port tests of release 7.0's rules and the proofs and comparisons run outside CI |
| `constraints/` | timing constraints for the `func` and `shift` modes |
| `flow/` | floorplan, macro, pin, power grid, rule, scan, spare cell, clock, routing, ECO and view scripts |
| `eco/` | the metal-only ECO stage, its checks and own-check lists, and each ECO's change script in `eco/changes/` |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configurations and the locked limits |
| `doc/` | the plan, the interface specification, integration notes, the design review, the ECO plans and the release notes |
| `runs/` | the runs table, a record of each run that decided something, and pictures |
| `tools/` | tool commands and versions |
