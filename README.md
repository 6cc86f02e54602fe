# Vratsa-WCP

`wcp` is the water-column imaging processor of a 512-beam multibeam
echosounder SoC, one block per sonar head. It takes range rows of 512 beams
from the beamformer, two beams a cycle at 100 MHz, applies time-varying
gain, converts I and Q to magnitude and phase with a 14-stage CORDIC,
decimates in range by 8, compresses to a 12-bit log amplitude, flags
samples above the local across-track mean, turns the tiles from range-major
to beam-major order, stabilizes the beams for roll and sends the flagged
samples to the record DMA. It is built on IHP SG13G2 with nine kit SRAMs,
and the chip's DDR write-data bus passes through it in two register stages.

![Routed layout of release 3.0 (run W4)](runs/wcp_w4_routed.png)

**Release 3.0** is release 2.0's function at every port on a new, smaller
outline: die 1,431.36 x 1,999.62 um (2.862 mm2), core 1,411.20 x 1,976.94 um
at (10.08, 11.34) um, sized at the specification's starting utilization of
52% from release 3.0's own frozen netlist (51.96%), 1.4 tall to 1 wide. The
pins keep their sides, layers and order, and the foreign bus enters north
and leaves south on matching columns; the integration notes list what
moved. The layout flow adds 6,601 cells to the netlist against release 2.0's
8,422 (SRAM tie pins share tie cells, and hold is repaired to the margin
that sign-off takes away once the router's timer sees sign-off's
parasitics), and lane 1 runs on lane 0's control registers, 150 flops
fewer (plan, section Area; runs A0 to A5). It draws 47.25 mW on the
workload against release 2.0's 48.80 mW. Run W4 (`make signoff RECORD=1`
in a clean clone at commit 5ff484a) gave SIGNOFF PASS for `wcp` with 29
checks, and all ten of the project's own checks passed. The release bars
(`signoff run signoff/wcp.toml --release` on W4's build at commit 1d76773)
gave SIGNOFF PASS with 30 checks, the record check comparing all 16
figures (run REL3).

Earlier releases are rebuilt from their commits:

    git checkout bb3d691
    make signoff          # release 2.0, as in run W3
    git checkout 71891f9
    make signoff          # release 1.0, as in run W2
    make eco1-signoff     # release 1.1, as in run E2 (builds release 1.0 first)

Release 2.0 (runs W3, REL2) is release 1.1's function laid out anew at
48.80 mW; release 1.1 (runs E2, REL11) is release 1.0 with ECO 1
(`STATUS.STALL` and the `STALLS` counter at 0x01C); release 1.0 is signed
off by runs W2 and REL1. Releases 1.0 to 2.0 share release 1.0's outline
(die 1,447.20 x 2,022.30 um).

## Targets and results

Figures are from the sign-off command unless a row names one of the
project's own scripts. `runs/signoff.csv` holds run W4's (`wcp`, commit
5ff484a) and run E2's (`wcp-eco1`, commit 1c9e15a); release 2.0's are from
run W3 at commit a05660b, and the earlier releases' from their records. The
SRAMs are timed by the kit's Liberty at each corner.

| Target | Limit | Release 2.0 (W3) | Release 3.0 (W4) |
|---|---|---|---|
| Setup, slow corner, all modes | >= 0 | +1.825 ns | +1.726 ns |
| Hold, fast and slow corners, all modes | >= 0 | +0.029 ns | +0.051 ns (fast corner) |
| Sustained input rate | >= 390,000 rows/s | 390,625 rows/s | 390,625 rows/s |
| Power (workload, typical corner) | at most 51.9 mW (goal) | 48.80 mW | 47.25 mW; slow 39.4 mW, fast 58.3 mW (`scripts/power_corners.sh`) |
| Cells | planned 32,000, at most 64,000 | 28,175 synthesized, 36,597 placed | 27,840 synthesized, 34,441 placed |
| Outline | 1.4 tall to 1 wide, fixed at RTL freeze | die 1,447.20 x 2,022.30 um | die 1,431.36 x 1,999.62 um (2.862 mm2), core 1,411.20 x 1,976.94 um |
| Starting utilization | 52% | 51.10% (miss), 56.38% final | 51.96% at the floorplan, 56.76% final (`scripts/utilization.tcl`) |
| Core clock insertion delay | <= 2.7 ns | 2.27 ns mean, 2.39 ns latest | 2.28 ns mean, 2.47 ns latest (`scripts/clock_report.sh`) |
| Core clock skew | <= 0.6 ns | 0.23 ns, 0.35 ns | 0.25 ns, 0.39 ns (`scripts/clock_report.sh`) |
| Static IR drop | <= 2% per rail | 0.42% (5.1 mV) | 0.29% (3.5 mV) typical; 0.27% fast (`scripts/ir_corners.sh`) |
| Scan chains | 8, within 10% | 677 or 678 flops | 658 or 659 flops, all shifted end to end (`scripts/scan_shift.sh`) |
| Reader latency | <= 5 cycles | 5 cycles | exactly 5 cycles, checked on the data in every bench run |
| Port budgets and skew at port registers | specification | pass, port skew 0.071 ns | pass, port skew 0.132 ns |
| DRC (with the extra rules) and LVS | clean | clean | clean |
| Final netlist against the RTL | equivalent | proved | proved (`make equiv-final`); sign-off's equiv and rtl pass |
| Coverage | at least release 2.0's | 99.52%, 97.63% | 99.53%, 97.69% |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | 29 of 30, 19 of 20; both survivors proved unobservable (`make mutants-formal`) |
| Compliance report | clean | clean | clean, no trunk wire below Metal4, clock spacing kept (`runs/w4_compliance.txt`) |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks (goals among them) |

## Closed in release 3.0

- The outline is sized at 52% from the frozen netlist by `make outline`,
  which writes `flow/outline.mk`; the floorplan step prints that one
  outline and the netlist's utilization over it. The own utilization check
  passes (51.96% at the floorplan), and `signoff/pending` is empty.
- Every cell that the flow adds is accounted for by kind and stage
  (`make cell-origin`, runs A0 and W4), and the levers that served no limit
  were cut: shared SRAM tie cells (1,179 fewer) and hold repair at a 0.03 ns
  margin. Lane 1 shares lane 0's control registers in the RTL; every bench
  run traces equal to release 2.0's RTL at every common signal
  (`make trace-compare`).
- Hold at the fast corner: the router's timer now reads within 14 ps of
  sign-off at the hold-critical endpoints (run H1). Release 2.0's 0.029 ns
  came from a net that the trunk patch routed again after the ECO, which
  now runs once more after the patch.
- The trunk patch keeps the clock rule's spacing beside the trunks, joins
  over Metal5 where Metal4 is blocked, never closes a ring, and completes
  every core trunk net on the new layouts; `scripts/clock_spacing.py` and
  `scripts/clock_levels.sh` are own checks.
- The reader latency check follows the data from the tile macro's output to
  the queue entry and fires on copies with one stage more or fewer
  (`make reader-latency`).
- The interface specification gives commit timing around a ping's first
  beat, COMMIT_PENDING's clear and CONFIG_BUSY's length, each tested by an
  extra bench (`tests/config_timing`).
- The fast corner's IR drop is measured with the fast corner's power
  (`scripts/ir_corners.sh`, an own check).
- Both surviving mutants are proved to change no port of their unit
  (`make mutants-formal`, runs X1 and X2).

## Open items

- The clock tree's upper levels are still the tree builder's own and
  follow the placement. A scripted upper tree, root and tree cell options,
  a leaf slew aim, cluster diameters and an inverter-only cell list were
  tried (runs C1, A2) and none held a design; the plan derives the
  builder's bounds and the tree is reported by level.
- The equivalence checker gave no answer when release 3.0's netlist was
  compared with release 2.0's RTL (lane 1's 150 registers have no partner);
  the port behaviour rests on the trace comparison of every bench run and on
  the derivation in run A1R.
- The mutant proofs rest on input contracts that come from reading the
  neighbouring units; scan mode is outside the lanes proof (run X2).
- The kit's density rules were not run by any release's DRC.
- The long bench runs (the 4,112-row ping and the 65,545-row stall
  saturation run) run among the own checks, outside the sign-off command's
  bench.

## Errata of releases 1.0 to 3.0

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
`build/signoff-full125` (about 118 minutes from a clean checkout in run W4,
87 of them the DRC deck's extra rules). The project's own checks follow.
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
