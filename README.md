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

![Routed layout of release 2.0 (run W3)](runs/wcp_w3_routed.png)

**Release 2.0** is release 1.1's function at every port, with the same
outline, pins and pin order, laid out anew at lower power: 48.80 mW on the
bench workload at the typical corner against release 1.1's 57.68 mW
(-15.4%, goal at most 51.9 mW). The RTL gates the clocks of the CORDIC's
phase path, which the decimator reads in one row of eight, and of
registers that load once a row or less; the CORDIC stores x and y only as
wide as they can get; and the clock tree drives its sink clusters with
small inverters (plan, section Power; runs PW0 to PW3). Run W3 (`make
signoff RECORD=1` in a clean clone at commit a05660b) gave SIGNOFF PASS for
`wcp` with 29 checks, the goals among them. Six of the project's seven own checks
passed; the utilization check did not (see open items). The release bars
(`signoff run signoff/wcp.toml --release` on W3's build at commit 52a135a)
gave SIGNOFF PASS with 30 checks (run REL2).

**Release 1.1** is release 1.0 with ECO 1 (`STATUS.STALL` and the `STALLS`
counter at 0x01C), made on release 1.0's routed layout; signed off by run
E2, release bars run REL11. **Release 1.0** is signed off by run W2, release
bars run REL1; its RTL froze at commit 58d0415. Both are rebuilt from
commit 71891f9, the last commit with the ECO machinery (`eco/`,
`signoff/wcp_eco1.toml`):

    git checkout 71891f9
    make signoff          # release 1.0, as in run W2
    make eco1-signoff     # release 1.1, as in run E2 (builds release 1.0 first)

The outline is fixed: die 1,447.20 x 2,022.30 um (2.927 mm2), core
1,427.04 x 1,999.62 um at (10.08, 11.34) um.

## Targets and results

Figures are from the sign-off command unless a row names one of the
project's own scripts. `runs/signoff.csv` holds run W3's (`wcp`, commit
a05660b) and run E2's (`wcp-eco1`, commit 1c9e15a); release 1.0's are from
run W2 at commit 256be4c. The SRAMs are timed by the kit's Liberty at each
corner.

| Target | Limit | Release 1.0 (W2) | Release 1.1 (E2) | Release 2.0 (W3) |
|---|---|---|---|---|
| Setup, slow corner, all modes | >= 0 | +1.670 ns | +1.047 ns | +1.825 ns (tile SRAM read) |
| Hold, fast and slow corners, all modes | >= 0 | +0.067 ns | +0.067 ns | +0.029 ns (func, fast, a decimator SRAM's write data) |
| Sustained input rate | >= 390,000 rows/s | 390,625 rows/s | 390,625 rows/s | 390,625 rows/s |
| Power (workload, typical corner) | release 2.0: at most 51.9 mW | 57.5 mW | 57.7 mW | 48.8 mW; slow 40.6 mW, fast 60.2 mW (`scripts/power_corners.sh`) |
| Cells | planned 32,000, at most 64,000 | 30,170 synthesized, 37,336 placed | 30,286 synthesized, 37,484 placed | 28,175 synthesized, 36,597 placed |
| Die area | at most 2,927,000 um2 | 2,926,673 um2 | 2,926,673 um2 | 2,926,673 um2 |
| Starting utilization | 52% | 51.96% at the floorplan, 57.14% final | 57.23% final | 51.10% at the floorplan (miss), 56.38% final (`scripts/utilization.tcl`) |
| Core clock insertion delay | <= 2.7 ns | 1.89 ns mean, 2.06 ns latest (`scripts/clock_report.sh`) | 1.89 ns mean, 2.14 ns latest | 2.27 ns mean, 2.39 ns latest |
| Core clock skew | <= 0.6 ns | 0.26 ns, 0.42 ns (`scripts/clock_report.sh`) | 0.35 ns, 0.51 ns | 0.23 ns, 0.35 ns |
| Static IR drop | <= 2% per rail | 0.36% (4.3 mV) | 0.36% (4.3 mV) | 0.42% (5.1 mV) |
| Scan chains | 8, within 10% | 694 or 695 flops, all shifted end to end (`scripts/scan_shift.sh`) | 694 to 707 flops | 677 or 678 flops, all shifted end to end |
| Reader latency | <= 5 cycles | 5 cycles | 5 cycles | 5 cycles, asserted from the tile address register along the data path in every bench run |
| Port budgets and skew at port registers | specification | pass, port skew 0.121 ns | pass, 0.226 ns | pass, 0.071 ns |
| DRC (with the extra rules) and LVS | clean | clean | clean | clean |
| Final netlist against the RTL | equivalent | proved (`make equiv-final`), sign-off's equiv and rtl pass | proved against the patched RTL | proved (`make equiv-final`), sign-off's equiv and rtl pass |
| Coverage | 90% lines and branches; release 2.0 at least 1.1's | 99.48%, 97.48% | 99.49%, 97.56% | 99.52%, 97.63% |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 | 28 of 30, 20 of 20 |
| Compliance report | clean | clean (`runs/w2_compliance.txt`) | clean (`runs/e1_compliance.txt`) | clean, no trunk wire below Metal4 (`runs/w3_compliance.txt`) |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 29 checks (goals among them) |

## Closed in release 2.0

- Power: 48.80 mW on the workload (goal at most 51.9 mW), each lever
  measured on its own layout (runs PW1 to PW3) from the breakdown of run
  PW0, and power now measured at the slow and fast corners too
  (`scripts/power_corners.sh`, an own check of `make signoff`).
- The power plan was reviewed before layout (design review #26 to #30),
  and the reader's latency assertion, which could not fail, now follows the
  data path. Every bench run traced on release 1.1's RTL and on release
  2.0's differs only in the phase path's unread cycles and the check's own
  tags (`make trace-compare`).
- An extra bench of five runs on new model cases for the gated paths
  (`tests/make_power_cases.py`, `[[extra_bench]]` in `signoff/wcp.toml`).
- Every layout stage restarts on its inputs' content, and a clean checkout
  rebuilt all of it in run W3.
- The core clock trunk patch converges on the deeper trees of the new
  layouts (one round and an empty one in W3).
- ECO 1 is part of the main line. The placer now puts the stall logic with
  the register file that reads it (20 flops around x = 1,225 um,
  y = 502 um in W3) rather than at the east edge, and the port skew is
  0.071 ns against 0.226 ns in release 1.1.

## Open items

- The own utilization check fails: 51.10% at the floorplan against the
  starting 52% (the check wants it to round to 52%). The outline is fixed
  since RTL freeze and the power levers took 2,111 cells out; the item
  stands in `signoff/pending`. No logic was added to reach a size.
- Two mutants of the draw survive (the bar allows four): lane 1's
  decimator control reset to valid, whose valid bit nothing reads, and one
  bit of the threshold phase line's prefill, which is written over before
  it is read. Both are survivors of release 1.0 too, and run M1 gives the
  reason no port can observe them (from reading the RTL and simulations of
  mutated copies; no formal proof).
- Hold at the fast corner is +0.029 ns at a decimator SRAM's write data
  pin, the smallest margin of the three releases.
- The kit's density rules were not run by any release's DRC.
- The long bench runs (the 4,112-row ping and the 65,545-row stall
  saturation run) run among the own checks, outside the sign-off command's
  bench.
- The fast corner's IR drop is an estimate scaled from the typical one
  (integration notes, section Power).

## Errata of releases 1.0, 1.1 and 2.0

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
checks, synthesis and its equivalence proof, the flow through global
placement, the equivalence proof of the placed netlist, the early sign-off
run on the placed design, the floorplan check and the reset-structure
check.

`make signoff` rebuilds everything from the committed files: synthesis,
the layout to GDS (clock trees, routing, timing ECO and the trunk patch),
the hand-off views and the final equivalence proof. It then runs the whole
sign-off command (about 57 minutes from a clean checkout in run W3, 42 of
them the DRC deck's extra rules)
and the project's own checks listed in `scripts/own_checks.txt`. With
`RECORD=1` it renews `runs/signoff.csv`.

`make cordic-formal` proves by induction that the gated CORDIC gives the
ungated pipeline's outputs (phase for every wanted beat), and
`make cordic-exhaustive` compares the CORDIC with release 1.1's over all
2^32 inputs; `make trace-compare` runs every bench run on release 1.1's
RTL and on this one and compares every signal that both have, allowing
differences only where nothing reads them. All three run outside CI, in
about 2 to 5 minutes each, and the first needs SymbiYosys with Z3.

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
