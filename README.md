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

![Routed layout of release 1.1 (runs E1 and E2, the same layout), with the cells of ECO 1 highlighted](runs/wcp_eco1_routed.png)

The main line holds release 1.1's function: ECO 1's RTL change
(`STATUS.STALL` and the `STALLS` counter at 0x01C, interface specification,
section Register map) is part of `rtl/`, and `tb/` is release 1.1's bench.
Release 2.0, a new layout of this RTL at lower power, is in work.

**Release 1.1** is release 1.0 with ECO 1, made as an ECO on release 1.0's
routed layout (ECO 1 plan, `doc/eco1.rst`): 148 cells added, no released
cell moved, removed or resized, and the outline, pins and pin order
unchanged. It is signed off: the whole ECO run E2 (`make eco1-signoff
RECORD=1` in a clean clone at commit 1c9e15a, which rebuilt release 1.0
first) gave SIGNOFF PASS for `wcp-eco1` with all 30 checks, and every one of
the project's own checks passed on the ECO layout. The release bars
(`signoff run signoff/wcp_eco1.toml --release`) then gave SIGNOFF PASS with
31 checks on the same build at commit 708a137 (run REL11).

**Release 1.0** is signed off by run W2 and recorded as run REL1. Its RTL
froze at commit 58d0415.

Both earlier releases are rebuilt from commit 71891f9, the last commit with
the ECO machinery (`eco/`, `signoff/wcp_eco1.toml`):

    git checkout 71891f9
    make signoff          # release 1.0, as in run W2
    make eco1-signoff     # release 1.1, as in run E2 (builds release 1.0 first)

The outline is fixed: die 1,447.20 x 2,022.30 um (2.927 mm2), core
1,427.04 x 1,999.62 um at (10.08, 11.34) um.

## Targets and results

Figures are from the sign-off command unless a row names one of the
project's own scripts, and are recorded in `runs/signoff.csv` (`wcp` for
release 1.0 from run W2 at commit 256be4c, `wcp-eco1` for release 1.1 from
run E2 at commit 1c9e15a). The SRAMs are timed by the kit's Liberty at each
corner.

| Target | Limit | Release 1.0 (W2) | Release 1.1 (E2) |
|---|---|---|---|
| Setup, slow corner, all modes | >= 0 | +1.670 ns (tile SRAM read) | +1.047 ns (`bf_valid` to the stall count) |
| Hold, fast and slow corners, all modes | >= 0 | +0.067 ns (func, fast) | +0.067 ns (func, fast, the same path) |
| Sustained input rate | >= 390,000 rows/s | 390,625 rows/s | 390,625 rows/s |
| Cells | planned 32,000, at most 64,000 | 30,170 synthesized, 37,336 placed | 30,286 synthesized, 37,484 placed |
| Die area | at most 2,927,000 um2 | 2,926,673 um2 | 2,926,673 um2 |
| Starting utilization | 52% | 51.96% at the floorplan, 57.14% final | 57.23% final (`scripts/utilization.tcl`) |
| Core clock insertion delay | <= 2.7 ns | 1.89 ns mean (sign-off), 2.06 ns latest (`scripts/clock_report.sh`) | 1.89 ns mean, 2.14 ns latest |
| Core clock skew | <= 0.6 ns | 0.26 ns (sign-off), 0.42 ns (`scripts/clock_report.sh`) | 0.35 ns, 0.51 ns |
| Static IR drop | <= 2% per rail | 0.36% (4.3 mV) | 0.36% (4.3 mV) |
| Scan chains | 8, within 10% | 694 or 695 flops each, all shifted end to end (`scripts/scan_shift.sh`) | 694 to 707 flops, all shifted end to end |
| Reader latency | <= 5 cycles | 5 cycles, asserted in every bench run | 5 cycles |
| Port budgets and skew at port registers | specification | pass, port skew 0.121 ns | pass, port skew 0.226 ns |
| DRC (with the extra rules) and LVS | clean | clean | clean |
| Final netlist against the RTL | equivalent | proved (`make equiv-final`), sign-off's equiv and rtl pass | proved against the patched RTL (`make eco1-equiv`), sign-off's equiv and rtl pass |
| Coverage | 90% lines and branches | 99.48% lines, 97.48% branches | 99.49% lines, 97.56% branches |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | 27 of 30, 20 of 20; hand mutants of the ECO's logic 17 of 20, the rest not observable (run M2) |
| Power (workload, typical corner) | none | 57.5 mW | 57.7 mW |
| Compliance report | clean | clean (`runs/w2_compliance.txt`) | clean, core clock trunk wire below Metal4 0 um (`runs/e1_compliance.txt`) |
| ECO goals: cells added, moved, removed, nets rerouted | 250, 0, 0, 400 | | 148, 0, 0, 326 |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |

## Closed in release 1.1

- `STATUS.STALL` and `STALLS`, specified first, reviewed before the RTL (the
  design review's ECO 1 table), and added as an ECO on the routed layout
  with every released cell in place (runs E1 and E2).
- The bench tests of the stall status, written from the specification: the
  sign-off run `test=stall,stall_random` (set and clear, a clear meeting an
  event, one- and two-cycle waits at both `clk_axi` phases, each domain's
  reset, STALLS against the bench's own count under random back-pressure),
  0x01C in the `test=axi,fbus` run, and a 65,545-row saturation run of about
  100 s among the own checks. The bench still has twelve sign-off runs.
- Twenty hand mutants of the ECO's logic (run M2), since the sign-off
  command's draw put none there: 17 are caught, and the other three cannot
  be seen at the ports (two proved by induction, one allowed by the
  specification's timing).
- The core clock trunk is still on Metal4 and Metal5 alone after the ECO's
  routing: the trunk patch runs as the ECO's last routing step.

## Open items

- Three mutants of the overall draw survive (the bar allows four), the same
  in both releases. Run M1 gives for each the reason why no port can
  observe it, from reading the RTL and from simulations of mutated copies; no
  formal proof was run.
- The long bench runs (the 4,112-row ping, and in release 1.1 the
  saturation run) are not in the sign-off command's bench, whose runs must
  stay under 40 s together, and run among the own checks instead.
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
check.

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
