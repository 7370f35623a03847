Revision C, ECO runs M1 to M3 and E3
====================================

Interface revision C adds opcode 0x04, read and clear (Interface
specification, Revisions; design plan, section Revision C on the grade). It
reaches the layout as ``eco/revision_c.patch`` on the grade's revision-B
copy of the RTL, mapped onto release 2.0's routed top by
``scripts/eco_revision_c.py``. Every run starts from release 2.0's top
rebuilt in an empty build folder from the committed files, whose DEFs
``make GRADE=1g3 check-release-2-0-def`` found equal to run U5's before each
ECO stage. The partition is release 2.0's.

Before the change
-----------------

The counters' and the command decode's slack on release 2.0's top at
0.769 ns, slow corner, from ``make GRADE=1g3 timing-revision-c`` (the same
sessions after the change are in section E3):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Endpoints
     - Setup slack (ps)
     - Worst path from
   * - ``ERR_ACT[0]``
     - 162.3
     - ``u_ingress.beat_data[11]``
   * - ``ERR_FILL[0]``
     - 244.5
     - ``u_control_station.fill_error_out``
   * - ``OVERFLOW[4:0]``
     - 135.1
     - ``u_ingress.u_select.overflow_count[0]``
   * - all 48 counter bits
     - 45.5
     - ``overflow_count[0]``, the carry into ``OVERFLOW[14]``
   * - command state
     - 172.9
     - ``u_result_collector.queue_tail[2]``
   * - command beat release (``occupied``, ``act_tready``)
     - 130.9
     - ``u_result_collector.queue_tail[2]``

The nets that the change must reach carried, at the slow corner: the
status beat's load (``_05438_``) 736 ps into the cycle with 182.8 ps left on
the counters' clear root it would feed, the decode of opcodes 0x02 and 0x03
(``_05471_``) 158.8 ps of slack, and the complement of ``command_error``
(``_09251_``) 112.0 ps.

The change's own count
----------------------

``scripts/eco_revision_c.py`` simulated release 2.0's routed netlist and the
netlist that synthesis made of the patched RTL side by side on 8,192 random
register states, with opcodes 0x01 to 0x04 common, half of the states
loading a status beat and half of them with the reset registers at random:
of 7,619 compare points, 51 differ, all 48 counter bits, ``state[0]`` of the
command unit, and ``occupied`` and ``act_tready`` of the ingress (the
command beat's release). The mapping (design plan, section Revision C on
the grade) then passed the same simulation at every compare point, and
fails with ``--fault no-reset-gate``, which lets a restart in a reset cycle
load the events.

Metal-only attempts
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure (flow's report, before -> after)
     - M1
     - M2
     - M3
   * - spare cells used
     - 22 in 6 islands
     - 24 in 6 islands
     - 27 in 7 islands
   * - cells added, resized, removed, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets routed again
     - 52
     - 53
     - 61
   * - slow setup worst slack (ps)
     - +15.4 -> -441.5
     - +15.4 -> -187.5
     - +15.4 -> -95.7
   * - slow slew violations (worst)
     - 0
     - 4 (-172.2 ps)
     - 4 (-116.2 ps)
   * - slow and fast hold (ps)
     - +48.1, +14.9 -> +48.1, +15.1
     - +48.3, +15.1
     - +48.3, +15.2
   * - router markers, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0

M1 decoded 0x04 in the capture cycle, so the restart was the status beat's
load AND the opcode, and drove the counters' clear root through an OR2. The
worst path (``overflow[4]``, slow corner) ran from ``beat_data[7]`` through
the opcode's upper zero (621.1 ps), four spare gates of the decode and the
restart (the last a NOR2 with 8 loads, 17.3 fF and 210 ps of slew, at
1,090.0 ps), the OR2 (1,174.3 ps), the clear's inverter, buffer and inverter
(1,280.5 ps), the bit's own gate (1,355.8 ps) and the bit's spare AO22
(1,475.9 ps), against 1,039.3 ps required. Cause: the opcode's decode stood
in series with the restart, and five x1 spare gates with their wires came on
top of the clear's tree. Fix for M2: the decode moved a cycle earlier into a
register, ``read_clear``, loaded every cycle from the command beat, which
waits in the ingress at least two cycles before its status beat loads
(``eco/revision_c.patch``); the restart became ``status_loaded &&
read_clear``, one gate from the status beat's load. The register is a spare
flop.

M2's worst path (``overflow[4]``) started at ``u_result_collector.queue_tail[2]``;
the status beat's load now had 15 loads and two long spare wires (21.3 fF,
193 ps of slew, 783.2 ps), the clear's AO21 at island 14 came at 902.8 ps,
the clear's tree at 1,102.0 ps, and the bit's AO22 at island 22, 35 um from
its flop, at 1,222.4 ps, against 1,039.5 ps. Cause: the long spare wires on
the status beat's load, and the restart still ran through the root's
inverter and the whole tree before each low bit's select. Fix for M3: an
island's BUFx4 repeats the status beat's load by its driver; an AOI21 of the
restart and the old clear takes the place of the root's inverters at the
clear's buffer; the seven bits keep the old clear and take a mux (AO22) at
their D pins, on the islands nearest their flops, the bits with the least
slack first.

M3's worst path (``ERR_FILL[0]``) started at
``u_control_station.fill_error_out`` in the spine, whose own output now
drove 160 um of spare wire to the event gate at island 09 (27.2 fF, 319 ps
of slew, 227.6 ps), and ended through the bit's mux at island 22 at
1,128.4 ps against 1,032.7 ps. ``OVERFLOW[4:1]`` missed by 70 to 72 ps through
muxes at islands 15 and 24, 30 to 40 um from their flops, ``ERR_ACT[0]`` by
41.0 ps, and the 41 upper bits by at most 7.5 ps through the clear's AOI21.
Cause: the islands hold one AO21 and two AO22 each, so five of the seven
muxes stood 30 to 45 um from their flops, and every spare gate is an x1
cell driving such a wire. That was the third well-founded attempt, so the
change went in on every layer, and the metal-only miss stays listed with
its best figure, -95.7 ps (releases document, section Release 2.1). A
fourth attempt would have tapped the events from the buffered copies by the
counters; it would still have left the overflow muxes 30 um from their
flops.

The mapping of M3 (``build/1g3/eco/revision_c/spare_map/map.rpt``, written
by ``make GRADE=1g3 eco-revision-c-spare``): each gate's function, its spare
cell and island, the Manhattan distance from the cell to the mean place of
the gate's drivers and loads (or to its flop, for a mux), and the nets that
it joins and breaks. Of the top's 572 spare cells M3 used 27 and left 545;
an island holds 22.

.. code-block:: text

   gate             function cell                   island or master     distance  inputs -> output
   rc_low           NOR2   spare_top_14_nor       spare_top_14              6.5  _09248_, _01435_ -> eco_rc_rc_low
   rc_high          AND2   spare_top_14_and0      spare_top_14              4.7  _05470_, _01436_ -> eco_rc_rc_high
   rc_high_last     AND3   spare_top_14_and1      spare_top_14              6.6  _05470_, _01436_, _09249_ -> eco_rc_rc_high_last
   rc               AND2   spare_top_13_and1      spare_top_13             11.5  eco_rc_rc_low, eco_rc_rc_high -> eco_rc_rc
   read_clear       DFF    spare_top_13_dff       spare_top_13              5.2  eco_rc_rc -> eco_rc_read_clear
   read_clear_q     INV    spare_top_22_inv0      spare_top_22             11.4  eco_rc_read_clear -> eco_rc_read_clear_q
   status           AO21   spare_top_09_ao2       spare_top_09             19.2  eco_rc_rc_low, eco_rc_rc_high, _05471_ -> eco_rc_status; loads of _05471_ move to it
   command_ok       AO21   spare_top_14_ao0       spare_top_14             10.4  eco_rc_rc_low, eco_rc_rc_high_last, _09251_ -> eco_rc_command_ok; loads of _09251_ move to it
   load             BUF    spare_top_09_buf1      spare_top_09             13.0  _05438_ -> eco_rc_load
   clear_low        AOI21  spare_top_23_aoi0      spare_top_23              8.2  eco_rc_load, eco_rc_read_clear_q, _09260_ -> eco_rc_clear_low; loads of _09621_ move to it
   clear_low_buffer BUF    spare_top_23_buf0      spare_top_23              7.3  eco_rc_clear_low -> eco_rc_clear_low_buffer; loads of _09261_ move to it
   d_overflow0      AO22   spare_top_23_ao0       spare_top_23             10.3  eco_rc_restart, eco_rc_event_overflow0, eco_rc_restart_low, _09623_ -> eco_rc_d_overflow0; u_command_unit.overflow[0]$_SDFF_PP0_/D leaves _09623_ for it
   d_error_act0     AO22   spare_top_23_ao1       spare_top_23              9.1  eco_rc_restart, eco_rc_event_error_act0, eco_rc_restart_low, _09262_ -> eco_rc_d_error_act0; u_command_unit.error_act[0]$_SDFF_PP0_/D leaves _09262_ for it
   d_overflow1      AO22   spare_top_15_ao0       spare_top_15             33.9  eco_rc_restart, eco_rc_event_overflow1, eco_rc_restart_low, _09624_ -> eco_rc_d_overflow1; u_command_unit.overflow[1]$_SDFF_PP0_/D leaves _09624_ for it
   d_overflow4      AO22   spare_top_15_ao1       spare_top_15             34.0  eco_rc_restart, eco_rc_event_overflow4, eco_rc_restart_low, _09627_ -> eco_rc_d_overflow4; u_command_unit.overflow[4]$_SDFF_PP0_/D leaves _09627_ for it
   d_overflow2      AO22   spare_top_24_ao0       spare_top_24             40.8  eco_rc_restart, eco_rc_event_overflow2, eco_rc_restart_low, _09625_ -> eco_rc_d_overflow2; u_command_unit.overflow[2]$_SDFF_PP0_/D leaves _09625_ for it
   d_overflow3      AO22   spare_top_24_ao1       spare_top_24             42.0  eco_rc_restart, eco_rc_event_overflow3, eco_rc_restart_low, _09626_ -> eco_rc_d_overflow3; u_command_unit.overflow[3]$_SDFF_PP0_/D leaves _09626_ for it
   d_error_fill0    AO22   spare_top_22_ao1       spare_top_22             26.8  eco_rc_restart, eco_rc_event_error_fill0, eco_rc_restart_low, _09308_ -> eco_rc_d_error_fill0; u_command_unit.error_fill[0]$_SDFF_PP0_/D leaves _09308_ for it
   restart          AND2   spare_top_23_and0      spare_top_23             14.2  eco_rc_load, eco_rc_read_clear_q -> eco_rc_restart
   restart_low      NAND2  spare_top_23_nand      spare_top_23             13.5  eco_rc_load, eco_rc_read_clear_q -> eco_rc_restart_low
   event_overflow0  NOR2   spare_top_23_nor       spare_top_23             21.7  _02074_, _09260_ -> eco_rc_event_overflow0
   event_error_act0 NOR2   spare_top_22_aoi1      spare_top_22             26.8  _03117_, _09260_ -> eco_rc_event_error_act0
   event_overflow1  NOR2   spare_top_23_aoi1      spare_top_23             21.8  net12090, _09260_ -> eco_rc_event_overflow1
   event_overflow4  NOR2   spare_top_22_aoi0      spare_top_22             17.0  _02078_, _09260_ -> eco_rc_event_overflow4
   event_overflow2  NOR2   spare_top_22_nor       spare_top_22             19.8  _02076_, _09260_ -> eco_rc_event_overflow2
   event_overflow3  NOR2   spare_top_15_nor       spare_top_15             44.5  net1828, _09260_ -> eco_rc_event_overflow3
   event_error_fill0 NOR2   spare_top_09_aoi1      spare_top_09             31.8  _03118_, _09260_ -> eco_rc_event_error_fill0

   Cells used by island:
     spare_top_09: 3 (ao2, aoi1, buf1)
     spare_top_13: 2 (and1, dff)
     spare_top_14: 4 (and0, and1, ao0, nor)
     spare_top_15: 3 (ao0, ao1, nor)
     spare_top_22: 5 (ao1, aoi0, aoi1, inv0, nor)
     spare_top_23: 8 (and0, ao0, ao1, aoi0, aoi1, buf0, nand, nor)
     spare_top_24: 2 (ao0, ao1)

E3: new cells on every layer
----------------------------

``make GRADE=1g3 eco-revision-c`` takes M3's mapping with every gate as a
new cell of the kit beside its loads (``--cells new``), with the events
tapped from the copies nearest their counters, and ``read_clear`` on the
spare flop of island 14. The new cells were legalized with every other cell
locked; no cell of release 2.0 moved, was resized or was removed. Of the
spare cells release 2.1 uses that one flop (``spare_top_14_dff``) and
leaves the other 571 of the top and all 272 of each partition free; the
islands' reach is measured on what remains (``check-spare-reach``).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (flow's report)
     - Release 2.0 (U5)
     - E3, release 2.1
   * - cells added, resized, removed, moved
     - 
     - 26 new, 1 spare flop in use; 0, 0, 0
   * - nets routed again
     - 
     - 55
   * - slow setup, hold worst slack (ps)
     - +15.4, +48.1
     - +15.4, +48.1
   * - fast setup, hold worst slack (ps)
     - +138.6, +14.9
     - +138.6, +15.0
   * - slew, capacitance violations
     - 0, 0
     - 0, 0
   * - router markers, antenna violations
     - 0, 0
     - 0, 0
   * - top registers' mean arrival, slow and fast
     - 346.4, 232.0 ps
     - 346.4, 232.0 ps
   * - stage time
     - 
     - 40 s with the final report and GDS

The counters and the command decode after the change (``make GRADE=1g3
timing-revision-c``, slow corner): ``ERR_ACT[0]`` 65.8 ps, ``ERR_FILL[0]``
89.5 ps, ``OVERFLOW[4:0]`` 85.5 ps, all 48 counter bits 29.3 ps
(``error_fill[10]`` through the clear), the command state 151.5 ps and the
command beat's release 85.7 ps; hold at the fast corner is at least 27.2 ps
on these endpoints, as before.

U7: whole sign-off of the top of release 2.1
--------------------------------------------

``make GRADE=1g3 signoff-top SIGNOFF_RECORD=--record`` on E3's layout, with
the partition's whole run of release 2.0's partition rebuilt beside it
(SIGNOFF PASS, 29 checks, 687 s): SIGNOFF PASS in 3,079 s, 30 checks passed,
``antenna``, ``rebuilt`` and ``faults`` not applicable, ``record`` written
rather than compared. Excerpts from its report
(``runs/signoff_gemv_engine_1g3.txt``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - U7 (release 2.1)
     - U6 (release 2.0)
   * - setup, hold, worst of modes and corners (ns)
     - 0.0190, 0.0142
     - 0.0203, 0.0142
   * - ``frozen``: cells added, removed, resized, moved
     - 26, 0, 0, 0
     - n/a
   * - ``frozen``: nets routed again; placement, clock tree, pins, pin
       order, outline
     - 57; 0 changes each
     - n/a
   * - ``equiv`` against the patched RTL's netlist
     - 6 of 6 items, 3,161 registers, with ``scan_en`` and ``test_mode``
       at 0
     - 6 of 6, 3,160 registers
   * - ``rtl`` against the patched RTL
     - 7 of 7; ``overflow_count[1]`` and ``[2]`` rest on random cycles
     - the same
   * - bench and gate simulation
     - 15 of 15 and 24 of 24, every run at revision C
     - 15 of 15 and 24 of 24 at revision B
   * - coverage, lines and branches
     - 99.1%, 97.9%
     - 99.0%, 97.6%
   * - mutants, all and control
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20
   * - power in the workload (typical), IR drop VDD and VSS
     - 367.5 mW, 0.77%, 1.11%
     - 367.5 mW, 0.77%, 1.11%
   * - DRC in the sampled windows, LVS
     - 0 markers outside the stock rules; 0 shorts, 0 of 23,925 nets open
     - the same, of 23,898 nets

The worst setup path is release 2.0's (``req_ready`` into
``u_request_queue``), 1.4 ps less after the router moved neighbouring wires.
The project's own checks on E3 (``make GRADE=1g3 checks``) passed 7 of 7:
flat setup +7.7 ps and hold +12.1 ps, insertion 390.2 ps, skew 84.6 ps and
clock slew 73.3 ps at the slow corner, the top registers' mean 346.4 ps and
232.0 ps against the stated reference within 7.5 ps, SRAM slack at the top
73.3 ps, SLVT 8.2% of 239,047 cells, spare reach at most 45.2 um with
``spare_top_14_dff`` in use, and the scan chains with that flop listed off
them.

The revision-B runs on today's bench
------------------------------------

Before the testbench took revision C, each revision-B run's pass line and
counts of checks on releases 1.2 and 2.0 were recorded from run R7's
sign-off logs (RTL, synthesized and routed netlists, four start states) in
``runs/bench_revision_b.tsv`` (``scripts/bench_record.py``, which fails on a
changed count). After the change, ``make check-bench-revision-b`` gave the
same lines for all 24 runs on the RTL of both releases, and ``make
GRADE=1g3 check-bench-revision-b-gates`` for all 108 of release 2.0 (its
RTL and both netlists); release 1.2's netlists are compared in run R8. No
existing check was removed or loosened. Three changed, each for a stated
reason: in ``limits`` at revision C, opcode 0x04 among the unknown opcodes
is a read and clear and expects a packet (it is unchanged at revisions A
and B); the last lines of a list of runs name the whole list (a single run
prints as before); and the ``nonfinite`` run's progress line names revision
C when it runs at C.
