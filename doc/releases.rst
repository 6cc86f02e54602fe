Release notes
=============

Every release of ``wcp`` is one layout that the sign-off command passed,
and each is rebuilt from a commit of this repository. Release 6.0's first
candidate layout (run W7) passed the sign-off command but failed two of
our own checks; its second (run W8) is the release. Releases 1.0 to 3.0
were signed off at 100 MHz, and from release 4.0 on one layout is signed
off at both speed grades, 100 MHz and 125 MHz. Figures come from the
sign-off command's report of the run named with them, unless a figure
names one of our own scripts, and the SRAMs are timed by the kit's Liberty
at each corner. Where both grades judge one layout, the figures that do not
depend on the clock are given once.

.. list-table::
   :header-rows: 1

   * - Release
     - What it is
     - Signed off by
     - Rebuilt at
   * - 7.0
     - four port faults of release 6.0 mended in the RTL, new layout
     - runs W10, REL8
     - 8d60b2b, ``make signoff``
   * - 6.0
     - release 5.1's function in the RTL, new layout
     - runs W8, REL7
     - e0acd22, ``make signoff``
   * - 5.1
     - release 5.0 with ECO 2, metal only
     - runs E3, REL51
     - c97e99b, ``make eco2-signoff``
   * - 5.0
     - release 4.0's RTL with spare cells, new layout
     - runs W6, REL5
     - c97e99b, ``make signoff``
   * - 4.0
     - release 3.0's function, new layout at two speed grades
     - runs W5, REL4
     - f321a8c, ``make signoff``
   * - 3.0
     - release 2.0's function on a smaller outline
     - runs W4, REL3
     - e47ce97, ``make signoff``
   * - 2.0
     - release 1.1's function, new layout with clock gating
     - runs W3, REL2
     - bb3d691, ``make signoff``
   * - 1.1
     - release 1.0 with ECO 1
     - runs E2, REL11
     - 71891f9, ``make eco1-signoff``
   * - 1.0
     - first release
     - runs W2, REL1
     - 71891f9, ``make signoff``

A release is rebuilt by checking out its commit and running its target,
for example::

    git checkout f321a8c
    make signoff          # release 4.0, as in run W5

Those commits hold the bench of their day, and up to release 3.0's also
its limits files, which differ from today's locked files. The sign-off
command's ``lock`` check will therefore fail there, and the rest of the run
rebuilds and judges the release as its record says.

Release 7.0
-----------

Release 7.0 mends four faults that release 6.0 showed at its ports, each
in the RTL and each with a port test that fails on release 6.0's RTL and
passes on release 7.0's (run B3):

- A ping took its first tile bank at row 0, 15 rows before it writes into
  it, so with ``rec_ready`` held high a ping after one that closed a full
  bank shortly before its end waited for the reader (1,825 cycles after a
  ping of 48 rows; 387,157 rows/s at 100 MHz over pings of 80, 80, 1,008,
  1,008 and 1,008 rows). A ping now opens its first bank at row 15, and
  one of fewer than 16 rows opens none; the reader sends such a ping's end
  record in ping order. A ping's first beat waits, under back-pressure,
  while 16 pings wait for their end records.
- After a core reset the discard state ended at the first beat with
  ``bf_ping_last``; it now ends after a beat with both ``bf_ping_last`` and
  ``bf_row_last``, so a beamformer that marks more of its last row than
  beat 255 is framed right. A start-up beat must carry both markers.
- The AXI slave accepted an access at R when R was a ``clk_axi`` edge. The
  core reset synchronizer has a fifth stage, so R is the fifth rising
  ``clk_core`` edge at which ``rst_core_n`` is low, and the slave accepts
  nothing after the ``clk_axi`` edge before R.
- A read accepted three cycles before R returned the core-domain fields as
  0; they now follow the core domain's own reset, so only a read accepted
  at R - 1 reads them as 0.

The register map and ID are unchanged. The outline, pins and pin order are
release 6.0's, on a new layout whose spare fabric follows the same rules
(88 modules, 880 cells). The tile SRAM clock tap now also looks 300 to
450 um from the macro when no nearer tree net serves (runs W9a and D1).

Run W10 (``make signoff RECORD=1`` in a clean clone at commit 8d60b2b)
gave SIGNOFF PASS for ``wcp`` and ``wcp125``, 29 checks each, with DRC with
the extra rules and LVS clean, and all 16 of our own checks passed; run
REL8 passed the release bars at both grades, 30 checks each. Setup +1.974
/ +0.161 ns, hold +0.081 ns, power 46.87 / 57.03 mW, 35,212 cells of
618,612 um2, IR drop 0.390% / 0.406%, latest ``clk_core`` insertion
1.705 ns, skew 0.329 ns against the planned arrivals, coverage 99.54% of
lines and 98.03% of branches, 29 of 30 and 19 of 20 mutants caught (run
W10).

Release 6.0
-----------

Release 6.0 has release 5.1's function, with ECO 2's change folded into
the RTL at commit 81e5154, so the first erratum is fixed in every mask and
not in the Metal and Via masks alone. It keeps release 4.0's outline, pins
and pin order and the spare-cell fabric of release 5.0, and is laid out
anew. The foreign bus registers are placed at the edges that hold their
pins, and the buffers that the setup repair after the clock tree puts back
without need are taken out.

Run W8 (``make signoff RECORD=1`` in a clean clone at commit e0acd22)
gave SIGNOFF PASS for ``wcp`` and ``wcp125``, 29 checks each, with DRC and
its extra rules and LVS clean, and all 16 of our own checks passed; the
release bars (run REL7, ``--release`` on W8's build at commit 622eecb)
gave SIGNOFF PASS, 30 checks each. Setup +1.917 / +0.213 ns, hold +0.093 ns, power
47.05 / 57.21 mW, 34,816 cells of 619,634 um2, IR drop 0.297% / 0.305%,
latest ``clk_core`` insertion 1.671 ns, skew 0.195 ns against the planned
arrivals (run W8).

The first candidate, run W7 (commit e70b965, release bars run REL6), passed
the sign-off command at both grades but failed our compliance report
(2.19 um of core-clock trunk wire on Metal3 on five nets) and our clock
spacing check (one pair under the clock rule's spacing), so it was not
released. The trunk patch was mended (runs TP1 to TP3): a trunk whose
Metal4 blocks another trunk's pin stack, or that a net routed with the
clock rule comes too close to, is routed again by the router. W8's layout
differs from W7's only from the trunk patch on. W7's figures: setup +1.925
/ +0.212 ns, hold +0.094 ns, power 47.04 / 57.20 mW, 34,712 cells of
618,859 um2.

Release 5.1
-----------

Release 5.1 is release 5.0 with ECO 2, which fixes the first erratum (a
row error on the beat accepted at the edge at which the core domain enters
reset could be lost from ``STATUS.ROW_ERROR``) as a metal-only ECO on
release 5.0's routed database. The reset mask input of the row-error
event's gate moves to the open output of a spare inverter tied low
(``spare_013_inv_0``), so no cell is added, moved or removed and only the
Metal and Via masks change (ECO 2 plan). Its RTL and bench changes are
patches in ``eco/`` that make applies to a copy.

Run E3 (``make eco2-signoff RECORD=1`` in a clean clone at commit 781329f)
rebuilt release 5.0 byte for byte (``scripts/same_release.py``) and gave
SIGNOFF PASS for ``wcp-eco2`` and ``wcp125-eco2``, 30 checks each, with the
frozen base layers, ports, pins, pin order and outline unchanged, 0 cells
added, moved or removed and 2 nets rerouted, as the ECO plan set before the
first run. The ECO's own checks passed 11 of 11 (the four-state reset check
after a fix of its file lookup, record of run E3). The release bars, run on
E3's build at commit f4032c6, gave SIGNOFF PASS for both, 31 checks each,
the record check comparing all 16 figures of each (run REL51).
``runs/signoff.csv`` holds run E3's rows for ``wcp-eco2`` and
``wcp125-eco2``.

ECO 2's bench test fails on release 5.0 in the erratum's case and passes on
release 5.1, and ten of eleven hand mutants of the change are killed, the
eleventh proved equivalent (run B1).

.. list-table:: Release 5.1, run E3 (commit 781329f)
   :header-rows: 1

   * - Target
     - Limit, 100 / 125 MHz
     - Result, 100 / 125 MHz
   * - Setup, slow corner, all modes
     - >= 0
     - +1.261 / +0.232 ns
   * - Hold, fast and slow corners, all modes
     - >= 0
     - +0.063 ns (fast)
   * - Sustained input rate
     - >= 390,000 / 488,000 rows/s
     - 390,625 / 488,281 rows/s
   * - Power (workload, typical corner)
     - at most 51.9 / 64.9 mW (goals)
     - 45.42 / 55.52 mW
   * - Cells
     - planned 32,000, at most 64,000
     - release 5.0's cells
   * - Frozen layout (ECO)
     - 0 cells added, moved, removed; nets rerouted as planned
     - 0, 0, 0; 2 nets (goal at most 2); base layers, ports, pins, pin
       order, outline unchanged
   * - Outline
     - fixed at release 3.0's
     - release 5.0's
   * - Starting utilization
     - 52%
     - release 5.0's
   * - Core clock insertion delay
     - <= 2.7 / 2.16 ns
     - release 5.0's tree (clock report passed at both grades)
   * - Core clock skew (every sink against its planned arrival)
     - <= 0.6 / 0.48 ns
     - release 5.0's tree
   * - Static IR drop
     - <= 2% per rail
     - 0.25% (3.04 mV) typical
   * - Scan chains
     - 8, within 10%
     - all eight shifted end to end
   * - Reader latency
     - <= 5 cycles
     - exactly 5 cycles
   * - Port budgets and skew at port registers
     - specification
     - pass, 0.106 ns
   * - Hand-off views against sign-off
     - within 2 ps (own check)
     - views written, not compared
   * - DRC (with the extra rules) and LVS
     - clean
     - clean
   * - Final netlist against the RTL
     - equivalent
     - proved against the patched RTL (``make eco2-equiv``); sign-off's
       equiv and rtl pass
   * - Coverage
     - at least release 3.0's
     - 99.53%, 97.69% (patched bench)
   * - Mutants
     - 26 of 30, 14 of 20 control
     - 29 of 30, 19 of 20; hand mutants of the change 10 killed, 1 proved
       equivalent (run B1)
   * - Compliance report
     - clean
     - clean
   * - Sign-off command
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks each (frozen included)

.. figure:: ../runs/wcp_e3_eco2_change.png

   ECO 2's new net in release 5.1 (run E3).

Release 5.1 is rebuilt at commit c97e99b by ``make eco2-signoff``, which
builds release 5.0 as ``make signoff`` does and then the ECO: the patched
RTL and bench in ``build/eco2``, their synthesis, the ECO stage on release
5.0's routed database (``eco/run_eco2.sh``, written as the flow variant
``eco2``), the ECO's views, the equivalence proof against the patched RTL,
the sign-off command on ``signoff/wcp_eco2.toml`` and
``signoff/wcp125_eco2.toml`` side by side, and the ECO's own checks at both
grades (``eco/own_checks.txt``, ``eco/own_checks_grade.txt``). At that
commit ``make eco2-bench`` runs the patched bench at both periods
(``ECO2_BENCH_RELEASE=5.0`` runs it on release 5.0's RTL, where the
erratum's case fails), CI's ``make check`` includes it, and
``make eco2-mutants`` runs the hand mutants of the change.

Release 5.0
-----------

Release 5.0 is release 4.0's RTL, outline and pins laid out again with a
fabric of 870 spare cells (87 modules on a 200 um grid, denser over the
control logic; plan, section Spare cells), with the foreign bus output
buffers at their pins and the timing ECO on OpenROAD's extraction.

Run W6 (``make signoff RECORD=1`` in a clean clone at commit e9a443d) gave
SIGNOFF PASS for ``wcp`` (100 MHz) and ``wcp125`` (125 MHz), 29 checks
each, and all 16 own checks passed. It took 3 h 16 min from a clean
checkout, on a machine that ran ECO 2's two sign-off runs at the same
time, and the DRC deck took about 2 h 30 min of it in each run. The release
bars (``--release`` for both on W6's build at commit 66e9e57) gave SIGNOFF
PASS for both, 30 checks each, the record check comparing all 16 figures
of each (run REL5). ``runs/signoff.csv`` holds run W6's rows for ``wcp``
and ``wcp125``.

.. list-table:: Release 5.0, run W6 (commit e9a443d)
   :header-rows: 1

   * - Target
     - Limit, 100 / 125 MHz
     - Result, 100 / 125 MHz
   * - Setup, slow corner, all modes
     - >= 0
     - +1.261 / +0.239 ns
   * - Hold, fast and slow corners, all modes
     - >= 0
     - +0.063 ns (fast)
   * - Sustained input rate
     - >= 390,000 / 488,000 rows/s
     - 390,625 / 488,281 rows/s
   * - Power (workload, typical corner)
     - at most 51.9 / 64.9 mW (goals)
     - 45.42 / 55.51 mW; slow 37.90 / 46.27 mW, fast 56.08 / 68.61 mW
       (``scripts/power_corners.sh``)
   * - Cells
     - planned 32,000, at most 64,000
     - 27,725 synthesized, 34,914 placed (870 of them spares)
   * - Outline
     - fixed at release 3.0's
     - release 4.0's, pins unchanged (``scripts/check_floorplan.py``; PINS
       byte for byte W5's)
   * - Starting utilization
     - 52%
     - 52.29% with the spares (51.93% without), 56.89% final
       (``scripts/utilization.tcl``)
   * - Core clock insertion delay
     - <= 2.7 / 2.16 ns
     - 1.648 ns latest (``scripts/clock_report.sh``)
   * - Core clock skew (every sink against its planned arrival)
     - <= 0.6 / 0.48 ns
     - 0.221 ns; 0.659 ns without the offset (``scripts/clock_report.sh``)
   * - Static IR drop
     - <= 2% per rail
     - 0.25% (3.04 mV) typical; 0.26% (3.44 mV) fast
       (``scripts/ir_corners.sh``)
   * - Scan chains
     - 8, within 10%
     - 658 or 659 flops, all shifted end to end (``scripts/scan_shift.sh``)
   * - Reader latency
     - <= 5 cycles
     - exactly 5 cycles (release 4.0's RTL)
   * - Port budgets and skew at port registers
     - specification
     - pass, 0.100 ns
   * - Hand-off views against sign-off
     - within 2 ps (own check)
     - within 2 ps in all 39 groups at each grade
       (``scripts/views_compare.py``)
   * - DRC (with the extra rules) and LVS
     - clean
     - clean
   * - Final netlist against the RTL
     - equivalent
     - proved (``make equiv-final``); sign-off's equiv and rtl pass
   * - Coverage
     - at least release 3.0's
     - 99.53%, 97.69%
   * - Mutants
     - 26 of 30, 14 of 20 control
     - 29 of 30, 19 of 20
   * - Compliance report
     - clean
     - clean, no trunk wire below Metal4 (``runs/w6_compliance.txt``)
   * - Sign-off command
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks each

.. figure:: ../runs/wcp_sp4_spares.png

   Spare modules of release 5.0 (run SP4).

The release closed these items of release 4.0:

- Skew as the specification means it. The clock report judges the spread
  at the slow corner over every ``clk_core`` sink against its planned
  arrival, the tile SRAMs at their arrival plus the planned 0.55 ns
  advance, and prints the spread without the offset beside it (W5: 0.175
  and 0.623 ns).
- The spare-cell fabric, its plan and its review (design review 55 to 65).
  It has 870 cells and 10,133 um2, ties with one free load each, and
  spares off the scan chains and fixed. ``scripts/spare_report.sh`` checks
  it, and ``scripts/clock_leaves.tcl`` counts the clock leaves a new
  register could take, by clock and gate.
- The foreign bus output buffers that stood in the corridor 700 um from
  their pins (finding 2 of the review of release 4.0) now stand at their
  pins, and the worst IR drop is 0.25% against 0.52%.
- The hold gap between the timing ECO and sign-off (finding 4) came from
  the router's extraction, which leaves out via resistance. The ECO now
  times on OpenROAD's extraction, and fast hold is +0.063 ns.

Release 5.0 is rebuilt at commit c97e99b by ``make signoff``.

Release 4.0
-----------

Release 4.0 is release 3.0's function, RTL, outline and pins on one new
layout signed off at 100 MHz and 125 MHz. The 125 MHz grade keeps every
budget's share of the core or AXI period (interface specification, section
Speed grades). The layout is closed at 125 MHz with a new clock tree of 14
levels, and the four tile SRAMs are clocked 0.53 to 0.55 ns ahead of the
mean register arrival, which their read needs at 8 ns.

Run W5 (``make signoff RECORD=1`` in a clean clone at commit fca4711) gave
SIGNOFF PASS for ``wcp`` and ``wcp125``, 29 checks each, and all 15 own
checks passed. The release bars, run on W5's build at commit b5cec2a, gave
SIGNOFF PASS for both, 30 checks each, the record check comparing all 16
figures of each (run REL4).

.. list-table:: Release 4.0, run W5 (commit fca4711)
   :header-rows: 1

   * - Target
     - Limit, 100 / 125 MHz
     - Result, 100 / 125 MHz
   * - Setup, slow corner, all modes
     - >= 0
     - +2.102 / +0.162 ns
   * - Hold, fast and slow corners, all modes
     - >= 0
     - +0.027 ns (fast)
   * - Sustained input rate
     - >= 390,000 / 488,000 rows/s
     - 390,625 / 488,281 rows/s
   * - Power (workload, typical corner)
     - at most 51.9 / 64.9 mW (goals)
     - 46.55 / 56.95 mW
   * - Cells
     - planned 32,000, at most 64,000
     - 27,725 synthesized, 34,370 placed
   * - Outline
     - fixed at release 3.0's
     - die 1,431.36 x 1,999.62 um
   * - Starting utilization
     - 52%
     - 51.93%, 56.73% final
   * - Core clock insertion delay
     - <= 2.7 / 2.16 ns
     - 1.66 ns latest
   * - Core clock skew (every sink against its planned arrival)
     - <= 0.6 / 0.48 ns
     - 0.175 ns; 0.623 ns without the offset
   * - Static IR drop
     - <= 2% per rail
     - 0.51% / 0.52% typical
   * - Scan chains
     - 8, within 10%
     - 658 or 659 flops
   * - Reader latency
     - <= 5 cycles
     - exactly 5 cycles
   * - Port budgets and skew at port registers
     - specification
     - pass, 0.101 ns
   * - Hand-off views against sign-off
     - within 2 ps (own check)
     - 0.0 ps in all 39 groups
   * - DRC (with the extra rules) and LVS
     - clean
     - clean
   * - Final netlist against the RTL
     - equivalent
     - proved
   * - Coverage
     - at least release 3.0's
     - 99.53%, 97.69%
   * - Mutants
     - 26 of 30, 14 of 20 control
     - 29 of 30, 19 of 20
   * - Compliance report
     - clean
     - clean
   * - Sign-off command
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks

Release 4.0 is rebuilt at commit f321a8c by ``make signoff``, as in run W5.

Release 3.0
-----------

Release 3.0 is release 2.0's function at every port on a new layout and
the smaller outline that later releases keep (die 1,431.36 x 1,999.62 um),
sized at the specification's 52% from its own frozen netlist. Pins keep
their side, layer and order but moved (integration notes, section Pins).

Run W4 (``make signoff RECORD=1`` in a clean clone at commit 5ff484a) gave
SIGNOFF PASS, 29 checks, and all ten own checks passed. The release bars,
run on W4's build at commit 1d76773, gave SIGNOFF PASS, 30 checks, the
record check comparing all 16 figures (run REL3).

.. list-table:: Release 3.0, run W4 (commit 5ff484a)
   :header-rows: 1

   * - Figure
     - Result
   * - Die
     - 1,431.36 x 1,999.62 um
   * - Starting utilization
     - 51.96%
   * - Power, workload, typical
     - 47.248 mW (goal at most 51.9)
   * - Setup, slow
     - +1.726 ns
   * - Hold, fast
     - +0.051 ns
   * - IR drop, typical
     - 0.29% (3.51 mV, VSS)
   * - Synthesized cells, placed cells, placed cell area
     - 27,840, 34,441, 609,702 um2
   * - Coverage and mutants at the release
     - 99.5% of lines, 97.7% of branches, 29 of 30 mutants and 19 of 20 in
       control logic

Release 3.0 is rebuilt at commit e47ce97 by ``make signoff``, as in run
W4.

Release 2.0
-----------

Release 2.0 is release 1.1's function at every port on release 1.0's
outline, pins and supply pins. It is a new layout of the RTL with clock
gating and narrower CORDIC registers, and draws 48.80 mW on the workload
against release 1.1's 57.7 mW (run E2).

Run W3 (``make signoff RECORD=1`` in a clean clone at commit a05660b) gave
SIGNOFF PASS, and six of seven own checks passed. The utilization check
missed (51.10% at the floorplan against 52%) and is listed in
``signoff/pending``. The release bars, run on W3's build at commit 52a135a,
gave SIGNOFF PASS, 30 checks, the record check comparing all 16 figures
(run REL2).

.. list-table:: Release 2.0, run W3 (commit a05660b)
   :header-rows: 1

   * - Figure
     - Result
   * - Die
     - 1,447.20 x 2,022.30 um
   * - Starting utilization
     - 51.10%
   * - Power, workload, typical
     - 48.797 mW (goal at most 51.9)
   * - Setup, slow
     - +1.825 ns
   * - Hold, fast
     - +0.029 ns
   * - IR drop, typical
     - 0.42% (5.08 mV, VSS)
   * - Synthesized cells, placed cells, placed cell area
     - 28,175, 36,597, 635,009 um2
   * - Coverage and mutants at the release
     - 99.5% of lines, 97.6% of branches, 28 of 30 mutants and 20 of 20 in
       control logic

Release 2.0 is rebuilt at commit bb3d691 by ``make signoff``, as in run W3.

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, which adds ``STATUS.STALL`` and the
``STALLS`` counter at 0x01C (interface specification, section Register
map), made on release 1.0's routed layout (ECO 1 plan). Software tells
release 1.0 from the later ones by reading 0x01C, which answers SLVERR in
release 1.0.

Run E2 (``make eco1-signoff RECORD=1`` in a clean clone at commit 1c9e15a)
rebuilt release 1.0 and the ECO and gave SIGNOFF PASS for ``wcp-eco1``, 30
checks, and all six own checks passed. The ECO added 148 cells, moved or
removed none and rerouted 326 nets, against goals of at most 250 cells
added and 400 nets rerouted. The release bars, run on E2's build at
commit 708a137, gave SIGNOFF PASS, 31 checks, the record check comparing
all 16 figures (run REL11).

.. list-table:: Release 1.1, run E2 (commit 1c9e15a)
   :header-rows: 1

   * - Figure
     - Result
   * - Die
     - 1,447.20 x 2,022.30 um
   * - Power, workload, typical
     - 57.684 mW
   * - Setup, slow
     - +1.047 ns
   * - Hold
     - +0.067 ns
   * - Synthesized cells, placed cell area
     - 30,286, 659,177 um2

Release 1.1 is rebuilt at commit 71891f9 by ``make eco1-signoff``, which
builds release 1.0 first.

Release 1.0
-----------

Release 1.0 is the first release, on the outline that releases 1.0 to 2.0
share (die 1,447.20 x 2,022.30 um). Run W2 (``make signoff RECORD=1`` at
commit 256be4c) gave SIGNOFF PASS, 29 checks, and all six own checks
passed. The release bars, run on W2's build at commit 51e02c7, gave SIGNOFF
PASS, 30 checks, the record check comparing all 16 figures (run REL1).

.. list-table:: Release 1.0, run W2 (commit 256be4c)
   :header-rows: 1

   * - Figure
     - Result
   * - Die
     - 1,447.20 x 2,022.30 um
   * - Power, workload, typical
     - 57.543 mW
   * - Setup, slow
     - +1.670 ns
   * - Hold
     - +0.067 ns
   * - Synthesized cells, placed cell area
     - 30,170, 656,673 um2

Release 1.0 is rebuilt at commit 71891f9 by ``make signoff``.

Errata
------

The interface specification, section Errata, gives each erratum with what
software sees.

.. list-table::
   :header-rows: 1

   * - Erratum
     - 1.0
     - 1.1
     - 2.0
     - 3.0
     - 4.0
     - 5.0
     - 5.1
     - 6.0
     - 7.0
   * - Row error lost at a core reset
     - open
     - open
     - open
     - open
     - open
     - open
     - fixed
     - fixed
     - fixed
   * - First beat waits with ``rec_ready`` high
     - open
     - open
     - open
     - open
     - open
     - open
     - open
     - open
     - fixed
   * - Framing after a core reset
     - open
     - open
     - open
     - open
     - open
     - open
     - open
     - open
     - fixed
   * - Access accepted at the edge of a core reset
     - open
     - open
     - open
     - open
     - open
     - open
     - open
     - open
     - fixed
   * - Core fields read 0 before a core reset
     - open
     - open
     - open
     - open
     - open
     - open
     - open
     - open
     - fixed
   * - Start of the 8-cycle window
     - open
     - open
     - open
     - open
     - open
     - open
     - open
     - open
     - open
