Release 1.3, layouts L1 to L6 and sign-off
==========================================

Release 1.3 is release 1.2 built again on all layers with a clock gate in
front of every SRAM (design plan, section Release 1.3, power at 1.2 GHz).
Every layout below is ``make GRADE=lp layout`` from the sources of its
commit, in ``build/lp``, with the router's thread counts of release 1.2.
Slack is the flow's, in ps, at the slow corner with 5% OCV and 25 ps of
setup uncertainty; hold is at the fast corner. Clock figures are before
derate unless a line says otherwise.

Partition
---------

The partition was laid out once and kept through L1 to L5. Synthesis gave
22,202 cells (6,180 registers, 69 clock gates, 5 of them the SRAMs') and met
833 ps by its own estimate with 2 ps to spare. Each SRAM gate was placed by
its macro's clock pin and driven from the net above the nearest register
leaf, in place of release 1.2's SRAM clock buffer.

.. list-table:: Partition of release 1.3 (flow's final report)
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.2 (R5)
     - Release 1.3
   * - setup, slow
     - +34.9
     - +26.5
   * - hold, fast, after the ECO stage
     - +6.9
     - +13.8
   * - clock insertion, slow
     - 185.6 (latest)
     - 163.3 to 190.9
   * - SRAM clock pins, slow
     -
     - 176.9 to 189.9
   * - clock slew
     -
     - 49.8
   * - router DRC
     - 0
     - 0

The first trial used the RTL's ICGx1 in front of each SRAM, then an ICGx4.
The ICGx4 drove the macro's clock pin at 82.9 ps of slew and left the SRAM
clocks 40 to 60 ps after the registers around them. The ICGx8DC (SLVT)
drives it in 24 to 36 ps, and the SRAM clocks now fall among the register
arrivals (163.3 to 190.9 ps). The hold repair and the ECO stage use 12 and
14 ps of margin, which took the fast-corner hold from +10.4 to +13.8 ps.

Setup fell by 8.4 ps against release 1.2. The flow repairs the SRAM paths
against 40 ps of extra margin after the tree (design plan, Clock plan of
release 1.3), and the skew bound of 25 ps leaves the tree less room to help
the worst paths. The worst path is in the FP ring, as in release 1.2.

Top, L1 to L5
-------------

Synthesis gave the top 13,070 cells (3,160 registers, 57 clock gates, 3 of
them the SRAMs'). Each attempt below changed the clock tree only. The
function, the gates and their power are the same in all five, so the power
estimate of the change did not move between them (section Power below).

.. list-table::
   :header-rows: 1
   :widths: 8 24 10 10 12 12 12 12

   * - Run
     - Settings
     - Setup
     - Hold
     - Top registers, slow / fast
     - Flat spread, slow
     - Clock slew
     - Miss
   * - L1
     - aim 333 ps, two trunk buffers, 20 ps pads
     - +33.2
     - +12.4
     - 321.9 / 217.7
     - 64.1
     - 76.1
     - mean 12.2 ps early, slew
   * - L2
     - aim 345 ps
     - +67.8
     - +13.6
     - 337.0 / 227.4
     - 52.7
     - 75.9
     - slew 0.9 ps over the aim
   * - L3
     - three trunk buffers
     - +43.0
     - +13.3
     - 343.9 / 228.8
     - 51.7
     - 70.2
     - mean 9.8 ps late
   * - L4
     - aim 337 ps
     - +44.8
     - +12.7
     - 327.6 / 218.3
     - 60.9
     - 70.3
     - flat skew 101.8 ps
   * - L5
     - pads of about 10 ps
     - +46.4
     - +12.1
     - 333.5 / 220.1
     - 53.3
     - 70.0
     - flat skew 94.8 ps, over the 90 ps aim

L1 came out 12.2 ps under release 1.2's reference of 334.1 ps: the taps were
balanced to 333 ps, the repair after the tree left them at 327.0 ps and
routing at 321.9 ps. Its clock slew was 76.1 ps at the split buffer's input
(``clk_split/A``), at the end of the trunk's last stage, which drives 136 um
of M7. L2 aimed at 345 ps and came within 2.9 ps of the reference, but the
slew stayed at 75.9 ps, since the trunk wire is the same.

L3 gave the trunk a third buffer. The slew fell to 70.2 ps, now at the top
SRAM gates' clock pins, but every sink came 6 ps later and the mean was
9.8 ps over the reference. L4 aimed at 337 ps, and the north taps took one
pad of about 20 ps less than the others. Their registers arrived 25 ps under
the mean, and the flat skew rose to 101.8 ps (own clock check), over the
100 ps limit:

::

  clock-tree: gemv_engine func slow PASS mean arrival of the top's 3197 registers 327.6 ps, stated 334.1 ps within 10 ps
  clock-tree: gemv_engine func slow FAIL skew 101.8 ps (late arrivals alone 52.9 ps), at most 100 ps

L5 pads the taps with BUFx2 in steps of about 10 ps, so that each tap lands
within half a step of the aim. The mean is 333.5 ps at the slow corner and
220.1 ps at the fast one, and the flat skew 94.8 ps:

::

  cts: taps balanced to the stated 337.0 ps at the slow corner, pads north 2 south 2 middle 7, flat spread 90.6 ps
  clock-tree: gemv_engine func slow PASS mean arrival of the top's 3197 registers 333.5 ps, stated 334.1 ps within 10 ps
  clock-tree: gemv_engine func slow PASS skew 94.8 ps (late arrivals alone 44.2 ps), at most 100 ps
  clock-tree: gemv_engine func slow PASS clock slew 70.0 ps over 56058 pins at u_act_buf0\/u_clock_gate\/u_cell/CLK, at most 80 ps

The flat skew misses its aim of 90 ps by 4.8 ps. L2, L3 and L5 all spread
the flat insertion over 51.7 to 53.3 ps before derate, from the top's
earliest registers, about 22 ps before their mean, to the partitions' latest
sinks. With the top's registers held at release 1.2's mean, closing the aim
would take a shorter partition tree or a narrower spread of the top's own
registers. L5 was kept, since it meets every limit and keeps 5.2 ps to the
skew limit, against release 1.2's 4.4 ps.
L5 was built twice from its settings, with the same DEFs.

Sign-off of L5
--------------

``make GRADE=lp signoff-partition`` and then ``signoff-top``, with
``SIGNOFF_RECORD=--record``, which wrote the new levels' rows of
``runs/signoff.csv``. The partition's first run failed its power check: the
configuration named the workload ``test=workload``, while the grade's
design description names every run with its revision
(``test=workload,revision=B``), as the 1.3 GHz grade's does. With the name
fixed both levels passed, in 1,300 s and 3,950 s:

::

  SIGNOFF PASS gemv_partition_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS gemv_engine_lp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The goals passed at both levels: 30.41 mW against 35.0 mW a partition,
263.28 mW against 303 mW the engine, and 2,049 cycles a tile. The own checks
(``make GRADE=lp checks``) passed 7 of 7, the floorplan check 6 of 6 at
each level, and ``make GRADE=lp handoff`` wrote 24 files with their
manifest.

Margins
-------

.. list-table:: Margins of release 1.2 and release 1.3 (layouts L5 and L6), in ps unless marked
   :header-rows: 1
   :widths: 30 12 12 12 34

   * - Margin
     - Release 1.2
     - L5
     - L6
     - Cause of the change
   * - partition setup, slow (sign-off)
     - +34.9
     - +32.3
     - +47.0
     - L5 gave up 2.6 ps for the SRAM gates: the flow's 40 ps SRAM margin
       and the tree's skew bound, so that the gated SRAM clocks land among
       the registers. L6's repair, with the gate enables in that margin,
       ended higher with the same settings.
   * - partition hold, fast (sign-off), aim 10
     - +6.9
     - +13.0
     - +13.0
     - hold repair and ECO stage with 12 and 14 ps of margin
   * - top setup, slow (sign-off)
     - +72.0
     - +46.7
     - +47.0
     - the new top's worst path is ``req_ready`` into the request queue,
       on its port budget; not a cost of the gates
   * - top hold, fast (sign-off)
     - +9.5
     - +10.3
     - +10.6
     -
   * - flat setup, slow
     - +28.4
     - +26.5
     - +39.0
     - the partition's worst path, as in release 1.2
   * - flat hold, fast
     - +12.1
     - +13.8
     - +13.8
     -
   * - smallest flat port slack
     -
     - +16.6
     - +15.9
     - hold from ``fill_tdata``, fast corner
   * - flat skew, slow, aim 90 (limit 100)
     - 95.6
     - 94.8
     - 98.5
     - top registers held at release 1.2's mean (L1 to L5 above); in L6
       the top's earliest registers came 2.0 ps earlier
   * - clock-path slew, aim 75 (limit 80)
     - 73.0
     - 70.0
     - 66.6
     - three trunk buffers; in L6 the nets that take SRAM gates bounded at
       60 ps
   * - flat insertion with derate (limit 590)
     - 395.7
     - 390.8
     - 392.1
     -
   * - SRAM pins, setup slack (at least 40)
     - 67.0
     - 72.5
     - 78.7
     - the flow's SRAM margin
   * - SRAM clock gate enables, setup slack (at least 40)
     -
     - 79.1 (rebuilt)
     - 103.2
     - the flow's SRAM margin on the gates' clock pins, from L6
   * - top registers' mean, slow and fast
     - 334.1, 224.1
     - 333.5, 220.2
     - 333.4, 219.8
     - within 10 ps of release 1.2's
   * - static IR drop, top and partition
     - 1.01%, 0.20%
     - 0.79%, 0.23%
     - 0.79%, 0.26%
     - less current at the top

Release 1.2's figures are those of the README's targets (runs R5 and T9).
In L5 the partition's setup was the only margin given up for power, 2.6 ps,
and it bought SRAM clocks that arrive with their registers, which keeps the
SRAM paths above 40 ps and the flat skew under its limit with the gates in.
Against release 1.2, L6 gives up no margin to the gates but the flat
skew's, 2.9 ps nearer its limit (section Layout L6 below); the top's setup
is a path of the new top, as in L5.

Run R9
------

A clean clone of commit ``ba81733`` beside the locked limits, with an empty
``build/``, rebuilt release 1.3 (``make GRADE=lp layout``, 377 s) with all
three DEFs equal to L5's, and ran ``make GRADE=lp release`` on them:

::

  SIGNOFF PASS gemv_partition_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS gemv_engine_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  release: 0 of 2 levels not signed off at the release bars

The record check compared 17 and 21 figures with the rows that L5's
sign-off wrote, and passed. On the same clone release 1.2's layout
(``make layout``) equalled run R6's three DEFs, and the 1.3 GHz grade's
(``make GRADE=1g3 layout``) equalled U5's two DEFs and E3's released top.
Release 1.2's ``make signoff`` on the clone passed 6 of 7 steps in 3,958 s:

::

  SIGNOFF PASS gemv_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS gemv_engine: 31 passed; not applicable: antenna, rebuilt, faults
  check: FAIL no netlist of gemv_engine
  signoff: 6 steps passed, 1 failed

The own checks failed on a leading space in the released top's path, a
fault of ``checks.mk`` since ``b78e738`` that release 1.3's branch did not
take. After the fix (``0d742dd``) ``make checks`` passed 8 of 8 on the same
clone in 214 s. The releases document (Release 1.3, Run R9) gives every step
with its time.

Layout L6: the SRAM clock gates' enables
----------------------------------------

Release 1.3 clocks every SRAM through a gate whose enable is the SRAM's
enable or ``clock_open``. A gate enable that arrives late removes the SRAM's
clock edge, so the access is lost as with a late chip enable, and the path
into the enable is a path into the SRAM. The gate checks its enable at its
own clock pin, one gate delay before the SRAM's, behind one more OR, and the
ICGx8DC's enable setup at the slow corner is about 53 ps. Until this layout
the SRAM-slack check walked the fakeram pins alone, the flow's 40 ps repair
margin stood on ``*/u_macro/clk`` alone, and sign-off held the gate enables
to 0 ps.

The check now finds the gate that drives each macro's clock pin and judges
its enable at the slow corner in the functional and MBIST modes, at the
partition and flat across the engine (``make GRADE=lp check-sram-slack``);
``check-sram-slack-gate-case`` shows it rejecting an enable with 18.6 ps of
slack. On layout L5, rebuilt from ``23a16c3`` on this machine, every gate
enable kept at least 79.1 ps, at ``u_wbank3`` of each partition in both
modes, and the top's own three gates 136.1 to 162.0 ps. The worst path:

::

  Endpoint: u_wbank3/u_clock_gate/u_cell (rising clock gating-check end-point clocked by clk)
    189.5  189.5   clock network delay (propagated)
           189.5 ^ u_fill.read_pointer[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
     52.6  815.0 v u_wbank3/_003_/Y (OR2x2_ASAP7_75t_L)
      0.6  815.6 v u_wbank3/u_clock_gate/u_cell/ENA (ICGx8DC_ASAP7_75t_SL)
    133.0  966.0   clock network delay (propagated)
    -25.0  941.0   clock uncertainty
    -53.0  894.7   library setup time
            79.1   slack (MET)

The rebuild's partition DEF equalled L5's (``b5128075...``). Its top gave
figures a little apart from those recorded for L5 (flat skew 95.3 against
94.8 ps), so the top of L5 does not rebuild bit for bit on this machine; the
figures above are the rebuild's.

No gate enable was under 40 ps, but the flow's constraints now also put the
SRAM paths' 65 ps of uncertainty on the gates' clock pins
(``*/u_clock_gate/u_cell/CLK``), so that the repair keeps the margin on
every layout. With it the partition's repair after the tree worked on other
endpoints, and the partition's DEF changed, so release 1.3 was laid out
again, with every change of this section in one layout.

The first run of L6 stopped in the top's ECO stage:

::

  [ERROR FLW-0994] The ECO left 6 slew violations at the slow corner.
  u_act_buf1/u_clock_gate/u_cell/CLK     80.0   82.4   -2.4 (VIOLATED)
  clkbuf_leaf_19_clk_north_2_net/A       80.0   81.6   -1.6 (VIOLATED)
  clkbuf_leaf_17_clk_north_2_net/A       80.0   81.3   -1.3 (VIOLATED)
  u_act_buf0/u_clock_gate/u_cell/CLK     80.0   81.1   -1.1 (VIOLATED)
  clkbuf_leaf_18_clk_north_2_net/A       80.0   81.1   -1.1 (VIOLATED)
  clkbuf_3_2__f_clk_north_2_net/Y        80.0   80.4   -0.4 (VIOLATED)

The new partition views moved the top's placement and tree, and both
activation buffers' gates hung on ``clknet_3_2__f_clk_north_2_net``, whose
BUFx4 the tree had sized for its three leaf buffers with the gates
detached. The two ICGx8DC clock pins and their wire took its sinks to
82.4 ps, and the ECO stage does not repair clock nets. The repair after the
tree now estimates every net that took an SRAM gate and, where the level
sets ``SRAM_GATE_NET_SLEW`` (the top of release 1.3: 60 ps), steps its
driver up the tree's buffer list until its sinks see no more than that:

::

  cts: clknet_3_2__f_clk_north_2_net with SRAM gates, sink slew 84.0 ps on BUFx4_ASAP7_75t_SL, 59.1 ps on BUFx6f_ASAP7_75t_SL
  cts: clknet_3_7__f_clk_north_2_net with SRAM gates, sink slew 58.7 ps on BUFx4_ASAP7_75t_SL, 58.7 ps on BUFx4_ASAP7_75t_SL

The second run is L6. Releases 1.2, 2.0 and 2.1 set no such bound, and
rebuilt from ``09a5486`` in an empty folder their DEFs equalled R6's, U5's
and E3's.

.. list-table:: Layouts L5 (rebuilt) and L6, flow's final reports and own checks
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - L5
     - L6, first run
     - L6
   * - partition setup and hold (flow)
     - +26.5, +13.8
     - +37.2, +13.8
     - +37.2, +13.8
   * - top setup and hold (flow, after the ECO stage)
     - +48.8, +14.5
     - +41.1, +13.1
     - +43.8, +12.9
   * - clock-path slew
     - 70.3
     - 82.4 (ECO stopped)
     - 66.6
   * - top registers' mean, slow and fast
     - 332.7, 219.6
     - 333.9, 219.9
     - 333.4, 219.8
   * - flat setup and hold (own check)
     - not run
     - not run
     - +39.0, +13.8
   * - flat skew (own check, limit 100, aim 90)
     - 95.3
     - not run
     - 98.5
   * - SRAM pins, worst (own check)
     - 72.5
     - not run
     - 78.7
   * - SRAM gate enables, worst (own check)
     - 79.1
     - not run
     - 103.2

L6 keeps the margin on the gate enables: the worst is 103.2 ps at
``u_gather`` of every partition (``u_wbank0`` to ``3``: 126.3 to 152.8 ps;
the top's gates 152.8 to 166.1 ps), the SRAM pins' worst 78.7 ps at
``u_gather``'s read data, and the partition's setup rose by 10.7 ps in the
flow. The flat skew rose from 95.3 to 98.5 ps: the new top's earliest
registers (the request queue's, on the south tap) arrive 2.0 ps earlier and
the partitions' latest sinks 1.1 ps later, which leaves 1.5 ps to the limit
and misses the aim of 90 ps by 8.5 ps. The top's cell area is 3,169.8 um2
against L5's 3,026.7 um2, and its logic, tree and spine buffers draw
0.34 mW more.

L6 was built twice from its settings in this session (the working build
and run R10's empty one), with these DEFs:

::

  5a616bfe465333dd252c1b47ccdc2f5e7991029b2c2ec0a8887ee2b1dee26eb1  gemv_partition/final/final.def
  85899b05e1c5b7da73cd8917a63b2602b9e70cca0e73a14ac3ae05c7c12560ab  gemv_engine/final/final.def
  85899b05e1c5b7da73cd8917a63b2602b9e70cca0e73a14ac3ae05c7c12560ab  gemv_engine/release/final.def

Sign-off of L6
--------------

``make GRADE=lp signoff SIGNOFF_RECORD=--record`` on L6 passed all six
steps, and the run wrote the new levels' rows of ``runs/signoff.csv``:

::

  SIGNOFF PASS gemv_partition_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS gemv_engine_lp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  checks: 7 passed, 0 failed
  check_floorplan: 6 passed, 0 failed
  handoff: 24 files in build/lp/handoff, listed with their hashes in manifest.txt

The partition took 1,051 s and the top 4,345 s. The goals passed at both
levels: 30.48 mW against 35.0 mW a partition, 264.19 mW against 303 mW the
engine, and 2,049 cycles a tile. Sign-off's setup and hold are +47.0 and
+13.0 ps at the partition and +47.0 and +10.6 ps at the top; static IR drop
0.26% and 0.79%; coverage 99.1% and 98.9% of lines and branches at the
partition and 99.0% and 97.6% at the top; mutants 29/30 and 18/20 at the
partition and 27/30 and 16/20 at the top. The own SRAM check:

::

  sram-slack: gemv_partition func slow PASS every pin group (inputs, outputs, gate) of 5 macros
  sram-slack: gemv_engine func slow PASS every pin group (inputs, outputs, gate) of 43 macros
  sram-slack: gemv_partition mbist slow PASS every pin group (gate) of 5 macros
  sram-slack: gemv_engine mbist slow PASS every pin group (gate) of 43 macros
  sram-slack: PASS all 43 SRAMs and their clock gates' enables keep 40 ps

Run R10
-------

A clean clone of commit ``45a6413``, with an empty ``build/``, rebuilt
release 1.3 (``make GRADE=lp layout``, 485 s) with all three DEFs equal to
L6's, and ran ``make GRADE=lp release`` on them in 1,292 s and 4,309 s:

::

  SIGNOFF PASS gemv_partition_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS gemv_engine_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  release: 0 of 2 levels not signed off at the release bars

The record check compared 17 and 21 figures with the rows that L6's whole
sign-off wrote, and passed. A clean clone of ``09a5486``, whose flow,
constraints and checks are those of ``45a6413``, rebuilt release 1.2's
layout with its three DEFs equal to run R6's and the 1.3 GHz grade's with
U5's two DEFs and E3's released top.
