Interface specification
=======================

Psammite-GEMV multiplies a tile of up to 8 FP16 activation tokens by 256
channels against 256 output rows of INT4 weights, and returns BF16 results.
Channels that carry outliers leave the INT8 path and are computed in FP16 from
a weight column that the DMA fetches on request. This document gives what is
seen at the ports of ``gemv_engine`` and ``gemv_partition``, the packet and beat
formats, the registers, the numerics, and the ordering rules. The reference
model (``model/gemv_model_pkg.sv``) and the testbench are written from it.

All bit fields are little-endian: field ``[a:b]`` of a bus holds its value with
bit ``b`` as the least significant bit. FP16, FP32 and BF16 are the IEEE 754
binary16, binary32 and bfloat16 formats.

Clock and reset
---------------

There is one clock, ``clk``, and one reset, ``rst_n``, active low. ``rst_n`` is
asynchronous at the port and passes through a two-flop synchronizer, and every
register uses a synchronous reset or none. The synchronized reset reaches every
register of the top and of the partitions through the same number of pipeline
stages, so the whole engine enters and leaves reset in the same cycle.

=========================  ================================================
item                       value
=========================  ================================================
minimum ``rst_n`` low      8 cycles of ``clk``
ports closed               from cycle n + 6 (n + 7)
ports open                 from cycle m + 6 (m + 7) at the earliest
=========================  ================================================

Here n is the cycle at whose end a rising edge of ``clk`` first samples
``rst_n`` low, and m the cycle at whose end one first samples it high. The
figure in brackets holds when the synchronizer resolves late, a spread of one
cycle. Eight cycles cover the synchronizer and leave margin, since one cycle of
internal reset clears every control register and every valid bit, and no
pipeline or handshake needs more.

While the internal reset is in effect, ``act_tready``, ``res_tvalid``,
``fill_tready``, ``req_valid`` and ``fill_bank_free`` are low, so no port
accepts or offers a transfer. A transfer that completes after ``rst_n`` falls
but before the internal reset takes effect is lost. ``rst_n`` belongs to the
same reset domain as the DMA channel and the vector unit's stream ends: a reset
drops every transfer in flight on all three sides.

After reset:

* the tile count is 0, both weight banks and all buffers count as empty, no
  request is outstanding, and the registers hold their reset values;
* the activation stream is read from its next beat, and beats are discarded
  until one with ``act_tuser[0]`` = 1 (a first beat);
* the fill stream discards weight beats until index 0 of tile parity 0, and
  column beats until a column is expected;
* SRAM contents are not cleared and are never read before they are written.

Every discarded beat is counted in ``ERR_ACT`` or ``ERR_FILL``.

Top ports
---------

================  ====  =====  =====  =============================================
port              dir   width  edge   function
================  ====  =====  =====  =============================================
clk               in    1      south  clock, 1.2 GHz (0.833 ns); 100 MHz in scan shift
rst_n             in    1      south  reset, active low, asynchronous
test_mode         in    1      south  1 in scan modes; forces clock gates open
scan_en           in    1      south  scan shift enable
scan_in           in    68     south  scan chain inputs
scan_out          out   68     south  scan chain outputs
act_tdata         in    256    north  activation stream data
act_tuser         in    2      north  [0] first beat of a packet, [1] command packet
act_tlast         in    1      north  last beat of a packet
act_tvalid        in    1      north
act_tready        out   1      north
res_tdata         out   256    north  result stream data
res_tuser         out   2      north  [0] first beat of a packet, [1] status packet
res_tlast         out   1      north  last beat of a packet
res_tvalid        out   1      north
res_tready        in    1      north
fill_tdata        in    256    south  weight and column beats
fill_tuser        in    17     south  beat kind, parity, index, column tag
fill_tlast        in    1      south  last beat of a weight tile or of a column
fill_tvalid       in    1      south
fill_tready       out   1      south
fill_bank_free    out   2      south  bit b high while weight bank b is empty
req_channel       out   12     south  column request {tile[3:0], channel[7:0]}
req_valid         out   1      south
req_ready         in    1      south
================  ====  =====  =====  =============================================

The three streams follow AXI4-Stream: a beat moves in a cycle in which
``tvalid`` and ``tready`` are both high, and a source holds a beat and its
sideband unchanged until it moves. The request port follows the same rule.
Every output is driven by a register, and every input is registered at the
port, so no combinational path runs between two ports. ``fill_tready`` in
particular does not depend on ``fill_tdata``, ``fill_tuser`` or
``fill_tvalid`` in any cycle.

Activation stream
-----------------

The stream carries tile packets and command packets. ``act_tuser[0]`` marks the
first beat of every packet and ``act_tuser[1]`` is 1 on every beat of a command
packet. Packets are processed in the order they arrive, so a command acts on
every tile before it and on none after it.

Tile packet
~~~~~~~~~~~

A tile packet is one header beat followed by 16T data beats, T = 1 to 8.

=================  ===========================================================
header field       meaning
=================  ===========================================================
``[3:0]``          T, the number of tokens
``[7:4]``          the running tile number modulo 16 (see below)
``[255:8]``        ignored
=================  ===========================================================

Data beat 16t + b (t = 0 to T-1, b = 0 to 15) carries channels 16b to 16b + 15
of token t: ``act_tdata[16i+15:16i]`` is x[t][16b + i], an FP16 value.

The engine keeps its own tile count: the first tile after reset is tile 0 and
each tile packet taken adds one. The tile's number is that count; its parity
is bit 0. The header's field must equal the count modulo 16. A mismatch is
counted in ``ERR_ACT`` and the engine uses its own count. A header with T = 0
or T > 8 makes the packet a misfit: the engine counts it in ``ERR_ACT`` and
discards beats up to the next first beat.

The engine takes exactly 16T + 1 beats for a tile packet. ``act_tlast`` is
expected on the last of them, and ``act_tuser`` is 2'b01 on the header and
2'b00 on every data beat. A beat that disagrees is counted in ``ERR_ACT`` and
is otherwise taken in its place, a header as the header.

A discarded tile packet leaves the engine's tile count behind the DMA's tile
numbers, so later tiles use the wrong weights; when ``ERR_ACT`` rises, reset
the engine together with the DMA channel and the stream.

Command packet
~~~~~~~~~~~~~~

A command packet is one beat, with ``act_tuser`` = 2'b11 and ``act_tlast`` = 1.
A command beat without ``act_tlast`` is still taken as a whole packet and is
counted in ``ERR_ACT``.

=============  ============================================================
field          meaning
=============  ============================================================
``[7:0]``      opcode
``[15:8]``     register address (write register)
``[63:32]``    data (write register)
=============  ============================================================

Other bits are ignored.

======  ==================  =======================================================
opcode  command             action
======  ==================  =======================================================
0x01    write register      writes ``[63:32]`` to the register at ``[15:8]``
0x02    read status         sends a status packet of kind 0x01 (see Ordering)
0x03    MBIST start         runs the memory test and sends a status packet of
                            kind 0x02, or of kind 0x03 if it is rejected
0x04    read and clear      revision C: sends a status packet of kind 0x01 as read
                            status does, and restarts the three counters as the
                            packet takes them (see Status packet); in revisions A
                            and B, counted in ``ERR_ACT`` like any other opcode
other   none                counted in ``ERR_ACT``
======  ==================  =======================================================

A beat is counted once in ``ERR_ACT``, however many of these rules it breaks.

Registers
~~~~~~~~~

=======  ===============  ======  ========  ===========================================
address  name             width   reset     function
=======  ===============  ======  ========  ===========================================
0x00     THRESHOLD        15      0x7FFF    magnitude threshold for outliers (FP16 bits
                                            14:0); the reset value flags nothing in
                                            revision A and no finite value in
                                            revision B (see Revisions)
0x01     CLEAR_COUNTERS   (none)  (none)    a write clears ``ERR_ACT``, ``ERR_FILL`` and
                                            ``OVERFLOW``
=======  ===============  ======  ========  ===========================================

THRESHOLD takes data bits ``[46:32]``; the rest are ignored. A write to
another address is counted in ``ERR_ACT``. A write takes effect for the first
tile packet after the command.

Result stream
-------------

Result packet
~~~~~~~~~~~~~

Each tile gives one result packet of 16T beats, tokens in order and rows 0 to
255 in order within a token. Beat 16t + j carries rows 16j to 16j + 15 of
token t: ``res_tdata[16i+15:16i]`` is the BF16 result y[t][16j + i].
``res_tuser`` is 2'b01 on the first beat and 2'b00 on the others, and
``res_tlast`` is high on the last. Result packets leave in tile order.

Status packet
~~~~~~~~~~~~~

A status packet is one beat with ``res_tuser`` = 2'b11 and ``res_tlast`` = 1.

=============  ===============  =============================================
field          name             meaning
=============  ===============  =============================================
``[7:0]``      KIND             0x01 status read, 0x02 MBIST report,
                                0x03 MBIST rejected
``[11:8]``     TILE             tile count modulo 16 (the next tile's number)
``[30:16]``    THRESHOLD        the register
``[47:32]``    ERR_ACT          activation beats and packets that did not fit
``[63:48]``    ERR_FILL         fill beats that did not fit
``[79:64]``    OVERFLOW         elements over the threshold that found no slot
``[122:80]``   MBIST_FAIL       one sticky flag per SRAM (map below)
``[123]``      MBIST_DONE       a test has completed since reset
=============  ===============  =============================================

The three counters are 16 bits wide and stop at 0xFFFF. Other bits are 0.

A status packet takes the counters in its capture cycle, which is the cycle
before its beat is first offered on ``res_tvalid``. The packet holds every
event counted before the capture cycle. An event counted in the capture cycle
itself is in the counter from the next cycle on. A fill beat that does not
fit, taken in cycle n, is counted in cycle n + 2. A command's own ``ERR_ACT``
event is in the status packet that it sends.

Read and clear (opcode 0x04, revision C) waits and sends its packet exactly
as read status does. At the end of its capture cycle ``ERR_ACT``, ``ERR_FILL``
and ``OVERFLOW`` restart: each takes the events counted in the capture cycle
and nothing else. Every event therefore appears in exactly one read-and-clear
packet, unless CLEAR_COUNTERS or a reset discards it first. In the capture
cycle ``ERR_ACT`` takes at most 1 (command errors are counted only as a
command is accepted, and none is accepted while a status packet waits),
``ERR_FILL`` at most 1 and ``OVERFLOW`` at most 16. A counter that has stopped
at 0xFFFF reports 0xFFFF and restarts in the same way. MBIST reports and
status reads of opcode 0x02 take the counters without restarting them.

MBIST_FAIL bit 0 is ``u_act_buf0``, bit 1 ``u_act_buf1``, bit 2
``u_outlier_buf``, and bit 3 + 5p + i is SRAM i of partition ``u_part<p>``,
where i = 0 to 3 are ``u_wbank0`` to ``u_wbank3`` and i = 4 is ``u_gather``.

Fill stream
-----------

The fill stream carries INT4 weight beats and FP16 column beats, told apart by
``fill_tuser[0]``. A fill beat whose ``fill_tlast`` is not as expected (below)
is counted in ``ERR_FILL`` and otherwise taken.

===========  =================================================
field        weight beat
===========  =================================================
``[0]``      0
``[1]``      tile parity
``[11:2]``   beat index n (0 to 1023)
``[16:12]``  0
===========  =================================================

===========  =================================================
field        column beat
===========  =================================================
``[0]``      1
``[4:1]``    beat index j (0 to 15)
``[16:5]``   tag, equal to the request that the column answers
===========  =================================================

Weight tile
~~~~~~~~~~~

A weight tile is 1,024 beats with indices 0 to 1023 in order. Beat n belongs
to partition p = n mod 8 and holds channels 2w and 2w + 1 (w = n div 8) of that
partition's 32 rows, as ``fill_tdata[128k + 4r + 3 : 128k + 4r]`` = W[32p + r][2w
+ k], a two's complement INT4 code, for k = 0, 1 and r = 0 to 31.

The DMA numbers its weight tiles as the engine numbers its tile packets: the
weights of tile i carry parity i mod 2 and fill weight bank i mod 2. The DMA
starts a weight tile of parity b only in a cycle in which ``fill_bank_free[b]``
is high. A weight beat whose parity or index is not the one expected, or whose
tile starts while its bank is not free, is discarded and counted in
``ERR_FILL``. ``fill_tlast`` is expected on beat 1023.

Column
~~~~~~

A column answers one request and carries 256 FP16 weights in 16 beats, j = 0
to 15 in order: ``fill_tdata[16i+15:16i]`` = V[16j + i], the column's value for
row 16j + i. Beats 2p and 2p + 1 belong to partition p. ``fill_tlast`` is
expected on beat 15. The beats of one column are not interleaved with those of
another column, but weight beats may stand between them at any point.

Columns return in request order. The engine matches beat 0 of a column with
the oldest request that has no column yet. If the tag differs, or no request
is waiting, the column's beats are discarded and counted in ``ERR_FILL``, and
the request stays outstanding. A column beat whose index is not the one
expected is discarded and counted in the same way.

The DMA stores each column already divided by the row's INT4 scale (V[r] =
W_fp[r] / s_r), so that the INT8 and FP16 paths add in the same code units; the
vector unit applies s_r to the BF16 results.

Flow control
~~~~~~~~~~~~

``fill_tready`` is a register. It is high when every partition's input queue
has room for any beat that can arrive before the register can fall again, so a
beat never waits for one partition while another could take it, and no beat
is lost. Each partition's queue holds at least 4 beats and returns a credit to
the south end of the spine as each beat reaches the head of the queue, before
the beat is written to its SRAM. A beat sent on that credit reaches the queue 4
cycles later at the soonest, and the head is written within 2 cycles, because
the bank being filled is never read and the FP path reads the gather buffer at
most every other cycle. The DMA must not rely on ``fill_tready`` staying high.

``fill_bank_free[b]`` is high from reset, and from the end of the last pass of
the tile that used bank b, until weight beat 0 of the next tile of parity b is
taken in cycle n; it is low from cycle n + 2. It is low during an MBIST run.

Requests
--------

The engine asks the DMA for a channel's FP16 weight column with one transfer on
the request port: ``req_channel`` = {tile number modulo 16, channel}. Requests
leave in the order the channels were flagged. When the beat that flags the
channel is taken in cycle n: if every earlier request has been taken before
cycle n, ``req_valid`` is high in cycle n + 5 at the latest. Several channels
flagged by one beat leave one per cycle, in channel order. The queue holds 32
requests, the most that two tiles can have outstanding, so it never fills.

Numerics
--------

The engine computes, for every token t and row r,

``y[t][r] = BF16( FP32(acc[t][r] x 2^(E_t - 21)) + fsum[t][r] )``

where acc is the INT8 x INT4 dot product over the channels kept in the INT8
path, E_t is the token's exponent, and fsum is the FP32 dot product over the
token's outlier slots. Each step is defined below. The model follows it bit for
bit.

Outlier flags and slots
~~~~~~~~~~~~~~~~~~~~~~~

An element x is over the threshold when its magnitude bits ``x[14:0]``, read as
an unsigned number, exceed THRESHOLD. NaN therefore counts as over any
threshold below its magnitude bits, and infinity as over any threshold below
0x7C00. In revision B an element whose exponent field ``x[14:10]`` is 31
(infinity or NaN) is over the threshold whatever THRESHOLD holds (see
Revisions).

Within a tile, elements are visited in token order and, within a token, in
channel order. A channel is flagged by its first element that is over the
threshold, if fewer than 16 channels have been flagged in the tile so far: it
takes the next slot (0 to 15) and a request {tile, channel} is queued. From the
flagging element on, every element of that channel in the tile goes to the FP
path, whatever its magnitude: its INT8 code is 0 and its FP16 value is kept in
the slot. Elements of earlier tokens stay in the INT8 path, so each element is
counted once.

An element that is over the threshold in a channel without a slot, once 16
channels are flagged, stays in the INT8 path. It is left out of the exponent
search, quantized at the token's scale like any other element (which saturates
it in all but rare cases), and counted in ``OVERFLOW``.

Token exponent
~~~~~~~~~~~~~~

An element is in the exponent search when it is in the INT8 path and not over
the threshold. For each such element take its exponent field F = ``x[14:10]``,
with F = 0 (zero and subnormals) taken as 1. E_t is the largest of these, and 1
if the token has none (all elements in the FP path or over the threshold).
Infinity and NaN have F = 31 and count like any other value. An all-zero token
has E_t = 1 and all codes 0.

Quantization
~~~~~~~~~~~~

Every element of the INT8 path is coded at the scale 2^(21 - E_t). With sign S,
F' = max(F, 1), significand M = ``x[9:0]`` + 1024 for F > 0 and M = ``x[9:0]``
for F = 0, and d = E_t - F' + 4:

* if d >= 0, the magnitude is M / 2^d rounded to the nearest integer, ties to
  even, and then limited to 127;
* if d < 0, the magnitude is 127.

The code is the magnitude with sign S (negative zero is 0). Elements in the FP
path have code 0. Infinity and NaN follow the same rule, which gives ±127 when
they are over E_t. An in-path element has d >= 4, so its code is at most
``round(2047 / 16)`` = 128, limited to 127.

INT8 path
~~~~~~~~~

``acc[t][r]`` is the exact sum over all 256 channels of code[t][c] x W[r][c],
with W a two's complement INT4 code (-8 to 7). Its magnitude is at most
256 x 127 x 8 = 260,096, so it fits a 20-bit two's complement accumulator.

FP path
~~~~~~~

For each slot s = 0 to S-1 of the tile (S flagged channels), x_o[t][s] is the
token's FP16 value in the slot, or +0 for tokens before the flagging token,
and V[r][s] is the column's value for row r. Each product p = x_o x V is
computed exactly and represented in FP32; it is never subnormal and never
overflows, because FP16 x FP16 spans 2^-48 to under 2^32. Products with
infinity or NaN follow IEEE 754: infinity times zero is NaN.

``fsum[t][r]`` starts at +0 and adds the products in slot order, s = 0 first,
with one IEEE 754 binary32 addition per product, rounded to nearest even.
Every finite value that arises is a multiple of 2^-48, so no FP32 subnormal
arises, and none overflows. A NaN result is always the canonical NaN
0x7FC00000. With S = 0, fsum is +0.

Merge and BF16 result
~~~~~~~~~~~~~~~~~~~~~

``acc x 2^(E_t - 21)`` is converted to FP32 exactly (an integer of at most 20
bits times a power of two between 2^-20 and 2^10; zero gives +0). It is added
to fsum with one IEEE 754 binary32 addition, rounded to nearest even. The sum
is rounded to BF16 by keeping its upper 16 bits, rounded to nearest even on the
lower 16. A NaN sum gives the canonical BF16 NaN 0x7FC0. Infinities pass
through with their sign. No BF16 subnormal arises, for the same reason as
above.

Schedule
--------

Compute passes
~~~~~~~~~~~~~~

All partitions compute in lockstep from a sequencer at the top. A tile's
32T (token, row) pairs of each partition are taken in the order k = 32t + r,
``LANES`` pairs a pass (``LANES`` is set in ``gemv_pkg``, 32 by default, and may
be 24, 28, 32 or 40). A pass sweeps the 256 channels, one a cycle, and the two
FP16 multipliers of each partition take the pass's pairs against the tile's S
slots, two products a cycle. A pass spans at most two tokens and lasts
max(256, ceil(LANES x S / 2)) cycles. The INT and FP sums of a pass are held
for the merge while the next pass runs, so passes follow back to back.

=====  ==================  ===============================  ================
LANES  passes at T = 8     cycles a tile, S <= 512/LANES    cycles, S = 16
=====  ==================  ===============================  ================
24     11                  2,816                            2,816
28     10                  2,560                            2,560
32     8                   2,048                            2,048
40     7                   1,792                            2,240
=====  ==================  ===============================  ================

The rate holds while the DMA starts each column within 500 cycles of taking
its request.

Tile order and ping-pong
~~~~~~~~~~~~~~~~~~~~~~~~

Tile i uses activation buffer i mod 2, weight bank i mod 2, gather bank i mod 2
and outlier half i mod 2. Its first pass starts when its ingress is complete,
all 1,024 of its weight beats and all S of its columns have been written into
the partitions' SRAMs, and the last pass of tile i-1 has ended. The buffers of
tile i-1 are free from the end of its last pass, so the ingress of tile i+1 may
start then. A token's 16 result beats leave once the pass that computes its
last rows has merged, and result packets leave in tile order.

Ordering on shared resources
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================  ==================================================
resource                       outcome
=============================  ==================================================
outlier buffer port            the sequencer's reads of outlier values win; the
                               ingress waits. Pass 1 writes and pass 2 reads of
                               one token never meet, as they are in sequence.
gather buffer port             the FP path's reads win; a column beat waits in
                               the partition's queue and is written in a free
                               cycle. Column writes go to the other bank.
weight banks                   the bank being filled is never the bank being
                               read, because a tile starts only when its bank
                               is full and a bank refills only after its tile.
fill credits                   one counter per partition; beats are written in
                               arrival order within a partition; the order
                               between partitions is free.
request queue                  one request enters per cycle, in flag order; the
                               DMA takes them in that order.
command during a tile          a command waits until the ingress of every
                               earlier tile is complete; write register then
                               acts at once, read status and MBIST start wait as
                               below.
read status                    waits until every earlier tile has sent its last
                               result beat, then the status packet is sent.
read and clear                 as read status, so a tile's events are in the
                               packet when the tile comes before the command;
                               commands after it wait until its packet has been
                               loaded, so a CLEAR_COUNTERS write or an MBIST
                               start behind it acts after the restart, and one
                               before it has acted before the capture.
MBIST start                    waits until every earlier tile has sent its last
                               result beat and no request is outstanding; then,
                               if a weight bank holds or is receiving beats, it
                               is rejected (status kind 0x03); otherwise the test
                               runs (see MBIST).
reset in mid-transfer          see Clock and reset.
=============================  ==================================================

While a command waits, ``act_tready`` is low.

MBIST
-----

MBIST start runs March C- on all 43 SRAMs at once:
⇕(w0); ⇑(r0, w1); ⇑(r1, w0); ⇓(r0, w1); ⇓(r1, w0); ⇕(r0), with solid data
backgrounds of all zeros and all ones. Addresses run from 0 to 255 (255 to 0
going down); an SRAM with fewer words ignores the operations on addresses it
lacks. One operation takes one cycle, so the test takes 2,560 cycles. Each
SRAM's read data is compared with the expected background, and a mismatch sets
that SRAM's sticky flag in MBIST_FAIL. The flags are cleared when the test
starts and by reset.

From the end of the command's wait until the status packet has left,
``fill_tready`` and ``fill_bank_free`` are low and ``act_tready`` is low. After
the status packet, every bank and buffer counts as empty, the tile count is
unchanged, and the DMA may refill from the next tile. Software must stop the
DMA at a tile boundary with both weight banks empty before it sends MBIST
start, and restart it afterwards; a start that finds a bank filled or filling
is rejected and changes nothing. The whole exchange, from the command's first
beat to the status packet's last beat, takes under 3,000 cycles when the
engine is idle.

Partition interface
-------------------

``gemv_partition`` owns output rows 32p to 32p + 31 of the engine. Every port is
registered at the partition's edge. Timing below is stated at the partition's
ports.

==================  ====  =====  ===================================================
port                dir   width  function
==================  ====  =====  ===================================================
clk                 in    1      clock
rst_n               in    1      synchronous reset from the top's reset pipeline
test_mode           in    1      clock gate test enable
scan_en             in    1      scan shift enable
scan_in             in    8      scan chain inputs
scan_out            out   8      scan chain outputs
bc_valid            in    1      a pass cycle
bc_first            in    1      first cycle of a pass
bc_last             in    1      last cycle of a pass
bc_bank             in    1      tile parity (bank) of the pass, with bc_first
bc_first_pair       in    8      pair index k of lane 0, with bc_first
bc_pairs            in    6      number of valid lanes (1 to LANES), with bc_first
bc_slots            in    5      S, with bc_first
bc_exp0, bc_exp1    in    5      E of tokens t0 = bc_first_pair div 32 and t0 + 1,
                                 with bc_first
bc_act0, bc_act1    in    8      INT8 codes of tokens t0 and t0 + 1 at this
                                 cycle's channel
bc_out0, bc_out1    in    16     FP16 outlier values of tokens t0 and t0 + 1 in
                                 this cycle's slot
hold_free           out   1      the merge holds no sums
fill_valid          in    1      a fill beat for this partition
fill_column         in    1      0 weight beat, 1 column beat
fill_bank           in    1      bank (tile parity)
fill_word           in    7      weight: w (0 to 127); column: {2'b00, slot, half}
fill_data           in    256    beat data, as on ``fill_tdata``
fill_credit         out   1      one pulse for each beat reaching the queue's head
result_pop          in    1      take one result word
result_avail        out   1      at least 8 result words are waiting
result_valid        out   1      result_data holds a popped word
result_data         out   64     four BF16 results
bist_active         in    1      SRAM ports are driven by the MBIST bus
bist_clear          in    1      clear the fail flags
bist_valid          in    1      an operation this cycle
bist_write          in    1      1 write, 0 read and compare
bist_data           in    1      background: 0 all zeros, 1 all ones
bist_addr           in    8      address
bist_fail           out   5      sticky flags: u_wbank0 to u_wbank3, u_gather
==================  ====  =====  ===================================================

Broadcast
~~~~~~~~~

A pass is L consecutive cycles with ``bc_valid`` high, the first with
``bc_first`` and the last with ``bc_last``, L = max(256, ceil(LANES x S / 2)).
The sequencer may insert cycles with ``bc_valid`` low only before the last
cycle of a pass or between passes. In pass cycle i (counting valid cycles from
0):

* for i < 256, ``bc_act0`` and ``bc_act1`` are the codes of channel c = i for
  tokens t0 and t0 + 1 (0 where a token is beyond the tile);
* for i < LANES x S / 2, with h = LANES / 2, the slot is s = i div h and the
  cycle's two products are for lanes 2(i mod h) and 2(i mod h) + 1, and
  ``bc_out0`` and ``bc_out1`` are x_o[t0][s] and x_o[t0 + 1][s].

Lane l of the pass computes pair k = ``bc_first_pair`` + l, that is token k div
32 and row k mod 32, if l < ``bc_pairs``. The sequencer ends a pass (sends
``bc_last``) only while every partition shows ``hold_free``, which may stall it
when the result stream is held back.

Results
~~~~~~~

Each partition packs its merged results in pair order, four to a 64-bit word,
``result_data[16i+15:16i]`` being row 4u + i of the word's token. A token's 32
rows are 8 words. ``result_avail`` is high while at least 8 words are waiting
and reflects a pop within 4 cycles. A ``result_pop`` in cycle n gives the next
word with ``result_valid`` in cycle n + 2. The top pops 8 words from each
partition in turn, partition 0 first, to build the 16 beats of a token.

Fill and credits
~~~~~~~~~~~~~~~~

A weight beat with ``fill_word`` = w writes channel 2w into SRAMs 2b (rows 0 to
15) and 2b + 1 (rows 16 to 31) of bank b in one cycle, and channel 2w + 1 in the
next. A column beat is written to ``u_gather`` word 32b + 2 x slot + half in
one cycle. The queue holds ``FILL_QUEUE`` beats (4) and ``fill_credit`` pulses
once for each beat, in the first cycle in which the beat is the queue's head.

MBIST bus
~~~~~~~~~

While ``bist_active`` is high the partition's SRAM ports are driven from the
bus. Each operation with ``bist_valid`` applies to every SRAM of the partition
at ``bist_addr``, if the SRAM has that address. A read compares the data one
cycle later with the background ``bist_data`` and sets the SRAM's flag on a
mismatch. ``u_gather`` has words 0 to 63 alone. The flags hold until
``bist_clear`` or reset.

Reset
~~~~~

``rst_n`` may be low for a single cycle. From the second cycle after ``rst_n``
is first low to the second cycle after it is high again, ``result_valid``,
``result_avail`` and ``fill_credit`` are low, ``hold_free`` is high and
``bist_fail`` is 0. A reset drops every pass, beat and result word in flight:
afterwards the queue, the merge and the result words are empty, and the
sender holds ``FILL_QUEUE`` credits again. SRAM contents are kept.

Limits
~~~~~~

What drives a partition keeps these rules, as the top does. The partition's
own testbench keeps them, and drives most of them at their limits.

=====================  =========================================================
item                   rule
=====================  =========================================================
pass shape             ``bc_first_pair`` and ``bc_pairs`` are multiples of 4,
                       ``bc_pairs`` from 4 to ``LANES``;
                       ``bc_first_pair`` mod 32 + ``bc_pairs`` <= 64 and the
                       pairs lie within the tile's 32T pairs
pass values            ``bc_slots`` from 0 to 16, the tile's column count;
                       ``bc_exp0`` and ``bc_exp1`` from 1 to 31; every FP16
                       value, infinities and NaNs included, in ``bc_out0``,
                       ``bc_out1`` and the columns
pass start             a pass on bank b starts at least 4 cycles after the
                       credit of the last beat of its tile
bank in use            no beat for bank b (weights or columns) is in the queue
                       or arrives while a pass on bank b runs
credits                the sender starts from reset with ``FILL_QUEUE``
                       credits, spends one on each beat, and spends a credit
                       that pulses in cycle n no sooner than in cycle n + 4
results                a burst of 8 pops, not always in consecutive cycles,
                       starts only while ``result_avail`` is high, and no
                       sooner than 4 cycles after the last pop of the burst
                       before; words therefore leave in groups of 8
MBIST bus              ``bist_active`` rises only while no pass runs, the queue
                       is empty and ``hold_free`` is high, and passes and beats
                       wait until it has fallen
=====================  =========================================================

Scan
----

In the shift mode (``test_mode`` = 1, ``scan_en`` = 1) every register of the
engine is on a scan chain. Chains 8p to 8p + 7 of ``scan_in`` and ``scan_out``
belong to ``u_part<p>`` and chains 64 to 67 to the top. No chain crosses a
partition boundary or holds more than 800 flops. ASAP7 scan flops have only an
inverted output, so a chain may invert data. In release 2.1 one register is on
no chain: the read-and-clear flag of revision C, which is a spare flop of the
top. It follows the command beat every cycle and is read only while a status
beat loads, so a reset after scan leaves it harmless.

Revisions
---------

==========  ==================  ===============================================
revision    releases            change
==========  ==================  ===============================================
A           1.0, 1.1            the first issue
B           1.2, 2.0            an element whose exponent field ``x[14:10]``
                                is 31 is over the threshold whatever THRESHOLD
                                holds
C           2.1                 opcode 0x04, read and clear (Command packet,
                                Status packet)
==========  ==================  ===============================================

In revision A, with THRESHOLD at 0x7C00 or above (the reset value
included), an infinity or a NaN stays in the INT8 path. Its exponent field
of 31 becomes the token's exponent E_t, every finite element of the token
then quantizes to a code of 0 or near it, and the non-finite element becomes
a finite code, so the token's results come out finite and wrong, and nothing
flags them.

In revision B such an element takes a slot if one is free, and the FP path
carries it as IEEE 754 requires (Numerics, FP path); it is left out of the
exponent search. With the slots full it is counted in OVERFLOW, as any
element over the threshold. THRESHOLD keeps its width, reset value and read
back, and its reset value now flags no finite value. The reference model
follows revision B when the testbench is given ``+revision=B``, and the RTL
change is the patch ``eco/revision_b.patch``, which release 1.2 carries as
an ECO on the layout of release 1.1.

In revision C, software reads and clears the counters with one command, so
that events between a status read and a CLEAR_COUNTERS write are no longer
lost. Software tells the revisions apart by sending opcode 0x04 once after
reset: revision C answers with a status packet, and revisions A and B send
nothing and count the command in ``ERR_ACT``, which a following read status
shows. A reset that takes effect in the cycle in which a read and clear would
take the counters wins over the restart: the counters take 0, and the packet,
like every transfer in flight, is lost. The reference model follows revision
C when the testbench is given ``+revision=C``, and the RTL change is the patch
``eco/revision_c.patch`` on the grade's revision-B copy, which release 2.1
carries as an ECO on every layer of release 2.0's top.
