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

![Routed layout, run W2](runs/wcp_routed.png)

**Release 1.0.** The block is signed off: the whole sign-off run W2
(`make signoff RECORD=1` in a clean clone at commit 256be4c) gave SIGNOFF
PASS from the sign-off command with all 29 checks, and every one of the
project's own checks passed, the compliance report included. The release
bars (`signoff run signoff/wcp.toml --release`) were run on the same build
at the release commit, after W2's `runs/signoff.csv` was committed; run
REL1 records both runs. Between 256be4c and the release commit only
documents, run records, `runs/signoff.csv` and the simulator's own bench
target changed, none of which the layout or the sign-off checks read apart
from the recorded figures. The hand-off views and the integration notes
(`doc/integration.rst`) come from the same layout.

**RTL freeze** is at commit 58d0415, and the RTL has not changed since. The
outline is fixed: die 1,447.20 x 2,022.30 um (2.927 mm2), core
1,427.04 x 1,999.62 um at (10.08, 11.34) um.

## Targets and results

All figures are from run W2, at commit 256be4c, from the sign-off command
unless a row names one of the project's own scripts. They are recorded in
`runs/signoff.csv`. The SRAMs are timed by the kit's Liberty at each corner.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, slow corner, all modes | >= 0 | +1.670 ns (func, `clk_core`, tile SRAM read) | W2 |
| Hold, fast and slow corners, all modes | >= 0 | +0.067 ns (func, fast) | W2 |
| Sustained input rate | >= 390,000 rows/s | 390,625 rows/s | W2, bench workload |
| Cells | planned 32,000, at most 64,000 | 30,170 synthesized, 37,336 placed | W2 |
| Die area | at most 2,927,000 um2 | 2,926,673 um2 | W2 |
| Starting utilization | 52% | 51.96% at the floorplan, 57.14% final | W2, `scripts/utilization.tcl` |
| Core clock insertion delay | <= 2.7 ns | 1.89 ns mean arrival (sign-off), 2.06 ns latest by `scripts/clock_report.sh` | W2 |
| Core clock skew | <= 0.6 ns | 0.26 ns (sign-off), 0.42 ns by `scripts/clock_report.sh` | W2 |
| Static IR drop | <= 2% per rail | 0.36% (4.3 mV) | W2 |
| Scan chains | 8, within 10% | 8 chains of 694 or 695 flops, all shifted end to end | W2, `scripts/scan_shift.sh` |
| Reader latency | <= 5 cycles | 5 cycles, asserted in every bench run | W2, bench |
| Port budgets and skew at port registers | specification | pass, port skew 0.121 ns | W2 |
| DRC (with the extra rules) and LVS | clean | clean | W2 |
| Final netlist against the RTL | equivalent | proved equivalent (`make equiv-final`), and the sign-off command's equiv and rtl checks pass | W2 |
| Coverage | 90% lines and branches | 99.5% lines, 97.5% branches | W2 |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 control | W2 |
| Power (workload, typical corner) | none | 57.5 mW | W2 |
| Compliance report | clean | clean: no shape on a reserved Metal5 track or on TopMetal2, `clk_core` on Metal5, no core clock trunk wire below Metal4, every pin-dense instance padded | W2, `scripts/compliance.py`, text in `runs/w2_compliance.txt` |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 checks | W2 |

## Closed in this release

- Core clock trunk on Metal4 and Metal5 only, from the port on: the port is
  on Metal5, the tree's root beside it, and every trunk pin is reached by a
  straight via stack (run T1, seven attempts recorded).
- SRAM read-data registers at their macros' pin edges, with no buffer on an
  SRAM output and no extra Metal2 room at global route (run R1).
- A bench run of a 2,080-row ping that catches the bank row number's bit 8,
  and a 4,112-row run among the own checks (run M1).
- Hand-off views that load on their own, checked in a fresh timer session
  against the sign-off figures (run V1).

## Open items

- Three mutants of the overall draw survive (the bar allows four). Run M1
  gives for each the reason why no port can observe it, from reading the RTL
  and from simulations of mutated copies; no formal proof was run.
- The 4,112-row bench run (7.5 s) is not in the sign-off command's bench,
  whose runs must stay under 40 s together, and runs among the own checks
  of `make signoff` instead. It alone reaches three branch arms.
- The workload current is measured at the typical corner only; the slow
  and fast figures in the integration notes are estimates.
- The synthesized design is about 10% under the planned 32,000 logic cells
  with every unit at full function and the CORDIC at its largest accepted
  size (run S1).

## Use

The test command, which CI runs through `.ci/run`, is

    make check

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, synthesis and its equivalence proof, the flow through global
placement, the equivalence proof of the placed netlist, the early sign-off
run on the placed design, the floorplan check and the reset-structure
check, in about four minutes.

`make signoff` rebuilds everything from the committed files: synthesis,
the layout to GDS (clock trees, routing, timing ECO and the trunk patch),
the hand-off views and the final equivalence proof. It then runs the whole
sign-off command (about 50 minutes, most of it the DRC deck's extra rules)
and the project's own checks listed in `scripts/own_checks.txt`. With
`RECORD=1` it renews `runs/signoff.csv`.

`make views` builds the hand-off views in `build/views`: the GDS with the
SRAMs merged in, the LEF abstract, the netlist, Liberty models and SPEF at
the slow, typical and fast corners, and the constraints of both modes
written to stand alone. `doc/integration.rst` describes them.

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
