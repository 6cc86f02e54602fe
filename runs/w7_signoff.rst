W7: sign-off of release 6.0 at 100 MHz and 125 MHz
==================================================

Run W7 is ``make signoff RECORD=1`` in a clean clone of commit e70b965
beside the lock, with an empty build folder: synthesis at 8 ns of the RTL
with ECO 2 folded in, the floorplan on release 4.0's outline, the layout to
GDS with the fitted spare grid, the foreign bus bands and the repair
change, the hand-off views of both grades, the final equivalence proof,
the sign-off command for ``wcp`` (100 MHz) and ``wcp125`` (125 MHz) side by
side, and the own checks. Its final DEF and netlist are byte for byte run
L1's. The sign-off runs ended about 2 h 25 min after the clone (the DRC
deck took 1 h 53 min and 1 h 50 min of them); the own checks ran on for
about 40 minutes more, with the release bars beside them; the whole run
took 3 h 7 min.

Result
------

The sign-off command gave SIGNOFF PASS for ``wcp`` and for ``wcp125``, 29
checks each, the goals among them (rows per second 390,625 and 488,281, die
area, ``power_mw`` 47.04 mW against at most 51.9 and 57.20 mW against at
most 64.9), DRC with the kit's extra rules and LVS clean. Frozen, rebuilt,
levels, faults and record do not apply to this run; with ``RECORD=1`` each
wrote its 14 figures to ``runs/signoff.csv``.

Two of our own checks failed, so release 6.0 is not released on this
layout::

    own-checks python3 scripts/compliance.py: FAILED
    own-checks python3 scripts/clock_spacing.py ...: FAILED

The compliance report (``runs/w7_compliance.txt``) finds 2.19 um of
core-clock trunk wire on Metal3, in 40 pieces of 0.1 to 0.24 um on five
trunk nets (``_00453_``, ``clknet_9_22__f_clk_core``,
``clknet_9_23__f_clk_core``, ``clknet_0__00439_`` and a fifth that the report
does not list by name), where the
requirements allow Metal4 and Metal5 only. These are nets that the trunk
patch left as the router drew them. In the patch's last turn 13 nets were
left: the two root nets whose ports are on Metal2 (as in every release),
one whose Metal4 notches did not close, one with no room for Metal4, and
nine whose stack had no room for its Via3 because the Metal4 wire of
another trunk net passes over the pin, for example
``clknet_0__00453_`` over the input pin of its own driver
``clkbuf_0__00453_``. The patch can take up signal nets to make room, but
not another trunk net, and a second try that patched the blocked nets
first (tried by hand on L1's last patch input, not kept) left the same 13.
The clock spacing check finds one pair under the clock rule's spacing:
``clknet_4_11__f_clk_axi`` and ``_00485_`` 0.432 um apart on Metal4, against
0.55 um. Release 5.0's layout (W6) had neither miss, and L0, the same flow
without the foreign bus bands, left only the two root nets. The new
placement gave the clock trees more trunk-to-trunk crowding at pin stacks
(137 nets left in L1's first patch round against 2 in L0's), and the
patch's rounds cannot clear it. The fix belongs in the patch (moving the
blocking trunk's Metal4 off the pin) or in the legalization of the trunk
cells (``flow/trunk_stacks.tcl``, keeping a buffer's input and output
stacks apart), and needs a new layout and sign-off.

Every other own check passed, those that depend on the clock once at each
grade, and ``make signoff`` stopped at the failed own checks before its
record check, which was then run by hand in the clone and found both sets
of 14 rows in ``runs/signoff.csv``::

    own-checks python3 scripts/compliance.py: FAILED
    own-checks scripts/scan_shift.sh: passed
    own-checks scripts/reset_xcheck.sh: passed
    own-checks timeout 900 openroad -no_init -exit -threads 4 scripts/utilization.tcl: passed
    own-checks tb/long_runs.sh: passed
    own-checks python3 scripts/clock_spacing.py ...: FAILED
    own-checks scripts/clock_levels.sh: passed
    own-checks scripts/spare_report.sh: passed
    own-checks at 100 MHz scripts/clock_report.sh: passed
    own-checks at 100 MHz scripts/power_corners.sh: passed
    own-checks at 100 MHz scripts/ir_corners.sh: passed
    own-checks at 100 MHz python3 scripts/views_compare.py ...: passed
    own-checks at 125 MHz scripts/clock_report.sh: passed
    own-checks at 125 MHz scripts/power_corners.sh: passed
    own-checks at 125 MHz scripts/ir_corners.sh: passed
    own-checks at 125 MHz python3 scripts/views_compare.py ...: passed
    own checks: 14 passed, 2 failed
    record_check: wcp: 14 rows as in build/signoff-full/report.json
    record_check: wcp125: 14 rows as in build/signoff-full125/report.json

The final netlist was proved equal to the RTL by our own equivalence job
(``make equiv-final``) and by sign-off's equiv and rtl checks. The views
agree with sign-off within 2.0 ps in all 39 path groups at each grade.

Release bars
------------

Run REL6 is ``signoff run signoff/wcp.toml --release`` and the same for
``signoff/wcp125.toml``, each into its own folder, on W7's build after the
clone was brought to commit 99d857c, which holds W7's recorded figures.
Both gave SIGNOFF PASS, 30 checks each, the record check comparing all of
W7's figures. The release bars judge only what the sign-off command
checks, so they do not make up for the two failed own checks.

Before and after
----------------

Sign-off figures unless a script is named. Release 5.0 is run W6; both
grades judge one layout in each release.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 5.0 (W6), 100 / 125 MHz
     - Release 6.0 candidate (W7), 100 / 125 MHz
   * - Outline, pins
     - die 1,431.36 x 1,999.62 um
     - the same (floorplan check against the pin groups passes in CI)
   * - Synthesized cells
     - 27,725
     - 27,753 (ECO 2's change in the RTL)
   * - Spare cells, area
     - 870, 10,133 um2 (87 modules, 8 points dropped)
     - 1,010, 11,772 um2 (101 modules, 7 moved, none dropped)
   * - Placed cells, cell area
     - 34,914, 613,097 um2
     - 34,712, 618,859 um2
   * - Utilization at the floorplan and final (``scripts/utilization.tcl``)
     - 52.29%, 56.89%
     - 52.37% (51.95% without the spares), 57.09%
   * - Setup, slow corner
     - +1.261 ns (``fbus_out_data``, a northern bit) / +0.239 ns
     - +1.925 ns (``fbus_rst_n`` into a first stage strobe) / +0.212 ns (a
       tile SRAM read)
   * - Setup, typical and fast corners
     - +2.269, +2.833 ns at both
     - +2.641, +3.004 / +2.164, +2.762 ns
   * - Hold, fast and slow corners
     - +0.063, +0.193 ns
     - +0.094, +0.252 ns
   * - Power on the workload, typical (goal)
     - 45.42 / 55.51 mW
     - 47.04 / 57.20 mW (at most 51.9 / 64.9)
   * - Clock network, registers, combinational, SRAMs (typical)
     - 4.92, 18.10, 5.58, 16.82 / 5.97, 21.81, 6.72, 21.02 mW
     - 4.89, 17.62, 7.71, 16.82 / 5.97, 21.35, 8.85, 21.02 mW
   * - ``clk_core`` mean arrival at the port registers, slow, typical, fast
     - 1.528, 0.979, 0.671 ns
     - 1.541, 0.970, 0.650 ns
   * - ``clk_axi``, ``clk_fbus`` mean arrival, slow
     - 1.579, 1.521 ns
     - 1.624, 1.469 ns
   * - Sign-off clock skew, port skew
     - 0.203, 0.100 ns
     - 0.211, 0.094 ns
   * - IR drop, typical
     - 0.25% (3.04 mV)
     - 0.29% / 0.30% (3.51 / 3.61 mV)
   * - Bench rate
     - 390,625 / 488,281 rows/s
     - the same
   * - Coverage, lines and branches
     - 99.53%, 97.69%
     - 99.53%, 97.69%
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 at both grades
   * - DRC with the extra rules, LVS
     - clean
     - clean
   * - Compliance report, clock spacing (own checks)
     - clean, clean
     - 2.19 um of trunk wire on Metal3 (5 nets), 1 pair under the rule

Own scripts on the final layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 5.0 (W6)
     - Release 6.0 candidate (W7)
   * - ``clk_core`` latest insertion, slow (``scripts/clock_report.sh``;
       limit 2.7 / 2.16 ns)
     - 1.648 ns
     - 1.664 ns
   * - ``clk_core`` skew against the planned arrivals, slow (limit 0.6 /
       0.48 ns); without the offset
     - 0.221 ns; 0.659 ns
     - 0.197 ns; 0.661 ns
   * - Power, slow, typical, fast (``scripts/power_corners.sh``), 100 MHz
     - 37.90, 45.29, 56.08 mW
     - 39.26, 46.91, 57.93 mW
   * - The same at 125 MHz
     - 46.27, 55.36, 68.61 mW
     - 47.70, 57.04, 70.54 mW
   * - IR drop, VSS, typical and fast (``scripts/ir_corners.sh``), 125 MHz
     - 3.04 mV (0.253%), 3.44 mV (0.261%)
     - 3.61 mV (0.301%), 3.69 mV (0.280%)
   * - Scan chains (``scripts/scan_shift.sh``)
     - 658 or 659 flops, all eight shifted end to end
     - the same
   * - Utilization at the floorplan (``scripts/utilization.tcl``)
     - 52.29%
     - 52.37%

What changed and why: ECO 2 in the RTL (erratum 1 fixed in every mask),
the fitted spare grid (run SG1), the repair change (run RB1: no setup
repair buffer after the tree, 6 repair buffers left after global route
against W6's 139), and the foreign bus bands (runs FB1 to FB5 and L1: the
``fbus_out_`` outputs left the worst paths, the bus reset is now the
100 MHz grade's worst at +1.925 ns, and the bus costs about 1.7 mW at
125 MHz). Cells by kind are those of run L1, whose layout is W7's byte for
byte (record of runs L0 and L1).
