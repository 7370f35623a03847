=================
Integration guide
=================

``gemv_engine`` is a hard block of 287.928 x 515.160 um that serves one HBM3
channel, so a die with 64 channels carries 64 copies. Each copy has one
clock, one active-low reset, two supply nets on M9 and 954 signal pins, all
on its north and south edges. The vector unit's two streams meet it on the
north edge and the DMA's fill and request ports on the south edge, next to
the clock, reset and test ports. Ports, packets and registers are defined
in the Interface specification, and the derivations behind the figures are
in the design plan.

This guide describes release 1.2, its later sections the 1.3 GHz grade
release 2.0 and revision C, and its last section release 1.3, the 1.2 GHz
engine built again for lower power. Release 1.0 was the first signed-off
block, release 1.1 added islands of spare cells at both levels, and release
1.2 is release 1.1 with revision B of the Interface specification (an
infinity or a NaN always takes the FP path), added by a functional ECO of 49
cells on the top; the partitions, pins, outline and clocks are those of
release 1.1. The README's Releases table gives each release's commit, change
and runs.

Figures below come from the top of release 1.2 (top sign-off T9) where its
ECO moved them, from the layouts of release 1.1 (run R5) where the spare
cells of that release moved them, and otherwise from release 1.0's
(partition run P3 and top run T8, rebuilt by run R4); each table names the
run or check that gave them.


Hand-off views
==============

``make handoff`` (a plain ``make`` runs it too) writes the views of both
levels from the final layouts into ``build/handoff/gemv_engine/`` and
``build/handoff/gemv_partition/``, with ``build/handoff/manifest.txt`` listing
every file with its SHA-256. The final layout of the partition is the result
of its post-route ECO stage, which the flow leaves in
``build/partition_route/results/asap7/gemv_partition/eco/``; that of the top
is the result of release 1.2's ECO on the top of release 1.1, in
``build/top_route/results/asap7/gemv_engine/revision_b/`` (the top of
release 1.1 stays in ``.../gemv_engine/eco/``). To place the engine you
need its own folder only. The partition's folder serves flat analysis,
because the engine's netlist instantiates ``gemv_partition`` eight times.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``<level>.gds``
     - final layout. The engine's holds the eight partitions, merged.
   * - ``<level>.lef``
     - abstract of the routed level
   * - ``<level>_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - timing models, one for each corner (table below)
   * - ``<level>.v``
     - final netlist
   * - ``<level>.spef``
     - extracted wires of the final layout, one file for every corner
   * - ``<level>_func.sdc``, ``_mbist.sdc``, ``_shift.sdc``
     - each mode's constraints as timed on the routed level, in one file that
       names the reference register of the port budgets
   * - ``<level>_scan_map.txt``
     - scan chains traced from the final database (see DFT)
   * - ``<level>_mbist_map.txt``
     - MBIST fail flags of the level's SRAMs (see MBIST)

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Corner
     - Library
     - Conditions
   * - slow
     - SS
     - 0.63 V, 100 C
   * - fast
     - FF
     - 0.77 V, 0 C
   * - typical
     - TT
     - 0.70 V, 25 C

The timing models carry no on-chip variation derate and no port driver, so
you apply your own derate at the chip level. Every port is registered inside
the engine, so the models' arcs are those of the port registers and the
clock tree.

``make handoff`` reads the final layouts as they stand and takes about half
a minute. When a layout is older than its sources, make rebuilds it first,
which runs the layout flow. ``make signoff`` rebuilds both levels from the
sources, signs them off and ends with the hand-off. To write the views
elsewhere, give ``HANDOFF_DIR=<folder>``. The Physical flow document,
section Hand-off views, describes how each view is written.


Outline, pins and layers
========================

The abstract is ``CLASS BLOCK`` with its origin at the south-west corner.
The spine runs up the middle at x = 143.964 um, and every signal pin lies
within 45 um of it on the north edge (y = 515.160 um) or the south edge
(y = 0). An M5 pin is 0.024 um wide and 0.084 um deep, an M7 pin 0.032 um
wide and 0.07 um deep. Each pin takes the layer that the supply straps leave
free at its place, so M5 and M7 alternate irregularly. Every bus runs from
its highest bit in the west to bit 0 in the east. The floorplan sets the
order, and the places below are read from the final DEF.

.. list-table:: Pins from west to east (run T8)
   :header-rows: 1
   :widths: 10 44 10 20 16

   * - Edge
     - Ports
     - Dir
     - x (um)
     - Layer
   * - north
     - ``act_tdata[255:0]``
     - in
     - 99.036 to 142.992
     - M5, M7
   * - north
     - ``act_tuser[1:0]``, ``act_tlast``, ``act_tvalid``
     - in
     - 143.196 to 143.696
     - M5, M7
   * - north
     - ``act_tready``
     - out
     - 143.888
     - M7
   * - north
     - ``res_tready``
     - in
     - 144.080
     - M7
   * - north
     - ``res_tvalid``, ``res_tlast``, ``res_tuser[1:0]``
     - out
     - 144.204 to 144.732
     - M5, M7
   * - north
     - ``res_tdata[255:0]``
     - out
     - 144.924 to 188.880
     - M5, M7
   * - south
     - ``scan_in[67:0]``
     - in
     - 99.084 to 112.784
     - M5, M7
   * - south
     - ``scan_en``, ``test_mode``, ``rst_n``, ``req_ready``
     - in
     - 113.004 to 113.616
     - M5, M7
   * - south
     - ``req_valid``, ``req_channel[11:0]``, ``fill_bank_free[1:0]``,
       ``fill_tready``
     - out
     - 113.820 to 116.880
     - M5, M7
   * - south
     - ``fill_tvalid``, ``fill_tlast``, ``fill_tuser[16:0]``,
       ``fill_tdata[255:148]``
     - in
     - 117.084 to 142.860
     - M5, M7
   * - south
     - ``clk``
     - in
     - 143.964
     - M5
   * - south
     - ``fill_tdata[147:0]``
     - in
     - 145.068 to 174.992
     - M5, M7
   * - south
     - ``scan_out[67:0]``
     - out
     - 175.184 to 188.880
     - M5, M7

The clock pin stands at the middle of the spine's south end, and the first
buffer of the trunk sits about 8 um above it. Route the chip's clock to it
on M5 from the south.

.. list-table:: Routing layers
   :header-rows: 1
   :widths: 20 80

   * - Layers
     - Use inside the engine
   * - M1 to M6
     - signals, and the supply rails and straps of both levels
   * - M7
     - the top's signals, also over the partitions, and supply straps
   * - M8, M9
     - the supply mesh only, with the supply pins on M9

The abstract obstructs M1 to M9 over the whole outline, so the chip routes no
signal over an engine. Chip signals reach the pins along the north and south
edges, and the supply reaches the engine through the bumps on its M9
straps.


Clock
=====

``clk`` runs at 1.2 GHz (0.833 ns) in the func and mbist modes and at 100 MHz
in scan shift. Inside the engine a trunk climbs the spine to the die's middle
and splits into one tap a partition row, and each partition has its own tree
behind one clock pin (design plan, section Clocking). The figures below are
taken flat across the top and all eight partitions, from the ``clk`` pin
driven by the BUFx4 that the constraints put on every input, to every flop
and SRAM clock pin, with the 5% derates (early on the earliest arrival,
late on the latest). The clock slew is read at every pin of the clock
network, buffers included, in every mode. The typical corner is not measured.

.. list-table:: Clock arrival (release 1.1, run R5)
   :header-rows: 1
   :widths: 46 16 16 22

   * - Figure
     - Slow
     - Fast
     - Source
   * - earliest arrival, early derate
     - 300.0 ps
     - 201.3 ps
     - ``make checks``, clock tree
   * - latest arrival, late derate (limit 590 ps)
     - 395.7 ps
     - 260.4 ps
     - ``make checks``, clock tree
   * - skew, latest late less earliest early (limit 100 ps)
     - 95.6 ps
     - 59.1 ps
     - ``make checks``, clock tree
   * - spread of the late arrivals alone
     - 49.1 ps
     - 31.4 ps
     - ``make checks``, clock tree
   * - clock slew, worst pin of the clock network (limit 80 ps)
     - 73.0 ps
     - 69.7 ps
     - ``make checks``, clock tree
   * - mean arrival at the top's registers, midway between early and late
     - 334.1 ps
     - 224.1 ps
     - flow's final report
   * - north port registers about that mean
     - +3.0 to +11.5 ps
     - +1.2 to +7.8 ps
     - flow's final report
   * - south port registers about that mean
     - -9.7 to +0.3 ps
     - -2.9 to +3.8 ps
     - flow's final report
   * - port register skew, worst of slow, typical and fast (limit 41.7 ps)
     - 11.6 ps
     -
     - sign-off

Every port budget counts from the mean clock arrival at the engine's port
registers, and each handed-off SDC names the register that stands for that
mean (``-reference_pin``). Balance your tree against that mean, not against
the spread of all sinks. A chip register that exchanges data with an engine
port should see its clock edge when the engine's port registers do, which is
the engine's ``clk`` pin plus 334.1 ps at the slow corner and 224.1 ps at the
fast corner. The spread from 300.0 to 395.7 ps matters only to paths inside
the engine, which are closed.


Interface budgets
=================

The budgets are the specification's and are derived in the design plan,
section Timing budgets. An input budget is the latest arrival at the pin
that the engine accepts, after the mean clock arrival at its port registers.
An output budget is the time that the engine leaves you after that same
reference, from its pin to your capturing register with that register's
setup. Minimum delays are 0 at every port. The budgets assume a
``BUFx4_ASAP7_75t_R`` driving every input and 10 fF on every output, so a
weaker driver or a heavier load comes out of your share.

.. list-table::
   :header-rows: 1
   :widths: 46 10 10 34

   * - Ports
     - Edge
     - Dir
     - Budget
   * - ``act_tdata``, ``act_tuser``, ``act_tlast``, ``act_tvalid``,
       ``res_tready``
     - north
     - in
     - 300 ps
   * - ``res_tdata``, ``res_tuser``, ``res_tlast``, ``res_tvalid``,
       ``act_tready``
     - north
     - out
     - 330 ps
   * - ``fill_tdata``, ``fill_tuser``, ``fill_tlast``, ``fill_tvalid``,
       ``req_ready``
     - south
     - in
     - 450 ps
   * - ``fill_tready``, ``fill_bank_free``, ``req_channel``, ``req_valid``
     - south
     - out
     - 420 ps
   * - ``scan_in``, ``scan_out`` in func and mbist
     - south
     - in, out
     - 100 ps
   * - ``scan_in``, ``scan_out`` in shift (10 ns)
     - south
     - in, out
     - 2,500 ps
   * - ``test_mode``, ``scan_en``
     - south
     - in
     - static, constant in each mode
   * - ``rst_n``
     - south
     - in
     - none against the clock, 400 ps from the pin to the synchronizer

The functional budgets hold in every mode, shift included. No path runs from
an input port to an output port, so each budget is independent of the
others.


Reset
=====

``rst_n`` is asynchronous at the pin and enters a two-flop synchronizer
beside it, at the south end of the spine. You hold it low for the minimum
length with the clock running, and release it at any time. The sequence,
the minimum length and what each port shows during reset are given in the
Interface specification, section Clock and reset. Drive ``rst_n`` from the
reset of the DMA channel and of the vector unit's stream ends, because a
reset drops every transfer in flight on all three sides.


Power
=====

The engine has two supply nets, VDD and VSS, at 0.70 V nominal. Their pins
are the M9 straps of the engine's mesh, 2 um wide on a 6 um pitch for each
net and running the full height, the two nets alternating 3 um apart (47 VDD
straps from x = 6.08 um and 48 VSS straps from x = 3.08 um). The mesh runs
down through M8 and M7 to the partitions' M6 supply pins and the top's rails
(design plan, section Routing layers and power grid).

Sign-off feeds the mesh at a bump pattern that you must reproduce: a 50 um
grid for each net, centred on the die, the VSS grid 25 um off the VDD grid in
x and y, as in a micro-bump array of 35 um pitch with the two nets
alternating. Each bump has a 16 um pad that connects to every M9 strap of
its net under it.

.. list-table:: Supply bumps (sign-off configuration of the top)
   :header-rows: 1
   :widths: 12 12 18 58

   * - Net
     - Bumps
     - Array
     - Pad centres (um), i and j from 0
   * - VDD
     - 60
     - 6 columns, 10 rows
     - x = 18.96 + 50 i, y = 32.58 + 50 j
   * - VSS
     - 45
     - 5 columns, 9 rows
     - x = 43.96 + 50 i, y = 57.58 + 50 j

.. list-table:: Static IR drop at 0.70 V, and power
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Share
     - Measured
     - Run
   * - ``gemv_partition``, from its M6 pins
     - 1.0%
     - 0.19% VDD, 0.20% VSS
     - partition sign-off R5
   * - ``gemv_engine``, from the bumps to the partitions' pins
     - 1.5%
     - 0.70% VDD, 1.01% VSS
     - top sign-off R5
   * - engine, both added
     - 2.5%
     - 0.89% VDD, 1.21% VSS
     - sum of the above
   * - power in the workload, typical corner
     -
     - 337.0 mW
     - top sign-off R5

The shares are the specification's 2.5% on each rail, split as in the design
plan, section Power. Both analyses take their sources as ideal, so the
engine's drop counts from the bumps, and a drop in your package, bumps or
redistribution comes on top of it. Your grid must therefore hold every one
of the 105 bumps at the supply within the chip's own budget, and every bump
must be connected, since no analysis was run with a bump missing. The
workload's 337.0 mW is about 0.48 A at 0.70 V, some 8 mA a VDD bump and
11 mA a VSS bump on average. It counts each partition with the 39.00 mW of
the partition's own sign-off (R5), taken over the steady state of its
testbench's full-rate workload.


DFT
===

Every register of the engine is on one of 68 scan chains, and no chain
crosses a partition boundary. Chains 8p to 8p + 7 belong to ``u_part<p>``
and run from the top's ports to the partition's without inversion
(Interface specification, section Scan). Chains 64 to 67 hold the top's own
flops.

From release 1.1 each level also holds spare-cell islands for later
metal-only ECOs (design plan, section Spare cells): 17 in each partition and
14 at the top, 16 cells each, named ``spare_part_<nn>_<cell>`` and
``spare_top_<nn>_<cell>``. Their inputs are tied low and their outputs open.
Each island's flop, 150 in the engine, is clocked but holds 0 and loads
nothing; it is on no chain, and the scan map lists it in a ``spare``
record. Treat the spare flops as constant in test generation. Release 1.2
uses no spare cell. Its 49 new cells at the top (``eco_rb_*_cell``) are
combinational and on no chain; the scan chains and maps are those of
release 1.1.

.. list-table:: Test ports
   :header-rows: 1
   :widths: 30 70

   * - Port
     - Use
   * - ``test_mode``
     - 1 in every scan mode. It forces every clock gate open.
   * - ``scan_en``
     - 1 while shifting, 0 to capture
   * - ``scan_in[67:0]``, ``scan_out[67:0]``
     - one bit for each chain, chain n on bit n

.. list-table:: Chains, traced on the final databases (runs P3 and T8)
   :header-rows: 1
   :widths: 40 15 20 25

   * - Chains
     - Count
     - Flops each
     - End to end
   * - 8p to 8p + 6, in ``u_part<p>``
     - 56
     - 773
     - inverting
   * - 8p + 7, in ``u_part<p>``
     - 8
     - 769
     - inverting
   * - 64 to 67, top
     - 4
     - 790
     - same polarity

To shift, you set ``test_mode`` and ``scan_en`` to 1 and run ``clk`` at
100 MHz. The constraints leave the tester 2.5 ns of each 10 ns period at
``scan_in`` and 2.5 ns at ``scan_out``, counted from the mean clock arrival
at the registers. The longest chain loads in 790 cycles, 7.9 us. To capture,
you drop ``scan_en`` to 0 and keep ``test_mode`` at 1. ASAP7's scan flop has an inverting output only, so the data inverts at
every flop and a chain of odd length inverts end to end. The scan map of each
level (``<level>_scan_map.txt``) lists every chain's ports, length and
polarity, the partition chain behind each of the top's ports, and every flop
in shift order with its polarity relative to ``scan_in``. Its format is
given in the design plan, section Scan and MBIST maps.


MBIST
=====

A controller at the top runs March C- on all 43 SRAMs at once. You start it
with one command packet on the activation stream (opcode 0x03), and it
answers with one status packet on the result stream, of kind 0x02 with the
43 sticky fail flags in MBIST_FAIL (``res_tdata[122:80]``) and MBIST_DONE
set, or of kind 0x03 if it was rejected. The packets and the rules are in the
Interface specification, sections Command packet, Status packet and MBIST.

.. list-table:: MBIST run time
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Measured
     - Run
   * - command beat to the status packet's last beat, idle engine
     - 20,000 cycles
     - 2,593 cycles
     - testbench ``mbist``, T8 sign-off

The DMA must take part. Before you send the command, stop the DMA at a tile
boundary, so that it has sent the weights and columns of every tile before
the command and nothing of the tiles after it. The command waits until every
earlier tile has sent its last result and no request is outstanding. If a
weight bank then holds or is receiving beats, the command is rejected and
nothing is overwritten. Otherwise ``fill_tready`` and ``fill_bank_free`` stay
low until the status packet has left, after which every bank and buffer
counts as empty. Restart the DMA with the next tile once the status packet
has arrived.

The flag of each SRAM is in ``gemv_engine_mbist_map.txt``, with its bit of
``res_tdata``. ``make handoff`` writes it from the final netlists and stops
if it differs from the design plan's table (section Scan and MBIST maps).


Estimates and known weaknesses
==============================

These figures and checks rest on estimates or samples:

* The SRAMs have typical timing views only, which every corner reads with
  twice the derate (0.90 early, 1.10 late). Paths through them, the power
  and the IR drop are estimates.
* Sign-off's DRC ran the kit's deck on a sample of windows, 302 of the top
  die's 1,508 (T8) and 36 of the partition's 132 (P3), and found no marker
  outside the rules that stock blocks break, which it does not judge (14 at
  the top, 12 in the partition). Two further draws of the same size on each
  level (seeds 2 and 3) found none either.
* The kit has no LVS deck, so LVS traced the GDS's metal and vias to the
  cells' pins without extracting devices.
* One set of RC rules serves the slow and the fast corner, so one SPEF
  stands for all of them.
* No mode times capture (``test_mode`` 1, ``scan_en`` 0) on its own. The
  scan shift was simulated on the placed netlists, and the final databases
  trace to the same chains in the same order.

The weaknesses that bear on integration are the thin timing margins and the
late clock of the top's registers. The top's own setup is +72.0 ps and its
hold +9.5 ps in release 1.2 (T9). In release 1.1, at the fast corner, hold
is +6.9 ps inside the partition alone (R5 sign-off) and +12.1 ps flat across
both levels, flat setup at the slow corner is +28.4 ps, and the flat skew of
95.6 ps leaves 4.4 ps of its limit (own checks on R5). The top's tree delays
its registers towards the partitions' to meet the flat skew, so that their
mean arrival, 334.1 ps at the slow corner in the flow's final report of R5,
exceeds the plan's 280 ps share.

Both levels of release 1.2 pass sign-off at the release bars on a clean
rebuild of its commit (run R6), as release 1.1's did (R5) and release 1.0's
(R4), the partition with a testbench of its own (Testbench document, section Partition
testbench). The full list of weaknesses is kept in the releases document,
under each release (sections Release 1.2, Release 2.0 and Release 2.1).


The 1.3 GHz grade
=================

Release 2.0 is the engine for a product that pairs it with HBM3 at 5.2 Gb/s:
``gemv_engine_1g3``, with eight copies of ``gemv_partition_1g3``, built from
the same RTL as release 1.2 (interface revision B) at 0.769 ns. Its outline,
pins, layers, supply bumps, reset, packets, registers and MBIST map are
release 1.2's, and everything above holds for it except what this section
gives. ``make GRADE=1g3 handoff`` writes its views into ``build/1g3/handoff``,
beside release 1.2's, with a manifest of their SHA-256. Its modules keep the
names ``gemv_engine`` and ``gemv_partition``, so do not link both grades into
one netlist.

.. list-table:: What differs in the grade (runs U5 and U6 in the project's runs)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2
     - Grade
   * - ``clk`` in func and mbist
     - 0.833 ns
     - 0.769 ns
   * - mean arrival at the top's registers, slow corner (your clock
       reference)
     - 334.1 ps
     - 346.4 ps, within 7.5 ps in every later build
   * - the same at the fast corner
     - 224.1 ps
     - 232.0 ps, within 7.5 ps
   * - flat insertion with derate, slow and fast
     - 395.7 ps, 260.4 ps
     - 390.2 ps, 264.8 ps
   * - flat skew, slow and fast
     - 95.6 ps, 59.1 ps
     - 84.6 ps, 58.1 ps
   * - power in the workload, typical corner
     - 337.0 mW
     - 367.5 mW
   * - static IR drop, top from the bumps
     - 0.70% VDD, 1.01% VSS
     - 0.77% VDD, 1.11% VSS
   * - static IR drop, partition from its pins
     - 0.19% VDD, 0.20% VSS
     - 0.21% VDD, 0.22% VSS
   * - scan chains
     - 64 of 769 to 773 flops, 4 of 790
     - the same lengths, stitched anew by place

The interface budgets are the same figures in picoseconds (activations
300 ps in, results 330 ps out, fill 450 ps in, requests 420 ps out), counted
from the grade's clock reference, so your side keeps its time and the
engine's side has 64 ps less. Balance your tree against 346.4 ps at the
slow corner and 232.0 ps at the fast corner after the ``clk`` pin. A later
build of the grade keeps both within 7.5 ps, which is less than the smallest
flat slack of a port path (7.7 ps in release 2.0), so a build within the
tolerance takes none of your interface's margin; the project's clock check
fails outside it (``make GRADE=1g3 checks``). Release 2.1 did not move the
clock tree, and its means are release 2.0's. The power and IR drop count the
SRAMs at the specification's powers scaled to 1.3 GHz (2.17, 1.63 and
4.33 mW), and the workload's 367.5 mW is about 0.53 A at 0.70 V.


Revision C: read and clear (release 2.1)
========================================

Release 2.1 is the grade's engine with interface revision C. It adds one
command, opcode 0x04, read and clear (Interface specification, Command
packet and Status packet). Send it where you would send a status read
followed by a CLEAR_COUNTERS write: it waits and returns the same status
packet of kind 0x01, and ERR_ACT, ERR_FILL and OVERFLOW restart in the cycle
in which the packet takes them. Every event is then in exactly one packet,
so summing the counters of successive read-and-clear packets counts every
event once, as long as the counters stay below 0xFFFF between two reads. A
counter that reads 0xFFFF has saturated, and the events past it are lost.
Read status (0x02) and MBIST reports still take the counters without
clearing them, and a CLEAR_COUNTERS write still discards what it clears.

To tell the revisions apart, send opcode 0x04 once after reset and then a
read status (0x02). Revision C answers the first with a status packet, so
two packets arrive. Revisions A and B send nothing for 0x04 and count it in
ERR_ACT, so one packet arrives, with ERR_ACT at least 1.

Everything else is release 2.0's: pins, timing views and budgets, the clock
reference above, the partition (the same GDS and views), power and the
MBIST map. The change was added to release 2.0's routed top by an ECO on
every layer (26 new cells placed beside their loads, with every other cell
locked, and one spare flop), after three metal-only attempts on the spare
cells missed timing (the project's runs, Revision C). The read-and-clear
flag is that spare flop, a functional register on no scan chain; the scan
map lists it apart, and its value after scan shift is unknown, so send a
reset after scan as before. ``make GRADE=1g3 handoff`` writes release 2.1's
views with their manifest.


Release 1.3: the 1.2 GHz engine at lower power
==============================================

Release 1.3 is the 1.2 GHz engine for a die whose power plan gives each of
its 64 engines at most 303 mW: ``gemv_engine_lp``, with eight copies of
``gemv_partition_lp``. Its function (interface revision B), pins, outline,
layers, supply bumps, clock, reset, packets, registers, timing views, scan
and MBIST maps are release 1.2's, and everything above holds for it except
the figures below. Nothing changes at the ports, so it replaces release 1.2
without a change on your side. Its modules keep the names ``gemv_engine``
and ``gemv_partition``, so do not link two releases into one netlist.

Every SRAM clock passes a clock gate that opens only in cycles in which the
SRAM is read or written, and in every cycle of the memory test. The fakeram
models charge their clock-pin energy on every edge whether or not the SRAM
is enabled, and these gates remove that charge in idle cycles. A compiled
SRAM saves much of it through its own chip enable, so on a real memory the
saving is smaller. The SRAM gates' share is therefore given apart.

.. list-table:: Power in the workload at the typical corner (release 1.2: sign-off T9; release 1.3: sign-off of L6)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Release 1.2
     - Release 1.3
     - Saving
   * - partition
     - 39.00 mW
     - 30.48 mW
     - 8.52 mW
   * - of which the five SRAMs' Liberty power
     - 16.99 mW
     - 8.52 mW
     - 8.47 mW
   * - engine
     - 337.0 mW
     - 264.2 mW
     - 72.8 mW
   * - of which the SRAM clock gates' share, net of the gates' own power
     -
     -
     - 72.2 mW
   * - engine, without the SRAM gates' saving
     - 337.0 mW
     - 336.4 mW
     - 0.6 mW

The engine's figure counts each partition with its own sign-off's 30.48 mW,
as release 1.2's counted 39.00 mW. The SRAM gates' share is the fall of the
43 SRAMs' Liberty power, less the 0.50 mW that the gates draw, and the rest
is mostly the clock buffers that the gates replaced. With a compiled SRAM
whose chip enable already stops most of that charge, both releases' figures
fall by what the enable saves, and release 1.3 then saves about the last
row's 0.6 mW over release 1.2.

The supply current in the workload is about 0.38 A at 0.70 V. The static IR
drop is 0.79% at the top from the bumps and 0.26% in the partition from its
pins, within the shares of Power above. With 16 outliers a tile the engine
draws 308.5 mW (release 1.2: 373.3 mW), and during MBIST 304.8 mW (305.9 mW),
since every SRAM gate is open in the memory test. The project's run records
Power of release 1.3 and Power beyond the workload give the breakdown by unit
and group and these runs.

Your clock reference is release 1.2's: the top's registers arrive at
334.1 ps after the ``clk`` pin at the slow corner and 224.1 ps at the fast
corner, within 10 ps, which is less than the smallest flat slack of a port
path (15.9 ps, hold from ``fill_tdata`` at the fast corner). Release 1.3
measured 333.4 ps and 219.8 ps (own clock check on layout L6). The
interface budgets are unchanged.

``make GRADE=lp handoff`` writes release 1.3's views into
``build/lp/handoff``: for each level the GDS, abstract LEF, Liberty at the
slow, fast and typical corners, netlist, SPEF and one SDC a mode, the scan
chain and MBIST maps, and ``manifest.txt`` with each file's SHA-256. The
scan chains keep their ports and lengths and are stitched anew by place, so
take the scan map of release 1.3, not release 1.2's.
