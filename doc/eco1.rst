ECO 1: beamformer stall status
==============================

Release 1.0 holds the beamformer off when the record DMA has kept both tile
banks of a lane busy, but software cannot see that this happened. ECO 1 adds
``STATUS.STALL`` and the ``STALLS`` counter (interface specification, section
Register map) to the released layout. The frozen design's RTL and flow
scripts stay as they are, so ``make signoff`` still rebuilds release 1.0, and
the change is a scripted stage on release 1.0's final routed database.
Release 1.1 is release 1.0 plus this ECO. The main line has since taken the
RTL and bench changes into ``rtl/`` and ``tb/``, and the ECO machinery that
this plan names (``eco/``, the ``eco1-*`` make targets and
``signoff/wcp_eco1.toml``) is kept at commit 71891f9, from which
``make eco1-signoff`` rebuilds release 1.1.

The change
----------

The ingress already knows when it holds a first beat for want of a bank
(``needs_bank`` while ``bf_ready`` is low). We add three things in the core
domain and one in the AXI domain.

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Function
   * - ``u_ingress.stall_delayed``
     - ``clk_core``
     - the stall condition one cycle late, to find the first cycle of a wait
       (no reset)
   * - ``u_ingress.stall_event``
     - ``clk_core``
     - the stall condition stretched to two cycles, as ``row_error_event``
       (no reset)
   * - ``u_ingress.stall_count[15:0]``
     - ``clk_core``
     - rows with a stall since the last core reset, saturating at 65,535
   * - ``u_regs.stall``
     - ``clk_axi``
     - STATUS bit 4, set by the event and cleared by writing 1 to bit 4,
       the event winning

The stall condition is ``bf_valid & ~bf_ready & ~reset & ~sync_state &
needs_bank``, since ``bf_ready`` is low in reset too. The two event
registers have no reset. With a reset they would cut the stretched event to
one cycle when a core reset follows a stall at once, and no ``clk_axi`` edge
might see it, so STALL would miss a stall that the specification counts. The
condition is 0 throughout a reset, so both registers are 0 two cycles into
it. The count is reset. The register file reads ``STALLS`` at 0x01C through the same core
reset mask as ``PINGS``, and lists 0x01C for reads and writes, so the read
and write error flags change for that address.

The crossing
------------

``clk_axi`` is ``clk_core`` divided by two with aligned edges, so both clocks
are timed together (with the 150 ps alignment allowance in the constraints).
``stall_event`` lasts two ``clk_core`` cycles, so exactly one ``clk_axi``
edge samples it, as for ``row_error_event``. ``stall_count`` is read by the
``clk_axi`` read-data registers on a timed path, as ``ping_number`` is: a
read in the cycle in which the count moves returns the old or the new count,
never a mix, because both clocks share their edges. No port, clock or
timing exception is added.

The netlist patch
-----------------

No tool computes a functional patch, so we write the changed logic as a
small module, ``eco/wcp_eco1_patch.sv``, whose inputs are signals that the
released netlist already has and whose outputs are the new registers and the
new data inputs of the changed registers. Synthesis maps it to kit cells, the
ECO script adds those cells to the database, and two proofs close the loop:
sign-off's equivalence of the ECO's final netlist with the resynthesized
patched RTL, and our own proof of that netlist against the patched RTL.

.. list-table::
   :header-rows: 1

   * - Registers
     - Change in the netlist
   * - 19 new registers above
     - new scan flops with a tie cell on the unused reset pin, stitched into
       the chains of their own clock domain
   * - ``u_regs.read_data[15:0]``
     - data input gets the STALLS bit for 0x01C (and STALL for bit 4 at 0x008)
       ORed in; the old function is 0 at those addresses
   * - ``u_regs.read_error``, ``u_regs.write_error``
     - data input cleared for 0x01C

The patch reads released registers (``u_ingress.ready_q``, ``sync_state``,
``beat_count``, ``row_count``, ``row_overflow``, ``ping_first``, the read and
write address, execute and data registers of the register file), the core
and AXI resets as the released logic sees them, and ``bf_valid`` behind its
port buffer. Each input is taken from the copy of the signal (through the
released buffer tree) nearest to the new cells that has fanout to spare.

Expected size, from the change above: 19 flops and 19 tie cells, about 50
gates for the saturating counter, about 15 for the stall condition, the
resets and the 0x01C decodes, and about 35 for the changed data inputs with
their address, load and reset terms, with up to 30 hold delay cells and a
few clock leaf buffers, so about 150 to 190 cells. About 50 released nets
are tapped or rewired and about 180 nets are new. The goals in the ECO's
sign-off configuration allow 250 cells added, none moved or removed, and
400 nets rerouted.

Placement and routing
---------------------

1. Read release 1.0's final database (``6_final.odb``) and the patch's cell
   lists, and start incremental global routing before the first change.
2. Add the patch's cells. Registers take the names that synthesis gives
   them in the patched RTL, so equivalence matches them by name.
3. Place each new cell at the mean of the placed pins on its nets, then
   legalize with every released cell locked. The filler cells are taken out
   first and put back at the end, so free sites are everywhere the layout
   has fill.
4. Connect each input to the copy of its signal (the net itself or one
   behind released non-inverting buffers) nearest to the reading cell that
   has fewer than eight loads, adding a buffer where every copy is full.
5. Clock each new flop from the nearest leaf net of its domain's ungated tree
   (a net that drives clock pins and no further buffer) with fewer than eight
   sinks within 60 um. Flops with no such leaf get a new leaf buffer, a copy
   of the nearest leaf's buffer on that buffer's own input net, so that they
   sit at the same depth of the tree as their neighbours.
6. Link each new flop into a scan chain in front of the nearest released flop
   of its domain, unless a lockup latch feeds that flop, and take its scan
   enable from the nearest scan enable net with fewer than eight loads. The
   domain order of every chain stays as it was, and each chain grows by at
   most a few flops.
7. Repair slew, capacitance and hold (0.1 ns margin at the fast corner) on
   the new nets alone, with every released cell and net held.
8. Remove the old wires of every net that a new cell touches, finish the
   incremental global route, and route those nets in detail.
9. Put the filler cells back, repeat the core clock trunk pin patch, and
   write the final views and the GDS by the flow's own last stages.

Synthesis of the patch is given the arrival times that its inputs have in
the released layout (``eco/wcp_eco1_patch.sdc``), with ``bf_valid`` 1.3 ns
later than its budget, so that the count's path from that port keeps margin
once its cells are spread out.

Sign-off
--------

``make eco1-signoff`` builds release 1.0's database when it is missing,
applies the patches to a copy (``build/eco1``), runs the ECO stage, the
sign-off command on ``signoff/wcp_eco1.toml`` and the own checks on the ECO
layout. The configuration's ``[frozen]`` table starts at release 1.0's final
DEF (the sign-off command's own OpenROAD cannot read the router's database
of a newer schema) and keeps ports, pins, pin order, outline and placement.
Its goals are the plan's estimate above: at most 250 cells added, none moved
or removed, and at most 400 nets rerouted. The hand mutants of the ECO's
logic (``make eco1-mutants``) and the induction proof of the stall
condition (``make eco1-formal``) run outside it.
