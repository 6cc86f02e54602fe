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

![Routed layout of release 4.0 (run W5)](runs/wcp_w5_routed.png)

**Release 4.0** is release 3.0's function, outline and pins on one new
layout that is signed off at two speed grades: 100 MHz under the
specification's limits (`signoff/wcp.toml`) and 125 MHz under the limits of
the faster grade, in which every budget that is a share of the core or AXI
period keeps its share (`signoff/wcp125.toml`; the plan and the interface
specification give both grades in one table). The RTL is release 3.0's,
unchanged; the layout is closed at 125 MHz with a new clock tree of 14
levels (1.66 ns latest insertion against release 3.0's 2.47 ns) and the
four tile SRAMs clocked 0.53 to 0.55 ns ahead of the mean register
arrival, which their 7.7 ns read needs at 8 ns. The chip must balance its clocks to the
block again: the mean clock arrival is 0.72 ns earlier at the slow corner
(integration notes, section Clocks). Run W5 (`make signoff RECORD=1` in a
clean clone at commit fca4711) gave SIGNOFF PASS for `wcp` and for
`wcp125`, 29 checks each, and all 15 of the project's own checks passed,
those that depend on the clock at each grade. The release bars
(`--release` for both configurations on W5's build at commit b5cec2a) gave SIGNOFF PASS for both, 30 checks each, the
record check comparing all 16 figures of each (run REL4).

Earlier releases are rebuilt from their commits:

    git checkout e47ce97
    make signoff          # release 3.0, as in run W4
    git checkout bb3d691
    make signoff          # release 2.0, as in run W3
    git checkout 71891f9
    make signoff          # release 1.0, as in run W2
    make eco1-signoff     # release 1.1, as in run E2 (builds release 1.0 first)

Release 3.0 (runs W4, REL3) is release 2.0's function on the smaller
outline that release 4.0 keeps (die 1,431.36 x 1,999.62 um); release 2.0
(runs W3, REL2) is release 1.1's function laid out anew at 48.80 mW;
release 1.1 (runs E2, REL11) is release 1.0 with ECO 1 (`STATUS.STALL` and
the `STALLS` counter at 0x01C); release 1.0 is signed off by runs W2 and
REL1. Releases 1.0 to 2.0 share release 1.0's outline (die 1,447.20 x
2,022.30 um). Those commits hold the limits files of their day, so beside
today's lock the sign-off command's `lock` check fails there; the rest of
the run rebuilds and judges the release as its record says.

## Targets and results

Figures are from the sign-off command unless a row names one of the
project's own scripts. `runs/signoff.csv` holds run W5's rows for `wcp`
and `wcp125` (commit fca4711) and run E2's for `wcp-eco1` (commit 1c9e15a);
release 3.0's are from run W4 at commit 5ff484a. The SRAMs are timed by the
kit's Liberty at each corner. Both grades judge one layout, so the figures
that do not depend on the clock are given once.

| Target | Limit, 100 MHz / 125 MHz | Release 3.0 (W4) | Release 4.0 (W5), 100 MHz | Release 4.0 (W5), 125 MHz |
|---|---|---|---|---|
| Setup, slow corner, all modes | >= 0 | +1.726 ns | +2.102 ns | +0.162 ns |
| Hold, fast and slow corners, all modes | >= 0 | +0.051 ns (fast) | +0.027 ns (fast) | +0.027 ns (fast) |
| Sustained input rate | >= 390,000 / 488,000 rows/s | 390,625 rows/s | 390,625 rows/s | 488,281 rows/s |
| Power (workload, typical corner) | at most 51.9 / 64.9 mW (goals) | 47.25 mW | 46.55 mW; slow 38.78 mW, fast 57.44 mW (`scripts/power_corners.sh`) | 56.95 mW; slow 47.41 mW, fast 70.34 mW |
| Cells | planned 32,000, at most 64,000 | 27,840 synthesized, 34,441 placed | 27,725 synthesized, 34,370 placed | the same layout |
| Outline | fixed at release 3.0's | die 1,431.36 x 1,999.62 um | the same, pins unchanged (`scripts/check_floorplan.py`) | the same |
| Starting utilization | 52% | 51.96%, 56.76% final | 51.93%, 56.73% final (`scripts/utilization.tcl`) | the same |
| Core clock insertion delay | <= 2.7 / 2.16 ns | 2.47 ns latest | 1.66 ns latest, 1.58 ns mean register arrival (`scripts/clock_report.sh`) | the same |
| Core clock skew | <= 0.6 / 0.48 ns | 0.39 ns | 0.175 ns over every sink against its planned arrival (the four tile SRAMs at arrival + 0.55 ns, their planned advance); 0.623 ns without the offset (`scripts/clock_report.sh`) | the same |
| Static IR drop | <= 2% per rail | 0.29% typical | 0.51% (6.16 mV) typical; 0.47% (6.14 mV) fast (`scripts/ir_corners.sh`) | 0.52% (6.19 mV) typical; 0.47% (6.18 mV) fast |
| Scan chains | 8, within 10% | 658 or 659 flops | 658 or 659 flops, all shifted end to end (`scripts/scan_shift.sh`) | the same |
| Reader latency | <= 5 cycles | exactly 5 cycles | exactly 5 cycles (the RTL is release 3.0's) | the same |
| Port budgets and skew at port registers | specification | pass, port skew 0.132 ns | pass, 0.101 ns | pass, 0.101 ns |
| Hand-off views against sign-off | within 2 ps (own check) | 10 to 11 ps at typical on `clk_fbus` | 0.0 ps in all 39 path groups (`scripts/views_compare.py`) | 0.0 ps in all 39 path groups |
| DRC (with the extra rules) and LVS | clean | clean | clean | clean |
| Final netlist against the RTL | equivalent | proved | proved (`make equiv-final`); sign-off's equiv and rtl pass | the same |
| Coverage | at least release 3.0's | 99.53%, 97.69% | 99.53%, 97.69% | 99.53%, 97.69% (bench at 8 ns) |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| Compliance report | clean | clean | clean, no trunk wire below Metal4 (`runs/w5_compliance.txt`) | the same layout |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks |

## Closed in release 4.0

- The 125 MHz grade: its limits file, `signoff/wcp125.toml`, one set of
  constraint files that take the core period (`CORE_PERIOD_NS`) and keep
  every share, synthesis and layout at 8 ns (`flow/grade.mk`), and
  `make signoff` running both configurations side by side with the own
  checks that depend on the clock run at each grade.
- Run G0 timed release 3.0's layout at 125 MHz (tile SRAM reads -0.214 ns,
  four decimator products -0.201 ns, tree insertion 2.474 ns over 2.16 ns);
  the plan's section Speed grade takes each class with its fix, and a
  review of that plan gave findings 46 to 54 of the design review.
- The clock tree: the head levels of release 3.0's tree were repeaters at
  160 um and padding cells that held the near branches back; 500 um
  between buffers and a 0.08 ns skew bound give 14 levels, 1.66 ns latest
  and 0.175 ns spread (runs C2, G3); the clock report judges 27% and 6% of
  each grade's period and reports the tile SRAM advance on its own.
- The hand-off views count every port budget from sign-off's own reference
  register, and agree with sign-off to 0.0 ps at every corner at both
  grades; each grade has its own constraints and Liberty models.
- The lanes proof's false property runs on a model of 66 registers in
  about 2 s instead of up to 574 s, and still fails at step 22.
- Placement repair buffers that serve no limit are taken out after the
  repair (972 of 2,216); the final layout keeps 191 that serve no visible
  limit against release 3.0's 360 (`make cell-origin`, runs U1, W4 and W5).
- The trunk patch no longer stops on a stack that it cannot find in its
  lists, and never closes a ring with a moved stack.

## Open items

- Thin margins at 125 MHz: setup +0.162 ns on a tile SRAM read, hold
  +0.027 ns at the fast corner on a decimator SRAM address pin; the router's
  timer read 23 ps more hold than sign-off there (run G2).
- The setup repair after the tree puts back many of the buffers that the
  removal takes out (1,459 in run U1), on nets with ample slack.
- The equivalence checker gave no answer when release 3.0's netlist was
  compared with release 2.0's RTL; the port behaviour of release 3.0 and
  4.0 (the same RTL) rests on the trace comparison against release 2.0.
- The mutant proofs rest on input contracts that come from reading the
  neighbouring units; scan mode is outside the lanes proof (run X2).
- The kit's density rules were not run by any release's DRC.
- The long bench runs (the 4,112-row ping and the 65,545-row stall
  saturation run) run among the own checks, outside the sign-off command's
  bench, at 100 MHz only.

## Errata of releases 1.0 to 4.0

The interface specification's section Errata gives each with what software
sees: a row error in the last one or two `clk_core` cycles before a core
reset can be lost from `STATUS.ROW_ERROR`; a register read at the
`clk_axi` edge before the core domain enters reset is accepted, and its
core-domain fields read either their value before the reset or 0; and the
start of the 8-cycle window in which core-domain events become visible is
not defined, so software should allow 8 `clk_core` cycles from the event to
the read's address handshake, from which the testbench measures.

## Use

The test command, which CI runs through `.ci/run`, is

    make check

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the lock, design and bench checks of the 125 MHz grade (bench at a
core clock period of 8 ns), synthesis and its equivalence proof, the flow through global
placement, the equivalence proof of the placed netlist, the early sign-off
run on the placed design, the floorplan check and the reset-structure
check.

`make signoff` rebuilds everything from the committed files: synthesis,
the layout to GDS (clock trees, routing, timing ECO and the trunk patch),
the hand-off views and the final equivalence proof. It then runs the whole
sign-off command for both speed grades side by side, `signoff/wcp.toml`
(100 MHz) into `build/signoff-full` and `signoff/wcp125.toml` (125 MHz) into
`build/signoff-full125` (3 h 18 min from a clean checkout in run W5, on a
busy machine; the DRC deck's extra rules took 130 minutes of it in both
runs at once). The project's own checks follow.
Those in `scripts/own_checks.txt` run once, and those that depend on the
clock (clock report, power and IR drop at the corners, the views against
sign-off) run once for each grade from `scripts/own_checks_grade.txt`. With
`RECORD=1` both runs renew their rows of `runs/signoff.csv`.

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
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | the plan, the interface specification, integration notes, the design review |
| `runs/` | the runs table, a record of each run that decided something, and pictures |
| `tools/` | tool commands and versions |
