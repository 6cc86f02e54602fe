Vratsa-WCP interface specification
==================================

The water-column processor ``wcp`` takes range rows of 512 beams from the
beamformer, two beams per cycle, and sends flagged, roll-stabilized samples
to the record DMA. This document gives everything that can be seen at the
ports and registers, with the arithmetic of every stage, so that a model and
a testbench can be written from it alone. Where two requests can meet on one
resource, the outcome is stated, or the order is stated to be free.

Numbers are two's complement where called signed. ``>>>`` is an arithmetic
shift right (rounding toward minus infinity), ``>>`` a logical one.
``CORDIC_ITERATIONS`` is the top-level parameter N (14 in this design) and the
phase width P equals N.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     - 
     - core clock, 100 MHz or 125 MHz by speed grade (section Speed grades)
   * - ``clk_axi``
     - in
     - 1
     - 
     - AXI4-Lite clock, ``clk_core`` divided by two, rising edges aligned
   * - ``clk_fbus``
     - in
     - 1
     - 
     - foreign bus clock, 125 MHz, asynchronous to the others
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``rst_axi_n``
     - in
     - 1
     - async
     - AXI domain reset, active low
   * - ``fbus_rst_n``
     - in
     - 1
     - ``clk_fbus``
     - foreign bus reset, synchronous, active low
   * - ``bf_valid``, ``bf_ready``
     - in, out
     - 1
     - ``clk_core``
     - beamformer stream handshake
   * - ``bf_data``
     - in
     - 64
     - ``clk_core``
     - ``{Q_odd, I_odd, Q_even, I_even}``, 16 bits each
   * - ``bf_row_last``
     - in
     - 1
     - ``clk_core``
     - last beat of a row
   * - ``bf_ping_last``
     - in
     - 1
     - ``clk_core``
     - the row of this beat is the last row of the ping
   * - ``rec_valid``, ``rec_ready``
     - out, in
     - 1
     - ``clk_core``
     - record stream handshake
   * - ``rec_data``
     - out
     - 64
     - ``clk_core``
     - record word
   * - ``rec_last``
     - out
     - 1
     - ``clk_core``
     - marks the end record of a ping
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - 
     - 
     - ``clk_axi``
     - AXI4-Lite slave, 12-bit address, 32-bit data (no PROT signals)
   * - ``fbus_in_data``, ``fbus_in_strobe``
     - in
     - 128, 16
     - ``clk_fbus``
     - DDR write-data beat and byte enables, from the north edge
   * - ``fbus_out_data``, ``fbus_out_strobe``
     - out
     - 128, 16
     - ``clk_fbus``
     - the same beat two cycles later, to the south edge
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - shift
     - scan chains; ``scan_out`` carries the last flop of each chain, and
       its value in functional use is not specified
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - 
     - scan shift enable and test mode, both 0 in functional use

The AXI4-Lite ports are ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``,
``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``,
``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``,
``axi_arready``, ``axi_araddr[11:0]``, ``axi_rvalid``, ``axi_rready``,
``axi_rdata[31:0]`` and ``axi_rresp[1:0]``.

The chip must deliver ``clk_core`` and ``clk_axi`` with their rising edges
aligned within 150 ps at the block's ports. The block's timing allows for that
skew on every path between the two clocks, in both directions, and chip
integration must check it (see the integration notes).

Both streams follow the usual valid/ready rules: a transfer happens at a
rising edge of ``clk_core`` where valid and ready are both high, and a source
never withdraws valid or changes data before its transfer.

Speed grades
------------

Releases 4.0 to 7.0 are each one design at two speed grades, which
differ only in the clocks and the budgets that the chip gives the block at
its ports. Every
cycle count in this document (latencies, reset lengths, commit timing, the
256 cycles of a row) holds at both grades; every time in nanoseconds below
is the chip's budget outside the block, counted from the mean arrival of
the port's clock at the block's registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - 100 MHz grade
     - 125 MHz grade
   * - ``clk_core`` period, setup uncertainty
     - 10 ns, 0.30 ns
     - 8 ns, 0.24 ns
   * - ``clk_axi`` (``clk_core`` / 2)
     - 20 ns, 0.60 ns
     - 16 ns, 0.48 ns
   * - ``clk_fbus`` (asynchronous)
     - 8 ns, 0.24 ns
     - 8 ns, 0.24 ns
   * - Scan shift, all three clocks
     - 40 ns
     - 40 ns
   * - Hold uncertainty
     - 50 ps
     - 50 ps
   * - ``bf_`` input and output budget
     - 4.0 ns
     - 3.2 ns
   * - ``rec_`` input and output budget
     - 5.0 ns
     - 4.0 ns
   * - ``axi_`` input and output budget
     - 9.0 ns
     - 7.2 ns
   * - ``fbus_`` input and output budget
     - 4.0 ns
     - 4.0 ns
   * - Core clock insertion delay, skew
     - at most 2.7 ns, 0.6 ns
     - at most 2.16 ns, 0.48 ns
   * - Sustained input rate
     - 390,625 rows/s
     - 488,281 rows/s
   * - Workload power, typical corner
     - at most 51.9 mW
     - at most 64.9 mW

Beamformer stream
-----------------

A row is 256 beats. Beat j of a row carries beam 2j in ``bf_data[31:0]``
(I in bits 15:0, Q in bits 31:16) and beam 2j+1 in ``bf_data[63:32]``
(I in bits 47:32, Q in bits 63:48). ``bf_row_last`` is set on beat 255.
``bf_ping_last`` is set on at least the last beat of the last row of a ping.
The even beams (lane 0) and the odd beams (lane 1) are processed alike.

The ingress counts beats itself, so every row that enters the datapath has
exactly 256 beats.

- A ``bf_row_last`` on a beat other than 255, or its absence on beat 255,
  sets ``STATUS.ROW_ERROR``. The beat counter is not changed by it. Beats
  discarded after a reset are not checked.
- ``bf_ping_last`` on any beat of a row makes that row the last of its ping.
  The ping ends after beat 255 of that row (by the counter).
- A gap (``bf_valid`` low) stalls nothing and changes no result.

After every core reset, power-up included, the ingress is out of step with
the beamformer. It then accepts and discards every beat up to and including
the next beat with both ``bf_ping_last`` and ``bf_row_last`` set, the end of
a ping's last row however many of its beats carry ``bf_ping_last``
(``STATUS.SYNC`` reads 1 meanwhile). The beat after that is beat 0 of row 0
of a new ping. Nothing else ends the state, and a beat with
``bf_ping_last`` alone does not. A beamformer that has just started can end
it at once with a single beat that carries both markers.

``bf_ready`` is low while the core domain is in reset. Otherwise it is high,
except at two kinds of first beat:

- the first beat of a row that opens a tile bank while both banks are taken
  (see Corner turn and beam-pointing reader);
- the first beat of a ping while 16 pings wait for their end records. Let P(e)
  be the number of processed pings (not the discarded one) whose last beat was
  accepted at or before edge e, and E(e) the number of end records sent
  (``rec_valid``, ``rec_ready`` and ``rec_last`` high) at or before edge
  e - 1, both counted from the last core reset. ``bf_ready`` is low in the
  cycle after edge e at a ping's first beat exactly when P(e) - E(e) is 16.

With ``rec_ready`` held high neither happens, so a row takes 256 cycles at
any ping length and the block takes the sustained input rate of the speed
grades table.

Pings are numbered from 0 after each core reset, counting only pings that
were processed (not the discarded one). The ping number wraps at 4,096.

Configuration and commit
------------------------

The filter coefficients, the threshold offset and the roll offset have an
AXI-side register each (the shadow set, written by software) and an active
copy in every unit that uses them. Software writes the shadow set in any
order and then writes 1 to ``CTRL.COMMIT``, which sets ``STATUS.COMMIT_PENDING``.

A ping takes the shadow set when its first beat is accepted by the ingress
and a commit is pending. The ingress then copies the whole shadow set, in
that cycle, into a staged set in the core domain, and clears the commit.
``STATUS.TAKEN_PING`` is set to that ping's number. Each unit loads its active
copy from the staged set when the ping's start reaches it in the pipeline, so
every unit uses the new set from the first sample of that ping on, and no
sample of an earlier ping uses it.

- The first ping after a core reset always takes the shadow set, as if a
  commit were pending, and clears a pending commit like any take.
- While a taken set has not reached every unit (``STATUS.CONFIG_BUSY``), a
  further ping does not take the shadow set; the commit stays pending for a
  later ping. This lasts 13 + N ``clk_core`` cycles, or up to 4 more (see
  Commit timing), so with pings of at least one row it never delays a take.
- Shadow writes are accepted at any time. A shadow write that completes after
  the take waits for the next commit. Whether a ``CTRL.COMMIT`` write near
  the first beat applies to this ping or the next is given below.

The gain curve is not shadowed (see below).

Commit timing
~~~~~~~~~~~~~

The take happens at the ``clk_core`` edge that accepts the ping's first beat
(``bf_valid`` and ``bf_ready`` high), called T here. A first beat that waits
(see Beamformer stream) is taken at the edge that finally accepts it, not
when it is first presented. A register write takes effect at the ``clk_axi``
edge at which its ``axi_bvalid`` rises, called E (a ``CTRL.COMMIT`` or a
``STATUS`` clear), and a register read samples at the ``clk_axi`` edge of its
address handshake (``axi_arvalid`` and ``axi_arready`` high), called A. Edges
are counted in ``clk_core`` cycles, and E and A always fall on ``clk_axi``
edges.

.. list-table::
   :header-rows: 1

   * - Event
     - Condition
     - Outcome
   * - ``CTRL.COMMIT`` write
     - E before T
     - the ping takes the shadow set as it stands at T
   * - 
     - E = T
     - this ping or the next; the order is free, and ``STATUS.TAKEN_PING``
       tells which
   * - 
     - E after T
     - the commit stays pending for the next ping, even when the ping takes
       an earlier commit at T
   * - read of ``STATUS.COMMIT_PENDING`` or ``CTRL.COMMIT``
     - A at or before T
     - 1
   * - 
     - A after T
     - 0, unless a later commit is pending
   * - read of ``STATUS.TAKEN_PING``
     - A at or after T - 1
     - the taking ping's number
   * - read of ``STATUS.CONFIG_BUSY``
     - A from T - 1 to T + 11 + N
     - 1
   * - 
     - A from T + 12 + N on
     - 0

So a commit whose write response software has seen (``axi_bvalid`` high)
before the first beat of a ping is accepted applies to that ping. The pending
bit clears at the first ``clk_axi`` edge after T, which is 1 or 2 ``clk_core``
cycles after it. ``STATUS.TAKEN_PING`` and ``STATUS.CONFIG_BUSY`` come from the
core domain and are sampled one ``clk_core`` cycle after A, so exactly one
read (at A = T - 1 or A = T) shows the new ``TAKEN_PING`` and ``CONFIG_BUSY``
set while ``COMMIT_PENDING`` still reads 1. Every read that shows
``COMMIT_PENDING`` at 0 also shows the new ``TAKEN_PING``, so software can poll
``COMMIT_PENDING`` and take ``TAKEN_PING`` from the same read.

``CONFIG_BUSY`` is set at T and clears 13 + N ``clk_core`` cycles later (27
in this design), when the ping's start has reached the tile bank control. It
lasts longer in one case. When the previous ping ended with a row that
completes a decimation window (row 8d + 15 of that ping) and T comes g = 1 to
4 cycles after that row's last beat was accepted, the ping's start waits in
the threshold unit while it finishes that row's edge samples, and
``CONFIG_BUSY`` lasts 5 - g cycles longer. For example, pings sent back to
back after a ping of 16 rows give 31 cycles.

Back-pressure on the record stream does not stretch ``CONFIG_BUSY``. The
pipeline from the ingress to the tile banks never stalls, so the rule above
holds whatever ``rec_ready`` does. Back-pressure can hold the ping's first
beat only while 16 pings wait for their end records (see Beamformer stream),
and then T moves to the edge that accepts the beat. While the beat waits, a
pending commit stays pending, ``CONFIG_BUSY`` reads 0 and ``TAKEN_PING``
keeps the number of the previous take, and a commit whose ``axi_bvalid``
rises during the wait applies to the waiting ping.

Software may rely on every row of the table and on the bound of 17 + N
``clk_core`` cycles (31) for ``CONFIG_BUSY``. The exact length follows N and
the pipeline, so software should poll the bit rather than count cycles.

Processing
----------

Each lane processes its beams in the following steps. The row index n
counts rows within a ping from 0.

Time-varying gain
~~~~~~~~~~~~~~~~~

The curve holds 256 unsigned 16-bit breakpoints g[0..255] in Q4.12 (4,096
is unity), one every 16 rows. For row n let k = min(n >> 4, 255) and
f = n & 15. The row gain is

``G = g[k] + (((g[k+1] - g[k]) * f) >>> 4)`` for k < 255, and ``G = g[255]``
for k = 255.

The difference is signed (17 bits). Rows from 4,080 on use g[255]. Each I and
Q of the row becomes ``sat16((x * G + 2048) >>> 12)``, where sat16 clamps to
-32,768 and 32,767.

The gain of row n is computed during row n-1 from the curve as it then
stands, so a curve write changes rows whose gain is computed after the write
has completed. For the row whose gain is computed in the cycles in which the
write lands, either value may be used. A write of breakpoint k therefore
takes effect in a known row only while the row being sent is below
16 (k - 2). The gain of row 0 comes from a copy of g[0] that every write of
breakpoint 0 updates. Row 0 uses the copy as it stands at T: a write of
breakpoint 0 whose ``axi_bvalid`` rises by T + 1 applies to it, one whose
``axi_bvalid`` rises after T + 2 does not, and at T + 2 either value may be
used. Every other row reads g[k] and g[k+1] (g[255] alone for
k = 255) from the SRAM, which is not reset, so those breakpoints must have
been written.

Magnitude and phase
~~~~~~~~~~~~~~~~~~~

A vectoring CORDIC of N iterations turns (I, Q) into magnitude and phase,
with two guard bits on x and y and a 20-bit angle z that counts a full turn
as 2^20.

1. If I < 0: x = -I, y = -Q, z = 2^19. Otherwise x = I, y = Q, z = 0.
   Then x = x * 4 and y = y * 4 (20-bit signed).
2. For i = 0 to N-1, with the old x and y on the right-hand side:
   if y >= 0: ``x = x + (y >>> i)``, ``y = y - (x >>> i)``, ``z = z + a[i]``;
   otherwise: ``x = x - (y >>> i)``, ``y = y + (x >>> i)``, ``z = z - a[i]``.
   z wraps modulo 2^20.
3. Magnitude ``m = x >>> 2`` (17 bits unsigned, at most about 76,400, as the
   CORDIC gain of about 1.6468 is not removed). Phase
   ``ph = ((z + 2^(19-P)) mod 2^20) >> (20-P)``, P bits, a full turn being 2^P.

a[i] = round(atan(2^-i) / 2π × 2^20): 131072, 77376, 40884, 20753, 10417,
5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10, 5 for i = 0 to 15.

Range decimator
~~~~~~~~~~~~~~~

A 16-tap filter with signed 12-bit coefficients h[0..15] decimates the
magnitude of each beam by 8. Decimated row d of a ping is

``y[d] = sum over t = 0..15 of ((m[8d+t] * h[t]) >>> 8)``

where m[r] is the beam's magnitude in row r. Each product is shifted before
the sum, and the sum fits 25 signed bits. Window d covers rows 8d to 8d+15 and
is complete at row 8d+15, so the first decimated row of a ping leaves with
row 15 and a ping of R rows gives max(0, floor((R - 8) / 8)) decimated rows.
Windows that are incomplete when the ping ends are dropped. The phase of the
decimated sample is that of row 8d+8 (the centre sample). The active
coefficients are those the ping took (see Configuration and commit).

Log compression
~~~~~~~~~~~~~~~

The 12-bit log amplitude of y is 0 for y <= 0. Otherwise, with
e = floor(log2(y)) (0 to 23), and q the seven bits that follow the leading
one (``(y >> (e-7)) & 127`` for e >= 7, ``(y << (7-e)) & 127`` below), it is
``a = e * 128 + q``.

Threshold
~~~~~~~~~

For a decimated row, let x[0..511] be the log amplitudes in beam order and
pair j = (x[2j], x[2j+1]), j = 0 to 255. The neighbourhood of pair j is
pairs j-3 to j+4, where a pair index below 0 counts as pair 0 and one above
255 as pair 255 (the swath edges repeat the edge pair). With S the sum of the
16 amplitudes of those pairs, beam b of pair j is flagged when

``x[b] > (S >> 4) + T``

where T is the active 12-bit threshold offset. Comparisons use at least
14 bits, so nothing wraps.

Corner turn and beam-pointing reader
------------------------------------

Each lane has two tile banks of 1,024 words, each holding up to four
decimated rows of that lane's 256 beams. A ping opens bank k at the first
beat of its row 32k + 15 (k >= 0, also past row 4,095), which completes the
first window of that bank. Opening bank k >= 1 closes bank k-1 with four rows. The ping's end
closes its open bank with the rows it holds (1 to 4) and marks it as the
ping's last. A ping of fewer than 16 rows has no decimated row and opens no
bank. A closed bank carries its ping number, the number of its first
decimated row, its row count and the roll offset that the ping took.

A bank is free once the reader has finished it. When a row opens a bank and
both are taken, the ingress holds ``bf_ready`` low at that row's first beat
until one is free. Such a stall, like a first beat held for end records
(see Beamformer stream), sets ``STATUS.STALL``, and ``STALLS`` counts the
rows it delayed (see the register map).

The reader handles closed banks in order. For each bank it walks the
stabilized beams s = 0 to 511, and for each s the bank's rows in order
(beam-major order). With R the bank's roll offset in 1/256 beam,
``p = 256 * s + R``, ``m = p >>> 8`` and ``f = p & 255``. The sample exists if
0 <= m <= 511 and (f = 0 or m <= 510). Its amplitude is

``A = (a[m] * (256 - f) + a[m+1] * f + 128) >> 8``

and its phase and flag are those of beam m if f < 128, and of beam m+1
otherwise. A sample that exists and is flagged is sent as a sample record.
After the last bank of a ping, the reader sends the ping's end record. A
ping without a bank gets its end record, with 0 decimated rows and 0
samples, after the previous ping's end record.

The reader's latency from its tile address register to its output register
is at most 5 clock cycles.

Record stream
-------------

Every record is one 64-bit word. ``rec_last`` is 1 on end records only.

.. list-table:: Sample record
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 0 (sample)
   * - 62:60
     - 0
   * - 59:48
     - ping number
   * - 47:35
     - decimated row number within the ping, modulo 8,192
   * - 34:26
     - stabilized beam s
   * - 25:14
     - amplitude A
   * - 13:0
     - phase, P bits in the low bits, the rest 0

.. list-table:: End record
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 1 (end of ping)
   * - 62:60
     - 0
   * - 59:48
     - ping number
   * - 47:35
     - decimated rows in the ping, modulo 8,192
   * - 34:32
     - 0
   * - 31:0
     - sample records sent for the ping

Records leave in order: all samples of a ping, then its end record, then the
next ping's records. ``rec_valid`` is low while the core domain is in reset.
A record held by ``rec_ready`` low stays unchanged, and back-pressure of any
length loses nothing (it can stall the beamformer stream through the banks).

Register map
------------

Byte addresses on the AXI4-Lite port. A write with any byte strobe set
writes the whole register, and a write with all strobes low changes nothing
and is answered OKAY at a listed address, GAIN included, also around a core
reset.
Addresses not listed, and addresses that are not a multiple of 4, return
SLVERR, with read data 0, and a write there changes nothing. Writes to
read-only registers are answered OKAY and change nothing.

This is the map of release 1.1, which adds ``STATUS.STALL`` and ``STALLS``
to release 1.0 by ECO 1. In release 1.0, STATUS bit 4 reads 0 and a write
of 1 to it changes nothing, and 0x01C is not listed (SLVERR). Everything
else is the same in both releases.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x5743_5001
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0
     - bit 0 COMMIT: writing 1 requests a commit, reads 1 while pending
   * - 0x008
     - STATUS
     - RO, W1C
     - 0
     - bit 0 COMMIT_PENDING, bit 1 CONFIG_BUSY, bit 2 ROW_ERROR (write 1 to
       clear), bit 3 SYNC, bit 4 STALL (write 1 to clear), bits 27:16
       TAKEN_PING
   * - 0x00C
     - ROLL
     - RW
     - 0
     - roll offset, bits 15:0 signed in 1/256 beam; the 32-bit write data
       is taken as signed, and a value outside -16,384 to 16,384 (64 beams)
       is stored saturated
   * - 0x010
     - THRESHOLD
     - RW
     - 256
     - threshold offset T, bits 11:0
   * - 0x014
     - INFO
     - RO
     - 
     - bits 7:0 CORDIC iterations N, bits 15:8 phase width P
   * - 0x018
     - PINGS
     - RO
     - 0
     - bits 11:0 the number of the ping now entering the ingress, or
       between pings the number that the next ping will get
   * - 0x01C
     - STALLS
     - RO
     - 0
     - bits 15:0 the number of rows, since the last core reset, whose first
       beat was held (see the stall events below); stops at 65,535
   * - 0x040 to 0x07C
     - COEF0 to COEF15
     - RW
     - 64
     - h[t] at 0x040 + 4t, bits 11:0 signed
   * - 0x400 to 0x7FC
     - GAIN0 to GAIN255
     - RW
     - not reset
     - g[k] at 0x400 + 4k, bits 15:0, held in the gain SRAM

STATUS bits 1, 3 and 27:16, PINGS and STALLS come from the core domain.
They are visible to reads within 8 ``clk_core`` cycles of the event, and
read 0 while the core domain is in reset. ROW_ERROR and STALL are kept in
the AXI domain. Their events are visible within the same 8 cycles, and they
read their stored value while the core domain is in reset. Unused bits read
0. ROLL reads back sign-extended to 32 bits, COEF and THRESHOLD
zero-extended.

A ROW_ERROR or STALL event in the same cycle as a write that clears the bit
leaves it set. Because both events come from ``clk_core``, that cycle is any
of the last three ``clk_core`` cycles before the ``clk_axi`` edge at which
the clearing write takes effect: such an event leaves the bit set, or sets
it again at the next ``clk_axi`` edge. An earlier event is cleared by the
write. An event while the AXI domain is in reset may be lost.

A stall event is a ``clk_core`` cycle in which ``bf_valid`` is high at the
first beat of a row, the core domain is out of reset, the ingress is past
its discard state, and ``bf_ready`` is low (see Beamformer stream: the row
opens a tile bank and none is free, or the row starts a ping while 16 pings
wait for their end records). Every stall event sets STALL. STALLS counts
each row whose first beat had at least one stall event, once, at its first
stall event, however long the wait, and stays at 65,535 once it gets
there. Bits 31:16 of STALLS read 0.
Because a source never withdraws valid, the stall events of one row are
consecutive cycles, which end when the beat is accepted or the core domain
is reset.

The AXI4-Lite slave takes one write and one read at a time. It raises
``axi_awready`` and ``axi_wready`` together, in the same cycle, once both
valids are high. Reads and writes are independent, and where a read and a
write meet on one register or breakpoint, the read returns either value.

The gain SRAM is shared with the curve unit, which has priority, so an
access of GAIN waits at most a few cycles. A write completes (``axi_bvalid``)
after the SRAM has been written; a read returns the SRAM's data.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Cleared
     - Kept
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
     - datapath control, banks' state, reader, packer, ping number,
       STALLS; the
       ingress enters the discard state, and the staged and active
       configuration are reloaded by the first ping after the reset
     - SRAM contents (gain curve and its copy of g[0] included), the AXI
       side with its shadow set, pending commit, ROW_ERROR and STALL
   * - ``rst_axi_n``
     - 4 ``clk_axi`` cycles
     - AXI handshakes, shadow set to its reset values, COMMIT_PENDING,
       ROW_ERROR, STALL
     - the core domain, which goes on with its staged and active copies;
       the gain SRAM
   * - ``fbus_rst_n``
     - 1 ``clk_fbus`` cycle
     - byte enables of both foreign bus stages
     - foreign bus data

Both asynchronous resets are asserted and released inside the block on their
own domain's clock. The core domain enters reset at R, the fifth rising
``clk_core`` edge at which ``rst_core_n`` is low, and the AXI domain at the
second rising ``clk_axi`` edge at which ``rst_axi_n`` is low. While either
domain is in reset, the AXI slave accepts nothing (``axi_awready``,
``axi_wready`` and ``axi_arready`` low). It accepts no access after the
``clk_axi`` edge before R (R - 2 or R - 1), may accept one at that edge, and
starts again once both domains are out of reset.

- A GAIN access whose curve access has not ended by the last ``clk_axi`` edge
  at or before R - 3 completes with SLVERR (read data 0), and the curve SRAM
  is left either written or untouched, never with a half-cleared address.
  Register accesses already accepted complete normally. A register read
  samples the core-domain fields one ``clk_core`` cycle after A, so a read
  accepted at R - 2 or earlier returns their values from before the reset, and
  one accepted at R - 1 returns them as 0.
- An access accepted up to the edge at which the AXI domain enters reset is
  dropped with its response, and none is accepted after it. A GAIN write
  that had reached the core side completes there in full.
- After a core reset the first processed ping takes the shadow set. A take
  at R may leave the commit pending; the first ping after the reset takes
  the shadow set either way.
- The reset values are reached from any state, and every output is known
  after each reset's minimum length.

Row error at a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~

R is the fifth rising ``clk_core`` edge at which ``rst_core_n`` is low.
``bf_ready`` is low from R on, so the last beat that the ingress can accept
before the reset is accepted at R, and the one before it at R-1 at the
earliest.

A row error is seen on the beat at the edge that accepts it (edge A). The
ingress holds it for the AXI domain as an event that is high for the two
``clk_core`` cycles from A to A+2, and ``STATUS.ROW_ERROR`` is set at the first
``clk_axi`` edge among A+1 and A+2. From release 5.1 on, for A = R-1 and
A = R:

.. list-table::
   :header-rows: 1

   * - Edge
     - Core domain
     - Row-error event
   * - A
     - the erroneous beat is accepted
     - rises
   * - A+1
     - in reset from R on
     - stays high, whether or not the core domain is now in reset
   * - A+2
     - in reset
     - falls
   * - later, while in reset
     - in reset
     - stays low: a beat offered while the core domain is in reset is not
       accepted and is never a row error

So ``STATUS.ROW_ERROR`` is set by the error at either phase of ``clk_axi``, and
keeps its value through the core reset. If ``rst_axi_n`` is asserted as
well, the AXI domain's reset clears ``ROW_ERROR`` and the bit reads 0 once
both domains are out of reset, whether the event reached it before the AXI
domain entered reset or not (an event while the AXI domain is in reset may
be lost, as above).

Foreign bus
-----------

The 144-bit beat passes through exactly two registers on ``clk_fbus``: a beat
presented at rising edge t appears on ``fbus_out_*`` after edge t+1 and stays
until edge t+2. There is no handshake. At an edge with ``fbus_rst_n`` low, both
stages load byte enables of 0, while their data registers load as usual. The
beat presented at the first edge with ``fbus_rst_n`` high passes unchanged.
This interface shares no logic with the others.

Test
----

``test_mode`` bypasses the reset synchronizers, so the reset ports drive the
domains' resets directly, and ``scan_en`` selects the scan path of every
scan flop and opens every clock gate. Both are 0 in functional use.

Errata
------

The first holds for releases 1.0 to 5.0 and is fixed in release 5.1. The
next four hold for releases 1.0 to 6.0 and are fixed in release 7.0. The
last holds for every release. The function is unchanged in releases 2.0 to
5.0, and each holds at both speed grades. In releases 1.0 to 6.0, R is the
fourth rising ``clk_core`` edge at which ``rst_core_n`` is low.

.. list-table::
   :header-rows: 1

   * - Item
     - What software sees
     - Releases
   * - A row error in the last ``clk_core`` cycle before a core reset can
       be lost. The ingress stretches the row-error event over two cycles
       for the AXI domain to sample, and the core reset clears that
       stretch at R+1, so the event of a beat accepted at R is high for
       one ``clk_core`` cycle only (design review finding #16 fixed the
       same structure for STALL in release 1.1).
     - ``STATUS.ROW_ERROR`` stays 0 for a row error on the beat accepted
       at edge R, the edge at which the core domain enters reset (section
       Resets, Row error at a core reset), when R+1 is not a ``clk_axi``
       edge. Software that resets the core domain should not rely on
       ROW_ERROR for the rows just before the reset.
     - 1.0 to 5.0; fixed in 5.1 (section Resets, Row error at a core
       reset)
   * - A ping takes a tile bank at the first beat of its row 0, although
       it writes nothing there before its row 15. After a ping that closes
       a full bank shortly before its end (32k + 16 to 32k + 23 rows,
       k >= 1), or a short ping after one with decimated rows, both banks
       can still be taken when the next ping starts.
     - With ``rec_ready`` held high, the first beat of such a next ping
       waits for the reader, up to 2,048 cycles (1,825 after a ping of 48
       rows), which counts as a stall in ``STATUS.STALL`` and
       ``STALLS``. The input rate of such sequences is below the sustained
       rate of the speed grades table.
     - 1.0 to 6.0; fixed in 7.0 (section Corner turn and beam-pointing
       reader)
   * - After a core reset the discard state ends at the first beat with
       ``bf_ping_last`` set, wherever it lies in the row.
     - A beamformer that sets ``bf_ping_last`` on more beats of a ping's
       last row than beat 255 is framed off by the rest of that row after
       a core reset: ``STATUS.ROW_ERROR`` is set by well-formed rows, and
       every record mixes beams of two rows, until a later core reset
       whose discard state ends on a last row marked on beat 255 alone.
     - 1.0 to 6.0; fixed in 7.0 (section Beamformer stream)
   * - The AXI slave's readies load at ``clk_axi`` edges from a notice that
       rises two ``clk_core`` cycles before R.
     - When R is a ``clk_axi`` edge, an access is still accepted at R: a
       register read answers OKAY with its core-domain fields 0, a GAIN
       access SLVERR.
     - 1.0 to 6.0; fixed in 7.0 (section Resets)
   * - The same notice zeroes the core-domain fields of a register read.
     - A read accepted at the last ``clk_axi`` edge at or before R - 2
       returns ``STATUS.CONFIG_BUSY``, ``SYNC``, ``TAKEN_PING``, ``PINGS``
       and ``STALLS`` as 0, although the core domain is not yet in reset.
     - 1.0 to 6.0; fixed in 7.0 (section Resets)
   * - The start of the 8-cycle window in which core-domain events become
       visible to reads is not defined (the read's address handshake, its
       data capture or its response). The testbench measures from the
       address handshake.
     - A read whose ``axi_arvalid``/``axi_arready`` handshake comes 8 or
       more ``clk_core`` cycles after the event sees it. Software should
       allow 8 ``clk_core`` cycles from the event to the read's address
       handshake.
     - all
