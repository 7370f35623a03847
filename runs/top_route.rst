Top clock tree and routing
==========================

The placed top (T4 of the placement record) was taken through the clock
tree, timing repair at both corners, global and detailed routing, fill and
the GDS merge, on the routed partition's views. The stages run with
``make cts-top``, ``make route-top`` and ``make gds-top``, and
``make timing-top-routed`` times each mode on the final layout. Clock
figures are before derate unless marked, and the port spread is the largest
distance of a port register from the mean arrival of all top registers, at
the midpoint of early and late arrival, as sign-off measures it.

R1: trunk and one tree for each tap
-----------------------------------

A trunk of five BUFx16f from the clock port to the die middle fed a north
tap, a south tap, a tap for the spine stations and a tree of four row taps.
The tree builder, given the tap nets and the clock gates' outputs, built each
net on its own. The top's registers arrived between 240 and 461 ps at the
slow corner, the request queue's gated registers last, and the partition
pins at about 280 ps. Each trunk stage took 28 ps, so stages cost more than
wire.

Fix: two trunk stages of about 113 um. The trees behind the 54 clock gates
are built first, and the tap trees after them, which then balance each gate
against the registers beside it. Each tap's own spread fell to 7 to 33 ps.

R2: taps of unequal depth
-------------------------

The tap trees still differed, with means of 308 (north), 348 (south) and 242
ps (stations) at the slow corner. Buffers after a tap driver now delay each
tap to the latest one, one on the north tap and five on the stations'. The
port spread came to 26.5 ps (slow) and 28.2 ps (fast), inside the 41.7 ps
limit but close to the ±30 ps aim. The worst setup path, from ``rst_n`` into
the reset synchronizer, missed by 20.4 ps. Its input delay counts from the
mean clock arrival while its 400 ps bound ignores the capture latency, so
every picosecond of tree insertion is lost on it.

R3: rows fed beside the split
-----------------------------

The row tree's root was moved from the split onto the last trunk net,
beside the split, which took a stage off the partition pins (238 to 206 ps)
and the flat spread from 75 to 58 ps.

R4: tree buffers pushed out of the spine regions
------------------------------------------------

The clock gate ``u_request_queue.gen_entry[0]`` drove its tree root 60 um
away, at the die's south edge, with a slew of 174 ps. The south region,
which fences the whole spine width, admits no cell that the tree builder
adds, so legalizing pushed the root out of it. The spine regions are now
removed before the tree, as they have done their work in placement. The tap
means came to 313, 311 and 244 ps, the stations took three buffers, the
port spread fell to 5.7 ps (slow) and 6.9 ps (fast), and the largest clock
slew to 91 ps.

R5: crosstalk buffers and overflow after global routing
-------------------------------------------------------

The repair after global routing inserted 7,541 buffers on 7,282 nets into or
over the partitions, against crosstalk, which no limit asks for, and the
incremental routes left 3 gcell edges over capacity where the south spine
meets the first partition row. The router's crosstalk cures are now turned
off before the tree, after which that repair added no buffer, and a full
global route after the repairs clears the overflow. The final report stopped
on M8 and M9 having no resistance, which the report's hook now gives them.

R6: trunk cell
--------------

BUFx24 trunk buffers made every arrival 20 ps later and BUFx12f 11 ps
earlier than BUFx16f, so BUFx12f was kept (register mean 303 ps at the tree
stage). A single buffer for each 165 um branch gained 1 ps and left a
108 ps slew at the tap, and was not kept.

R7: hold at the input ports
---------------------------

The extracted layout missed hold at the fast corner on 8 ``fill_`` inputs
(-6.0 ps), where global routing had read +9 ps. The constraints count the
port delays from the register nearest the mean arrival, picked when they are
read. Read before any wire was estimated, they picked an SRAM clock pin that
routing put 20 ps later than the registers, and the repair padded the inputs
against that. The constraints are now read after an estimate of the placed
wires. Sign-off, which picks its own register, then read -0.1 ps on
``scan_in[67]`` where the flow's worst was +4.4 ps, so hold is now padded to
20 ps at global routing (1,088 hold buffers there, 469 at 10 ps).

Result
------

Figures of the final run at each stage, from the flow's timing with the
flow constraints (slow and fast corner). Before the repair 30 endpoints
missed setup (-250 ps in all), and 279 and 492 missed hold at the slow and
fast corners. After it none missed.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 24 18

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Register mean, partition pins (ps, slow)
     - Port spread (ps)
   * - tree, unrepaired
     - -17.9 / +136
     - -41.7 / -38.9
     - 303 / 200
     - 9.1 / 7.9
   * - tree, repaired
     - +14.0 / +145
     - +42.3 / +10.0
     - 303 / 200
     - 9.1 / 7.9
   * - global route
     - +16.2 / +146
     - +48.4 / +12.0
     - 301 / 194
     - 11.4 / 10.2
   * - extracted
     - +35.2 / +162
     - +31.7 / +6.2
     - 287 / 183
     - 9.1 / 7.9

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Final layout
   * - clock insertion, top registers and SRAMs (slow)
     - 179 to 310 ps, 127 to 211 ps at the fast corner
   * - partition clock pins (slow, fast)
     - 182 to 183 ps, 129 to 130 ps
   * - flat insertion with the partitions' views (slow)
     - 266 to 342 ps, spread 75.5 ps (fast 51.1 ps)
   * - latest flat arrival with derate and the port driver
     - 359 ps (limit 590 ps)
   * - overflow after global routing
     - 0 gcell edges
   * - router DRC markers, antenna violations
     - 0, 0
   * - cells (taps and fill aside)
     - 22,461, of them 320 clock drivers and 2,134 hold buffers
   * - run time on 6 threads
     - tree 31 s, global route 15 s, detailed route and fill 11 s, final
       report 11 s, GDS 15 s

With each mode's sign-off constraints, ``make timing-top-routed`` reads the
final layout as follows (ps, no endpoint fails, so every TNS is 0):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - Setup, slow (reset / clock)
     - Setup, fast (reset / clock)
     - Hold, slow / fast
   * - func
     - +35.2 / +38.2
     - +161.9 / +187.2
     - +31.7 / +6.2
   * - mbist
     - +35.2 / +38.2
     - +161.9 / +187.2
     - +31.7 / +6.2
   * - shift
     - +35.2 / +6,883
     - +161.9 / +7,136
     - +31.7 / +6.2

The north and south branches run on M7 for 82 um each. The top's own
registers arrive at 287 ps mean, above the 280 ps share that the plan gives
the top's trunk and tree, while the partition pins, which that share bounds,
arrive at 183 ps.

Sign-off
--------

``signoff run signoff/gemv_engine.toml --only timing`` on R5's layout passed
all eight timing checks, with setup at +5.9 ps (``rst_n``) and hold at
+1.1 ps (fast, ``scan_in[67]``). On R7 before its hold margin it failed hold
by 0.1 ps on ``scan_in[67]`` (fast, all three modes).

On the final layout, ``--only timing,layout`` passed 13 checks and failed
one:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - slack
     - pass in func, mbist and shift at SS, TT and FF, with setup at
       +29.1 ps (``rst_n``) and hold at +3.7 ps (FF, ``scan_in[67]``)
   * - clocks
     - pass, with port skew of 8.3, 7.5 and 8.3 ps at SS, TT and FF (limit
       41.7 ps, 830 port registers) and clock pin slew of 24.0 ps at TT
       (limit 60 ps)
   * - electrical, sdc, constrained, exceptions, corners, parasitics
     - pass
   * - placement, grid, routing, macros
     - pass, with no open, short or rule marker on 23,967 signal nets and
       none above M7
   * - power
     - pass at 337.4 mW (TT), of which 8 x 39.07 mW are the partitions'
   * - ir
     - fail at 1.73% on VDD and 1.74% on VSS (limit 1.5%), worst inside
       ``u_part7`` at (228, 405) um, with the supplies fed over all 28 M9
       straps of each net
   * - antenna
     - not applicable, as the kit has no antenna rules

Supply grid and bump feed points
--------------------------------

Sign-off fed the first grid over the whole length of every M9 strap and
read 1.73% on VDD and 1.74% on VSS, against the top's 1.5%. The drop
analysis draws a partition's current at the middle of each of its 23 M6
supply pins of a net. In the east column the nearest M7 straps stood 4.2 and
4.5 um from that middle, and of the 12.1 mV at ``u_part7`` on VDD, 9.9 mV
fell along those 4.2 um of M6 pin and 2.2 mV in the vias and straps above
it. The split comes from the node voltages of the analysis's own resistor
network, solved outside sign-off. Fed at bumps instead of whole straps, the
thin M8 and M9 (0.48 um at 10.24 um) added more.

The grid was changed at both causes, and the top's placement, clock tree
and routing were run again on it, so the figures of this section replace
those above for the final layout.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Straps and cuts
     - First grid
     - Final grid
   * - M7 over the partitions
     - spine grid's 0.288 um at 8.704 um
     - partition grid's own 0.544 um at 8.704 um, spacing 0.072 um, a VDD
       and VSS pair straddling each partition's middle
   * - M7 over the spine
     - 0.288 um at 8.704 um
     - unchanged
   * - M8 and M9
     - 0.48 um at 10.24 um, spacing 0.32 um
     - 2.0 um at 6.0 um, spacing 1.0 um
   * - V6 and V8 cut pitch
     - the via generator's (34 and 58 nm apart)
     - 0.078 and 0.114 um

The supply bumps stand on a 50 um grid for each net, the VSS grid 25 um off
the VDD grid in x and y, centred on the die: 60 VDD and 45 VSS bumps, each
on a 16 um pad. Sign-off gets each pad as points 2 um apart on every M9
strap of its net under the pad (1,280 points for VDD and 936 for VSS), and
turns each point into a square of the strap's width.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Grid and feed
     - VDD (%)
     - VSS (%)
     - Read by
   * - first grid, all M9 straps
     - 1.73
     - 1.74
     - sign-off
   * - first grid, one point a bump (60 and 45 points)
     - 12.49
     - 8.22
     - drop analysis
   * - first grid, 16 um pads
     - 4.79
     - 5.14
     - drop analysis
   * - M8, M9 and cuts of the final grid, first M7, 16 um pads
     - 1.66
     - 1.92
     - drop analysis
   * - final grid, 16 um pads
     - 0.70
     - 1.02
     - sign-off

The rows read by the drop analysis come from the analysis that sign-off
runs, given sign-off's layer resistances and instance powers, on the first
routed layout with its grid rebuilt. On the final layout sign-off reads 4.93
mV on VDD at ``u_part3`` (228, 177) um and 7.11 mV on VSS at ``u_part0``
(60, 62) um. Of the VSS figure about 5.4 mV lies in the M8 and M9 mesh
between the pads and the partition's middle, whose nearest VSS pads stand 16
um to the side.

Global placement reads the M7 straps through its congestion estimate, and
the fill paths from the south spine to ``u_part6`` and ``u_part7`` moved
with them. The placed setup slack with ideal clocks came to -24.4 ps with
0.288 um partition straps, -17.6 ps with 0.416 um, -4.5 ps with 0.544 um at
0.096 um spacing and +8.5 ps at 0.072 um, the M7 spacing rule for wide
wires, which was kept.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - First grid
     - Final grid
   * - placed setup / hold, func (ps, ``make timing-top-placed``)
     - +22.6 / +4.7
     - +8.5 / +4.7
   * - routed setup, slow / fast (ps, flow)
     - +35.2 / +162
     - +24.4 / +155
   * - routed hold, slow / fast (ps, flow)
     - +31.7 / +6.2
     - +36.3 / +4.3
   * - sign-off setup (SS, ``rst_n``) / hold (FF)
     - +29.1 / +3.7 ps
     - +16.8 / +2.8 ps (``fill_tuser[3]``)
   * - port skew SS / TT / FF (limit 41.7 ps)
     - 8.3 / 7.5 / 8.3 ps
     - 10.3 / 5.2 / 5.3 ps
   * - overflow after global routing
     - 0 gcell edges
     - 0 gcell edges, 7.1% of M7 used
   * - M7 signal wire, router DRC markers
     - 90,613 um, 0
     - 83,371 um, 0

``signoff run signoff/gemv_engine.toml --only ir,grid,routing,macros,power``
passed all five groups, ``--only timing`` passed all eight, and
``--only placement,antenna`` passed placement (antenna is not applicable).
``make check-floorplan-top`` passed its six checks.

Open
----

* The ``rst_n`` path is bound by the tree's mean insertion, because its
  input delay counts from the mean arrival while its 400 ps bound ignores
  the capture latency. It holds 29 ps at sign-off now. Lower insertion, or
  a bound that counts from the clock, would give it room.
* In the flow, the constraints' procedure for the mean arrival counts the
  SRAM clock pins as registers, and sign-off does not, so the two can pick
  different reference registers for the port delays.
* DRC by the kit's deck and LVS were not run on this layout.
