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

![Routed layout, run W1](runs/wcp_routed.png)

**Status: not signed off.** The whole sign-off run W1 gave SIGNOFF PASS from
the sign-off command, but the project's own compliance report still finds
82.7 um of core clock trunk wire on Metal2 and Metal3 (see Open items).

**RTL freeze** is declared at commit 58d0415. The outline is fixed from it:
die 1,447.20 x 2,022.30 um (2.927 mm2), core 1,427.04 x 1,999.62 um at
(10.08, 11.34) um. Any later change to the RTL names, in its commit, the
report, review finding or failing test that calls for it.

## Targets and results

Run W1 is `make signoff RECORD=1` at commit 58d0415, its figures from the
sign-off command unless a row names one of the project's own scripts. The
figures are recorded in `runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, slow corner, all modes | >= 0 | +1.763 ns (func, `clk_core`) | W1 |
| Hold, fast and slow corners, all modes | >= 0 | +0.079 ns (func, fast) | W1 |
| Sustained input rate | >= 390,000 rows/s | 390,625 rows/s | W1, bench workload |
| Cells | planned 32,000, at most 64,000 | 30,170 synthesized, 37,173 placed | W1 |
| Starting utilization | 52% | 52.0% at the floorplan, 57.0% final | W1, `scripts/utilization.tcl` |
| Core clock insertion delay | <= 2.7 ns | 1.72 ns mean arrival (sign-off), 1.82 ns latest by `scripts/clock_report.sh` | W1 |
| Core clock skew | <= 0.6 ns | 0.26 ns (sign-off), 0.43 ns by `scripts/clock_report.sh` | W1 |
| Static IR drop | <= 2% per rail | 0.26% (3.1 mV) | W1 |
| Scan chains | 8, within 10% | 8 chains of 694 or 695 flops, all shifted end to end | W1, `scripts/scan_shift.sh` |
| Reader latency | <= 5 cycles | 5 cycles, asserted in every bench run | W1, bench |
| Port budgets and skew at port registers | specification | pass, port skew 0.148 ns | W1 |
| DRC (with the extra rules) and LVS | clean | clean | W1 |
| Final netlist against the RTL | equivalent | proved equivalent (scan held off), and sign-off's equiv and rtl checks pass | W1, `make equiv-final` at caa534d |
| Coverage | 90% lines and branches | 99.5% lines, 97.5% branches | W1 |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 20 of 20 control | W1 |
| Power (workload, typical corner) | none | 55.6 mW | W1 |
| Compliance report | clean | reserved tracks, TopMetal2 and padding clean; 82.7 um of trunk wire on Metal2/Metal3 | W1, `scripts/compliance.py` |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 checks | W1 |

## Open items

- The compliance report finds 144 core clock trunk nets with short pieces
  (2.1 um or less, 82.7 um in all) on Metal2 and Metal3, where the router
  climbs from the Metal1 pins of the tree's buffers and gates up to Metal4.
  Three attempts are recorded in run F4. The item stands in
  `signoff/pending`.
- Four mutants survive in the overall draw (the bar allows four): a bit of
  the decimated row number that needs pings of over 2,056 rows, the curve
  unit's last-breakpoint read that needs rows past 4,080, a reset value of
  the decimator's slot control, and a bit of the threshold's prefill of
  phase copies that are never read. The first two need runs longer than
  the bench's time allows.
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
check, in about four minutes. `make signoff` rebuilds everything to GDS,
runs the whole sign-off (about an hour, most of it the DRC deck's extra
rules) and the project's own checks listed in `scripts/own_checks.txt`.
`make views` builds the hand-off views in `build/views`.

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
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the plan, the interface specification, integration notes, the design review |
| `runs/` | the runs table, a record of each run that decided something, and pictures |
| `tools/` | tool commands and versions |
