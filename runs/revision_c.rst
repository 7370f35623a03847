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
its best figure, -95.7 ps (README, Known weaknesses). A fourth attempt would
have tapped the events from the buffered copies by the counters; it would
still have left the overflow muxes 30 um from their flops.

E3: new cells on every layer
----------------------------

``make GRADE=1g3 eco-revision-c`` takes M3's mapping with every gate as a
new cell of the kit beside its loads (``--cells new``), with the events
tapped from the copies nearest their counters, and ``read_clear`` on the
spare flop of island 14. The new cells were legalized with every other cell
locked; no cell of release 2.0 moved, was resized or was removed.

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
