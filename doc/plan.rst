=========================
Psammite-GEMV design plan
=========================

Psammite-GEMV is the GEMV engine that serves one HBM3 channel of the
accelerator. It multiplies a tile of up to 8 FP16 activation tokens of 256
channels by the INT4 weights of 256 output rows and returns the results in
BF16. Channels whose activations exceed a programmed threshold are taken out
of the INT8 path and computed in FP16 against a weight column that the DMA
fetches on demand. The engine is built in ASAP7 for a 1.2 GHz clock
(0.833 ns). That rate matches the channel, whose 64 pins at 4.8 Gb/s carry
64 x 4.8 / 256 = 1.2 G beats of 256 bits a second.

Every port, packet format, register, numeric rule and reset rule is given in
the Interface specification. This plan refers to it and does not repeat it.


Levels and sizes
================

The engine has one top level and eight copies of one hardened partition.
Partition p (``u_part0`` to ``u_part7``) owns output rows 32p to 32p+31.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 36 10 10

   * - Level
     - Module
     - Instances
     - SRAMs
     - Planned cells
     - Flops at most
   * - top
     - ``gemv_engine``
     - 1
     - ``u_act_buf0``, ``u_act_buf1`` (fakeram_256x64),
       ``u_outlier_buf`` (fakeram7_128x64)
     - 15,000
     - 3,200
   * - partition
     - ``gemv_partition``
     - ``u_part0`` to ``u_part7``
     - ``u_wbank0`` to ``u_wbank3`` (fakeram_256x64),
       ``u_gather`` (fakeram7_64x256)
     - 26,000 each
     - 6,400 each
   * - engine
     -
     -
     - 3 + 8 x 5 = 43
     - 15,000 + 8 x 26,000 = 223,000
     - 3,200 + 8 x 6,400 = 54,400

The flop limits come from the scan chains. A partition has 8 chains of at
most 800 flops (8 x 800 = 6,400) and the top has 4 (4 x 800 = 3,200). One
token in FP16 is 256 x 16 = 4,096 bits, more than the whole top budget, so
the top never holds a token in flops and stages it in ``u_outlier_buf``
instead.

Every SRAM is instantiated through a wrapper (``sram_256x64``,
``sram_128x64``, ``sram_64x256``). The wrapper instance carries the name in
the table and the macro inside it is ``u_macro`` (for example
``u_part3/u_wbank2/u_macro``). The macros have no write mask, so every write
is a whole word and every buffer layout below is chosen for that. The
project's own behavioural model of each macro reads in one cycle. Clock gates
are instantiated through ``clock_gate`` around ICGx1_ASAP7_75t_R, with
``test_mode`` on its SE pin, and the reset synchronizer through
``reset_sync``.

The package ``gemv_pkg`` holds ``LANES``, the number of INT8 x INT4 MAC lanes
in a partition, and the other sizes. It may be 24, 28, 32 or 40, and
throughput then follows the table in Compute passes. ``LANES`` stays at 32
after the first synthesis, which brings the total nearest 223,000 placed
cells:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Count at ``LANES`` = 32
     - Partition
     - Top
     - Engine
   * - synthesized cells
     - 22,181
     - 13,053
     - 190,501
   * - placed cells, taps excluded, before the clock tree
     - 23,692
     - 21,076
     - 210,612
   * - flops
     - 6,180
     - 3,160
     - 52,600

The clock tree, hold repair and routing repair bring the routed partition
to 25,625 cells (run P2), which puts the routed engine near 226,000. At 28
lanes a partition synthesizes to 20,839 cells and 5,743 flops, 1,342 cells
fewer, which puts the engine near 215,000, further below the target than 32
lanes puts it above. At 40 lanes a partition needs about 7,055 flops, over
the 6,400 that its eight chains hold, and a tile with 16 slots takes 2,240
cycles, over the 2,150 of the throughput goal.


Data path and schedule
======================

Tiles and commands
------------------

A tile packet on the activation stream carries T tokens (1 to 8) of 256 FP16
channels, token by token. A token is 256 x 16 / 256 = 16 beats. The header
gives T and the tile tag, which is the running tile number since reset modulo
16. Bit 0 of the tag is the tile's parity. Command packets (configuration
writes, status reads and the MBIST start) travel on the same stream, and
``act_tuser`` marks the first beat of every packet and whether it is a
command. Packets are processed in order, so a configuration write affects
only the tiles after it. The packet formats are in the Interface
specification, section Activation stream.

Ingress
-------

The ingress at the north end of the spine handles each token in two passes,
because the token's power-of-two scale depends on its largest element and
must be known before any element is quantized.

1. The first pass writes the 16 beats into words 64 to 127 of
   ``u_outlier_buf`` (each 256-bit beat is four 64-bit words, and
   16 x 4 = 64). Each element is compared with the threshold, and the largest
   exponent is found among the elements that stay in the INT8 path.
2. The second pass reads the token back, quantizes it (round to nearest even,
   saturate to +-127) and writes it to the filling activation buffer, 8
   channels a word, token t and channel c at address 32t + c div 8.

``u_outlier_buf`` is single-ported. It serves both passes and the compute
side's reads of outlier activations, which take priority. A token needs 64
writes and 64 reads, about 130 cycles with the turnarounds, and an 8-token
tile about 8 x 130 = 1,040 cycles plus its header, about 1,050. That is half
of the 2,048 cycles that the tile's compute takes, so the ingress of tile
i+1 is hidden behind the compute of tile i.

Outlier split
-------------

Channel c is flagged by its first element in a tile whose magnitude exceeds
the threshold. It takes the next of 16 slots, and a request for it is queued
for the DMA. The 12-bit request is the 4-bit tile tag and the 8-bit channel.
From the flagging element on, every element of channel c in that tile goes to
the FP path, with its INT8 code written as 0 and its FP16 value kept in the
slot. Elements of earlier tokens stay in the INT8 path, so each element is
counted exactly once.

Once 16 channels are flagged, a further channel over the threshold gets no
slot and no request. Its elements stay in the INT8 path but are left out of
the largest-exponent search, and they are then quantized at the token's
scale like any other element. An element far above the rest of its token
therefore saturates to +-127 instead of setting a scale that would round
every other element to 0. Each such element is counted in the status
packet's overflow counter.

The outlier values of a token are collected in one 256-bit register (16
slots of 16 bits) and written as 4 words into words 0 to 63 of
``u_outlier_buf``. That half holds two tiles of 8 x 4 = 32 words, tile i at
words 32 (i mod 2) to 32 (i mod 2) + 31.

The DMA's fetch decides when the FP path can start. When the flagging beat
is taken in cycle n and every earlier request has been taken before cycle n,
``req_valid`` is high in cycle n + 5 at the latest. The queue sits at the south end of the spine next
to the ``req_`` pins, about 500 um from the ingress, and the 5 cycles are
spent in these register stages.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Stage
     - Register
   * - 1
     - ``act_`` input register at the north end
   * - 2
     - threshold compare and slot assignment
   * - 3
     - request station in the middle of the spine
   * - 4
     - request queue at the south end
   * - 5
     - output register driving ``req_valid`` and ``req_channel``

Fill
----

The fill stream carries two kinds of beat.

* A weight beat holds the INT4 weights of 2 channels for the 32 rows of one
  partition (2 x 32 x 4 = 256 bits). A partition takes 128 beats for its 256
  channels and a tile takes 8 x 128 = 1,024.
* A column beat holds 16 rows of one slot in FP16 (16 x 16 = 256 bits). A
  column of 256 rows is 16 beats.

Weight beat n of a tile goes to partition n mod 8 as word n div 8, so each
partition receives one weight beat in 8 cycles and writes it in 2 cycles (one
channel into both SRAMs of the bank in each cycle). The 16 beats of a column
come in row order, two to each partition, and each is written in one cycle.
A full refill is 1,024 + 16 x 16 = 1,280 beats, which leaves 768 cycles of a
2,048-cycle tile unused.

The DMA starts a weight tile only while ``fill_bank_free`` shows its bank
empty, so a weight beat never waits on a busy bank and never blocks a column
behind it. Column beats may be placed between weight beats at any beat. The
DMA returns columns in request order. The top matches each column to its
slot in that order and checks its channel and tile tag against the request,
and a mismatch is counted in a status register.

Flow control uses one credit counter per partition at the south end.
``fill_tready`` is a register that is high while every partition holds a
credit, and each partition returns a credit as its input queue drains. A
ready computed in the same cycle from the addressed partition would need
450 + 420 = 870 ps of the 833 - 25 = 808 ps available, so no path runs from
``fill_tdata``, ``fill_tuser`` or ``fill_tvalid`` to ``fill_tready``. Each
partition's queue holds at least 4 beats and is sized to the measured credit
loop.

The INT4 code of row r is W / s_r for a row scale s_r that the engine never
sees. The DMA stores its FP16 columns already divided by s_r, so both paths
add in code units and the vector unit applies s_r to the BF16 results.

Buffer layouts
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Buffer
     - SRAMs and words
     - One word holds
     - Address
   * - activation buffer i mod 2
     - ``u_act_buf0`` or ``u_act_buf1``, 256 words
     - 8 INT8 codes of one token
     - 32t + c div 8
   * - token staging
     - ``u_outlier_buf`` words 64 to 127
     - 4 FP16 elements of the token being quantized
     - 64 + 4 x beat + part
   * - outlier activations
     - ``u_outlier_buf`` words 0 to 63
     - 4 slots of one token
     - 32 (i mod 2) + 4t + part
   * - weight bank b
     - ``u_wbank`` 2b (rows 0 to 15) and 2b+1 (rows 16 to 31)
     - 16 INT4 codes of one channel
     - channel c
   * - gather bank b
     - ``u_gather`` words 32b to 32b+31
     - 16 FP16 weights of one slot
     - 32b + 2j + h for rows 16h to 16h+15 of slot j

One read of a weight bank gives the INT4 weights of all 32 rows for one
channel.

Compute passes
--------------

All partitions run in lockstep under the sequencer at the top. A partition
has 32T (row, token) pairs, taken in the order k = 32t + r, ``LANES`` pairs
a pass. A pass sweeps the 256 channels at one a cycle, and in each cycle
every lane adds q[t][c] x w[r][c] to its accumulator. The largest sum is
256 x 127 x 8 = 260,096, below 2^19, so a signed 20-bit accumulator is
enough.

A pass starts at a multiple of ``LANES`` and spans at most two tokens for
every allowed ``LANES``, so the top broadcasts the two tokens' activation
words each cycle. A lane holds its accumulator on a zero code, which covers
the flagged channels. The two FP16 multipliers take the same pass's pairs
against the filled slots, ``LANES`` x slots products at two a cycle. Products
are exact in FP32 (two 11-bit significands give 22 bits) and are added in
slot order with one rounding per addition.

A pass lasts max(256, ceil(``LANES`` x slots / 2)) cycles, and a tile takes
ceil(32T / ``LANES``) passes. The INT and FP sums of one pass are held for
the merge while the next pass starts, so the pipeline's fill and drain cost
no cycles in steady state. For T = 8:

.. list-table::
   :header-rows: 1
   :widths: 15 20 35 30

   * - ``LANES``
     - Passes
     - Cycles per tile, up to 512 / ``LANES`` slots
     - Cycles per tile, 16 slots
   * - 24
     - ceil(256 / 24) = 11
     - 11 x 256 = 2,816
     - 2,816
   * - 28
     - ceil(256 / 28) = 10
     - 10 x 256 = 2,560
     - 2,560
   * - 32
     - 256 / 32 = 8
     - 8 x 256 = 2,048
     - 2,048
   * - 40
     - ceil(256 / 40) = 7
     - 7 x 256 = 1,792
     - 7 x 320 = 2,240

At 32 lanes the engine does 8 x 32 = 256 MACs a cycle, and
8 x 256 x 256 / 256 = 2,048 cycles a tile. 36 lanes are not offered, because
ceil(256 / 36) = 8 passes, the same as 32 lanes.

Merge and results
-----------------

For each pair the accumulator is scaled by the token's power of two,
converted to FP32 exactly (20 bits fit the 24-bit significand), added to the
FP sum with one rounding, and rounded to BF16 to nearest even. The handling
of subnormals, infinities and NaN at each step is given in the Interface
specification, section Numerics. Each partition sends its results to the top
on its 64-bit result port (4 BF16 values), and the top emits T x 16 result
beats a tile, token by token, rows 0 to 255 in order.

Activation broadcast
--------------------

An activation word passes at most 4 register stages from a buffer's read data
to a lane of the farthest partition: the read register at the north end, the
broadcast station in the middle of the spine, the partition's edge register
and the lane operand register. Every partition row sees the same number of
stages, so the broadcast reaches all rows in the same cycle.

Ping-pong
---------

Tile i uses activation buffer i mod 2, weight bank i mod 2, gather bank
i mod 2 and outlier half i mod 2. The compute of tile i starts when its
ingress, its weights and all its columns are in and tile i-1 has finished. A
bank is refilled only after the tile that reads it has finished. The ingress
(about 1,050 cycles) and the refill (1,280 cycles) of tile i+1 both fit in
the 2,048 cycles of tile i.

MBIST
-----

A controller at the top runs March C- on all 43 SRAMs at once. March C- takes
10 operations per word, so the 256-word SRAMs set the length at
10 x 256 = 2,560 cycles. The controller broadcasts each operation on the
pipelined ``bist_`` bus, and each partition compares its own read data and
keeps a sticky fail flag for each of its five SRAMs. A status packet on the
result stream returns all 43 flags. With the command packet, the bus
pipeline and the status packet the exchange takes under 3,000 cycles on an
idle engine, against the limit of 20,000 cycles.

The MBIST command first waits until every tile accepted before it has sent
its last result beat and no request is outstanding. MBIST may then run only
while both weight banks are empty and not filling. If a weight bank holds or
is receiving beats when the wait is over, the command is rejected with a
status packet of kind "MBIST rejected" and nothing is overwritten. Otherwise
the MBIST select register is set, and ``fill_tready`` and ``fill_bank_free``
stay low until the status packet has left. Afterwards every bank and buffer
counts as empty. You stop the DMA at a tile boundary before sending the
command, and restart it at the next tile once the status packet has arrived.


Floorplan
=========

Die and spine
-------------

The die is about 300 x 545 um, 1.82 times as tall as it is wide. A 50 um
spine runs up the middle, and the partitions, about 122 x 124 um each, stand
in two columns of four. The width is 122 + 50 + 122 = 294 um and the height
4 x 124 + 3 x 10 = 526 um, with 10 um channels between the rows (at most
12 um). The west column is mirrored (MY) and the east column is at R0, so
that every partition's pins face the spine. Row 0 is the south row.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Row
     - West column (MY)
     - East column (R0)
   * - 3 (north)
     - ``u_part6``
     - ``u_part7``
   * - 2
     - ``u_part4``
     - ``u_part5``
   * - 1
     - ``u_part2``
     - ``u_part3``
   * - 0 (south)
     - ``u_part0``
     - ``u_part1``

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Spine part
     - Contents
   * - north end
     - ``u_act_buf0``, ``u_act_buf1``, ``u_outlier_buf``, the ingress, the
       command decoder, the MBIST controller, the sequencer and the result
       collector
   * - middle
     - one fill station, one station each for the broadcast, result and
       MBIST buses, and the clock trunk
   * - south end
     - the fill input registers, the request queue, the reset synchronizer
       and the clock entry

The ``act_`` and ``res_`` ports are on the north edge, facing the vector
unit. The ``fill_`` and ``req_`` ports are on the south edge, facing the DMA,
together with ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` and
``scan_out``. Every top port is registered within a few microns of its pin.

Partition
---------

All 454 partition pins sit on the spine edge, which gives them about 0.27 um
each along the 124 um edge. From north to south they follow the bus order
``bc_*``, ``hold_free``, ``result_*``, ``clk`` (at mid-height), ``bist_*``,
``fill_*``, ``scan_*``, ``test_mode`` and ``rst_n``.

Every SRAM has its pins on one long side and none is turned by 90 degrees, so
the partition is drawn as columns from the spine edge. For the R0 copy, with
the spine to the west:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Column
     - Width (um)
     - Contents
   * - strip
     - 20
     - pins, fill queue, BIST muxes and the FP path
   * - gather
     - 33.25
     - ``u_gather`` at R0, at mid-height, pins facing the strip
   * - banks
     - 16.72 + 25 + 16.72 = 58.44
     - bank 0 at the north edge (``u_wbank0`` MY, ``u_wbank1`` R0) and bank 1
       at the south edge (``u_wbank2`` MY, ``u_wbank3`` R0), each a facing
       pair across a 25 um channel that opens into the lane band
   * - total
     - 111.7
     - about 118 um with the macro halos, of the 122 um width

The two banks take 2 x 42 = 84 um of the 124 um height and leave a band of
40 um between them. The gather buffer (46.8 um) does not fit that band, which
is why it has its own column. The lane array fills the band and the two
channels, rows 0 to 15 beside the MY SRAMs and rows 16 to 31 beside the R0
ones. The MY copies in the west column are the mirror image.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Macro
     - Size (um)
     - Pins
     - Count per partition
   * - fakeram_256x64
     - 16.72 x 42
     - 139 on one 42 um side
     - 4
   * - fakeram7_64x256
     - 33.25 x 46.8
     - 521 on one 46.8 um side
     - 1
   * - fakeram7_128x64
     - 16.72 x 21.6
     - 138 on one 21.6 um side
     - top only

Utilization
-----------

The partition's utilization target is 53%. The plan's 122 x 124 um assumed
26,000 cells, of which the macros take
4 x 16.72 x 42 + 33.25 x 46.8 = 4,365 um². After the first synthesis at
``LANES`` = 32 (22,181 cells, 6,180 flops) the outline was re-derived from
the cell area: the width follows from the columns (20 + 33.25 + 2 x 2 +
16.72 + 25 + 16.72 = 115.69 um of core) and the height from
(cell area / 0.53 + macro area) / width, which gives a core of
115.7 x 102.1 um and a die of 117.9 x 104.2 um. Utilization is the standard
cell area over the core area that the macros leave free, taps excluded.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Target
     - Measured
   * - partition utilization
     - 53%
     - 54.4% (run P1, placement of ``gemv_partition``)

The smaller partition shortens the die to 287.9 x 515.2 um, still about 1.8
times as tall as it is wide, with channels of 10 um between the partitions.

Routing layers and power grid
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Level
     - Signal routing
     - Power
   * - partition
     - M1 to M6
     - grid on M1, M2, M5 and M6, supply pins on M6
   * - top
     - M1 to M7, also over the partitions
     - M7 to M9 mesh fed at the bump points and joined to the partitions'
       M6 supply pins, M8 and M9 for power only


Clocking
========

There is one clock, ``clk``, which enters at the port at the south end of the
spine. The trunk runs up the spine to the middle of the die and splits there
into a balanced tree with one tap at each partition row. Each partition has
one clock pin at mid-height on its spine edge and its own tree, and the SRAM
clock pins hang on its register tree.

The insertion delay from ``clk`` to every flop and SRAM clock pin is at most
590 ps in every mode, including the 5% late derate and the clock port's
driving cell. Skew is at most 100 ps, measured flat.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Insertion share
     - Delay (ps)
   * - top trunk and tree, before derate
     - 280
   * - partition tree, before derate
     - 240
   * - both with 5% late derate, (280 + 240) x 1.05
     - 546
   * - clock port driving cell
     - 25
   * - total
     - 571, which leaves 19 of the 590

The shares bound the insertion; skew binds the tree's shape. Measured flat on
the routed layout, with the late derate on the latest arrival and the early
derate on the earliest, a spread of 80 ps before derate reads about 115 ps,
because the derates alone part the partitions' registers, near 360 ps, from
the top's, near 290 ps, by some 30 ps. The top's tree therefore delays its
own registers towards the partitions' until the flat spread, derates
counted, comes within 85 ps. On run T8 that put the top's registers at a
mean of 328 ps at the slow corner (midway between early and late arrival,
the port's driving cell included), over the 280 ps share, while the
partitions' clock pins stand at 185 to 188 ps. The latest arrival anywhere
is 384.1 ps with derate, within the 590 ps limit, and the flat skew is
91.6 ps. With the spare cells of release 1.1 the same aim left a flat skew
of 98.9 ps, so the aim became 75 ps, which gave 95.6 ps, with the north
band's SRAMs, joined after the balance, arriving last (Spare cells).

The port budgets count from the mean clock arrival at the port registers,
and sign-off holds those registers within 41.7 ps (5% of 833 ps) of their
mean at every corner. The north group (``act_``, ``res_``) and the south
group (``fill_``, ``req_``) stand 545 um apart, and a south group tapped near
the clock port would arrive about 51 ps early. Both groups are therefore
clocked from the middle split through matched branches (same layer, same
buffer types and count) and never from a tap near a port. They are kept
within +-30 ps of the mean at the slow and fast corners.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - Mode
     - Period
     - ``test_mode``
     - ``scan_en``
     - MBIST
   * - func
     - 0.833 ns
     - 0
     - 0
     - not selected
   * - mbist
     - 0.833 ns
     - 0
     - 0
     - selected by its register
   * - shift
     - 10 ns
     - 1
     - 1
     - not used

Scan shift runs at 100 MHz on the same ``clk`` port. Each mode has its own
constraints, and the three modes read one common set of interface budgets.

``rst_n`` is asynchronous at the port and goes through the two-flop
``reset_sync`` at the south end of the spine. From there it is pipelined to
the partitions, and every flop uses a synchronous reset or none. The reset
rules and the minimum reset length are in the Interface specification,
section Clock and reset.


Clock-path slew
---------------

The slew at every pin of the clock network, from the port through trunk
buffers, tree buffers and clock gates to the flop and SRAM clock pins, is at
most 80 ps at every corner (``set_max_transition -clock_path`` in the
constraints of both levels). The limit comes from the kit's cells at the
slow corner:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Clock slew at the slow corner
     - 40 ps
     - 80 ps
     - 160 ps
   * - SDFHx1 clock to output (1.4 fF)
     - 90.9
     - 101.5
     - 116.5
   * - SDFHx1 setup, data falling (10 ps data slew)
     - 10.8
     - 22.4
     - 35.6

Each doubling of the clock slew beyond 40 ps costs a register path some 20 ps
of its 833 ps, and 80 ps is the last point of the Liberty tables below
sign-off's own bound. That bound is 60 ps at the register clock pins at the
typical corner, and the tree buffers' output slew is 1.41 times as large at
the slow corner as at the typical one (BUFx12f, 92 fF), so 60 ps typical
stands for 85 ps slow. The limit therefore binds each stage's load. A
BUFx12f reaches 80 ps at about 81 fF at the slow corner, and a stage's slew
is set by its own load and wire, not by the stages ahead of it. Two stages
of the top needed a change to keep under it. An ICGx1 clock gate drove the
root buffer of its gated tree, which the tree builder places among the
gate's registers up to 20 um away, at 93 ps, so the root buffer is moved
beside its gate once the tree is built, and a gated tree that then comes in
early is delayed before its gate. The buffers that delay a tap go ahead of
the tap's driver, so that the driver keeps its load. Gates sized to ICGx2
met the limit too, but drove their trees 16 ps sooner and spread the top's
registers over 57 ps. The tree builder is still aimed at the libraries' own
pace of 37.5 ps at the registers, because with the limit as its aim it
built the partition's tree with 28.7 ps of skew in place of 19.6 ps. On
runs P3 and T8 the worst clock-path slew is 74.7 ps at the slow corner and
71.2 ps at the fast one, at the trunk's split buffer.


Timing budgets
==============

The targets hold at SS, 0.63 V and 100 C with 5% OCV. Uncertainty is 25 ps
for setup and 8 ps for hold, and the minimum port delays are 0. The top
port budgets below count from the mean clock arrival, and the last column is
what remains inside the die for the setup path (833 ps less the budget and
25 ps).

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 20 15

   * - Ports
     - Edge
     - Direction
     - Budget (ps)
     - Inside (ps)
   * - ``act_tdata``, ``act_tuser``, ``act_tlast``, ``act_tvalid``
     - north
     - input
     - 300
     - 508
   * - ``act_tready``
     - north
     - output
     - 330
     - 478
   * - ``res_tdata``, ``res_tuser``, ``res_tlast``, ``res_tvalid``
     - north
     - output
     - 330
     - 478
   * - ``res_tready``
     - north
     - input
     - 300
     - 508
   * - ``fill_tdata``, ``fill_tuser``, ``fill_tlast``, ``fill_tvalid``
     - south
     - input
     - 450
     - 358
   * - ``fill_tready``, ``fill_bank_free``
     - south
     - output
     - 420
     - 388
   * - ``req_channel``, ``req_valid``
     - south
     - output
     - 420
     - 388
   * - ``req_ready``
     - south
     - input
     - 450
     - 358

A handshake signal that runs against its stream takes the budget of that
neighbour's other direction.

Every partition port is registered at the partition edge. The top-level wire
and the partition's edge register get half a period each, 833 / 2 = 416 ps.
The partition is therefore closed with an input delay of 416 ps and an
output delay of 416 ps on every port except ``clk``.

Functional paths into and out of every SRAM keep 40 ps of setup slack after
MBIST and scan insertion, at the slow corner with OCV and uncertainty. The
weight-bank inputs and the gather buffer's write port are the critical ones,
because the BIST mux sits in front of them and the fill data arrives from
the spine.


Power
=====

The static IR drop stays within 2.5% on each rail. The drops of the two
levels add, so 1.0% is given to the partition and 1.5% to the top. The grid
is designed for these SRAM powers.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Macro
     - Power each (mW)
     - Per partition (mW)
     - Top (mW)
   * - fakeram_256x64
     - 2
     - 4 x 2 = 8
     - 2 x 2 = 4
   * - fakeram7_64x256
     - 4
     - 4
     -
   * - fakeram7_128x64
     - 1.5
     -
     - 1.5
   * - total
     -
     - 12
     - 5.5

The macros of the whole engine draw 8 x 12 + 5.5 = 101.5 mW.


Scan and MBIST maps
===================

Scan flops are swapped in after the floorplan, and the chains are stitched by
location after global placement. No chain is longer than 800 flops and none
crosses a partition boundary. At 100 MHz a chain of 800 flops loads in 8 us.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Top ``scan_in`` / ``scan_out`` bits
     - Owner
     - Chains
   * - 8p to 8p+7 (p = 0 to 7)
     - partition p
     - partition ``scan_in[7:0]`` / ``scan_out[7:0]``
   * - 64 to 67
     - ``gemv_engine``
     - 4 top chains

The MBIST status packet carries 43 fail flags. Bits 0 to 2 belong to the top
SRAMs and bit 3 + 5p + i to SRAM i of partition p, where i = 0 to 3 are
``u_wbank0`` to ``u_wbank3`` and i = 4 is ``u_gather``. The partition reports
them on ``bist_fail[4:0]`` in the same order.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Instance
     - ``u_wbank0``
     - ``u_wbank1``
     - ``u_wbank2``
     - ``u_wbank3``
     - ``u_gather``
   * - ``u_part0``
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ``u_part1``
     - 8
     - 9
     - 10
     - 11
     - 12
   * - ``u_part2``
     - 13
     - 14
     - 15
     - 16
     - 17
   * - ``u_part3``
     - 18
     - 19
     - 20
     - 21
     - 22
   * - ``u_part4``
     - 23
     - 24
     - 25
     - 26
     - 27
   * - ``u_part5``
     - 28
     - 29
     - 30
     - 31
     - 32
   * - ``u_part6``
     - 33
     - 34
     - 35
     - 36
     - 37
   * - ``u_part7``
     - 38
     - 39
     - 40
     - 41
     - 42

Bit 0 is ``u_act_buf0``, bit 1 ``u_act_buf1`` and bit 2 ``u_outlier_buf``.

Map files
---------

``make handoff`` writes two map files into each level's hand-off folder:
``<level>_scan_map.txt``, traced from the level's final database, and
``<level>_mbist_map.txt``, read from its final netlist. Both are plain text
with one record a line and fields separated by spaces. Lines that begin with
``#`` are the header, which names the generating script and the source
database (with its SHA-256) or netlists, and the column legends. The make
step fails, and writes no map, when a chain is open, forks, loops, runs over
800 flops or leaves a scan flop out, when a level holds other than its 8 or 4
chains of its own, when the top's trace and the partition's map disagree on a
chain's length, or when an SRAM's flag differs from the table and the
sentence above.

.. list-table:: Records of the scan map
   :header-rows: 1
   :widths: 12 38 50

   * - Record
     - Fields
     - Meaning
   * - ``chain``
     - index, scan input port, scan output port, length, inverted
     - one per chain of the level. Length counts flops. Inverted is 1 when
       the bit at ``scan_out`` is the complement of the bit shifted in at
       ``scan_in``.
   * - ``block``
     - chain, partition instance, its scan input pin, its scan output pin,
       inverted
     - top only, one per chain that runs through a partition. Inverted is
       the polarity at the partition's ``scan_in`` pin relative to the top's
       ``scan_in`` port.
   * - ``flop``
     - chain, position, instance, inverted
     - one per flop of the level's own chains, in shift order. Position 1 is
       the flop next to ``scan_in``, so the bit applied in the first of L
       shift cycles ends in position L. Inverted is 1 when the flop captures
       the complement of the bit applied at ``scan_in``.

Instance names are those of the netlist, without Verilog's escape. The
polarity of a partition flop seen from the top's ``scan_in`` port is its
``flop`` polarity in the partition's map, exclusive-ORed with the ``block``
polarity of the top chain.

.. list-table:: Columns of the MBIST maps
   :header-rows: 1
   :widths: 25 75

   * - Level
     - Columns
   * - ``gemv_engine``
     - flag (0 to 42, bit of MBIST_FAIL), bit of ``res_tdata`` in the status
       packet (80 + flag), SRAM wrapper instance, macro
   * - ``gemv_partition``
     - bit of ``bist_fail``, SRAM wrapper instance, macro


What the project measures
=========================

Sign-off does not measure the figures below. Each is measured by a script
under scripts/ that reads the final layouts or runs the simulation, reports
its figure and fails when the target is missed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Target
   * - insertion delay, flat
     - at most 590 ps to every flop and SRAM clock pin in every mode
   * - skew, flat
     - at most 100 ps
   * - partition utilization
     - 53%
   * - channels between partitions
     - at most 12 um
   * - SLVT share
     - at most 32% of cells
   * - SRAM-path setup slack
     - at least 40 ps after MBIST and scan insertion
   * - scan chains
     - 8 per partition and 4 at the top, none over 800 flops, none across a
       partition boundary, and a shift simulation through every chain
   * - MBIST
     - one simulation clears all 43 SRAMs within 20,000 cycles and reads
       every flag back by packet
   * - flat timing across both levels
     - setup and hold met with extracted parasitics in every mode
   * - control outputs after reset
     - none unknown in a short four-state simulation


Spare cells
===========

Release 1.0 has no spare cells, so a metal-only ECO could only rewire the
cells that the design already uses (Physical flow, section Later functional
and metal-only ECOs). From release 1.1 both levels carry islands of spare
cells, placed by the flow and left unused until an ECO takes them.

Count and island
----------------

Each level gets about 1% of its routed cells (release 1.0, runs P3 and T8,
without fill, decap and taps), in islands of 16 cells. A partition needs 1%
of 26,550 = 265.5 cells, or 16.6 islands, so it gets 17 islands and 272
cells (1.02%) in every copy. The top needs 1% of 22,772 = 227.7 cells, or
14.2 islands, so it gets 14 islands and 224 cells (0.98%). The engine then
has 8 x 17 + 14 = 150 islands and 2,400 spare cells.

An island uses the 7.5-track RVT cells (``_ASAP7_75t_R``) at the smallest
sizes that synthesis may use (the flow bars the ``xp`` and ``x1p`` sizes),
so that logic mapped for an ECO finds its gates among them. The kit has no
two-input multiplexer, so ``AO22x1`` with one of the inverters on the select
stands in. Areas are the LEF sizes in 0.27 um rows, and leakage is the
typical-corner RVT Liberty's (TT, 0.7 V, 25 C) with every input low.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Cells
     - Area (um2)
     - Leakage (pW)
   * - ``INVx1`` x 2, ``BUFx2``, ``BUFx4``
     - 2 x 0.0437 + 0.0729 + 0.1021 = 0.262
     - 2 x 53.3 + 133.5 + 231.5 = 471.6
   * - ``NAND2x1`` x 2, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - 5 x 0.0875 = 0.437
     - 2 x 54.0 + 107.4 + 125.1 + 169.3 = 509.8
   * - ``AOI21x1``, ``OAI21x1``, ``XOR2x1``, ``AO22x1``
     - 2 x 0.1166 + 0.1750 + 0.1312 = 0.539
     - 126.0 + 68.8 + 206.1 + 85.5 = 486.4
   * - ``DFFHQNx1``, ``TIEHIx1``, ``TIELOx1``
     - 0.2916 + 2 x 0.0437 = 0.379
     - 260.1 + 0.9 + 1.7 = 262.7
   * - island: 16 cells side by side in one row, 5.994 um (111 sites)
     - 1.618
     - 1,730.5

Spacing
-------

Islands stand on a grid of zones over the standard-cell rows, each at the
free run of sites nearest to its grid point. The grid is denser beside the
logic that most often changes: in a partition the control at the spine
edge, where the pins and the port registers of ``u_pass``, ``u_fill``,
``u_results`` and ``u_bist`` stand (Floorplan, section Partition), and at
the top ``u_ingress``, ``u_command_unit`` and ``u_sequencer`` in the north
band (Floorplan, section Die and spine). Zones are given in um from the
core's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - Zone
     - Grid
     - Islands
   * - partition, pin strip, x 0 to 18
     - 1 x 8, 12.76 um apart along the spine edge
     - 8
   * - partition, rest of the core, x 18 to 115.72
     - 3 x 3, 32.6 by 34.0 um; points on a bank or the gather buffer move
       to the nearest free row
     - 9
   * - top spine, south of the die's middle, y 10 to 256.5
     - 1 x 4 on the spine's centre line, 61.6 um apart
     - 4
   * - top spine, north of the middle, y 256.5 to 456.8
     - 1 x 6 on the centre line, 33.4 um apart
     - 6
   * - top north band, x 20 to 266, y 460 to 510
     - 4 x 1, 61.5 um apart, beside the ingress, the command unit and the
       sequencer
     - 4

On release 1.1's layouts (runs S2 and R5, which are the same) the
farthest cell from an island, in Manhattan distance, is 16.3 um in
``u_results``, 20.7 um in ``u_fill``, 28.1 um in ``u_pass`` and 34.0 um
anywhere in the partition; at the top it is 29.1 um in ``u_sequencer``,
38.5 um in ``u_command_unit``, 58.4 um in ``u_ingress`` and 104 um anywhere,
the farthest being the port cells at the spine's south end, which change
only with the pins.

Flow
----

A hook after the power grid (``POST_PDN_TCL``, ``flow/scripts/spare_cells.tcl``)
creates the islands from ``SPARE_ISLAND_CELLS`` and ``SPARE_ZONES``. Every
input is tied to the island's ``TIELOx1``, the outputs stay open, and
``TIEHIx1`` stands ready as a constant one. The cells are ``FIXED``, and all
but the flop, with the two tie nets, are marked do-not-touch, so that
placement, timing repair, the clock tree, fill and the post-route ECO leave
them as they are. Names are ``<prefix>_<island>_<cell>``, with the prefix
``spare_part`` or ``spare_top``, two digits and one of ``inv0``, ``inv1``,
``buf2``, ``buf4``, ``nand0``, ``nand1``, ``nor``, ``and``, ``or``,
``aoi21``, ``oai21``, ``xor``, ``mux``, ``dff``, ``tiehi`` and ``tielo``, as in
``u_part3/spare_part_05_nand1``.

The islands come after the scan swap, so each spare flop stays a
``DFFHQNx1`` on no chain, and the chains do not change. The scan chain
trace lists the spare flops apart and fails on any other flop off the
chains, and the scan map (Scan and MBIST maps, section Map files) gives one
``spare`` record for each.

Spare flops
-----------

The spare flop's clock pin is on the level's clock net from the start, and
the clock tree serves it as one more register: at the top it joins the tap
(north, south or middle) nearest to it, and the taps' places are still
set by the design's own registers. Its data input is tied low, so it holds
0 and loads nothing. An ECO that uses it rewires only its data input and
output in metal, and the clock needs no change. Each spare flop costs one
clock sink, 0.45 fF of clock pin at the slow corner (Liberty), and the
clock checks (Clocking, and What the project measures) count it like any
other register.

Cost
----

The islands add 272 cells to each partition and 224 to the top, 2,400 to
the engine. Their area is 17 x 1.618 = 27.5 um2 per partition, 0.23% of its
11,810.6 um2 core, and 14 x 1.618 = 22.7 um2 at the top, 0.77% of the top's
own 2,958.5 um2 of cells. The outlines do not change. Leakage at the typical
corner is 17 x 1.73 nW = 29.4 nW a partition, 14 x 1.73 nW = 24.2 nW at the
top and 260 nW in the engine, about a millionth of the engine's power.

On the layouts of release 1.1 (run R5) the partition's placed utilization
is 54.7% against 54.5%, within the check's 50% to 57% (Physical flow,
section Checks). The repairs and the clock tree came out differently around
the fixed islands, so the engine's cell count fell from 235,172 to 229,018
although the islands were added; the release record of the runs compares
every figure that moved.

What release 1.2 showed
-----------------------

The first functional change after release 1.1, interface revision B, could
not be carried by the top's islands (Physical flow, section Later
functional and metal-only ECOs; run E1). It adds a term for each of the 16
elements of a beat in ``u_ingress.u_select``, four to six gates each, next
to loads at the north band. Only four islands lie within 85 um of those
loads, with 52 logic cells and one AO22, AND2 and OR2 each, and the rest of
the gates went to the spine's islands 115 to 300 um away, where x1 and x2
spares drove the wires unbuffered: the slow corner missed by 622.5 ps.
Release 1.2 therefore adds 49 new cells on every layer. The islands stay
for smaller changes, of a few gates near an island. A change as wide as
this one in ``u_ingress`` would need denser islands in the north band; the
trial did not try the islands' buffers as repeaters on its long nets.

RTL freeze
==========

RTL freeze is declared at commit ``482be32`` ("Shorten the top paths that
the placed design left over a cycle"), the last change to ``rtl/`` and
``models/``. The whole sign-off of both levels (runs P2 and T7) and the
project's own checks on their final layouts passed on that RTL and called
for no change to it. After freeze, an RTL change needs a reason from a
report, a review or a failing test, and its commit names that reason.

The die outlines at freeze, for the specification's limits of both levels:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Die (um)
     - Core (um)
   * - ``gemv_partition``
     - 117.882 x 104.220
     - 115.722 x 102.060
   * - ``gemv_engine``
     - 287.928 x 515.160
     - 285.768 x 513.000

The 1.3 GHz grade
=================

A second product pairs the engine with HBM3 at 5.2 Gb/s, where one channel's
64 pins fill the 256-bit stream at 1.3 GHz. The engine is implemented again
for it at 0.769 ns, in the same outlines, as the levels ``gemv_partition_1g3``
and ``gemv_engine_1g3``. The function is release 1.2's: interface revision B,
32 lanes, 43 SRAMs, and the same packets, ports, scan and MBIST maps. A tile
of 524,288 MACs in at most 2,150 cycles gives at least 317 GMAC/s.

``make GRADE=1g3`` builds the grade in ``build/1g3`` from a copy of the frozen
RTL with ``eco/revision_b.patch``, and writes the grade's design descriptions
of both levels there (0.769 ns as period and target, every bench run at
revision B). Its constraints are ``constraints/gemv_*_1g3_*.sdc``, its flow
settings ``flow/gemv_*_1g3/config.mk`` and its sign-off configurations
``signoff/gemv_*_1g3.toml``. Release 1.2 reads none of these, and a change to
a file that both read is checked by rebuilding release 1.2 against the DEFs
of run R6 (``make check-release-1-2-def``).

Budgets
-------

Uncertainty, derates, corners and the neighbours' delays stay as above, in
picoseconds, so the top's inside shares shrink by the 64 ps of the period. A
partition port keeps half the period, 384 ps each way, and the port
registers' window is 5% of the period, 38.4 ps. The SRAMs' powers for the
grid scale with the clock to 2.17 mW (256x64), 1.63 mW (128x64) and 4.33 mW
(64x256).

Outline
-------

Both outlines are release 1.2's (die 117.882 x 104.220 um and
287.928 x 515.160 um). At 769 ps synthesis gives the partition 3,946 um2 of
cells, 30 um2 more than at 833 ps, and the 53% target would add a pair of
rows and go 49 um2 over the 12,300 um2 limit. The grade therefore gives the
core height (``CORE_HEIGHT``, 102.060 um), and the placed utilization stays
within the window of 50% to 57%.

Clock plan
----------

The trunk's share is counted from ``clk`` to the partition clock pins and
may take 280 ps before derate. The partition's tree keeps its 240 ps share,
and its skew is bounded at 25 ps: unbounded at 769 ps the tree builder spent
skew on timing and spread the partition's sinks over 50.7 ps, with two
weight banks last on BUFx4 copies. Every SRAM clock pin gets a BUFx12f of its
own beside the nearest register leaf.

The top's own registers were given a mean arrival of 335 ps at the slow
corner (release 1.2's 334.1 ps), midway between early and late. The flow
delays the top's taps to that mean and no further (``TOP_REGISTER_MEAN``),
and aims 10 ps above it, because the routed tree came in 7 ps earlier than
its estimate. Release 2.0 measured 346.4 ps at the slow corner and 232.0 ps
at the fast one, and these are the grade's clock reference, which the
integration guide gives the DMA and the vector unit. Its tolerance is
7.5 ps at both corners, under the smallest flat slack of a port path
(7.7 ps, ``req_ready`` into ``u_request_queue``), so that a build within it
cannot take more than the interface's margin. The flat skew aim of 90 ps is
then left to the partitions and SRAMs, whose late sinks are pulled in by the
bound and the SRAM buffers. Delaying the top's registers toward the
partitions instead, as release 1.2 does, put their mean at 367.5 ps on the
grade's first layout.

.. list-table:: Clock plan on the grade's layout (run U5, ``make GRADE=1g3 check-clock-tree``)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure, slow corner
     - Aim
     - Limit
     - Measured
   * - trunk share to the partition clock pins, before derate
     -
     - 280 ps
     - 198.6 ps
   * - partition tree, before derate (flow's final report)
     -
     - 240 ps
     - 167.1 to 194.0 ps
   * - mean arrival of the top's registers
     - 346.4 ps
     - 338.9 to 353.9 ps
     - 346.4 ps
   * - flat insertion with derate
     -
     - 590 ps
     - 390.2 ps
   * - flat skew, latest late less earliest early
     - 90 ps
     - 100 ps
     - 84.6 ps
   * - clock-path slew
     - 75 ps
     - 80 ps
     - 73.3 ps

Spare cells
-----------

Run E1 found only four islands, 52 logic cells, within 85 um of
``u_ingress.u_select``, one AO22, AND2 and OR2 in each, while the change
needed at least 64 cells. The grade's top keeps the spine's ten islands and
puts 16 in the north band (8 columns in 2 rows, x 20 to 266 um and y 460 to
510 um from the core's corner), by the ingress, the sequencer and the
command unit. Each island holds 22 cells in one row: ``INVx1``, ``INVx2``,
two ``BUFx4`` that can serve as repeaters, ``NAND2x1``, ``NOR2x1``,
``AND2x2``, ``AND3x1``, ``OR2x2``, ``OR3x1``, ``AOI21x1``, ``AOI22x1``,
``OAI21x1``, ``OAI22x1``, two ``AO22x1``, ``AO21x1``, ``OA21x2``,
``XOR2x1``, ``DFFHQNx1``, ``TIEHIx1`` and ``TIELOx1``. The top then has 26
islands and 572 spare cells; the partition's islands are release 1.2's. On
the grade's layout ten islands with 190 logic cells lie within 85 um of the
ingress select.

The reach of every top-level unit is measured on the top's DEF by
``scripts/spare_reach.py`` (``make GRADE=1g3 check-spare-reach``): for each
of a unit's named cells the Manhattan distance to the nearest island's
centre, of which the 90th percentile must be at most 85 um. The DEF gives
the cells' corners, so a figure is within a cell's width of the centre.

The table gives the median of the distances of a unit's cells and their
90th percentile; the island is the one nearest the unit's median place.

.. list-table:: Spare reach on release 2.1's layout (run E3, ``make GRADE=1g3 check-spare-reach``)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit
     - Cells
     - Island by the median place
     - Median distance (um)
     - 90% (um)
   * - ``u_ingress``
     - 1,291
     - 13
     - 14.8
     - 24.9
   * - ``u_command_unit``
     - 68
     - 23
     - 10.5
     - 16.8
   * - ``u_sequencer``
     - 193
     - 08
     - 19.2
     - 41.8
   * - ``u_result_collector``
     - 311
     - 22
     - 17.8
     - 28.4
   * - ``u_outlier_buf``
     - 37
     - 23
     - 7.8
     - 11.9
   * - ``u_act_buf0``
     - 3
     - 13
     - 14.7
     - 29.5
   * - ``u_act_buf1``
     - 4
     - 22
     - 13.9
     - 18.1
   * - ``u_mbist_controller``
     - 42
     - 09
     - 17.3
     - 22.9
   * - ``u_result_station``
     - 81
     - 04
     - 22.3
     - 27.7
   * - ``u_control_station``
     - 21
     - 04
     - 20.4
     - 25.2
   * - ``u_broadcast_station``
     - 82
     - 04
     - 30.0
     - 36.5
   * - ``u_mbist_station``
     - 13
     - 03
     - 33.1
     - 34.6
   * - ``u_fill_station``
     - 281
     - 02
     - 27.2
     - 37.6
   * - ``u_reset_pipeline``
     - 6
     - 02
     - 23.4
     - 41.3
   * - ``u_fill_port``
     - 372
     - 00
     - 25.4
     - 38.3
   * - ``u_request_queue``
     - 469
     - 00
     - 33.1
     - 45.2
   * - ``u_reset_sync``
     - 5
     - 00
     - 25.8
     - 29.1

RTL
---

The RTL is release 1.2's. An RTL change for the grade is made only where a
placed or routed report shows a path that threshold-voltage swap, sizing,
placement and the clock plan cannot close. It is a patch on the grade's
copy with that reason, keeps the function and every cycle count, passes the
locked testbench and the equivalence proof, spends at most 220 flops a
partition and 40 at the top, and adds no stage to the fill credit loop. The
grade's reports called for none (``runs/grade_1g3.rst``).


Revision C on the grade
=======================

Interface revision C adds opcode 0x04, read and clear (Interface
specification, Revisions). It changes only the top's command unit, and
release 2.1 carries it on release 2.0's routed top. The partition is release
2.0's, with the same GDS, views and sign-off run.

Function
--------

The command unit takes 0x04 as it takes 0x02: the command waits, the status
beat loads, and ``command_done`` releases the beat. The counters restart in
the cycle in which the result collector loads the status beat
(``status_loaded``), taking that cycle's events, and a reset in that cycle
wins. The command beat stays in the ingress from its acceptance until
``command_done``, at least two cycles, so a register ``read_clear``, loaded
every cycle with the beat's opcode compare, marks a read and clear when its
beat loads; an MBIST beat never sets it. The register keeps the restart one
gate from ``status_loaded``, which arrives 736 ps into the cycle on release
2.0's top, where the opcode's decode would add three more. The change is
``eco/revision_c.patch`` on the grade's revision-B copy.

Mapping onto release 2.0's netlist
----------------------------------

``scripts/eco_revision_c.py`` finds the nets of the change in release 2.0's
routed netlist by simulation and writes it as gates:

* the decode of 0x04 from the beat register's outputs and the net that
  holds opcode[7:4] = 0, in two levels, joined into the net of ``opcode ==
  0x02 || opcode == 0x03`` (the state machine and ``command_done``) and into
  the complement of ``command_error`` (ERR_ACT), and stored in the
  ``read_clear`` flop;
* the counters' shared clear: its root's two inverters are replaced, for
  every load but the seven bits below, by an AOI21 of the root and the
  restart, so the 41 upper bits take 0 on a restart through their existing
  clear and no gate stands on their saturating carry;
* the seven bits that can take an event in the capture cycle
  (``ERR_ACT[0]``, ``ERR_FILL[0]``, ``OVERFLOW[4:0]``) keep the old clear
  and take a mux (AO22) at their D pins between their next value and the
  event gated by the clear, so reset wins.

The script then simulates the patched netlist against the netlist that
synthesis makes of the patched RTL on 8,192 random register states, half of
them with the reset registers at random, and fails on any difference at a
register, clock gate, macro, block input or output.

Metal-only and every layer
--------------------------

The plan was a metal-only ECO on the grade's spare islands. Three attempts
(M1 to M3, ``runs/revision_c.rst``) missed setup at the slow corner, the
best by 95.7 ps: the islands' x1 gates drive wires of 30 to 160 um, and the
counters' clear runs through four stages after the restart. Release 2.1
therefore carries the same mapping on 26 new cells of the kit placed beside
their loads with every other cell locked, on every layer (run E3), as release
1.2 did; ``read_clear`` is the spare flop of island 14, on no scan chain.
No cell of release 2.0 moved, was resized or was removed, and the clock
tree, pins and outline are release 2.0's.


Release 1.3, power at 1.2 GHz
=============================

The die holds 64 engines, and its power plan gives them 19.4 W at 1.2 GHz.
Release 1.3 is the 1.2 GHz product built again on all layers to fit that
plan: at most 303 mW an engine and 35.0 mW a partition in the workload at
the typical corner, against release 1.2's 337.0 mW and 39.00 mW. Function
(interface revision B), throughput, outline, ports, modes and every limit
are release 1.2's.

``make GRADE=lp`` builds it in ``build/lp`` as the levels
``gemv_partition_lp`` and ``gemv_engine_lp``, from a copy of the frozen RTL
with ``eco/revision_b.patch`` and then ``power/release_1_3.patch``. Its
constraints are ``constraints/gemv_*_lp*.sdc``, its flow settings
``flow/gemv_*_lp/config.mk`` and its sign-off configurations
``signoff/gemv_*_lp.toml``. Release 1.2 reads none of these, and its DEFs
are checked against run R6 after every change to a shared file.

Budget
------

Sign-off counts each SRAM at its constant power (101.5 mW for all 43, Power
above) plus what its Liberty gives for the workload. The fakeram Liberty
charges 1.345 pJ on each clock edge whether or not the SRAM is enabled, so
an SRAM clocked on every cycle draws 1.345 pJ x 2 x 1.2 GHz = 3.23 mW at its
clock pin alone. In release 1.2 the SRAMs' clock pins draw 16.15 of the
partition's 39.00 mW and 138.9 mW of the engine's 337.0 mW, more than all
the standard cells. The breakdown of release 1.2 by unit and group is in
the power record (Power of release 1.3, section Breakdown of release 1.2).

.. list-table:: Power on the sign-off workload, typical corner (release 1.2: run B1; release 1.3: sign-off of L6)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Share
     - Partition, release 1.2 (mW)
     - Engine, release 1.2 (mW)
     - Engine, release 1.3 (mW)
   * - SRAM constants
     - 12.00
     - 101.50
     - 101.50
   * - SRAM clock pins
     - 16.15
     - 138.86
     - 66.37
   * - SRAM other pins
     - 0.20
     - 1.65
     - 1.39
   * - standard cells (clock tree, registers, logic, leakage)
     - 10.65
     - 95.03
     - 94.93
   * - total
     - 39.00
     - 337.04
     - 264.19

The SRAMs' clock pins are the largest lever, and the workload leaves them
idle much of the time: a weight bank is enabled in 56% of the cycles, the
gather buffer in 14%, the activation buffers in 48% and the outlier buffer
in 49%. A clock gate in front of each SRAM, opened only in cycles with a
read or a write, was estimated from these shares at 8.4 mW a partition and
about 72 mW an engine, which brings the partition near 30.6 mW and the
engine near 265 mW. Release 1.3 therefore gates every SRAM clock and
changes nothing else in the logic, and its sign-off measured 30.48 mW and
264.19 mW. Register clock gating, data
gating of idle lanes and fewer tree buffers were not needed for the goals,
and each would add a hazard that the SRAM gates do not have (port registers,
gated subtrees under the SRAM paths' margin).

A compiled SRAM's chip enable saves much of its clock-pin energy by itself,
and the fakeram Liberty does not model that. The SRAM gates' saving is
therefore always given apart from the rest, so that the figures can be read
against a real memory.

Clock gates
-----------

Every gate is a ``clock_gate`` wrapper, with these rules:

* ``test_mode`` drives the cell's SE pin, so that scan shift and capture
  clock every flop and SRAM.
* An SRAM gate is open while MBIST runs (``sram_clock_open``, the BIST
  collar's ``active`` in the partition and ``test_active`` at the top), so
  that the memory test clocks every SRAM on every edge.
* The enable is a same-cycle function of existing registers and inputs and
  is high in every cycle in which the registers behind the gate would
  change, reset included. An SRAM's enable is its ``enable`` pin, which is
  high in every cycle with a read or a write. No flop is added for an
  enable.
* No gate stands in front of a register that samples or drives a port of
  its level. Such registers hold with a load-enable mux.
* The tree is balanced through the gates: the gate stands where the SRAM's
  clock buffer stood, driven from the net above the nearest register leaf,
  so the SRAM is clocked with the registers around it.

With the gate closed a fakeram keeps its read data, where release 1.2's
model gives an unknown value in a cycle without a read. No register of
either release samples the read data in such a cycle, which the equivalence
proof of release 1.3's RTL against release 1.2's shows.

Clock plan
----------

Release 1.3 keeps release 1.2's tree and shares (Clocking above), with three
changes:

* Each SRAM clock gate is an ICGx8DC (SLVT), which drives the macro's clock
  pin in 24 to 36 ps. An ICGx4 (RVT) left the SRAM clocks 40 to 60 ps late
  with 82.9 ps of slew.
* The partition's tree skew is bounded at 25 ps, as on the 1.3 GHz grade.
* The top's trunk takes three buffers instead of two. With two, the last
  stage drove 136 um of M7 and the split buffer's input slew was 75.9 ps.

The top's own registers keep release 1.2's mean arrival, 334.1 ps at the
slow corner and 224.1 ps at the fast one, which the integration guide gives
the DMA and the vector unit as their clock reference. The tolerance is
10 ps at both corners, under the smallest flat slack of a port path. The
flow delays the top's taps to a stated mean (``TOP_REGISTER_MEAN``, 337 ps)
in steps of about 20 ps.

The SRAM paths keep 40 ps of setup slack. A gate enable that arrives late
removes the SRAM's clock edge and loses the access, as a late chip enable
does, so the path into each SRAM clock gate's enable is an SRAM path too, in
the functional and MBIST modes. The flow repairs them all after the tree
with 65 ps of uncertainty at the SRAM clock pins and at their gates' clock
pins, and a late derate of 1.29 on the SRAMs, which adds 40 ps to their
clock-to-output. The sign-off modes keep the plain figures, and the
SRAM-slack check holds every SRAM's pins and every gate's enable to 40 ps,
flat across the engine.

Aims
----

Release 1.2's thin margins are aims of release 1.3: flat skew at most 90 ps,
partition hold at least 10 ps at the fast corner, and clock-path slew at
most 75 ps. The partition's hold repair and its ECO stage take margins of 12
and 14 ps for this.

Spare cells
-----------

The functional ECOs of releases 1.2 and 2.1 missed timing on the spare
islands (runs E1 and M1 to M3): too few islands stood by the spine's
command and status registers, an island held one AO21 and two AO22, and
every logic gate was x1. Release 1.3's base layers are new, so its islands
are new too.

.. list-table:: Spare islands of release 1.3
   :header-rows: 1
   :widths: 30 20 50

   * - Zone
     - Islands
     - Reason
   * - spine, south of the die's middle (x 137.88 to 147.88 um)
     - 8
     - stations that feed the status counters
   * - spine, north of the die's middle
     - 10
     - stations that feed the status counters
   * - north band (y 460 to 510 um), 8 columns, 2 rows
     - 16
     - ingress, sequencer and command unit
   * - each partition (release 1.2's places)
     - as release 1.2
     - partition logic

Each top island holds 25 cells: AO22x2 (2), AO21x2, AO221x2, OA21x2,
OA22x2, OA211x2, BUFx4 (2, usable as repeaters), INVx1, INVx2, NAND2x2,
NOR2x2, AND2x2, AND3x2, OR2x2, OR3x2, AOI21x1, AOI22x1, OAI21x1, OAI22x1,
XOR2x2, a DFFHQNx1 and a tie-high and tie-low cell. Each partition island
holds 18: INVx1, INVx2, BUFx4, NAND2x2, NOR2x2, AND2x2, OR2x2, AOI21x1,
AOI22x1, OAI21x1, AO22x2, AO21x2, OA21x2, OA22x2, XOR2x2, a DFFHQNx1 and
the tie cells. The kit has no MUX2, so AO22 and AO221 serve as muxes.
