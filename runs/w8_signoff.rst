W8: sign-off of release 6.0 at 100 MHz and 125 MHz
==================================================

Run W8 is ``make signoff RECORD=1`` in a clean clone of commit e0acd22
beside the lock, with an empty build folder: synthesis at 8 ns of the RTL
with ECO 2 folded in, the floorplan on release 4.0's outline, the layout to
GDS with the fitted spare grid, the foreign bus bands, the repair change
and the mended trunk patch (runs TP1 to TP3), the hand-off views of both
grades, the final equivalence proof, the sign-off command for ``wcp``
(100 MHz) and ``wcp125`` (125 MHz) side by side, and the own checks. Its
final DEF is byte for byte run TP3's. The layout reached GDS 16 minutes
after the clone; the sign-off runs ended 2 h 13 min after it, and the own
checks 49 minutes later, with the release bars beside them for the
last 26 minutes; the whole run took 3 h 2 min.

Result
------

The sign-off command gave SIGNOFF PASS for ``wcp`` and for ``wcp125``, 29
checks each, the goals among them (rows per second 390,625 and 488,281, die
area, ``power_mw`` 47.05 mW against at most 51.9 and 57.21 mW against at
most 64.9), DRC with the kit's extra rule decks (the deck item reports 862
KLayout rules run) and LVS clean.
Frozen, rebuilt, levels, faults and record do not apply to this run; with
``RECORD=1`` each wrote its 14 figures to ``runs/signoff.csv``.

Every own check passed, those that depend on the clock once at each grade,
and the record check found both sets of 14 rows::

    own-checks python3 scripts/compliance.py: passed
    own-checks scripts/scan_shift.sh: passed
    own-checks scripts/reset_xcheck.sh: passed
    own-checks timeout 900 openroad -no_init -exit -threads 4 scripts/utilization.tcl: passed
    own-checks tb/long_runs.sh: passed
    own-checks python3 scripts/clock_spacing.py ...: passed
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
    own checks: 16 passed, 0 failed
    record_check: wcp: 14 rows as in build/signoff-full/report.json
    record_check: wcp125: 14 rows as in build/signoff-full125/report.json

The compliance report (``runs/w8_compliance.txt``) finds no trunk wire
below Metal4 (381 trunk nets, 1,699 pin stacks, none stopping below Metal4,
no via below Metal4 off a stack), no block shape on a reserved Metal5
track or on TopMetal2, and padding on every pin-dense instance. The clock
spacing check finds 81 nets with a non-default rule and one pair under the
rule that the trunk patch names as drawn at the default spacing
(``clknet_0__00402_`` and ``_00408_``, 0.220 um on Metal5 against 0.44 um).
The trunk patch's last round left only the two root nets whose ports are
on Metal2 and ``clknet_leaf_3_clk_axi``, whose Metal4 notches do not close
(a ``clk_axi`` net, outside the core-clock trunk rule).

The final netlist was proved equal to the RTL by our own equivalence job
(``make equiv-final``) and by sign-off's equiv and rtl checks. The views
agree with sign-off within 2.0 ps in all 39 path groups at each grade.

The 100 MHz grade's worst setup path (sign-off,
``timing/func/slow_1p08V_125C/setup.rpt``, data part; the input delay
counts from the bus registers' clock arrival)::

    Startpoint: fbus_rst_n (input port clocked by clk_fbus)
    Endpoint: u_fbus.stage1_strobe[1]$_SDFF_PP0_
                                  4.0000    5.6311 ^ input external delay
         4   33.9243    0.0758    0.0471    5.6783 ^ fbus_rst_n (in)
         8   30.5487    0.1111    0.1956    5.8738 ^ _44264_/X (sg13g2_buf_2)
         1   32.6573    0.2161    0.3075    6.1813 ^ _44283_/X (sg13g2_and2_1)
         1   20.6206    0.1623    0.7896    6.9709 ^ fbus_hold7952/X (sg13g2_dlygate4sd3_1)
                                            6.9730   data arrival time
                                            1.9174   slack (MET)

At 125 MHz the worst is a tile SRAM read, ``u_tile1.g_bank[0].u_sram``
``A_DOUT[24]`` into its read register, +0.213 ns. Hold at the fast corner is
+0.093 ns at both grades, a tile SRAM write data pin
(``u_tile0.g_bank[1].u_sram.u_macro/A_DIN[18]``).

Release bars
------------

Run REL7 is ``signoff run signoff/wcp.toml --release`` and the same for
``signoff/wcp125.toml``, each into its own folder, on W8's build after the
clone was brought to commit 622eecb, which holds W8's recorded figures.
Both gave SIGNOFF PASS, 30 checks each, the record check comparing all 16
of W8's figures of each; each took about 34 minutes, beside the last of
W8's own checks. The release bars judge only what the sign-off command
checks; our own checks are W8's above.

Before and after
----------------

Sign-off figures unless a script is named. Release 5.0 is run W6; both
grades judge one layout in each release. W7 is the candidate that failed
two own checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 5.0 (W6), 100 / 125 MHz
     - W7, 100 / 125 MHz
     - Release 6.0 (W8), 100 / 125 MHz
   * - Outline, pins
     - die 1,431.36 x 1,999.62 um
     - the same
     - the same (floorplan check against the pin groups passes in CI)
   * - Synthesized cells
     - 27,725
     - 27,753
     - 27,753 (ECO 2's change in the RTL)
   * - Spare cells, area
     - 870, 10,133 um2
     - 1,010, 11,772 um2
     - 1,010, 11,772 um2 (101 modules, none dropped)
   * - Placed cells, cell area
     - 34,914, 613,097 um2
     - 34,712, 618,859 um2
     - 34,816, 619,634 um2
   * - Utilization at the floorplan and final (``scripts/utilization.tcl``)
     - 52.29%, 56.89%
     - 52.37%, 57.09%
     - 52.37% (51.95% without the spares), 57.12%
   * - Setup, slow corner
     - +1.261 ns (``fbus_out_data``) / +0.239 ns
     - +1.925 / +0.212 ns
     - +1.917 ns (``fbus_rst_n`` into ``u_fbus.stage1_strobe[1]``) /
       +0.213 ns (a tile SRAM read)
   * - Setup, typical and fast corners
     - +2.269, +2.833 ns at both
     - +2.641, +3.004 / +2.164, +2.762 ns
     - +2.592, +2.961 / +2.167, +2.765 ns
   * - Hold, fast and slow corners
     - +0.063, +0.193 ns
     - +0.094, +0.252 ns
     - +0.093, +0.256 ns
   * - Power on the workload, typical (goal at most 51.9 / 64.9 mW)
     - 45.42 / 55.51 mW
     - 47.04 / 57.20 mW
     - 47.05 / 57.21 mW
   * - Clock network, registers, combinational, SRAMs (typical)
     - 4.92, 18.10, 5.58, 16.82 / 5.97, 21.81, 6.72, 21.02 mW
     - 4.89, 17.62, 7.71, 16.82 / 5.97, 21.35, 8.85, 21.02 mW
     - 4.90, 17.62, 7.71, 16.82 / 5.98, 21.35, 8.86, 21.02 mW
   * - ``clk_core`` mean arrival at the port registers, slow, typical, fast
     - 1.528, 0.979, 0.671 ns
     - 1.541, 0.970, 0.650 ns
     - 1.553, 0.984, 0.665 ns
   * - ``clk_axi``, ``clk_fbus`` mean arrival at the port registers, slow
     - 1.579, 1.521 ns
     - 1.624, 1.469 ns
     - 1.619, 1.553 ns
   * - Sign-off clock skew, port skew
     - 0.203, 0.100 ns
     - 0.211, 0.094 ns
     - 0.199, 0.097 ns
   * - IR drop, typical
     - 0.25% (3.04 mV)
     - 0.29% / 0.30%
     - 0.297% / 0.305% (3.57 / 3.66 mV)
   * - Bench rate
     - 390,625 / 488,281 rows/s
     - the same
     - the same
   * - Coverage, lines and branches
     - 99.53%, 97.69%
     - 99.53%, 97.69%
     - 99.53%, 97.69%
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 at both grades
   * - DRC with the extra rules, LVS
     - clean
     - clean
     - clean
   * - Compliance report, clock spacing (own checks)
     - clean, clean
     - 2.19 um of trunk wire on Metal3, 1 pair under the rule
     - clean, clean (1 pair named by the patch)

Own scripts on the final layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 5.0 (W6)
     - Release 6.0 (W8)
   * - ``clk_core`` latest insertion, slow (``scripts/clock_report.sh``;
       limit 2.7 / 2.16 ns)
     - 1.648 ns
     - 1.671 ns
   * - ``clk_core`` skew against the planned arrivals, slow (limit 0.6 /
       0.48 ns); without the offset
     - 0.221 ns; 0.659 ns
     - 0.195 ns; 0.658 ns
   * - Tile SRAM clocks ahead of the mean register arrival, slow (window
       0.40 to 0.70 ns)
     - 
     - 0.525 to 0.553 ns
   * - Power, slow, typical, fast (``scripts/power_corners.sh``), 100 MHz
     - 37.90, 45.29, 56.08 mW
     - 39.28, 46.92, 57.95 mW
   * - The same at 125 MHz
     - 46.27, 55.36, 68.61 mW
     - 47.71, 57.05, 70.55 mW
   * - IR drop, VSS, typical and fast (``scripts/ir_corners.sh``), 125 MHz
     - 3.04 mV (0.253%), 3.44 mV (0.261%)
     - 3.65 mV (0.304%), 3.70 mV (0.280%)
   * - Scan chains (``scripts/scan_shift.sh``)
     - 658 or 659 flops, all eight shifted end to end
     - the same
   * - ``clk_core`` tree (``scripts/clock_levels.sh``)
     - 
     - 1,319 cells over 13 levels, 4,662 sinks, largest fanout 8

What changed from W7 and why: only the trunk patch (runs TP1 to TP3).
Sixteen trunk nets were routed again, by the router, on Metal4 and
Metal5: those whose Metal4 took the place of another trunk's pin stack and
two ruled trunks that a net routed with the rule still came too close to.
Placement, the tree and routing up to the patch are W7's. The
``clk_fbus`` trunk routed again clocks the bus registers 84 ps later at the
port registers on the mean (1.553 against 1.469 ns), and the bus reset path
at 100 MHz is 8 ps worse (+1.917 against +1.925 ns); it stays the 100 MHz
grade's worst path, below release 4.0's +2.1 ns, for the reason given in
the plan (section Foreign bus). The ECO's passes on the rerouted wires gave
104 cells more than W7.
