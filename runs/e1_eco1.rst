E1: ECO 1 on release 1.0's layout
=================================

Run E1 is ``make eco1-signoff RECORD=1`` in the development build, on the
ECO inputs of commit db79fd6: the ECO stage on release 1.0's final database,
the hand-off views of the ECO layout, our own equivalence proof, the whole
sign-off command on ``signoff/wcp_eco1.toml`` (``wcp-eco1``) and the own
checks run in the ECO's copy. Before it, make rebuilt release 1.0 from its
committed files, because a stale content stamp asked for a new synthesis,
and the rebuilt ``6_final.def`` (header lines aside) and ``6_final.v`` were
byte for byte those of run W2. The ECO therefore started from the released
database.

Result: SIGNOFF PASS for ``wcp-eco1``, 30 checks passed (rebuilt, levels,
faults and record not applicable; the record check wrote the 14 figures to
``runs/signoff.csv``), DRC with the kit's extra rules included, and all six
own checks passed.

The patch
---------

``eco/rtl.patch`` adds the stall condition, ``stall_delayed``,
``stall_event`` and the saturating ``stall_count`` to the ingress, and the
STALL flag, the 0x01C read and the listing of 0x01C to the register file
(the ECO 1 plan has the design). ``eco/wcp_eco1_patch.sv`` is the same change
written against the released netlist's signals. Synthesis maps it to 137
cells (19 flops, 1 tie, 117 gates), and ``eco/eco1.tcl`` brings them into
the database:

.. code-block:: text

   eco1: 155 cells added, 19 of them flops
   eco1: new leaf eco1_clkbuf_leaf_0_clk_core on clknet_9_84__f_clk_core beside clkbuf_leaf_472_clk_core, for 7 flops
   eco1: new leaf eco1_clkbuf_leaf_1_clk_core on clknet_9_85__f_clk_core beside clkbuf_leaf_474_clk_core, for 7 flops
   eco1: new leaf eco1_clkbuf_leaf_2_clk_core on clknet_9_85__f_clk_core beside clkbuf_leaf_473_clk_core, for 4 flops
   eco1: new leaf eco1_clkbuf_leaf_3_clk_axi on clknet_3_3__f_clk_axi beside clkbuf_leaf_12_clk_axi, for 1 flops
   eco1: repair took out 12 patch cells
   eco1: repair added 1 cells
   eco1: 148 cells added, 250 nets to route
   trunk: 303 trunk nets, 1 patched, 3 stacks completed, 0 moved within their pins, 3 Metal4 jogs, ...
   trunk: router check 0 violations, 0 wiring faults
   trunk: 303 trunk nets, 0 patched, ...

The 155 cells are the patch's 136 cells other than its tie cell and one
tie cell for each of the 19 flops. No input needed a copy buffer. Every new
flop landed more than 60 um from a leaf with a free sink, so the stage added
four leaf buffers, each a copy of a neighbouring leaf's buffer on that
buffer's own parent net. The repair of the new nets merged 12 of the tie
cells into their neighbours and added one buffer, which leaves 148. The
detailed router disturbed one clock trunk net near the new cells, and the
trunk patch completed three pin stacks there and took up two signal nets in
one round, after which nothing was left.

Frozen layout
-------------

Figures of the sign-off command's frozen check, against release 1.0's
``6_final.def``, and the goals set from the ECO plan's estimate before the
first run:

.. list-table::
   :header-rows: 1

   * - Figure
     - E1
     - Goal
   * - cells added
     - 148
     - at most 250
   * - cells removed
     - 0
     - 0
   * - cells resized
     - 0
     - 
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 326
     - at most 400
   * - ports, pins, pin order, outline, placement
     - no change
     - no change

The scan chains hold 694 to 707 flops (ratio 1.019; release 1.0 had 694
or 695), and the shift simulation passed through all eight. Each new flop
went in front of the released flop of its own domain nearest to it: three
into chain 0, thirteen into chain 1 and two into chain 2 (core domain), and
``u_regs.stall`` into chain 7 (AXI domain). The nearest rule fills chain 1,
which runs past the ingress, and stays well inside the 10% bound.

Timing before and after
-----------------------

Worst slack of each clock from the flow's own timing report (the router's
timer on the extracted layout), release 1.0 as rebuilt and the ECO layout,
in ns:

.. list-table::
   :header-rows: 1

   * - Mode, check, corner, clock
     - Release 1.0
     - ECO 1
   * - func, setup, slow, ``clk_core``
     - +1.690
     - +1.302
   * - func, setup, slow, ``clk_axi``
     - +5.025
     - +4.244
   * - func, setup, slow, ``clk_fbus``
     - +2.391
     - +2.391
   * - func, setup, fast, ``clk_core``
     - +3.864
     - +3.857
   * - func, setup, fast, ``clk_axi``
     - +7.527
     - +7.241
   * - func, setup, fast, ``clk_fbus``
     - +3.182
     - +3.182
   * - func, hold, slow, ``clk_core``
     - +0.237
     - +0.237
   * - func, hold, slow, ``clk_axi``
     - +0.339
     - +0.335
   * - func, hold, fast, ``clk_core``
     - +0.082
     - +0.082
   * - func, hold, fast, ``clk_axi``
     - +0.118
     - +0.086
   * - func, hold, fast, ``clk_fbus``
     - +0.106
     - +0.106
   * - shift, setup, slow, ``clk_core``
     - +15.564
     - +15.459
   * - shift, hold, fast, ``clk_core``
     - +0.082
     - +0.082
   * - shift, hold, fast, ``clk_axi``
     - +0.118
     - +0.086

The other shift-mode figures move by 0.05 ns or less. Sign-off's own
figures for E1 are setup +1.047 ns at the slow corner (``bf_valid`` to
``u_ingress.stall_count[13]``, against +1.670 ns on the tile SRAM read in
W2) and hold +0.067 ns at the fast corner. The worst hold path is the same
released one before and after the ECO, ``u_lane0.u_dec.beam[3]`` to the
decimator SRAM's ``A_ADDR[3]``, at +0.0674 ns in E1 and +0.0673 ns in W2. On
the ECO's own endpoints the router's timer gives a fast-corner hold of
+0.09 ns at ``u_regs.read_data[8]`` (release 1.0: +0.17 ns on that group)
and at the scan input of ``u_ingress.stall_delayed``. The new worst setup
path starts at ``bf_valid``'s 4.0 ns budget and runs through the stall
condition to the count.

Clocks, by sign-off: ``clk_core`` mean arrival 1.89 ns, skew at the port
registers 0.23 ns (0.12 ns in W2; the count's flops read ``bf_valid``). By
our clock report the latest ``clk_core`` register is now
``u_ingress.stall_event`` at 2.144 ns (2.061 ns in W2) and the skew 0.507 ns
(0.424 ns), within the plan's 2.7 ns and 0.6 ns. The new leaf buffers sit at
the tree's own depth but on longer wires from their parents than their
neighbours.

Other figures: power 57.7 mW (57.5 mW in W2), IR drop 0.36% (4.3 mV),
37,484 cells, 57.23% final utilization, 99.49% of lines and 97.56% of
branches covered (W2: 99.48%, 97.48%), mutants 27 of 30 and 20 of 20 with the
same three survivors as in W2, none of the draw in the ECO's logic (the hand
mutants of run M2 cover it), own equivalence proof of the final netlist
against the patched RTL: equivalent.

Compliance
----------

The compliance report of the ECO layout (``runs/e1_compliance.txt``) is
clean, and its trunk lines are those of W2:

.. code-block:: text

   port clk_core on Metal5 at (0.000 950.780) (0.720 950.980)
   first wire, net clk_core: Metal4 0.42 um, Metal5 10.56 um
   225 trunk nets, 1142 pin stacks, 0 pin stacks stopping below Metal4, 0 vias below Metal4 off the stacks
   trunk wire below Metal4: Metal1 0.000 um, Metal2 0.000 um, Metal3 0.000 um
   compliance: PASS, 0 misses

Picture
-------

.. image:: wcp_eco1_routed.png

The ECO's cells are highlighted along the east edge, most of them between
the ingress and the register file. A close-up of 220 x 180 um around them,
with the wires hidden (``runs/e1_eco_cells.png``), shows the 16 count flops
as the wide cells:

.. image:: e1_eco_cells.png

What failed on the way
----------------------

- The released database escapes brackets in instance and net names, so the
  first lookups of ``u_rst_core.stage_n[1]`` found nothing. Names are now
  compared with the escapes taken out, and new names are escaped.
- ``test_mode`` already had four loads and the patch asked for four more
  than the fanout limit of eight allows. The stage now adds a buffer where
  every copy of a signal is full.
- Flops hung on the nearest leaf with a free sink were up to 518 um from it.
  The stage now gives such flops a new leaf buffer at the tree's own depth.
- The first leaf search took ``clknet_leaf_3_clk_core``, a net named as a
  leaf that drives further buffers, and sign-off's port skew failed at
  0.65 ns on ``u_ingress.stall_delayed`` (limit 0.5 ns). Leaves are now nets
  that drive clock pins and no buffer.
- The patch synthesized without constraints put ``bf_valid`` at the start of
  an 11-gate path, and the ECO layout's setup fell to +0.42 ns. The patch's
  constraints now give its inputs their arrival in the layout, with
  ``bf_valid`` 1.3 ns late for the longer wires.
- Instance and net names that were equal (a leaf buffer and its net) stopped
  sign-off's netlist reader. Every new net now has a name of its own.
- The first whole sign-off of the ECO layout failed grid and IR: the ECO
  session had no supply connection rules, so 294 supply pins of new cells
  were open. The stage now sets the floorplan's rules and stops when any new
  cell's supply pin is open (seen to fail on that layout).
- The ECO bench first had 14 runs, over sign-off's limit of 12, and the
  configuration named the copy's own design file, whose paths sign-off reads
  from the project's root, so CI ran the released RTL and bench. Runs may
  now name several tests, and the configuration names the root-relative
  design file.

Repeated in a clean clone: run E2
---------------------------------

Run E2 is the same ``make eco1-signoff RECORD=1`` in a clean clone of commit
1c9e15a beside the locked limits, with an empty build folder, after the
bench gained the short-wait and reset-start steps of run M2. It rebuilt
release 1.0 from its committed files (its ``6_final.def`` without header
lines and its ``6_final.v`` equal W2's byte for byte), ran the ECO stage
(its ``6_final.def`` equal E1's byte for byte), the views, the equivalence
proof, the whole sign-off command and the own checks, in 57 minutes 39
seconds: SIGNOFF PASS for ``wcp-eco1`` with 30 checks, all six own checks
passing, and every figure above the same (``runs/signoff.csv`` unchanged by
its record). Its last lines::

   PASS  drc          3 of 3 items passed, 2609 s
   figures: bench_rows_per_s=3.9062e+05 synth_cells=30286 die_area_um2=2.9267e+06 core_area_um2=2.8535e+06
     cell_area_um2=6.5918e+05 wire_length_um=2.3253e+06 power_mw=57.684 period_ns=10 setup_slack_ns=1.047
     hold_slack_ns=0.067362 timed_endpoints=23561 exceptions=14 excepted_endpoints=58 max_delays_ns=18
   SIGNOFF PASS wcp-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   own checks: 6 passed, 0 failed

Hand-off views
--------------

``make eco1-views`` wrote the views of the ECO layout (the views script run
on a work folder whose release variant is the ECO's) and checked them on
their own. Compared afterwards with E1's sign-off reports, as run V1 did
for release 1.0, with

    python3 scripts/views_compare.py build/eco1/views/check.txt build/eco1/signoff-full/timing --run E1

which exited 0 (``views_compare: 39 groups, OpenROAD's timer within 5.0 ps of
sign-off in every one``): every group is within 0.6 ps in OpenROAD's timer,
and the router's timer differs by up to 192 ps on the shift-mode output
groups, for the reason run V1 gives.
