# Vratsa-WCP

`wcp` is the water-column imaging processor of a 512-beam multibeam
echosounder SoC, one block per sonar head. It takes range rows of 512 beams
from the beamformer, two beams a cycle at 100 MHz, applies time-varying
gain, converts I and Q to magnitude and phase with a CORDIC, decimates in
range by 8, compresses to a 12-bit log amplitude, flags samples above the
local across-track mean, turns the tile from range-major to beam-major order,
stabilizes the beams for roll and sends the flagged samples to the record
DMA. It is built on IHP SG13G2 with nine kit SRAMs, and the DDR write-data
bus of the chip passes through it in two register stages.

![Placed layout, run P1](runs/layout.png)

**Status: not signed off.** The trial netlist is placed; clock trees,
routing, GDS and the whole sign-off run are open (see below and
`signoff/pending`).

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at the slow corner | 10 ns, WNS >= 0 | WNS -0.43 ns at placement, before timing repair | P1, 53069d5 |
| Sustained input rate | >= 390,000 rows/s | 390,625 rows/s | bench `test=workload`, 311d34b |
| Cells | planned 32,000, ceiling 64,000 | 30,203 synthesized (28,683 logic) | S1, 53069d5 |
| Starting utilization | 52% | 52.0% | P1, 53069d5 |
| Outline | 1.4 tall to 1 wide | core 1,427.04 x 1,999.62 um, die 1,447.20 x 2,022.30 um (not yet frozen) | P1, 53069d5 |
| Scan chains | 8, lengths within 10% | 8 chains of 694 to 695 | P1, 53069d5 |
| Reader latency | <= 5 cycles | 5 cycles, asserted in every bench run | bench, 311d34b |
| Port budgets, exceptions, constraints | specification | early sign-off PASS | P1, 53069d5 |
| Core clock insertion delay, skew | <= 2.7 ns, <= 0.6 ns | not measured yet | |
| Static IR drop | <= 2% per rail | not measured yet (estimate under 0.2%) | |
| Compliance report | clean | not run yet | |
| Sign-off | SIGNOFF PASS | not run yet | |

## Use

The test command, which CI runs through `.ci/run`, is

    make check

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, synthesis and its equivalence proof, the flow through global
placement, the equivalence proof of the placed netlist, the early sign-off
run on the placed design, the floorplan check and the reset-structure
check. `make signoff` rebuilds everything to GDS and runs the whole
sign-off outside CI. `make views` builds the hand-off views.

The project needs the installed `signoff` command, OpenROAD-flow-scripts
with the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Verilator and Python 3.
The tools that synthesize, place and route, simulate and prove equivalence
are named only in `tools/`, whose README gives their versions and the step
each one runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench and the four-state reset check |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | timing constraints for the `func` and `shift` modes |
| `flow/` | floorplan, macro, pin, power grid, rule, scan and finishing scripts |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the plan, the interface specification, integration notes, the design review |
| `runs/` | the runs table and a record of each run that decided something |
| `tools/` | tool commands and versions |
