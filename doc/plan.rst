Vratsa-WCP implementation plan
==============================

The water-column processor ``wcp`` turns range rows of 512 beams from the
beamformer into a sparse record of flagged, roll-stabilized samples. Even
beams run in lane 0 and odd beams in lane 1, two beams a cycle, so a row
takes 256 cycles and the block accepts 390,625 rows/s at 100 MHz and
488,281 rows/s at 125 MHz (section Speed grade) against the transducer's
300,000. The block is implemented flat as one level, ``wcp``, on
IHP SG13G2 with nine kit SRAMs. What is seen at the ports is specified in the
interface specification; this plan covers how the block is built.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port edge
     - Functional
     - Shift
     - Domain
   * - ``clk_core``
     - west
     - 10 ns or 8 ns
     - 40 ns
     - datapath and all nine SRAMs
   * - ``clk_axi``
     - south
     - 20 ns or 16 ns
     - 40 ns
     - AXI4-Lite slave and the shadow registers
   * - ``clk_fbus``
     - north
     - 8 ns
     - 40 ns
     - the two foreign bus stages

``clk_axi`` is ``clk_core`` divided by two outside the block, with rising edges
aligned at our ports within 150 ps. We declare it as a generated clock of
``clk_core``, so paths between the two are timed as synchronous paths at the
core period (10 ns or 8 ns by grade),
with the 150 ps added to their uncertainty, and need no synchronizer. Signals
that go from the core domain to the AXI domain as events are held for two
core cycles so that exactly one AXI edge samples them. ``clk_fbus`` is
asynchronous and its domain exchanges no data with the others. In shift
mode the tester drives all three clocks in phase at 25 MHz.

Each asynchronous reset passes a two-flop synchronizer (``wcp_reset_sync``)
on its own clock, which asserts and releases it there. The core reset then
passes three more flops, and the AXI slave stops accepting on a notice taken
after the second, three core cycles before the core domain enters reset at
R. The readies are registers that load at ``clk_axi`` edges, so the notice
must be seen at the ``clk_axi`` edge two cycles before R when R is a
``clk_axi`` edge: with R at edge 5 and the notice rising after edge 2, the
readies load 0 at edge 3 or 4, whichever is a ``clk_axi`` edge, and no access
is accepted after the ``clk_axi`` edge before R at either phase. Gating the
readies with a ``clk_core`` signal that changes between ``clk_axi`` edges
would not meet the ``axi_`` output budget (9 ns of 20 ns), so the notice is
earlier instead. The notice stays high while any stage after the first is
low, so it falls with the core reset itself, and the readies open again at
the first ``clk_axi`` edge at which both domains are out of reset. The
register fields of the core domain are forced to 0 in the read path while
the core domain's own reset is high, not on the notice, so a read accepted
at R - 2, which samples them after edge R - 1, still sees them, and one
accepted at R - 1 reads 0. Every flop is reset
synchronously through its D input, so that a reset of one domain is timed
like any data path into the other and into the ports. In test mode the
synchronizer is bypassed and the port drives the domain's reset. The
minimum reset lengths of the interface specification follow from this.
The core domain stays in reset for as many cycles as ``rst_core_n`` is
low, whatever the depth of the synchronizer, but R needs five low edges,
then one edge to clear, and one ``clk_axi`` cycle so that the AXI side sees
the core reset and closes a curve access: 5 + 1 + 2, so we state 8 core
cycles, and 4 AXI cycles.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Copies
     - Function
   * - Ingress
     - ``wcp_ingress``
     - 1
     - input register, beat, row and ping counters, marker checks, discard
       state, bank credits, configuration take and staged set
   * - Gain curve
     - ``wcp_tvg_curve``
     - 1
     - gain SRAM, g[0] copy, interpolation once per row, AXI access port
   * - Lane
     - ``wcp_lane``
     - 2
     - gain (``wcp_gain``), CORDIC (``wcp_cordic``), decimator
       (``wcp_decimator``) and log (``wcp_logcomp``)
   * - Threshold
     - ``wcp_threshold``
     - 1
     - 16-beam running mean over an 8-pair delay line, flags
   * - Tile
     - ``wcp_tile``
     - 2
     - two 1024x32 banks per lane, ping-pong
   * - Bank control, reader
     - ``wcp_bank_ctrl``, ``wcp_reader``
     - 1
     - bank hand-over, beam-major walk with roll and interpolation
   * - Packer
     - ``wcp_packer``
     - 1
     - sample and end records on the record stream
   * - AXI4-Lite
     - ``wcp_axil_regs``
     - 1
     - slave, register file, shadow set, gain SRAM window
   * - Foreign bus
     - ``wcp_fbus_pipe``
     - 1
     - exactly two stages of 144 bits

The front end has no stall. Valid bits travel with the data, so gaps on the
input stream become bubbles, and the ping start and end flags travel with
them in order. Both lanes see the same beat control, reset, row gain and
row taps, and differ only in I and Q. From release 3.0 lane 1 therefore
keeps no control registers of its own: its gain, CORDIC and decimator
take lane 0's control state (``OWN_CONTROL`` set to 0), and only its data
registers, clock gates and SRAMs are its own. Every SRAM output goes straight into a capture register in its
wrapper, placed beside the macro's pins, because the slow-corner access times
(5.0 ns for the gain SRAM, 5.25 ns for the 2P SRAMs, 7.25 ns for the tile
SRAMs) leave 4.4 ns, 4.2 ns and 2.2 ns of a 10 ns cycle once 0.3 ns of
uncertainty and the capture flop's setup are taken off.

The sizing parameter is ``CORDIC_ITERATIONS`` (N, 10 to 14), which sets the
CORDIC depth and the phase width. It was chosen after the first synthesis so
that the logic-cell count comes nearest the planned 32,000. Run S1 counted
25,847, 27,124 and 28,683 logic cells (buffers, ties and macros left out) at
10, 12 and 14 iterations, so N is 14 and the phase is 14 bits. The design
stays about 10% under the planned count with every unit at full function.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Contents
   * - ``u_tvg/u_ram``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 236.8 x 118.8
     - gain curve
   * - two in each lane's ``u_dec``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.8 x 137.0
     - two partial sums and the centre phase of every beam
   * - two in each ``u_tile0``, ``u_tile1``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 416.6 x 336.5
     - corner-turn banks

BIST inputs are tied inactive, ``A_DLY`` and ``B_DLY`` are tied to 1, and a
port is enabled only for an access that is used.

Outline
-------

The outline follows from the synthesized netlist at the starting
utilization of 52%, counted as cells and macros over the core, and a core
1.4 times as tall as it is wide (the die, with its margins, is 1.397 times
as tall). The starting utilization counts the netlist as synthesis writes
it, before the flow swaps in scan flops (about 77,000 um2 more) and adds
its own cells; the utilization of the final layout is reported beside it. It is fixed when the RTL freezes:
``make outline`` sizes the core from the frozen netlist, snaps it to the
site and row grids and writes ``flow/outline.mk``, which the flow settings
include. The floorplan step then only prints that outline and the
netlist's utilization over it, and the floorplan check fails if the two
differ. Margins of 10.08 um and 11.34 um (whole sites and rows) put the
core's corner on the site, row and Metal5 track grids.

Release 3.0 froze with 27,840 cells of 475,614 um2, and the macros take
973,924 um2, so the core needs (475,614 + 973,924) / 0.52 = 2,787,573 um2.
That gives a core of 1,411.20 x 1,976.94 um (51.96%) and a die of
1,431.36 x 1,999.62 um. Releases 1.0 to 2.0 kept release 1.0's outline
(core 1,427.04 x 1,999.62 um from 30,170 cells), on which release 2.0's
smaller netlist stood at 51.10%. The integration notes list what moved.

Floorplan
---------

The floor is dominated by the macros, which block Metal1 to Metal4, so the
plan keeps a clear corridor from north to south for the foreign bus and the
core clock spine, and places every macro with its pin edge facing the logic
that uses it. Macros are placed only in N or FS orientation with 20 um
halos, by a script that finds them by master and hierarchy.

.. list-table:: Macro placement of release 3.0, run A5 (lower-left corners)
   :header-rows: 1

   * - Macros
     - Orientation
     - x (um)
     - y (um)
   * - lane 0 tile banks A and B
     - N, FS
     - 111.36
     - 544.32, 11.34
   * - lane 1 tile banks A and B
     - N, FS
     - 708.00
     - 544.32, 11.34
   * - lane 0 decimator SRAMs
     - FS, N
     - 718.08
     - 1,009.26, 1,292.76
   * - lane 1 decimator SRAMs
     - FS, N
     - 718.08
     - 1,504.44, 1,791.72
   * - gain SRAM
     - N
     - 10.08
     - 1,867.32

The script places every macro by query at fixed shares of the core, so the
positions follow the outline. The decimator SRAMs end flush with the core's
east edge, at 1,420.91 um, and the gain SRAM's top at 1,986.10 um, inside
the core's 1,988.28 um.

The tile banks form a cluster at the bottom, lane 0 west of the corridor
and lane 1 east of it, bank B flipped with its pins up and bank A above it
with its pins down, so the reader and the bank control sit in the channel
between them, where every output sample pairs an even-lane bank with an
odd-lane bank. The threshold unit sits in the band above the tile cluster.
The front end (ingress, gain curve, gain and CORDIC) fills the north-west
beside the west ``bf_`` pins, with the gain SRAM in the corner. The four
decimator SRAMs are stacked against the east edge in two pairs, each pair
around the channel that holds its lane's decimator and log. The packer sits
near the east ``rec_`` pins and the AXI slave near the south ``axi_`` pins.
The corridor starts at 560/1,470 of the core width and is 140 um wide,
from x = 548.1 to 688.1 um in release 3.0. Lane 0's tile banks end at
528.00 um and lane 1's begin at 708.00 um, a halo's width from the
corridor, and the macro script and the floorplan check fail on any macro
inside it.

Pins are placed by interface: ``bf_`` and ``clk_core`` on the west edge,
``rec_`` on the east, ``axi_``, ``clk_axi``, the scan ports and ``fbus_out_``
on the south, ``fbus_in_``, ``fbus_rst_n`` and ``clk_fbus`` on the north at the
corridor, each reset beside its clock. Signal pins are on Metal2 to Metal4,
except ``clk_core``, which enters on Metal5 because its trunk may use only
Metal4 and Metal5 from the port on. Its track is a band centre (index 4j,
never reserved) midway between two Metal5 straps, at y = 950.88 um, and the
grid script fails if a strap comes within 1 um of it.

After global placement a script puts every register that captures an SRAM
output, or that drives only SRAM inputs, in the first row past the halo on
its macro's pin edge, above its pin, and legalization does the rest. Only
the read-data registers qualify (252 of them): the units' address, data and
enable registers also feed other logic, so the placer keeps them. Run R1
shows what this gained.

Foreign bus
~~~~~~~~~~~

The foreign bus is two register stages on ``clk_fbus`` (8 ns at both
grades) from the 144 ``fbus_in_`` pins at the head of the corridor to the
144 ``fbus_out_`` pins at its foot, both rows at a 0.96 um pitch from
x = 549.6 to 686.9 um. Every net of a bit has two pins, so wirelength does
not care where along the corridor the placer puts a bit's cells: in run W6
it left all 144 second stage registers 746 to 1,963 um from their pins and
94 input buffers over 200 um from theirs, and the 4.0 ns that each port
budget leaves went into 1.9 mm of wire.

After global placement and before the scan stitch, ``flow/fbus_place.tcl``
finds each bit's cells from its two pins through the netlist: the input
buffer and the first stage register (with the strobes' reset gate between
them) from the ``fbus_in_`` pin, the output buffer and the second stage
register from the ``fbus_out_`` pin, and it checks that the first stage
drives the second, directly or through the second stage's reset gate. It
stops the flow if a pin, a register or that link is missing. Buffers and
gates go into the rows at the edge, the registers into the rows past them,
each cell centred on its own pin's x, the bits taken in pin order in turn
into the rows of a band filled to 80% of the corridor's width: 3 rows of
buffers and gates and 21 (north, x 540.0 to 696.5 um) or 23 (south, between
the halos, x 548.2 to 687.8 um) rows of registers, 91 and 98 um deep. Other
cells in those rows go just past the band. Both stages' reset gates and the
bus reset's fanout tree stand by the north pins, so ``fbus_rst_n`` reaches
every gate without crossing the corridor.

Each bit then has one long net, 1,799 to 1,950 um (mean 1,873 um) from the
north band to the south band (run FB5). For the 128 data bits it is a
register to register path of a whole period. For the 16 strobes it also
carries the path from the ``fbus_rst_n`` pin, whose 4.0 ns input delay
leaves 3.4 ns, so those nets get ``sg13g2_buf_8`` repeaters from the script
(one at the gate, then one every 650 um at most, 51 in all), held
dont_touch, since the timing repair after the tree otherwise sizes them
down to ``buf_1`` or ``buf_2`` and takes some out (run FB3).

The numbers, at the slow corner:

- Wire: the corridor's vertical layers are Metal2 (2.54 ohm/um,
  0.169 fF/um) and Metal4 (0.63 ohm/um, 0.166 fF/um), from the kit's
  ``setRC.tcl``; placement estimates use 2.07 ohm/um and 0.173 fF/um.
  1.87 mm is 0.31 pF, over the 0.3 pF limit of ``sg13g2_sdfrbpq_1``, and
  1.18 kohm on Metal4 (distributed delay 0.5 RC = 0.18 ns) or 4.7 kohm on
  Metal2 (0.74 ns).
- Drivers, from the slow Liberty (slope of delay over load, and delay at
  1 fF): ``sg13g2_sdfrbpq_1`` 4.3 kohm, 0.32 ns; ``sg13g2_buf_2`` 2.2 kohm,
  0.13 ns; ``sg13g2_buf_4`` 1.09 kohm, 0.15 ns; ``sg13g2_buf_8`` 0.54 kohm,
  0.13 ns, 8 fF of input.
- Repeater spacing: the textbook optimum sqrt(2 R C_in / (r c)) is 270 um
  for ``buf_4`` on Metal4, but it leaves out the buffers' own 0.13 to
  0.15 ns. Counted in, the least delay over 1.87 mm is one segment on
  Metal4 (0.50 ns with ``buf_8``, 0.69 ns with ``buf_4``) and two of about
  940 um on Metal2 (0.85 and 1.06 ns). Three ``buf_8`` segments of at most
  650 um take 0.63 ns on Metal4 and 0.82 ns on Metal2, 0.13 ns over the
  best on Metal4 and a little under it on Metal2, and keep the slew at the
  register under 0.1 ns (0.08 ns in FB5), which brings its setup time from
  0.55 ns, behind the data bits' 0.96 ns slew, to 0.33 ns.
- Data bits: the placement repair buffers them only for the load limit,
  one ``buf_2`` half way: the register drives 0.11 pF (0.86 ns, 0.72 ns
  slew), the buffer 0.30 pF (0.96 ns), 1.95 ns in all, against 8 ns less
  0.24 ns uncertainty and 0.55 ns setup: sign-off gives +4.90 ns (FB5).
- Strobes: the pin, the reset tree and the gate take 0.41 ns and four
  repeaters 0.77 ns, 1.19 ns after the 4.0 ns input delay, against 3.4 ns
  less the clock's 5% derate: +2.11 ns in the ECO's timer and +1.99 ns in
  sign-off (FB5), the least foreign bus margin, against +2.65 ns in W6,
  whose second stage strobes stood far up the corridor, nearer the pin.
- Input ports: the driving ``buf_4`` and the input buffer 16 um from its
  pin take 0.2 to 0.3 ns of the 3.4 ns: +2.82 ns in sign-off (FB5, W6
  +2.53 ns). Hold at the fast corner was then little more than the input
  buffer, +0.063 ns (W6 +0.071 ns), next to the ECO's 0.05 ns margin, and
  the ECO's hold buffers there did not stay repaired in FB4 and FB5n, so
  the flow stopped before GDS. The script therefore puts a
  ``sg13g2_dlygate4sd3_1`` (about 0.3 ns at the fast corner and 0.7 ns at
  the slow one, from the kit's Liberty at light load) ahead of each first
  stage register, in rows of their own between the buffers and the
  registers, held dont_touch. That costs about 0.7 ns of the 2.8 ns of
  input setup slack and gives the input hold about 0.3 ns by construction.
- Output ports: the register 63 um from its pin drives the output buffer,
  which drives the pin's 20 fF: 0.99 ns after its clock, against
  8.0 - 4.0 - 0.24 ns less the derate: +2.74 ns in sign-off (W6 +1.26 ns).
  Hold at the fast corner falls from +0.284 to +0.157 ns.

The figures above are FB5's, on release 5.0's netlist and without the
delay cells. Release 6.0's layout (run L1, whose final DEF and netlist run
W7 rebuilt byte for byte) has the delay cells: the bus reset into the
first stage strobes, which now passes one, is the 100 MHz grade's worst
path at +1.925 ns, the second stage strobes read +1.989 ns, the
``fbus_out_`` outputs left the list of worst paths at both grades, and
fast-corner hold is +0.094 ns over the whole block (a tile SRAM write data
pin), the foreign bus inputs no longer among the worst. In release 6.0's
signed-off layout (run W8, whose layout differs from L1's only from the
trunk patch on) the bus reset path reads +1.917 ns, since the ``clk_fbus``
trunk that the patch had routed again clocks the bus registers 84 ps later
(sign-off's mean arrival at the port registers), and fast-corner hold is
+0.093 ns.

The one buffer that the repair puts on each data bit's net stands half way
down it, so in FB5 106 of the 128 stood between y = 1,300 and 1,400 um,
with the strobes' middle repeaters among them, and they set the worst
static drop: 4.94 mV (0.41%) against W6's 3.04 mV. Staggering their heights
bit by bit is the open step.

The cells stay PLACED, not FIRM: legalization moves them where a spare
module, a padded neighbour or a repair buffer needs the room, the clock
tree and the repairs legalize around them, and in FB5 the registers moved
2.9 um on average and 17.2 um at most from where the script put them to the
final layout. FIRM cells would have had to be legal by construction against
the spare modules, which are placed after the stitch without looking at
them. The scan stitch runs after the script, so the chains take the
registers where they stand; ``flow/scan.tcl`` runs the foreign bus domain
from the top band down, so that the chain enters it from the core domain's
last flops at the top and leaves it for the AXI domain's first flops at the
bottom, with one hop down the corridor inside it (the path into the
lockup latch of the AXI domain: +1.41 ns in FB3, +2.86 ns in FB5, on
placement estimates).

Power grid
----------

Metal1 rails carry the cells' supplies. Metal5 straps (0.96 um wide, one
pair every 40.32 um) run horizontally between the reserved Metal5 tracks and
cross every SRAM's Metal4 supply pins. TopMetal1 straps (4 um wide, one pair
every 80.64 um) run vertically and are the block's supply pins. Nothing is
drawn on TopMetal2. The Metal5 tracks lie at the kit's 0.42 um pitch from
the die's origin, and every fourth one (track 4j + 2, at y = 0.84 + 1.68j um)
is reserved for the chip. A row is nine tracks tall, so many rails lie on or
beside a reserved track, and each rail reaches TopMetal1 through a jogged
stack: Via1 to Via3 on the rail, a short Metal4 stub to the nearest free
Metal5 band, then Via4 and TopVia1.

We budget 100 mW for the block, 60 mW of it in the cells over about
3.0 mm2. That is about 7.5e-8 A per um of rail, and a rail fed from both
sides every 80.64 um drops 0.02 mV; a jogged stack carries 6 uA and adds
0.5 mV. A decimator SRAM at 10 mA shares three Metal5 straps of each net
fed every 80.64 um and drops under 1 mV. The estimate stays under 2 mV per
rail, a tenth of the 2% limit, so the pitch is set by the SRAM strap
crossings and the chip's access to the pins. These are estimates; the
measured drop comes from the sign-off run.

Manufacturability rules
-----------------------

A script applies the product's rules to a run-time copy of the kit views
at build time, outside the repository. Every reserved Metal5 track gets a
routing obstruction across the die, and TopMetal2 has no tracks. Masters
with five or more signal pins, and every flop, get one site of placement
padding on each side before every legalization, and padding sites are
filled only with ``sg13g2_fill_1`` or ``sg13g2_fill_2``, which hold no device,
because two padded flops two sites apart would leave their NWells under the
kit's NW.b spacing. Core clock nets from the port to the last buffer level
are restricted to Metal4 and Metal5 before global routing. Signals route on
Metal2 to Metal5; Metal1 is left to cell pins and rails.

Every pin of a trunk cell is on Metal1, so each trunk net must come down to
its pins. The compliance report counts as the pin's connection a stack of
Via1, Via2 and Via3 straight above one point of a Metal1 pin of the net,
with the enclosures of those vias and any patch on Metal2 or Metal3 at the
stack no larger than the layer's minimum area (0.144 um2). Every other shape
of a trunk net on Metal1, Metal2 or Metal3 is trunk wire, and the report
must find none. It also reports the port's layer and the first wire, the
number of stacks and of stacks that stop below Metal4, and every trunk net's
wire by layer.

The router by itself leaves trunk wire below Metal4 wherever the Metal4
track that it chose for a trunk misses the pin, or another net's wire
crosses above the pin, because it keeps Metal4 to its vertical direction and
steps across on Metal2 or Metal3 instead (run T1). The flow therefore moves
trunk cells whose pins sit under the power grid's stacks along their row,
draws a stack on a grid point of every trunk pin before detailed routing,
and routes the trunk nets first. After the timing ECO a scripted patch on
the routed layout completes every stack that the router moved, joins it to
the trunk's Metal4 wire with Metal4 jogs, fills the notches that this
leaves, takes up any signal net in the way and has the router route it
again. The patch writes the trunk nets back as fixed wiring, with their
vias' taper flag kept, so that the router routes round them and does not
move their wire while it routes the nets taken up, with the padding set
again so that the antenna diodes that it adds keep clear of the padded cells
(run C2). A stack that another
trunk's Metal4 blocks may move to any free point of its pin, and where no
Metal4 jog fits, the patch runs Metal4 along the stack's column to a free
Metal5 track (never a reserved one) and joins the net's wire over Metal5.
A jog ends on the nearest point of the net's own wire, so that it never
closes a ring, and wire left hanging by a moved stack is trimmed. The joins
grow out from the net's own Metal4 wire, so a stack moved to a point beside
that wire is joined to it directly. Joined anywhere else, its Via3 enclosure
would still touch the wire and close a ring that the wiring check faults. A
net whose touching metal would still join two parts of its wire is left as
routed and listed, and so is a net whose patched wire no longer joins all
its pins (a moved stack whose join failed left its old way down as dead
ends, and their trimming took the whole trunk wire of
``clknet_3_0__f__00419_`` in run L1). The patch repeats until a round finds
nothing to do (at most twelve rounds, or the flow stops), and the router's
rule and wiring check must then pass on the result. Release 2.0's tree,
with 1,144 trunk nets, took one round and an empty one (run W3). Each round
takes up at most 60 signal nets to make room; in run L1, whose first round
left 137 nets for want of room, five rounds still left 13, so release 6.0
allowed eight. The nets that a round leaves
stay as the router drew them, which is allowed only for the two root nets
whose ports are on Metal2. In run W7 (L1's layout) nine more trunk nets
found the place of a Via3 taken by another trunk net's Metal4, for example
``clknet_0__00453_`` running over the clock gate output pin that drives its
own buffer, and one more had no room for Metal4 beside its own input net's
wire, so 2.19 um of trunk wire stayed on Metal3 and the compliance report
failed. The patch could take up only signal nets, and trying the blocked
nets first did not help, since the blocking trunk was fixed wiring. Since
run TP1 the patch takes up the blocking trunk instead: it keeps only that
trunk's own pin stacks, completes the blocked stack, and the router routes
the blocking trunk again around it on Metal4 and Metal5, with its own rule
or, where it has none, the clock rule's spacing that the signal nets taken
up get (run TP1 routed two such trunks without a rule at the default
spacing beside a ruled one, which the spacing check found). The next round
patches the trunk routed again. A net routed with the clock rule can still
come within a ruled trunk's spacing, because the router draws the first
0.29 um of Metal4 above a Via3 at the default rule (``_00485_`` in run W7,
``net1600`` in run TP2). The patch does not take such a net up again,
since it already has the rule and the rounds must end; it takes up the
trunk, and the router routes the trunk with its rule around the net. A notch fill that closes against a tapered pin access jog is pin
access too and is tapered. In run TP3 the patch took up 16 trunk nets in
these two ways (one of them twice) over eight rounds and left only the two root nets and one
``clk_axi`` leaf net whose notches do not close; the flow allows twelve
rounds. The compliance report and the clock spacing check then pass
(run TP3).

Scan
----

Every flop is swapped for a scan flop after the floorplan, ahead of the
power grid, and eight chains are stitched by location after global
placement, from ``scan_in[i]`` to ``scan_out[i]``, with a buffer at each
port so that no port meets a flop directly. Chains cross clock domains
only through a lockup latch, and none ends on a synchronizer's first stage.
Run P1 gave eight chains of 694 or 695 flops with two lockup latches. Clock
gates are ``sg13g2_slgcp_1`` behind ``wcp_clock_gate`` with the test enable on
``scan_en``.

Clock trees
-----------

Each clock gets its own tree, with clusters of at most eight sinks because
the kit's Liberty limits fanout to 8. ``clk_axi`` and ``clk_fbus`` have no
path from the ``clk_core`` port inside the block, so their roots are delayed
with buffers to the mean ``clk_core`` insertion delay: the chip balances the
clocks at our ports, and shift mode times all three together. The root
buffer of the ``clk_core`` tree is moved beside its port after the tree is
built, so that the trunk's first wire is a short Metal5 run. The core
clock's trunk, from the port to the last buffer level and through the clock
gates, is kept on Metal4 and Metal5 in global and detailed routing.

The specification bounds the core clock at the slow corner to 2.7 ns of
insertion delay and 0.6 ns of skew at 100 MHz. The 125 MHz grade keeps the
same shares of the period, 27% and 6%, which gives 2.16 ns and 0.48 ns, and
the layout is built for it. Skew, as the specification means it, is the
spread of clock arrival at the slow corner over every sink of the
``clk_core`` tree, each sink taken against its planned arrival. Every sink
is planned at the tree's common target except the four tile SRAMs, which
are planned ``WCP_TILE_CLOCK_ADVANCE`` (0.55 ns) ahead for the 125 MHz read
(derivation below); they count at their arrival plus that offset. Our
clock report judges that figure at each grade and prints beside it the
spread without offsets, over every sink and over the sinks other than the
tile SRAMs. At the fast corner the advance is smaller than planned, so
there the report judges the spread of the sinks other than the tile SRAMs.
Release 4.0 (run W5): 0.175 ns against the planned arrivals, 0.623 ns over
every sink without the offset (tile SRAMs at 1.039 to 1.059 ns, registers
at 1.486 to 1.662 ns). We aim at 2.0 ns and 0.43 ns. Uncertainty (3% of the period
for setup, 50 ps for hold) is charged to slack and not to skew.

The tree builder's bounds follow from those aims. Sign-off derates cells and
nets by 5% early and late, and routing, extraction and the timing ECO add to
what the builder estimates from placement. For insertion we allow 5% for the
derate, 5% for extraction and 0.1 ns for the ECO, so the builder's latest
arrival may be at most (2.0 - 0.1) / 1.05 / 1.05 = 1.72 ns. For skew the
derates act on the part of the paths that two registers do not share. Our
tree first branches at its third cell, 0.32 ns after the port, so about
1.25 ns is unshared and the derates add at most 2 x 5% x 1.25 ns = 0.13 ns
where an early arrival meets a late one (sign-off's setup and hold); our
report compares late arrivals only, where they nearly cancel, so this
errs on the safe side. With 0.1 ns for extraction and the ECO, the
builder's bound may be at most 0.43 - 0.1 - 0.13 = 0.20 ns. The builder
adds its own routing reserve to what it reports (117 ps at the 0.08 ns
bound of run C2, which it warns about and passes); our 0.1 ns covers it.

What makes a tree deep is the distance between its buffers. The port is on
the west edge, 615 um from the centre of the sinks, and the reader and the
packer in the south-east corner are 2,200 um from it. Release 3.0 used
160 um. Its builder needed five levels to reach the centre and then walked
north and south along the corridor in hops of 100 to 150 um. Every path
passed 24 to 27 cells, about 10 of them single-load repeaters and 5
single-load padding cells that held the near branches back to the far ones.
We set 500 um, which reaches the centre in two cells. On this grade's
placement the builder's latest arrival stays between 1.33 and 1.63 ns for
distances of 400 to 700 um at bounds up to 0.12 ns, and rises to 1.95 ns at
300 um. The skew bound is 0.08 ns, well inside 0.20 ns, because a looser
bound buys little insertion (1.37 ns at 0.12 ns), and at 0.2 to 0.3 ns the
builder clocks the decimator SRAMs 0.17 to 0.23 ns ahead of the registers.
The builder then estimates 1.41 to 1.49 ns and 73 ps, and the sink clusters
stay on ``sg13g2_inv_2`` (run PW1). On release 3.0's placement the same
settings give 1.54 to 1.61 ns and 73 ps, so they do not hang on one
placement.

A tile SRAM read takes 7.25 to 7.44 ns at the slow corner, 7.73 ns with the
late derate, and the read-data registers capture it in the same core cycle.
At 125 MHz this fails by 0.21 ns with the macro clocked at the mean register
arrival (run C2), so after the tree is built a flow script clocks each tile
SRAM ahead of the registers. It takes the macro's clock pin off an earlier
net of the tree through a tap of one or two cells, the first beside a tree
cell within 300 um of the pin and the second at the pin, and keeps the tap
whose advance is nearest to the aim at placement. Where no tree net that
near arrives early enough, the cells 300 to 450 um away are tried next: in
release 7.0's placement the nets near ``u_tile1.g_bank[1]`` all arrived
0.02 ns or more after the aim, and its tap stands 361 um away. Each nanosecond of advance
(measured on late arrivals) gains about 0.9 ns of read slack, less than 1
because the macro no longer shares its upper tree with its registers, so
the common-path credit falls. To leave 0.1 ns of read slack the advance
must be at least (0.21 + 0.1) / 0.9 = 0.35 ns, counted from the mean
register arrival. The advance is counted from that mean and not from each
bank's own read-data registers, which sit up to 0.15 ns either side of it,
so the read slack at one advance differs between layouts: run C2 read
+0.162 ns at an advance of 0.418 ns, run G2 +0.066 ns at 0.418 ns. We
therefore aim at 0.55 ns with a window of 0.40 to 0.70 ns (0.45 and 0.35 in
C2 and G2); the taps land within about 0.1 ns of the aim and routing takes
up to 0.03 ns off the advance. The window ends at 0.70 ns, which still
leaves over 5 ns of setup into the macros and keeps the tap below the
tree's upper levels, whose long nets would otherwise carry the macro's
wire. Hold into the macros only improves with the advance. The flow stops
if a tile SRAM lands outside the window at placement, the clock report
judges the routed layout against the same window at the slow corner, and
sign-off judges the read itself.

``scripts/clock_levels.sh`` lists the cells of ``clk_core`` by level and
fails where a cell drives more than the kit's 8 loads. The 125 MHz tree has
14 levels and 1,453 cells (58 of them clock gates), with ``sg13g2_buf_16``
and ``sg13g2_inv_16`` on levels 2 to 6, and every path passes 12 to 14
cells. A scripted upper tree with the builder below it
(``clock_tree_synthesis -clk_nets``) was tried on release 2.0 and is not
used: the builder then balances each listed net on its own and not against
the others, and left 1.45 ns of skew on ``clk_core`` (run C1).

The tree builder puts its non-default rule (0.56 um spacing on Metal2 and
Metal4, 0.44 um on Metal3 and Metal5) on the nets of the upper half of each
tree. The trunk patch keeps that spacing for the Metal4 jogs and fills that
it draws, and writes the pin stacks of those nets as tapered, as the router
does with its own pin access, because the pins of one cell lie closer than
the rule. The nets that the patch takes up are routed again with the
clock rule's spacing, since the router keeps a fixed wire's rule only
against nets that have a rule of their own. ``scripts/clock_spacing.py``
measures the rule's spacing in the final DEF and fails on any place under
it, except at the few nets that the patch could only draw at the default
spacing, which the patch names in its log and the check lists.

After the tree the constraints are read again with the tree built, so the
port budgets count from the mean clock arrival, and timing is repaired at
both corners. A scripted ECO stage on the routed database repairs what is
left over four scenes (func and shift at the slow and fast corners).

Timing margins
~~~~~~~~~~~~~~

The margins are what sign-off can take away from the router's own timer,
and no more. The ECO stage extracts the routed wires and times each corner
with the wire capacitance scaled as sign-off scales it (1.12 at the slow
corner, 0.88 at the fast one), and it reads the project's constraints, so
the 5% derates and the clock uncertainty are the same on both sides. The
trunk patch after it routes a few dozen signal nets again, so the ECO runs
once more on the patched layout, and the two take turns until an ECO pass
finds nothing to repair. Over the 50 worst hold endpoints of each mode and
corner the router's timer then reads between 14 ps less and 13 ps more
slack than sign-off (run H1). The hold margin was therefore 0.03 ns, a
little over twice the largest gap, in the ECO and in the hold repair after
the tree and after global routing. On the 8 ns layout of run G2 sign-off
read 23 ps less than the ECO's 0.03 ns on a decimator SRAM address pin at
the fast corner (+0.007 ns), so release 4.0 takes 0.05 ns. Those two earlier repairs time estimated
wires, whose error is larger, but whatever they leave the ECO repairs on
the extracted layout at the same margin, so a larger margin there would
only buy buffers that routing may make useless (555 of them in run A0).
The ECO and the trunk patch take at most three turns, and the flow stops
if the third ECO pass still repairs. Before H1 these were 0.08 ns and
0.1 ns, and the ECO still left 0.029 ns at sign-off, because a net that the
trunk patch routed again after it lost 315 ps of hold. The ECO's setup
margin stays 0.05 ns. At 100 MHz it cost nothing with 1.8 ns of slack; at 125 MHz
the tile SRAM reads, which no repair reaches, set the slack, and the other
classes keep 0.28 ns or more (run C2), so it still buys nothing that
sign-off would not ask for.

Spare cells
-----------

From release 5.0 on, the layout carries spare cells for metal-only ECOs.
Release 5.0 is release 4.0's RTL, outline and pins laid out again with
them. After global placement, right after the scan chains are stitched,
``flow/spares.tcl`` puts in modules of spare cells on a regular grid, snaps
each module to a free run of sites in one row and fixes it there, so no
later legalization or repair moves it and no chain takes a spare flop.
Run SP3 was the first full layout with the fabric; the review of the plan
(design review 55 to 65) changed the module mix, and the figures below are
from run SP4, which is the layout of release 5.0 (``make gds``, then
``scripts/spare_report.sh``, ``scripts/utilization.tcl`` and
``scripts/clock_leaves.tcl`` on its final DEF), unless a line names SP3.
For release 6.0 the grid is fitted to the core, and the sections on the
grid and on area and count give the figures of run SG1, which is the
placed design (``make place``) with that grid.

Module mix
~~~~~~~~~~

There are two kinds of module, each a row of small cells with one
``sg13g2_tielo`` and one ``sg13g2_tiehi`` of its own. The kit limits fanout
to 8, and each tie holds seven spare pins, so that one load stays free on
each: a spare flop that an ECO takes needs its ``RESET_B`` moved to 1, and
a gate may need a 0 or a 1.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Cells
     - Width
     - Area (um2)
     - Pins on tielo, tiehi
   * - logic
     - 2 ``nand2_1``, 2 ``nor2_1``, ``a21oi_1``, 3 ``inv_1``
     - 18.24 um
     - 68.9
     - 7, 7
   * - register
     - 2 ``dfrbpq_1``, ``nand2_1``, ``nor2_1``, ``inv_1``, ``inv_2``,
       ``buf_2``, ``dlygate4sd3_1``
     - 45.60 um (padding included)
     - 165.1
     - 7, 7

The mix follows ECO 1 of release 1.1, the one change so far that added
logic. Its netlist patch synthesizes to 137 cells: 19 flops
(``dfrbpq_1``), 117 gates and a tie cell. By family the gates are 28 NAND
(``nand2`` 12, ``nand2b`` 3, ``nand3`` 8, ``nand4`` 5), 33 NOR (``nor2`` 8,
``nor2b`` 8, ``nor3`` 10, ``nor4`` 7), 20 AOI and OAI (``a21oi`` 8,
``o21ai`` 9, ``a22oi`` 3), 25 AO, AND and OR (``a21o`` 17, ``and3`` 2,
``and4`` 3, ``or2`` 1, ``or4`` 2), 7 inverters, 3 buffers and one XOR. In
the layout ECO 1 added 148 cells: those 136 gates and flops, 7 tie cells,
one repair buffer and 4 leaf clock buffers for its flops. The spares hold no
wide gate, so a three- or four-input gate takes two or three two-input
spares, and an AND, OR or AO takes a NAND, NOR or AOI with an inverter.
Mapped so, ECO 1 needs 62 ``nand2``, 64 ``nor2``, 100 ``inv``, 28
``a21oi``, 9 ``o21ai`` (each a ``nor2`` and an ``inv`` here), 3 buffers, one
``xor2`` (four ``nand2``) and 19 flops: 267 gates, 14 to a flop, and more
than 5 inverters to a flop. The fabric as a whole holds 131 ``nand2``,
131 ``nor2``, 175 ``inv``, 44 ``a21oi`` and 86 flops, about 1.5 to 4 times
ECO 1's need of each kind, but only 5.6 gates to a flop, so a change of ECO
1's shape uses a region's gates long before its flops. The first mix (run
SP3) had 6 gates to a flop counted before mapping, 131 ``inv``, and 43
``xor2`` and 44 ``o21ai`` against ECO 1's 1 and 9; SP4 turns the ``o21ai``
and ``xor2`` sites into inverters and keeps a free load on each tie, and the
fabric shrinks from 10,917 to 10,133 um2.

The errata of the interface specification (section Errata) would need
little:

.. list-table::
   :header-rows: 1

   * - Erratum
     - Fix
     - Spares
   * - A row error just before a core reset can be lost
     - The row-error event must not be cleared by the core reset. In the
       synthesized netlist its register's data input is an ``a21o`` whose
       AND term takes ``error_delayed`` and the inverted reset, so that
       reset input must be held at 1: a spare ``inv_1`` whose input is on
       its module's ``tielo`` gives it (ECO 2, release 5.1).
     - one ``inv``
   * - An access at the ``clk_axi`` edge before a core reset is accepted
     - Not an ECO. A notice one edge earlier needs one more register at the
       end of the core reset synchronizer, which moves the edge at which the
       core domain enters reset and so the specification's reset timing.
       Release 7.0 has it, on a new layout.
     - none
   * - The start of the 8-cycle window is not defined
     - The specification names the address handshake, which the RTL and
       the testbench already follow.
     - none

Each register module also holds a ``buf_2`` for the slew of a changed net
that runs long, a ``dlygate4sd3_1`` for its hold, and an ``inv_2``, the
tree builder's sink driver, for a new clock leaf (below).

Grid and dense regions
~~~~~~~~~~~~~~~~~~~~~~

The grid is fitted to the core. ``SPARE_PITCH`` (200 um) is a target: the
core is cut into the whole number of columns and lines nearest to it, all of
the same size, so the fixed outline gets 7 columns of 201.6 um and 10 lines
of 197.7 um from the core's lower-left corner. Release 5.0 stepped exactly
200 um from that corner, which left an east column 11 um wide that could
never hold a register module and a north line of 177 um. The flow stops if
half a column (a dense cell's quarter) cannot hold the widest module, the
register module of 45.6 um, and six sites more for its gaps, which a pitch
under about 100 um would bring.

Each grid cell gets one module at its centre, logic and register modules
alternating as on a chess board. A cell with at least 60 cells of the
control units in global placement (``SPARE_DENSE_CELLS``), found by the
instance prefixes ``u_ingress``, ``u_regs``, ``u_packer`` and ``u_reader``,
gets four modules instead, two of each kind, at the centres of its
quarters. A cell with fewer than 20 placed cells of any kind gets none, so
the strips between the macros stay empty. The script finds the rows, the
macros and the placement blockages in the database and puts each module on
the nearest run of free sites within its own cell (its own quarter in a
dense cell), one site clear of a row's end, two sites from the next module
and outside every macro and its halo. The soft blockages over the channels
between the decimator SRAMs only steer global placement, and the
decimators' logic in them gets spares too.

A point with no free run within its cell, because it lies under a macro or
its halo or the rows there are taken, moves to the nearest free run
anywhere in the core (Manhattan distance from the point to the module's
centre). The flow prints each moved module with its distance, and stops
if no row in the core can take the module, so every point gets its
module. In run SG1 seven points moved. Six are quarters of dense cells over
the tile 1 banks and one is the centre of the cell over tile 1 bank 0:

.. list-table:: Moved points of run SG1
   :header-rows: 1

   * - Module
     - Point (um)
     - Placed at (um)
     - Distance (um)
   * - ``spare_003`` (logic)
     - 1,068.5, 60.8
     - 1,154.4, 62.4
     - 87.5
   * - ``spare_005`` (register)
     - 1,068.5, 159.6
     - 1,168.1, 160.7
     - 100.6
   * - ``spare_015`` (register)
     - 766.1, 258.5
     - 664.6, 255.2
     - 104.8
   * - ``spare_018`` (logic)
     - 866.9, 258.5
     - 866.9, 372.3
     - 113.9
   * - ``spare_019`` (register)
     - 967.7, 258.5
     - 967.9, 372.3
     - 114.1
   * - ``spare_022`` (logic)
     - 1,068.5, 258.5
     - 1,154.4, 258.9
     - 86.4
   * - ``spare_052`` (register)
     - 917.3, 703.3
     - 917.5, 519.8
     - 183.8

.. list-table:: Grid of run SG1
   :header-rows: 1

   * - Grid cells
     - Under macros or near empty
     - Dense
     - Points moved
     - Modules
   * - 70
     - 8
     - 13
     - 7
     - 101 (51 logic, 50 register)

Eleven of the dense cells lie in the block from x = 615 to 1,421 um and
y = 11 to 802 um, where the register file, the packer, the reader and most
of the ingress sit. Only the two western cells of its lowest line and the
three western cells of its top line are not dense. Its dense cells hold
44 modules, 22 of each kind, six of them moved to the edges of the tile 1
banks. The other two dense cells are the ingress front end by the ``bf_``
pins, x = 10 to 212 um and y = 1,395 to 1,791 um, with 8 modules. Of the
control units' cells in global placement, 709 of 782 in the ingress, 684
of 686 in the register file, all 314 in the packer and 826 of 920 in the
reader lie in dense cells. The 44 dense modules hold 66 ``nand2``, 66
``nor2``, 88 ``inv``, 22 ``a21oi`` and 44 flops. ECO 1 mapped onto them
(66 ``nand2``, 73 ``nor2``, 109 ``inv``, 28 ``a21oi`` and 19 flops, with
each ``o21ai`` as a NOR gate and an inverter and the XOR as four NAND
gates) would take every NAND gate of the block and reach into the
neighbouring cells for about 7 NOR gates, 21 inverters and 6 AOI gates.

Distance from every other cell of the placed design (30,711 cells, centre
to centre, Manhattan) to the nearest spare of each kind, run SG1:

.. list-table::
   :header-rows: 1

   * - Kind
     - Max (um)
     - Mean (um)
     - 95% (um)
   * - ``nand2``, ``nor2``, ``inv``
     - 195 to 200
     - 76 to 79
     - 148 to 152
   * - ``a21oi``
     - 276
     - 105
     - 189
   * - ``dfrbpq_1``
     - 327
     - 107
     - 191
   * - ``inv_2``, ``buf_2``, ``dlygate4sd3_1``
     - 358 to 363
     - 115 to 116
     - 201 to 203

The kinds of the register module reach furthest at the south-west corner
of the core (``scan_in_buffer_0``), whose grid cell holds a logic module;
the nearest register module is one line up, west of tile 0's lower bank.
Placed on release 5.0's grid, the same netlist gives 203 to 218 um for the
small gates and 362 to 367 um for the register module's kinds (run SG0).
Release 5.0's final layout gave 202 to 289 um for the gates and 356 to
363 um for the register kinds (run SP4).

Tie-offs and names
~~~~~~~~~~~~~~~~~~

No spare toggles. Every input is held by its module's ``tielo`` or
``tiehi``, and every output is left open. The logic module has one NAND,
the AOI and two inverters on ``tielo`` and the other NAND, both NORs and the
third inverter on ``tiehi``; each inverter on ``tielo`` is a constant 1
that an ECO can take. The register module has the flops' ``D``, ``CLK``
and ``RESET_B`` and one inverter on ``tielo`` (the flops are held in
reset), and the rest on ``tiehi``. The spare flops are plain ``dfrbpq_1``,
off the scan chains, which still hold 658 or 659 flops each.

Every spare instance is named ``spare_<NNN>_<kind>_<i>``, with the module
number in three digits and ``i`` counting that kind within the module (for
example ``spare_017_nand2_0`` or ``spare_017_dff_1``). The kinds are
``nand2``, ``nor2``, ``a21oi``, ``inv``, ``dff``, ``clkinv`` (``inv_2``),
``buf`` and ``dly``. The ties are ``spare_<NNN>_tielo`` and
``spare_<NNN>_tiehi``, on the nets ``spare_<NNN>_lo`` and
``spare_<NNN>_hi``. No other instance starts with ``spare_``, and the flow
stops if one does before the spares go in.

Spares are placed FIRM. Gates, ties and the spare nets are dont_touch, so
repair, tie sharing and buffer removal leave them alone. The flops are not,
because a dont_touch flop stops the tree builder, and with their clock pins
tied the builder never sees them. The flops take the flow's padding of one
site each side inside their module, and no spare master has five or more
signal pins. The timer lists the flops' clock pins as unclocked, so the
views' own timing check leaves out the pins ``spare_<NNN>_dff_<i>/CLK``,
and only those. ``scripts/spare_report.sh`` checks the names, masters,
placement status, ties and their fanout, and fails on a layout without
spares.

Area and count
~~~~~~~~~~~~~~

.. list-table:: Spares of run SG1
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
   * - ``dfrbpq_1``
     - 100
     - 4,899
   * - ``inv_1``
     - 203
     - 1,105
   * - ``nand2_1``, ``nor2_1``
     - 152 each
     - 1,103 each
   * - ``dlygate4sd3_1``
     - 50
     - 816
   * - ``a21oi_1``
     - 51
     - 463
   * - ``buf_2``
     - 50
     - 454
   * - ``inv_2``
     - 50
     - 363
   * - ``tielo``, ``tiehi``
     - 101 each
     - 733 each
   * - all
     - 1,010
     - 11,772

The fitted grid has more modules than release 5.0's (101 against 87 in run
SP4), because its seven wide columns leave fewer cells empty than the
eight columns of 200 um with their sliver, and no point is dropped. The
starting utilization counts the spares with the synthesized netlist, since
both are placed on the fixed outline: (475,278 + 11,772 + 973,924) /
2,789,858 = 52.37%, which still rounds to the specified 52%
(``scripts/utilization.tcl`` on run SG1's placed design; the netlist alone
gives 51.95%). At most about 15,500 um2 of spares fit under 52.5%, so the
grid keeps about 3,700 um2 in hand. Release 5.0 had 870 spare cells of
10,133 um2 and 52.29% on its own netlist (run SP4).

What a metal-only change cannot do
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A new register has no clock of its own. Its flop's ``CLK`` leaves the tie
  for a leaf net of its own clock behind the same clock gate, or behind
  none, with room under the fanout limit; a leaf behind another gate would
  load the register only while that gate is open, which scan shift does
  not show. ``scripts/clock_leaves.tcl`` traces every leaf to its root and
  gates. In run SP4, ``clk_core`` has 392 ungated leaf nets (381 with room)
  and 538 behind gates (519 with room), ``clk_axi`` 15 ungated and 158
  gated, all with room, and ``clk_fbus`` 55, all with room. Its
  ``RESET_B`` moves from the module's ``tielo`` to the free load of its
  ``tiehi``. Where the nearest suitable leaf is far, the module's ``inv_2``
  can become a new leaf on the parent net of a leaf inverter (64 such
  parent nets of ``clk_core``, 10 of ``clk_axi`` and 9 of ``clk_fbus``,
  each with room for one more load), as ECO 1 did with its four leaf
  buffers. That branch is part of the trunk, so it must be routed on Metal4
  and Metal5 with a pin stack under the trunk rule and the tree's spacing;
  no ECO has routed one yet, and its effect on skew (the new flop's leaf
  plus its wire, and one more load on the parent net) has not been
  measured.
- A new register is not on a scan chain. A scan flop at a chain's tail
  would take two nets, but the spare flops are plain ``dfrbpq_1``, whose
  three inputs fit the module's ties; a register added by an ECO is tested
  only functionally, and scan coverage loses it.
- No cell changes its master or drive. A register keeps its reset, a gate
  that misses timing cannot be upsized, and a wide or complex gate is built
  from two or three spares with their delay.
- The spares hold no clock gate, no latch, no mux, no scan flop, no XOR or
  OAI gate and no cell above drive 2, and nothing changes at the SRAMs or
  the pins.
- A module is on average 80 to 120 um from the logic, and a spare path
  adds that wire twice. At 125 MHz this rules out changes on the tile SRAM
  reads and other paths with a few tenths of a nanosecond of slack.
- A change larger than the nearby modules, such as ECO 1 with its 19 flops,
  has to reach into the neighbouring grid cells.
- A module whose point lies under a macro sits at the macro's edge, up to
  184 um from its point (7 points in run SG1), so the logic under and
  between the tile 1 banks is further from its spares than the grid
  suggests.

Power
-----

Release 2.0 keeps release 1.1's function at every port, its pins and its
outline, and must draw at most 51.9 mW on the bench workload at the
typical corner. Release 1.1's RTL laid out afresh draws 58.1 mW (run PW0).
The workload is two pings of 64 rows at full rate, so the beat valid is
high in 93% of the cycles. PW0 splits the power as follows.

.. list-table::
   :header-rows: 1

   * - Group
     - PW0 (mW)
     - Where
   * - Registers
     - 24.8
     - 5,574 scan flops; about 4.1 uW each from the clock pin alone, 6.5 uW
       with busy data, close to nothing behind a closed clock gate
   * - SRAMs
     - 16.8
     - the four decimator SRAMs 16.3 (26 pJ a read, 33 pJ a write, each
       port enabled in 76% to 87% of the cycles)
   * - Clock network
     - 9.0
     - ``clk_core`` tree of 1,128 cells and 119 mm of wire
   * - Combinational
     - 7.5
     -

The CORDIC alone holds 1,710 flops (11.0 mW with its share of the tree)
and the foreign bus 288 (3.9 mW). Since a flop costs most of its power
whenever its clock runs, the levers stop clocks, remove flops or lighten
the clock tree. Each was judged from PW0's per-instance figures and then
measured on its own layout.

.. list-table::
   :header-rows: 1

   * - Lever
     - Estimate
     - Measured
     - Why the function is kept
   * - Clock tree leaves: the sink clusters are driven by ``sg13g2_inv_2``
       in place of the tree builder's ``buf_8`` and ``buf_4``.
     - 1.6 mW
     - 2.1 mW (PW1)
     - The tree builder keeps an even number of inversions to every sink
       (sign-off clocks and slack pass, insertion 2.11 ns). Clock-pin slew
       is 93 ps at typical against the limit of 150 ps.
   * - CORDIC phase path: the decimator keeps the phase of rows 0, 8, 16 and
       so on of a ping (the centre sample of each 16-row window), so a
       "phase wanted" bit travels with each beat and clocks each z stage
       and the decimator's two phase stages only for wanted beats (32
       gates, 20 flops for the bit and its row count).
     - 3.4 mW
     - 6.3 mW with the next lever (PW2)
     - Other beats leave stale values in z, which the decimator never
       takes. Downstream, the decimator's summed phase and the log stage's
       phase register now differ from release 1.1 only in cycles where the
       lane output is not valid and no SRAM write takes them, so no port
       sees it. Two assertions in the decimator check in every bench run that
       each phase it takes came from a wanted beat and that a wanted beat
       is one it takes. A proof shows that the gated CORDIC gives the
       ungated pipeline's phase for every wanted beat.
   * - Registers that load once a row or less, behind 23 clock gates (table
       below).
     - 1.5 mW
     -
     - Each gate's enable is the register's own load condition, so every
       value is kept. A trace of every register of release 1.1's and this
       RTL over the twelve bench runs differed only in z and the phase
       path.
   * - CORDIC word widths: y is stored only as wide as it can get, x without
       its sign bit, and the folded input without its two guard bits.
     - 1.3 mW
     - 1.8 mW in registers and logic (PW3); the total fell 0.8 mW, since
       the tree came out 1.0 mW heavier on the new placement
     - An exhaustive run of the arithmetic over all 2^32 inputs bounds y
       after each stage (table below) and shows x never negative and under
       2^19, so the dropped bits were copies of the sign or zeros. An
       exhaustive simulation of the new CORDIC against release 1.1's over
       all inputs compares every output.

Widths of y after each stage k (the register that feeds stage k + 1):

.. list-table::
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - bits
     - 18
     - 18
     - 17
     - 16
     - 16
     - 15
     - 14
     - 13
     - 12
     - 11
     - 10
     - 9
     - 8
     - 7

The folded input itself (y entering stage 0) reaches +131,072 when I < 0
and Q = -32,768, which is why it is kept as a 17-bit Q and not as 18 bits
of 4Q.

The gated registers and their load conditions, with the share of the
workload's cycles in which each loads:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers (flops)
     - Enable
     - Share
   * - decimator, each lane
     - ``coef`` (24)
     - valid beat at a row start, one stage early
     - 0.36%
   * - ingress
     - ``row_count``, ``row_overflow`` (13); ``ping_number`` (12);
       ``taken_ping`` (12); ``stall_count`` (16); ``row_taps`` (24)
     - reset or the last beat of a counted row; reset or a ping end; reset
       or a take; reset or a stall count; a valid beat at a row start
     - 0.36% or less
   * - gain curve
     - ``curve_address``, ``fraction``, ``single_read`` (13); ``base``,
       ``difference``, ``product``, ``next_gain`` (65); ``gain`` (16);
       access and read-back registers (57)
     - row start or the second read step; any of the product steps; row
       start; an AXI access step
     - 1.45% or less
   * - bank control
     - ``quad``, ``row_number``, ``ping``, ``roll`` (52); the closed bank's
       copies (86)
     - reset, ping start, bank opening or a valid row end; bank closing
     - 0.05%
   * - threshold
     - ``threshold`` (12)
     - reset or a ping start with a take
     - under 0.01%
   * - reader
     - bank information and ``fraction`` (36); ``beam``, ``source`` (20)
     - bank start; bank start or the step past the last row
     - 0.01%, 5.8%
   * - packer
     - ``sample_count`` (32)
     - reset or an accepted sample
     - 0.8%
   * - register file (``clk_axi``)
     - write address, data and enable (45); read address (12); read data
       and error (33); gain address (8)
     - the channel's handshake or completion
     - 0.15% or less

We checked and left out the following. Gating the lane datapath by the beat
valid saves nothing on a workload at full rate. The foreign bus passes
every beat through exactly two registers with no valid, so its clock can't
stop. The decimator SRAMs already run only on the accesses that each beat
needs (a read and a write of the two partial sums, less the first row of a
window and the last), and the words can't be merged within the two 256x32
SRAMs of the specification. The log stage's amplitude and phase registers
load every cycle but are read only with a valid sample (about 0.3 mW);
gating them would change what they hold in the other cycles, and the
margin did not need it. Glitches on adder and multiplier chains are real,
but the sign-off measurement leaves them out, so we have no figure to judge
a change by. Cell sizes are left to repair, since the combinational group
is small and setup slack already large.

Clock gates are ``sg13g2_slgcp_1`` behind ``wcp_clock_gate`` with the test
enable on ``scan_en``, so every gated flop shifts in scan mode. Every flop
that resets keeps its reset through D, with the reset in the gate's enable.
The tree builder balances the gated branches against the rest, and the
insertion delay, skew and hold at the fast corner are checked on each run.

Area
----

The outline is sized from the frozen netlist at the starting utilization
of 52%, and the layout flow then adds cells that synthesis does not see.
In release 2.0 the final layout held 36,597 cells against 28,175
synthesized (run A0): the flow added 9,305 and took out 883, 817 of them
synthesis buffers that the repairs made redundant. Every flop also became
a scan flop, which adds no cell but 77,206 um2.

.. list-table:: Cells that the flow added to release 2.0 (run A0)
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
     - Power (mW)
     - Limit it serves
   * - Tie cells
     - 2,368
     - 17,186
     - 0
     - none beyond the kit's fanout of 8: 1,546 of them hold one SRAM pin each
   * - Clock trees, gates' branches and root delays
     - 2,201
     - 23,848
     - 7.33
     - fanout 8 and clock slew, the tree builder's skew bound
   * - Hold buffers
     - 1,549
     - 15,850
     - 0.31
     - 424 are needed for hold at the fast corner and 4 for slew, 566 only
       for the flow's margins (0.1 ns, 0.08 ns in the ECO), 555 for nothing
       that remains
   * - Placement repair
     - 1,492
     - 11,697
     - 0.40
     - 1,107 the kit's slew, capacitance and fanout (the ``scan_en`` tree
       among them), 2 hold, 383 no limit: mostly nets of seven or eight
       loads split short of the fanout limit
   * - Setup repair after the tree
     - 1,032
     - 6,274
     - 0.26
     - setup margin; the same step removed 1,346 buffers, so it saves cells
   * - Port buffers
     - 526
     - 4,422
     - 1.66
     - none by the timing alone, but they carry part of the hold delay at
       the inputs
   * - Repair after global route, antenna diodes, lockup latches, scan port
       buffers
     - 137
     - 1,010
     - 0.05
     - the kit's limits, antenna rules, scan

The levers follow from that table. Each is judged on a whole layout with
the workload's activity (runs A1 onward), since a layout takes a few
minutes.

.. list-table:: Area levers
   :header-rows: 1

   * - Lever
     - Estimate (run A0)
     - Decision
   * - Ties on SRAM pins shared in runs of up to eight pins within 20 um
       along the macro's edge, the kit's fanout limit. The repair splits
       ties that hold longer runs again, so the shared ties are marked
       dont_touch.
     - 1,350 cells, 9,800 um2
     - taken (``flow/tie_share.tcl``)
   * - Hold repaired to the margin that sign-off takes away, once the
       router's timer sees sign-off's parasitics at each corner and times
       the layout after the trunk patch (finding 1 of the review of release
       2.0)
     - up to 1,121 cells, 10,400 um2
     - taken, see Timing margins above
   * - Clock leaves filled to eight sinks
     - up to 510 cells, 3,700 um2
     - not reached: the builder kept about five sinks a leaf with a leaf
       slew aim of 150 ps or a cluster diameter of 60 or 100 um, and its
       cell count moved by less than its own spread between placements
   * - No port buffers
     - 526 cells, 4,422 um2
     - not taken: without them the hold repair put 177 more cells at the
       inputs (run A1 variant), which cost more than the buffers save
   * - No buffers on nets that meet every limit unbuffered
     - 474 cells, 3,900 um2
     - not taken in release 3.0: the router's placement repair has no
       setting for it, and removing its buffers by script would fight its
       next round; taken in release 4.0 by script (below, runs U1 and G3)
   * - Lane 1's own phase row count and ``wanted`` pipeline, and the other
       lane control that repeats lane 0's, shared in the RTL
     - 18 flops and more
     - taken: lane 1 runs on lane 0's gain, CORDIC and decimator control
       registers (150 flops, 335 cells, 8,630 um2 in synthesis, run A1R)

Release 3.0's layout (run W4) holds 34,441 cells of 609,702 um2 against
release 2.0's 36,597 and 635,009 um2. The flow added 6,601 cells to the
netlist against 8,422: 1,160 tie cells against 2,368, 1,112 hold buffers
against 1,549 and 1,868 clock tree cells against 2,201, while the
placement repair, the setup repair after the tree and the port buffers
stayed about as they were. The final utilization is 56.76%, and the
workload power 47.25 mW against 48.80 mW.

Release 4.0 takes out the placement repair's buffers that serve no limit.
The repair buffers many nets that meet every kit limit unbuffered, mostly
nets of 7 or 8 loads under the fanout limit of 8. A script right after it
(``flow/unbuffer.tcl``) takes each of its buffers out on trial and keeps it
out only if the net then meets every limit at both corners, with case
analysis lifted so that the scan enable's nets are checked too, and no
load's setup slack falls below 0.5 ns on placement estimates. The floor is
the largest loss seen from those estimates to the routed and extracted
layout (0.400 ns, on the ingress port paths of run U1's reference), rounded
up. A removal's hold is not checked there: the hold repairs after the tree,
after global route and in the ECO treat it like any other path. The script
stops before removing anything from a list that is empty or that names a
missing cell, a cell on a clock net or a fixed or dont_touch cell, and it
fails if the design's limit violations rise. In run U1 it took out 972 of
2,216 buffers, the setup repair after the tree put 1,459 back on other
nets, and the layout ended 590 cells and 4,685 um2 smaller, with 188
placement repair buffers left that serve no limit against 953.

The repair splits those nets each time it runs. It buffers the long nets
within one or two loads of whichever fanout limit binds, the kit's
Liberty or the constraints, and no option of the repair reaches that
rule (run RB1). Release 6.0 therefore keeps the setup repair after the
tree from adding them and takes them out after global route as after
placement. After the tree the setup repair sizes first and
buffers only if sizing leaves a setup miss, since its buffering rebuilt
the split trees for no slack (1,150 buffers in run W6). After global route
the removal follows the flow's own design repair, ahead of the
incremental route, with the same setup floor. Its trials run on placement
estimates, since on global-route estimates the timer read a merged net's
old wire, and no load's hold slack may fall below the flow's hold margin
of 0.05 ns. In run RB1 the removal took out 644 of the 650 buffers of the
repair after global route, no setup repair buffer was added after the
tree, and the layout ended 541 cells and 917 um2 smaller than W6's with
sign-off slack of +0.235 ns setup at 125 MHz (W6 +0.239 ns) and +0.071 ns
hold (W6 +0.063 ns).
The placement repair buffers left hold 239 that serve no limit in the
final layout. Placement kept them for slew or the setup floor before the
tree's sizing. Trying them again after the tree (run RB2) took out 101,
but the ECO then put in 121 more hold buffers, and the layout ended 11
cells larger.

Speed grade
-----------

Release 4.0 is one layout of release 3.0's function on release 3.0's
outline and pins, signed off at two grades: 100 MHz, as before, and
125 MHz for the chip's faster product. The layout is closed at 125 MHz,
the stricter grade, and the 100 MHz grade is judged on the same database
and GDS. Every budget that the specification sets as a share of the core
or AXI period keeps its share, and the insertion delay keeps its 27%:

.. list-table::
   :header-rows: 1

   * - Figure
     - 100 MHz
     - 125 MHz
   * - ``clk_core`` period, setup uncertainty
     - 10 ns, 0.30 ns
     - 8 ns, 0.24 ns
   * - ``clk_axi`` (``clk_core`` / 2)
     - 20 ns, 0.60 ns
     - 16 ns, 0.48 ns
   * - ``clk_fbus`` (asynchronous, the chip's)
     - 8 ns, 0.24 ns
     - 8 ns, 0.24 ns
   * - Scan shift, all three clocks
     - 40 ns
     - 40 ns
   * - Hold uncertainty
     - 50 ps
     - 50 ps
   * - ``bf_``, ``rec_``, ``axi_``, ``fbus_`` budgets, input and output
     - 4.0, 5.0, 9.0, 4.0 ns
     - 3.2, 4.0, 7.2, 4.0 ns
   * - Core clock insertion, skew (our clock report)
     - at most 2.7 ns, 0.6 ns
     - at most 2.16 ns, 0.48 ns
   * - Sustained input rate
     - 390,625 rows/s
     - 488,281 rows/s
   * - Workload power, typical corner
     - at most 51.9 mW
     - at most 64.9 mW

Unchanged at both grades: the reader's latency of at most 5 cycles, exactly
two foreign bus stages, eight scan chains within 10%, static IR drop at most
2% per rail, the manufacturability rules with a clean compliance report,
and the starting utilization of 52% on release 3.0's outline.

One constraint file serves both grades. ``constraints/wcp_func.sdc`` takes the
core period from ``CORE_PERIOD_NS`` (10 or 8) and derives every share from
it; it stops when the variable is unset, so that no reader falls back to a
grade silently. ``flow/grade.mk`` sets 8 ns for synthesis and the layout,
and each sign-off configuration sets its own grade. The 0.15 ns alignment of
``clk_axi`` to ``clk_core`` at our ports is kept at 125 MHz, which is the
stricter reading. The sustained input rate is 256 cycles a row at either
clock: the bench measures 488,281 rows/s at 8 ns.

Paths at 125 MHz and their fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run G0 timed release 3.0's layout at 125 MHz. Setup misses by 0.214 ns
on 83 tile SRAM reads and by 0.201 ns on four decimator products, the gain
products are within 0.031 ns, and every other class has 0.32 ns or more
(ports 1.16 ns or more, SRAM address and write paths and the AXI crossing
more than 3 ns). Hold does not depend on the period. The tree's latest
insertion, 2.474 ns, is over the grade's 2.16 ns; its spread, 0.393 ns, is
inside 0.48 ns.

.. list-table::
   :header-rows: 1

   * - Class (G0 WNS)
     - Fix
     - Estimated gain
     - Measured
   * - Tile SRAM reads (-0.214 ns, 83 endpoints)
     - the four tile SRAMs clocked 0.55 ns ahead of the mean register
       arrival, window 0.40 to 0.70 ns (section Clock trees)
     - about 0.9 ns of read slack for each ns of advance, counted from the
       bank's own registers, which sit within 0.15 ns of the mean
     - +0.162 ns at advances of 0.418 to 0.557 ns (run C2), +0.066 ns at
       0.41 ns (run G2), +0.162 ns at 0.525 to 0.545 ns (run G3)
   * - Decimator and gain products (-0.201 ns, +0.031 ns)
     - synthesis and repair at 8 ns; no RTL stage
     - synthesis sizes and restructures the multipliers for 8 ns; the
       launch register's 0.37 ns of lateness goes with the new tree
     - +0.304 ns and +0.438 ns with release 3.0's tree (run U1's
       reference), +0.284 ns and +0.459 ns with the new one (run C2)
   * - Clock tree insertion (2.474 ns against 2.16 ns)
     - the tree of section Clock trees: 500 um between buffers, skew bound
       0.08 ns
     - builder's latest arrival at most 1.72 ns, so 2.0 ns after derates,
       extraction and the ECO
     - 1.569 ns latest, 0.153 ns spread (run C2); 1.662 ns and 0.175 ns
       (run G3)
   * - Ports (``rec_`` +1.155 ns at 4.0 ns, ``bf_`` +1.560 ns at 3.2 ns)
     - none: the budgets count from the mean register arrival, so the
       tree's insertion does not enter; only the port registers' spread
       about the mean does (0.075 ns in G0)
     - none needed
     - port skew 0.082 ns (run C2), 0.101 ns (run G3); output setup
       +1.232 ns (run G3)

RTL stages. The interface specification fixes the reader's latency at 5
cycles at most, the foreign bus at exactly two stages, and states the
commit timing and the reset lengths in cycles; the beamformer and record
streams are valid-ready and leave their internal latency free. No report
showed a path that an RTL stage would fix once synthesis and repair run at
8 ns (runs U1 and C2), so release 4.0 keeps release 3.0's RTL and every port
latency. The tile SRAM read has no logic between the macro and its capture
register, so a stage there would be a second cycle of the reader's five,
which it already uses.

Synthesis and repair. Synthesis reads the 8 ns constraints, so it sizes for
the grade and estimates the layout's wires as before; the netlist has
27,734 cells of 474,630 um2 against release 3.0's 27,840 and 475,614 um2,
so the utilization over release 3.0's outline stays 52% (51.93% in run W5). The
ECO keeps a setup margin of 0.05 ns and takes a hold margin of 0.05 ns
(section Timing margins); both follow from the gaps between the router's
timer and sign-off and not from the period. The setup repairs after the
tree and after global route keep none (the flow's ``SETUP_SLACK_MARGIN``
is not set), and from release 6.0 on the one after the tree only sizes
unless sizing leaves a negative end (section Area).

Layouts at 125 MHz are judged at the tree stage and at global route, with
our timing by class (``scripts/timing_classes.tcl``, one corner a session),
and routed only when nearly met (runs G1 to G3). Run G1 laid out the 8 ns
netlist with release 3.0's tree, and on sign-off's extraction the same flow
misses only the tile SRAM reads (run U1's reference). Run C2 added the tree
and the tile SRAM taps, run G2 the removal of repair buffers that serve no
limit (section Area), and run G3 the margins that G2 showed to be thin.
Run W5 rebuilt G3's layout byte for byte from a clean checkout and signed
it off at both grades.

The tile SRAMs' advance acts at every corner and in both modes, since the
taps are part of the tree. At the fast corner it is 0.24 to 0.25 ns (run
G3), which the clock report lists and does not judge; hold into the tile
SRAMs, the class that the advance helps, was +0.055 to +0.074 ns before the
taps and is repaired at the same margin as every other class. Out of the
macros the fast corner's clock-to-output of about 2.6 ns leaves over 2 ns
of hold. In shift mode the SRAMs are not on the scan chains, and their
capture registers shift at 40 ns, where 0.55 ns of advance is small beside
the period. The 100 MHz grade gets the same advance, which it does not
need, since it is one layout.

The block's clocks arrive earlier than in release 3.0: the mean
``clk_core`` register arrival is 1.58 ns at the slow corner against
2.28 ns, and the chip balances its clocks to our ports at either grade from
the figures of the integration notes, since the port budgets count from
that mean.

Internal interfaces
-------------------

All of these are on ``clk_core`` unless stated, registered at the source, and
carry no back-pressure except the reader to packer stream. ``P`` is the phase
width (``CORDIC_ITERATIONS``). Resets inside the block are synchronous: every
flop is cleared through its D input by its domain's synchronized reset, so
that reset assertion is timed as an ordinary data path.

Lane output to threshold
~~~~~~~~~~~~~~~~~~~~~~~~

Each ``wcp_lane`` gives one decimated log sample per cycle at most. The two
lanes run in lockstep, so the samples of one cycle are the pair
(beam 2j, beam 2j+1), and the control flags of lane 0 serve both.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``lane_valid``
     - 1
     - a decimated sample of beam index j (0 to 255 within the lane)
   * - ``lane_amp``
     - 12
     - log amplitude
   * - ``lane_phase``
     - 14
     - centre-sample phase, P bits in the low bits, the rest 0
   * - ``lane_row_last``
     - 1
     - with the sample of beam index 255 of a decimated row
   * - ``lane_ping_start``
     - 1
     - a ping starts; never in a cycle with a sample, always before the
       ping's first sample
   * - ``lane_ping_take``
     - 1
     - with ``lane_ping_start``: the ping took the staged configuration
   * - ``lane_ping_end``
     - 1
     - the ping ends after this cycle's sample, if any; never in the same
       cycle as ``lane_ping_start``

Samples of a decimated row arrive in beam order, one per valid input beat of
the row that completes the window, so input gaps show up here as gaps.

Configuration
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``shadow_coef`` [191:0], ``shadow_threshold`` [11:0], ``shadow_roll`` [15:0]
     - AXI regs to ingress
     - shadow set, ``clk_axi`` registers; h[t] is ``shadow_coef[12t +: 12]``
   * - ``commit_pending``
     - AXI regs to ingress
     - level, ``clk_axi`` register
   * - ``commit_taken``
     - ingress to AXI regs
     - pulse held for exactly two ``clk_core`` cycles, so that exactly one
       ``clk_axi`` edge samples it; clears ``commit_pending`` (a commit
       write at that same edge wins and stays pending)
   * - ``staged_coef``, ``staged_threshold``, ``staged_roll``
     - ingress to decimators, threshold, bank control
     - staged set, loaded from the shadow set at a take
   * - ``config_loaded``
     - bank control to ingress
     - one-cycle pulse when the last unit (the tile bank control) has loaded
       a taken set; clears ``config_busy``
   * - ``config_busy``, ``sync_state``, ``taken_ping`` [11:0], ``ping_number`` [11:0]
     - ingress to AXI regs
     - status levels, read from the AXI side as synchronous signals
   * - ``row_error_event``
     - ingress to AXI regs
     - level pulse held for two ``clk_core`` cycles like ``commit_taken``;
       sets ``STATUS.ROW_ERROR``

Gain SRAM access
~~~~~~~~~~~~~~~~

The AXI slave reaches the gain SRAM through the curve unit with a four-phase
handshake. The AXI side raises ``gain_req`` with ``gain_write``,
``gain_addr`` [7:0] and ``gain_wdata`` [15:0] stable, and holds them until it
sees ``gain_ack``. The curve unit performs the access in a cycle that it does
not need itself, then raises ``gain_ack`` with ``gain_rdata`` [15:0] stable
until ``gain_req`` falls, and then drops it. When the AXI side sees
``core_reset`` (the core domain's synchronized reset, high while in reset)
during an access, it drops ``gain_req`` and answers SLVERR. The curve unit
holds ``gain_ack`` low while in reset, and latches the whole request in one
cycle before it starts the SRAM access, so an access is either done in full
or not started.

Banks
~~~~~

``bank_release`` is a one-cycle pulse from the reader when it has finished a
bank. The ingress keeps a count of free banks (2 after reset) and takes one
at the first beat of each row 32k + 15 (k >= 0), the row whose decimated row
is the first of a bank, and it holds ``bf_ready`` low at that beat while the
count is 0. The test uses the low five bits of the row counter, which wraps
past row 4,095; only the gain's row index saturates there. The bank control opens a bank at the first sample of decimated
rows 0, 4, 8 and so on, so a ping of fewer than 16 rows, which has no
decimated row, opens none. Its end only moves ``ended_ping``, the number of
the last ping that ended. The reader keeps the number of the last ping whose
end record it queued (both numbers are 4,095 after reset), and when the bank
at its pointer is not closed with the next ping's number and ``ended_ping``
differs from the last queued number, it queues the next ping's end record alone (0
rows, 0 samples), so end records keep ping order. A free bank keeps a stale
ping number but never counts, and at most 16 pings wait, so the numbers do
not alias.

Until release 6.0 a ping took its first bank at row 0, 15 rows before it
writes into it. A ping of 48 rows closes bank 0 with four rows at row 47 and
bank 1 with one row at its end, and the reader needs 2,048 cycles for bank 0
(512 positions a decimated row), so the next ping's row 0 found both taken
and waited with ``rec_ready`` high. Taken at row 15, the bank is free in
time. The reader is behind by at most 2,304 cycles when a ping ends: a bank
closed with four rows at row 32k + 15 still needs up to 1,792 cycles when
the ping ends one row later, and the last bank 512 more. The next ping opens
its first bank 15 rows, 3,840 cycles, after its start, and its second 32
rows later, so with ``rec_ready`` high both are free.

Pings without a bank queue nothing in the tile banks, so under back-pressure
their end records could pile up without limit, and ping numbers would alias
after 4,096. The ingress counts the pings that have ended and whose end
records have not left (``pings_waiting``, from the packer's registered
``end_sent``), and holds a ping's first beat while the count is 16. With
``rec_ready`` high the count stays at or below about 11: in the 2,304 cycles
of the reader's largest lag, nine one-row pings end besides the ping that
caused it, and the reader queues the end record of a ping without a bank a
few cycles after the previous one leaves. Such a held beat is a stall like a
held bank row. From release 1.1 on, every stall sets ``STATUS.STALL`` and
counts in ``STALLS`` (ECO 1; see the ECO 1 plan).

Reader to packer
~~~~~~~~~~~~~~~~

``rd_valid``/``rd_ready`` with ``rd_end`` (1 for a ping's end token),
``rd_ping`` [11:0], ``rd_row`` [12:0] (decimated row, or the ping's row count
with ``rd_end``), ``rd_beam`` [8:0], ``rd_amp`` [11:0], ``rd_phase`` [13:0].
Only flagged samples whose pair exists are passed. The packer counts the
samples of a ping for its end record.
