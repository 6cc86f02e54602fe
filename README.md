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

![Routed layout of release 5.0 (run W6)](runs/wcp_w6_routed.png)

**Release 5.1** is release 5.0 with ECO 2, which fixes the first erratum
(a row error on the beat accepted at the edge at which the core domain
enters reset could be lost from `STATUS.ROW_ERROR`) as a metal-only ECO on
release 5.0's routed database: the reset mask input of the row-error
event's gate moves to the open output of a spare inverter tied low, so no
cell is added, moved or removed and only Metal and Via masks change
(`doc/eco2.rst`). Its RTL and bench changes are patches in `eco/` that
make applies to a copy; `make eco2-signoff` builds release 5.0 first and
then the ECO. Run E3 (`make eco2-signoff RECORD=1` in a clean clone at commit 781329f) rebuilt release 5.0 byte for byte (`scripts/same_release.py`) and gave SIGNOFF PASS for `wcp-eco2` and `wcp125-eco2`, 30 checks each, with the frozen base layers, ports, pins, pin order and outline unchanged, 0 cells added, moved or removed and 2 nets rerouted, as the ECO plan set before the first run. The ECO's own checks passed 11 of 11 (the four-state reset check after a fix of its file lookup, record of run E3), and the release bars gave SIGNOFF PASS for both, 31 checks each, the record check comparing all 16 figures of each (run REL51).

**Release 5.0** is release 4.0's RTL, outline and pins laid out again with
a fabric of 870 spare cells (87 modules on a 200 um grid, denser over the
control logic; plan, section Spare cells; picture below), with the foreign
bus output buffers at their pins (the worst IR drop halves) and the timing
ECO on OpenROAD's extraction (fast-corner hold +0.063 ns). Run W6
(`make signoff RECORD=1` in a clean clone at commit e9a443d) gave SIGNOFF
PASS for `wcp` (100 MHz) and `wcp125` (125 MHz), 29 checks each, and all
16 own checks passed. The release bars (`--release` for both on W6's build at commit 66e9e57) gave SIGNOFF PASS for both, 30 checks each, the record check comparing all 16 figures of each (run REL5).

![Spare modules of release 5.0 (run SP4)](runs/wcp_sp4_spares.png)

![ECO 2's new net in release 5.1 (run E3)](runs/wcp_e3_eco2_change.png)

Earlier releases are rebuilt from their commits:

    git checkout f321a8c
    make signoff          # release 4.0, as in run W5
    git checkout e47ce97
    make signoff          # release 3.0, as in run W4
    git checkout bb3d691
    make signoff          # release 2.0, as in run W3
    git checkout 71891f9
    make signoff          # release 1.0, as in run W2
    make eco1-signoff     # release 1.1, as in run E2 (builds release 1.0 first)

Release 4.0 (runs W5, REL4) is release 3.0's function on one layout signed
off at 100 and 125 MHz; release 3.0 (runs W4, REL3) moved to the smaller
outline that later releases keep (die 1,431.36 x 1,999.62 um); release 2.0
(runs W3, REL2) is release 1.1's function at 48.80 mW; release 1.1 (runs
E2, REL11) is release 1.0 with ECO 1 (`STATUS.STALL` and `STALLS`); release
1.0 is signed off by runs W2 and REL1. Those commits hold the limits files
of their day, so beside today's lock the sign-off command's `lock` check
fails there; the rest of the run rebuilds and judges the release as its
record says.

## Targets and results

Figures are from the sign-off command unless a row names one of the
project's own scripts. `runs/signoff.csv` holds run W6's rows for `wcp` and
`wcp125` (commit e9a443d) and run E3's for `wcp-eco2` and `wcp125-eco2`
(commit 781329f); release 4.0's are from run W5 at commit fca4711. The SRAMs
are timed by the kit's Liberty at each corner. Both grades judge one
layout in each release, so the figures that do not depend on the clock are
given once.

| Target | Limit, 100 MHz / 125 MHz | Release 4.0 (W5) | Release 5.0 (W6), 100 / 125 MHz | Release 5.1 (E3), 100 / 125 MHz |
|---|---|---|---|---|
| Setup, slow corner, all modes | >= 0 | +2.102 / +0.162 ns | +1.261 / +0.239 ns | +1.261 / +0.232 ns |
| Hold, fast and slow corners, all modes | >= 0 | +0.027 ns (fast) | +0.063 ns (fast) | +0.063 ns (fast) |
| Sustained input rate | >= 390,000 / 488,000 rows/s | 390,625 / 488,281 rows/s | 390,625 / 488,281 rows/s | 390,625 / 488,281 rows/s |
| Power (workload, typical corner) | at most 51.9 / 64.9 mW (goals) | 46.55 / 56.95 mW | 45.42 / 55.51 mW; slow 37.90 / 46.27 mW, fast 56.08 / 68.61 mW (`scripts/power_corners.sh`) | 45.42 / 55.52 mW |
| Cells | planned 32,000, at most 64,000 | 27,725 synthesized, 34,370 placed | 27,725 synthesized, 34,914 placed (870 of them spares) | the same cells |
| Frozen layout (ECO) | 0 cells added, moved, removed; nets rerouted as planned | | | 0, 0, 0; 2 nets (goal at most 2); base layers, ports, pins, pin order, outline unchanged |
| Outline | fixed at release 3.0's | die 1,431.36 x 1,999.62 um | the same, pins unchanged (`scripts/check_floorplan.py`; PINS byte for byte W5's) | the same |
| Starting utilization | 52% | 51.93%, 56.73% final | 52.29% with the spares (51.93% without), 56.89% final (`scripts/utilization.tcl`) | the same |
| Core clock insertion delay | <= 2.7 / 2.16 ns | 1.66 ns latest | 1.648 ns latest (`scripts/clock_report.sh`) | the same tree (clock report passed at both grades) |
| Core clock skew (every sink against its planned arrival) | <= 0.6 / 0.48 ns | 0.175 ns; 0.623 ns without the offset | 0.221 ns; 0.659 ns without the offset (`scripts/clock_report.sh`) | the same tree |
| Static IR drop | <= 2% per rail | 0.51% / 0.52% typical | 0.25% (3.04 mV) typical; 0.26% (3.44 mV) fast (`scripts/ir_corners.sh`) | 0.25% (3.04 mV) typical |
| Scan chains | 8, within 10% | 658 or 659 flops | 658 or 659 flops, all shifted end to end (`scripts/scan_shift.sh`) | all eight shifted end to end |
| Reader latency | <= 5 cycles | exactly 5 cycles | exactly 5 cycles (release 4.0's RTL) | the same |
| Port budgets and skew at port registers | specification | pass, 0.101 ns | pass, 0.100 ns | pass, 0.106 ns |
| Hand-off views against sign-off | within 2 ps (own check) | 0.0 ps in all 39 groups | within 2 ps in all 39 groups at each grade (`scripts/views_compare.py`) | views written, not compared |
| DRC (with the extra rules) and LVS | clean | clean | clean | clean |
| Final netlist against the RTL | equivalent | proved | proved (`make equiv-final`); sign-off's equiv and rtl pass | proved against the patched RTL (`make eco2-equiv`); sign-off's equiv and rtl pass |
| Coverage | at least release 3.0's | 99.53%, 97.69% | 99.53%, 97.69% | 99.53%, 97.69% (patched bench) |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20; hand mutants of the change 10 killed, 1 proved equivalent (run B1) |
| Compliance report | clean | clean | clean, no trunk wire below Metal4 (`runs/w6_compliance.txt`) | clean |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks each | SIGNOFF PASS, 30 checks each (frozen included) |

## Closed in releases 5.0 and 5.1

- Skew as the specification means it: the clock report judges the spread
  at the slow corner over every `clk_core` sink against its planned
  arrival, the tile SRAMs at their arrival plus the planned 0.55 ns
  advance, and prints the spread without the offset beside it (W5: 0.175
  and 0.623 ns).
- The spare-cell fabric, its plan and its review (design review 55 to 65):
  870 cells, 10,133 um2, ties with one free load each, spares off the scan
  chains and fixed; `scripts/spare_report.sh` checks it and
  `scripts/clock_leaves.tcl` counts the clock leaves a new register could
  take, by clock and gate.
- The foreign bus output buffers that stood in the corridor 700 um from
  their pins (finding 2 of the review of release 4.0) now stand at their
  pins: IR drop 0.25% against 0.52%.
- The hold gap between the timing ECO and sign-off (finding 4) came from
  the router's extraction, which leaves out via resistance; the ECO now
  times on OpenROAD's extraction, and fast hold is +0.063 ns.
- ECO 2 (release 5.1): metal only, one spare inverter, two nets; its bench
  test fails on release 5.0 in the erratum's case and passes on 5.1, and
  ten of eleven hand mutants are killed, the eleventh proved equivalent
  (run B1).

## Open items

- The setup repair after the tree still puts back about 1,150 buffers
  (finding 3 of the review of release 4.0): sizing alone closes every end,
  and the repair's buffering step rebuilds the design repair's splits of
  nets of 7 or 8 loads anyway. Sizing first moved them to the repair after
  global routing (run FN1); not taken.
- The 100 MHz grade's worst setup is now a foreign bus output of a
  northern bit (+1.261 ns, against +2.102 ns in release 4.0), since its
  register drives the 1.9 mm wire to its pin; moving those registers south
  was not tried.
- A register added by a metal-only ECO would be off the scan chains (the
  spare flops are plain flops, whose three inputs fit the ties); no ECO
  has yet taken a spare flop or routed a new clock leaf, so the skew cost
  of that is unmeasured.
- The spare grid does not divide the core, and 8 module points with no
  free sites are dropped, not moved.
- The ECO stage's antenna check was not seen to fail on a bad input, and
  our equivalence job was not seen to give a counterexample on a wrong
  ECO netlist (a netlist with the mask pin tied low ran into its time-out,
  which counts as a failure).
- The equivalence checker gave no answer when release 3.0's netlist was
  compared with release 2.0's RTL; the port behaviour of releases 3.0 to
  5.0 (the same RTL) rests on the trace comparison against release 2.0.
- The mutant proofs rest on input contracts that come from reading the
  neighbouring units; scan mode is outside the lanes proof (run X2).
- The kit's density rules were not run by any release's DRC.
- The long bench runs run among the own checks, outside the sign-off
  command's bench, at 100 MHz only.

## Errata

The interface specification's section Errata gives each with what software
sees and the releases it holds for: a row error on the beat accepted at
the edge at which the core domain enters reset can be lost from
`STATUS.ROW_ERROR` when the next edge is not a `clk_axi` edge (releases
1.0 to 5.0, fixed in 5.1); a register read at the `clk_axi` edge before the
core domain enters reset is accepted, and its core-domain fields read
either their value before the reset or 0 (all releases); and the start of
the 8-cycle window in which core-domain events become visible is not
defined, so software should allow 8 `clk_core` cycles from the event to
the read's address handshake (all releases).

| Erratum | 1.0 | 1.1 | 2.0 | 3.0 | 4.0 | 5.0 | 5.1 |
|---|---|---|---|---|---|---|---|
| Row error lost at a core reset | open | open | open | open | open | open | fixed |
| Read at the edge before a core reset | open | open | open | open | open | open | open |
| Start of the 8-cycle window | open | open | open | open | open | open | open |

## Use

The test command, which CI runs through `.ci/run`, is

    make check

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the lock, design and bench checks of the 125 MHz grade (bench at a
core clock period of 8 ns), ECO 2's patched bench on release 5.1's RTL at
both periods (`make eco2-bench`), synthesis and its equivalence proof, the
flow through global placement with the spare cells, the equivalence proof of the placed netlist, the early sign-off
run on the placed design, the floorplan check and the reset-structure
check.

`make signoff` rebuilds everything from the committed files: synthesis,
the layout to GDS (clock trees, routing, timing ECO and the trunk patch),
the hand-off views and the final equivalence proof. It then runs the whole
sign-off command for both speed grades side by side, `signoff/wcp.toml`
(100 MHz) into `build/signoff-full` and `signoff/wcp125.toml` (125 MHz) into
`build/signoff-full125` (3 h 16 min from a clean checkout in run W6, on a
machine that ran ECO 2's two sign-off runs at the same time; the DRC deck
took about 2 h 30 min of it in each run). The project's own checks follow.
Those in `scripts/own_checks.txt` run once, and those that depend on the
clock (clock report, power and IR drop at the corners, the views against
sign-off) run once for each grade from `scripts/own_checks_grade.txt`. With
`RECORD=1` both runs renew their rows of `runs/signoff.csv`.

`make eco2-signoff` builds release 5.0 as `make signoff` does, then release
5.1: the patched RTL and bench in `build/eco2`, their synthesis, the ECO
stage on release 5.0's routed database (`eco/run_eco2.sh`, written as the
flow variant `eco2`), the ECO's views, the equivalence proof against the
patched RTL, the sign-off command on `signoff/wcp_eco2.toml` and
`signoff/wcp125_eco2.toml` side by side, and the ECO's own checks at both
grades (`eco/own_checks.txt`, `eco/own_checks_grade.txt`). `make
eco2-bench` runs the patched bench (`ECO2_BENCH_RELEASE=5.0` runs it on
release 5.0's RTL, where the erratum's case fails), and `make eco2-mutants`
the hand mutants of the change.

`make cordic-formal` proves by induction that the gated CORDIC gives the
ungated pipeline's outputs (phase for every wanted beat), and
`make cordic-exhaustive` compares the CORDIC with release 1.1's over all
2^32 inputs. `make trace-compare` runs every bench run on release 2.0's RTL
(or 1.1's, with `TRACE_RELEASE=1.1`) and on this one and compares every
signal that both have. `make mutants-formal` proves that the surviving
mutants of the sign-off draw change no port of their unit, and
`make reader-latency` shows the reader's latency check fire on copies of
the RTL with one stage more and one fewer. `make cell-origin` counts the
cells of the final layout by kind and by the stage that added them, and
`make outline` writes the fixed outline from the frozen netlist (once, at
RTL freeze). These run outside CI, in about 1 to 8 minutes each, and the
proofs need SymbiYosys with Z3.

`make views` builds the hand-off views in `build/views`: the GDS with the
SRAMs merged in, the LEF abstract, the netlist and SPEF at the slow, typical
and fast corners, and for each speed grade the Liberty models and the
constraints of both modes written to stand alone. `doc/integration.rst` describes them.

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD,
KLayout, Verilator and Python 3. The tools that synthesize, place and route,
simulate and prove equivalence are named only in `tools/`, whose README
gives their versions and the step that each one runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench, the four-state reset check and the scan shift bench |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | timing constraints for the `func` and `shift` modes |
| `flow/` | floorplan, macro, pin, power grid, rule, scan, clock, routing, ECO and view scripts |
| `eco/` | ECO 2 of release 5.1: RTL and bench patches, hand mutants, the metal-only ECO stage and its checks |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | the plan, the interface specification, integration notes, the design review |
| `runs/` | the runs table, a record of each run that decided something, and pictures |
| `tools/` | tool commands and versions |
