V1: hand-off views
==================

We rebuilt the hand-off views from the routed database of run W1 and timed
them on their own, one mode and corner per session, against the sign-off
command's reports of the same run. The views were written with

    OPENROAD_EXE=ROUTER flow/views.sh FLOW_FOLDER VIEWS_FOLDER

on a work folder whose ``results/ihp-sg13g2/wcp/eco`` held W1's routed
database, and compared with

    python3 scripts/views_compare.py VIEWS_FOLDER/check.txt SIGNOFF_OUT/timing --run W1

The script took 1.5 minutes. ``make views`` calls the same script on
``build/flow``, which was not run here.

Constraints
-----------

The constraints in ``constraints/`` source the sign-off command's helper for
the mean clock arrival, so a copy of them loads nowhere else. The views now
carry constraints written by the timer after the routed design, its
parasitics and those constraints are loaded (``flow/views_sdc.tcl``), one file
for each mode and corner, because the register pin at the mean arrival
differs between corners. A grep in ``flow/views.sh`` stops on any ``source``,
``read_sdc`` or ``include`` line and any absolute path. It matched line 42 of
``constraints/wcp_func.sdc`` (``source /opt/signoff/sdc.tcl``) and nothing in
the six written files, and each of them loaded in a session that read only
the views.

Parasitics
----------

The first views took their SPEF from the router's own extraction. Timed from
them, ``fbus_out_strobe[3]`` at the fast corner had 111 ps more setup slack
than in sign-off. Its 1.9 mm output wire, mostly on Metal4 with 16 jogs to
Metal5, read 916 ohm in that extraction against 1,697 ohm in the sign-off
extraction, and a port slew of 0.373 ns against 0.638 ns, because the router
leaves out the resistance of the vias. Its ``-lef_res`` option took the
metal resistance from the LEF as well and read 1,569 ohm against 790 on
``fbus_out_data[0]``, so neither setting follows sign-off. The views now
extract the DEF in OpenROAD with the kit's rules and the LEF's via
resistance, and scale the capacitance by 1.12 at the slow corner and 0.88 at
the fast one. The typical SPEF then holds the same nets and values as the
sign-off command's (326.664 pF of wire in both).

Netlist and layout
------------------

The flow's ``6_final.v`` leaves out the 23 antenna diodes, which the SPEF and
the GDS hold, so the views check warned of pins missing on the nets of
``rst_core_n`` and ``scan_in``. The netlist is now written from the database
with only the fill cells left out, as the sign-off command's own is.

``scripts/views_gds.py`` compares each SRAM in the GDS with the kit's GDS
layer by layer. All nine are placed and their geometry equals the kit's.
The merged GDS holds the shapes of the subcells that the two single-port
SRAMs share twice over (1,599,841 shapes in the gain SRAM against the kit's
717,570), which changes no geometry. The abstract holds VDD on 18 and VSS on
17 TopMetal1 straps and nothing else, no obstruction on TopMetal2 and none
over a reserved Metal5 track.

Timing from the views
---------------------

The views check (``flow/views_check.tcl``) loads the LEF, the Liberty of the
cells and SRAMs, the netlist, the SPEF and the written constraints, finds
every loaded net annotated and every endpoint constrained, and prints the
worst slack of each path group. It runs in the router's timer and in
OpenROAD's, which the sign-off command uses. In OpenROAD's timer every group
is within 1 ps of sign-off. The router's timer differs by up to 169 ps, on
identical inputs too (the sign-off command's own SPEF and constraints gave
the same figures in it):

- On an output budgeted from a reference pin, it takes that pin's early
  clock arrival (derated by 0.95) on the capture edge, where OpenROAD takes
  the late one. In shift mode at the slow corner this is 0.17 ns on the
  ``rst_core_n`` to ``bf_ready`` path (required time 30.4310 against
  30.6026 ns), which sets the worst ``clk_core`` and ``clk_axi`` slack.
- It reduces the extracted wires differently. A tile SRAM output reached a
  0.149 ns slew against 0.112 ns (14.7 ps on the worst ``clk_core`` path), and
  the core reset's path into ``u_regs.read_error`` arrives 32 ps earlier.

Hold is within 3 ps in both timers.

.. list-table:: Worst slack of each path group (ns), run W1
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Group
     - Sign-off
     - Views, OpenROAD's timer
     - Views, router's timer
   * - func
     - slow_1p08V_125C
     - hold
     - clk_axi
     - 0.3630
     - 0.3630 (+0.0 ps)
     - 0.3600 (-3.0 ps)
   * - func
     - slow_1p08V_125C
     - hold
     - clk_core
     - 0.3111
     - 0.3111 (+0.0 ps)
     - 0.3110 (-0.1 ps)
   * - func
     - slow_1p08V_125C
     - hold
     - clk_fbus
     - 0.3479
     - 0.3487 (+0.8 ps)
     - 0.3488 (+0.9 ps)
   * - func
     - slow_1p08V_125C
     - setup
     - clk_axi
     - 4.9924
     - 4.9924 (+0.0 ps)
     - 5.0240 (+31.6 ps)
   * - func
     - slow_1p08V_125C
     - setup
     - clk_core
     - 1.7627
     - 1.7627 (+0.0 ps)
     - 1.7480 (-14.7 ps)
   * - func
     - slow_1p08V_125C
     - setup
     - clk_fbus
     - 2.3413
     - 2.3422 (+0.9 ps)
     - 2.3047 (-36.6 ps)
   * - func
     - slow_1p08V_125C
     - setup
     - path delay
     - 7.3044
     - 7.3044 (+0.0 ps)
     - 7.3044 (+0.0 ps)
   * - func
     - typ_1p20V_25C
     - hold
     - clk_axi
     - 0.2040
     - 0.2040 (+0.0 ps)
     - 0.2030 (-1.0 ps)
   * - func
     - typ_1p20V_25C
     - hold
     - clk_core
     - 0.1840
     - 0.1840 (+0.0 ps)
     - 0.1841 (+0.1 ps)
   * - func
     - typ_1p20V_25C
     - hold
     - clk_fbus
     - 0.1850
     - 0.1854 (+0.4 ps)
     - 0.1853 (+0.3 ps)
   * - func
     - typ_1p20V_25C
     - setup
     - clk_axi
     - 6.7192
     - 6.7192 (+0.0 ps)
     - 6.7375 (+18.3 ps)
   * - func
     - typ_1p20V_25C
     - setup
     - clk_core
     - 3.3512
     - 3.3509 (-0.3 ps)
     - 3.2827 (-68.5 ps)
   * - func
     - typ_1p20V_25C
     - setup
     - clk_fbus
     - 2.8929
     - 2.8932 (+0.3 ps)
     - 2.8808 (-12.1 ps)
   * - func
     - typ_1p20V_25C
     - setup
     - path delay
     - 7.5725
     - 7.5725 (+0.0 ps)
     - 7.5725 (+0.0 ps)
   * - func
     - fast_1p32V_m40C
     - hold
     - clk_axi
     - 0.1119
     - 0.1120 (+0.1 ps)
     - 0.1120 (+0.1 ps)
   * - func
     - fast_1p32V_m40C
     - hold
     - clk_core
     - 0.0790
     - 0.0790 (+0.0 ps)
     - 0.0791 (+0.1 ps)
   * - func
     - fast_1p32V_m40C
     - hold
     - clk_fbus
     - 0.0905
     - 0.0906 (+0.1 ps)
     - 0.0907 (+0.2 ps)
   * - func
     - fast_1p32V_m40C
     - setup
     - clk_axi
     - 7.6574
     - 7.6574 (+0.0 ps)
     - 7.6710 (+13.6 ps)
   * - func
     - fast_1p32V_m40C
     - setup
     - clk_core
     - 3.8434
     - 3.8432 (-0.2 ps)
     - 3.8300 (-13.4 ps)
   * - func
     - fast_1p32V_m40C
     - setup
     - clk_fbus
     - 3.1364
     - 3.1365 (+0.1 ps)
     - 3.1267 (-9.7 ps)
   * - func
     - fast_1p32V_m40C
     - setup
     - path delay
     - 7.7149
     - 7.7149 (+0.0 ps)
     - 7.7149 (+0.0 ps)
   * - shift
     - slow_1p08V_125C
     - hold
     - clk_axi
     - 0.3630
     - 0.3630 (+0.0 ps)
     - 0.3600 (-3.0 ps)
   * - shift
     - slow_1p08V_125C
     - hold
     - clk_core
     - 0.3074
     - 0.3071 (-0.3 ps)
     - 0.3066 (-0.8 ps)
   * - shift
     - slow_1p08V_125C
     - hold
     - clk_fbus
     - 0.3479
     - 0.3487 (+0.8 ps)
     - 0.3488 (+0.9 ps)
   * - shift
     - slow_1p08V_125C
     - setup
     - clk_axi
     - 17.2414
     - 17.2414 (+0.0 ps)
     - 17.0724 (-169.0 ps)
   * - shift
     - slow_1p08V_125C
     - setup
     - clk_core
     - 15.6066
     - 15.6066 (+0.0 ps)
     - 15.4483 (-158.3 ps)
   * - shift
     - slow_1p08V_125C
     - setup
     - clk_fbus
     - 17.5767
     - 17.5767 (+0.0 ps)
     - 17.5761 (-0.6 ps)
   * - shift
     - typ_1p20V_25C
     - hold
     - clk_axi
     - 0.2040
     - 0.2040 (+0.0 ps)
     - 0.2030 (-1.0 ps)
   * - shift
     - typ_1p20V_25C
     - hold
     - clk_core
     - 0.1692
     - 0.1689 (-0.3 ps)
     - 0.1692 (+0.0 ps)
   * - shift
     - typ_1p20V_25C
     - hold
     - clk_fbus
     - 0.1850
     - 0.1854 (+0.4 ps)
     - 0.1853 (+0.3 ps)
   * - shift
     - typ_1p20V_25C
     - setup
     - clk_axi
     - 17.8728
     - 17.8728 (+0.0 ps)
     - 17.7679 (-104.9 ps)
   * - shift
     - typ_1p20V_25C
     - setup
     - clk_core
     - 16.8810
     - 16.8810 (+0.0 ps)
     - 16.7863 (-94.7 ps)
   * - shift
     - typ_1p20V_25C
     - setup
     - clk_fbus
     - 18.0325
     - 18.0325 (+0.0 ps)
     - 18.0324 (-0.1 ps)
   * - shift
     - fast_1p32V_m40C
     - hold
     - clk_axi
     - 0.1119
     - 0.1120 (+0.1 ps)
     - 0.1120 (+0.1 ps)
   * - shift
     - fast_1p32V_m40C
     - hold
     - clk_core
     - 0.0790
     - 0.0790 (+0.0 ps)
     - 0.0792 (+0.2 ps)
   * - shift
     - fast_1p32V_m40C
     - hold
     - clk_fbus
     - 0.0905
     - 0.0906 (+0.1 ps)
     - 0.0907 (+0.2 ps)
   * - shift
     - fast_1p32V_m40C
     - setup
     - clk_axi
     - 18.2168
     - 18.2168 (+0.0 ps)
     - 18.1475 (-69.3 ps)
   * - shift
     - fast_1p32V_m40C
     - setup
     - clk_core
     - 17.6062
     - 17.6062 (+0.0 ps)
     - 17.5459 (-60.3 ps)
   * - shift
     - fast_1p32V_m40C
     - setup
     - clk_fbus
     - 18.2677
     - 18.2677 (+0.0 ps)
     - 18.2678 (+0.1 ps)

The differences are from the sign-off figure. The check's lines are in the
views folder's ``check.txt``.

Bad inputs and what was not checked
-----------------------------------

Each check was seen to fail once on a bad input: the abstract's read-back
on a copy with one VDD strap moved to Metal5, the SDC grep on the committed
constraints, the GDS comparison on a copy with the gain SRAM emptied and on
one with a layer of a two-port SRAM removed, the annotation check on a SPEF
without the net of ``rec_valid``, the pin table on a DEF with ``clk_core`` on
a reserved Metal5 track, and the comparison on a figure moved by 10 ps.

- The Liberty models were not compared with the netlist's timing. Only
  their clock-to-output of ``rec_valid`` was read (2.54, 1.56 and 1.02 ns at
  the first table point, slow to fast), which shows each corner's own
  delays. No model of the shift mode is written.
- The views were not loaded into a chip, and the netlist was not run
  through LVS on its own.
- The workload current at the slow and fast corners is estimated, not
  measured.
- ``make views`` was not run, since ``build/flow`` held a layout in progress.
