========
Releases
========

Each product of the engine is built as its own pair of levels, and one
checkout builds them all. Releases 1.0 to 1.2 are the 1.2 GHz product, the
levels ``gemv_partition`` and ``gemv_engine``, and release 1.3 is that
product built again for lower power, the levels ``gemv_partition_lp`` and
``gemv_engine_lp``. Releases 2.0 and 2.1 are the 1.3 GHz grade, the levels
``gemv_partition_1g3`` and ``gemv_engine_1g3``, for a product that pairs the
engine with HBM3 at 5.2 Gb/s.

Every release is signed off at both levels in the func, mbist and shift
modes at the slow, typical and fast corners (SIGNOFF PASS, also at the
release bars). The project's own checks add flat timing, clock insertion,
skew and clock-path slew, SRAM-path slack, SLVT share, scan shift, the
four-state simulation and the floorplan targets. Each release ran on a
clean clone of its commit made beside the locked limits, with an empty
``build/``, so that sign-off's lock check compared the limits, its record
check compared every figure with ``runs/signoff.csv``, and the top's
``levels`` check read the partition's run of the same clone. Runs are named
as in the Runs table, which points to each run's record, and every figure
below names the run that gave it.

RTL freeze
==========

The RTL was frozen at commit ``482be32``, and ``rtl/`` and ``models/`` are
as that commit left them. No run since called for an RTL change. A later
change is made as an ECO (Physical flow, section Later functional and
metal-only ECOs). Interface revision B, release 1.2, is
``eco/revision_b.patch``, which make applies to a copy under ``build/``.
Interface revision C, release 2.1, is ``eco/revision_c.patch`` on the
grade's copy.

The 1.2 GHz product
===================

Release 1.0
-----------

Release 1.0, commit ``eb633dc``, was the first signed-off block, with the
layouts of runs P3 (partition) and T8 (top) and the partition signed off
with a testbench of its own. Run R4 rebuilt both layouts byte for byte.
In it ``make signoff`` passed 6 of 6 steps in 3,182 s, and ``make release``
gave SIGNOFF PASS at both levels in 2,792 s.

Commit ``41cfae9`` (run R1) was the release candidate before the partition
had a testbench of its own. It passes the whole sign-off but not the release
bars.

Release 1.1
-----------

Release 1.1, commit ``8c122f1``, adds islands of spare cells at both levels
(design plan, section Spare cells) and puts the spare flops in the scan
maps. It also aims the top's tap balance at 75 ps and adds the ECO's
handling of shifted cells. The islands were tried in the trial layouts S1
and S2, and run R5 rebuilt the layouts of S2 byte for byte. In R5 ``make
signoff`` passed 6 of 6 steps in 3,485 s, and ``make release`` gave SIGNOFF
PASS at both levels in 3,156 s.

Release 1.2
-----------

Release 1.2, commit ``388bd9f``, is release 1.1 with revision B of the
Interface specification, in which an infinity or a NaN always takes the FP
path. The change is ``eco/revision_b.patch`` on a copy of the frozen RTL,
made as a functional ECO on the routed top of release 1.1 (run E2). The ECO
adds 49 cells beside the logic that it changes, moves, resizes and removes
none, and routes 126 nets again. The partitions, pins and outline are those
of release 1.1. The change is not metal-only. On the spare cells alone it
missed the slow corner by 622.5 ps (run E1), and the Physical flow document
says why (section Later functional and metal-only ECOs).

Both levels are at GDS and pass their whole sign-off in all three modes
(top sign-off T9), and the project's own checks pass on the final layouts.
A clean rebuild of the commit, run R6, passed ``make signoff`` with 6 of 6
steps in 3,528 s and ``make release`` with SIGNOFF PASS at both levels in
3,241 s. R6 rebuilt the top of release 1.1 from the frozen RTL and then its
ECO, with the DEF of E2 byte for byte and its GDS equal apart from the
records' dates. Runs R7 and R8 rebuilt release 1.2 again beside the grade
(sections Release 2.0 and Release 2.1).

The testbench's ``nonfinite`` run at revision B fails on the frozen RTL and
on the routed top of release 1.1, and passes on the patched RTL and on the
routed top of release 1.2 (``make test-revision-b`` and ``make
check-revision-b-gates``). The partition is signed off with a testbench of
its own, which drives its interface as the Interface specification's Limits
table allows. The engine testbench stays the top's and tests all eight
partitions in place. Nothing is on the pending list.

Targets of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 25 ps
setup uncertainty, and hold at the fast corner (FF), with scan flops and
clock gates in. Placed timing uses placement wires and ideal clocks, and
routed timing is on extracted parasitics. The top's sign-off times each
partition by its routed timing view, and the own flat check times both
levels' netlists with each level's extracted wires. Figures are release
1.2's (top sign-off T9) where its ECO moved them, release 1.1's (run R5)
where the spare cells moved them, and release 1.0's otherwise. The record of
the release runs compares them.

.. list-table::
   :header-rows: 1
   :widths: 34 16 20 30

   * - Target
     - Specification
     - Measured
     - Run
   * - cycles per 8-token tile (LANES = 32)
     - at most 2,150
     - 2,049
     - testbench ``workload`` and ``r5_tile_cycles`` (0, 4, 16 outliers)
   * - MBIST of all 43 SRAMs with its packets
     - at most 20,000 cycles
     - 2,593
     - testbench ``mbist``
   * - refill of a tile (1,024 + 256 beats)
     - about 1,300 cycles
     - 1,296
     - testbench ``r2_fill_burst``
   * - request after the flagging beat
     - at most 5 cycles
     - 3
     - every testbench run (request timer)
   * - flops per partition (8 chains of 800)
     - at most 6,400
     - 6,180 (chains of 769 to 773)
     - synthesis, P3
   * - flops at the top (4 chains of 800)
     - at most 3,200
     - 3,160 (chains of 790)
     - synthesis, T8
   * - cells, whole engine
     - about 223,000
     - 229,067 routed (8 x 25,721 + 23,299), without fill, decap and taps,
       with 2,400 spare cells and the 49 cells of release 1.2's ECO
     - own SLVT check on T9's layout
   * - outline, partition and top
     - at most 12,300 and 148,400 um2
     - 12,286 and 148,329 um2
     - sign-off goals, R5
   * - partition utilization
     - 53%
     - 54.7% placed
     - placement of R5, ``make check-floorplan``
   * - channels between partitions
     - at most 12 um
     - 9.8 to 10.0 um
     - placement of R5, ``make check-floorplan``
   * - placed WNS, partition, func and mbist
     - no worse than -42 ps
     - +7.8 ps
     - placement P1
   * - placed WNS, top, func and mbist
     - no worse than -42 ps
     - +24.9 ps
     - placement T4
   * - routed setup and hold, partition, all modes
     - at least 0
     - setup +34.9 ps, hold +6.9 ps
     - partition sign-off R5
   * - routed setup and hold, top, all modes
     - at least 0
     - setup +72.0 ps, hold +9.5 ps (+93.9 and +8.9 ps in release 1.1)
     - top sign-off T9 (R5)
   * - flat setup and hold across both levels, all modes
     - at least 0
     - setup +28.4 ps, hold +12.1 ps
     - own check on T9's layout, as on R5
   * - clock insertion, flat, to every flop and SRAM clock pin
     - at most 590 ps
     - 395.7 ps (slow), 260.4 ps (fast)
     - own check on T9's layout, as on R5
   * - clock skew, flat
     - at most 100 ps
     - 95.6 ps (slow), 59.1 ps (fast)
     - own check on T9's layout, as on R5
   * - clock-path slew, every pin of the clock network
     - at most 80 ps
     - 73.0 ps (slow), 69.7 ps (fast)
     - own check on T9's layout, as on R5
   * - clock insertion inside a partition
     - at most 240 ps before derate
     - 187.5 ps
     - the partition's final report, R5
   * - port register skew
     - at most 41.7 ps
     - 4.6 ps (partition), 11.5 ps (top), worst of the three corners
     - sign-off R5 (partition), T9 (top)
   * - static IR drop, partition
     - at most 1.0%
     - 0.19% VDD, 0.20% VSS
     - partition sign-off R5
   * - static IR drop, top, at the bump feed points
     - at most 1.5%
     - 0.70% VDD, 1.01% VSS
     - top sign-off T9, as in R5
   * - SRAM paths, setup slack
     - at least 40 ps
     - 67.0 ps in the partition (``u_gather`` read data), 123.8 ps at the
       top (``u_act_buf1`` address)
     - own check on T9's layout, as on R5
   * - SLVT share
     - at most 32%
     - 8.3% of the engine
     - own check on T9's layout, as on R5
   * - DRC and LVS, partition
     - clean
     - 0 in the sampled windows, and clean (three draws of 1.0's layout)
     - partition sign-off R5
   * - DRC and LVS, top with the partitions merged
     - clean
     - 0 in the sampled windows, and clean (three draws of 1.0's layout)
     - top sign-off T9 and R5
   * - scan chains
     - none over 800, a shift through every chain
     - 68 chains of 769 to 790 flops, every chain shifts its pattern; 31
       spare flops off the chains, listed in the scan maps
     - own check on T9's layout, as on R5
   * - control outputs after reset, four-state
     - none unknown
     - known from edge 7 (engine) and edge 2 (partition)
     - own check
   * - line and branch coverage, partition
     - at least 90%
     - 99.1% and 98.9%, with the partition's own testbench
     - partition sign-off R4 and R5
   * - line and branch coverage, top
     - at least 90%
     - 99.0% and 97.6%, the runs at revision B on the patched RTL
     - top sign-off T9, as in R4 and R5
   * - mutants caught, partition (all, control)
     - 26 of 30, 14 of 20
     - 29 of 30, 18 of 20, with the partition's own testbench
     - partition release sign-off R4
   * - mutants caught, top (all, control)
     - 26 of 30, 14 of 20
     - 27 of 30, 16 of 20
     - top release sign-off R4; the same in T9's whole run

Power in the workload at the typical corner is 337.0 mW for the engine in
release 1.2 (top sign-off T9, the workload at revision B) and in release 1.1
(R5), and 336.8 mW in release 1.0 (R4). Of these each partition counts
39.00 mW and 38.97 mW from its own run, the steady state of the partition
testbench's ``workload``, a pass every 256 cycles with the next tile
filling. Before the partition had its own
testbench, the engine testbench's workload gave ``u_part0`` 39.07 mW (T8).
That figure averages the whole engine run, first fill and drain included,
with the partition's inputs from the top's registers and the engine's own
draw of data. The two agree within 0.3%, and no run separated the causes of
the difference. Both figures rest on the SRAMs' typical-only views and are
estimates.

Known weaknesses of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Most of these hold for releases 1.0 and 1.1 too, with the figures of those
releases given where they differ.

* The refill of a tile takes 1,296 cycles against about 1,300 because each
  partition queue holds 4 beats. A fifth entry would cost 265 flops, over
  the scan budget. The credit returns early, which the queue's assertions
  check.
* To meet the flat skew target, the top's tree delays its own registers
  towards the partitions' (design plan, section Clocking). In release 1.1
  they arrive at 334.1 ps mean at the slow corner (flow's final report, R5),
  and at 327.9 ps in release 1.0, over the plan's 280 ps share. The flat
  skew of 95.6 ps leaves 4.4 ps of the 100 ps limit (91.6 ps in release
  1.0).
* The worst clock-path slew, 73.0 ps at the trunk's split buffer, leaves
  7.0 ps of the 80 ps limit.
* The partition's hold at the fast corner is +6.9 ps in its own sign-off of
  release 1.1 (+11.1 ps in 1.0). The flat hold across both levels is
  +12.1 ps.
* Sign-off's DRC samples windows of the die. On release 1.0's layouts three
  draws of 302 of the top die's 1,508 windows and of 36 of the partition's
  132 found no marker outside the rules that stock blocks break, and on
  release 1.1's one draw (run R5) found none either. The kit has no LVS
  deck, so LVS traced the GDS's metal and vias to the cells' pins without
  extracting devices.
* The SRAMs have typical-only timing views, which every corner reads with
  twice the derate. Paths through them, and the power and IR drop that
  count them, are estimates.
* Sign-off's proof of the top's netlist against its RTL leaves two compare
  points (``u_ingress.u_select.overflow_count[1]`` and ``[2]``) to 20,000
  random cycles.
* The partition's testbench drives its ports as the Limits table of the
  Interface specification allows, which is wider than what the top sends
  (passes at every row offset, gaps after a pass's first cycle). Its
  mutant survivor 95, the queue's stall for a weight beat to the bank that
  a pass reads, sits in logic that those rules keep idle. It is argued in
  the Testbench document (section Surviving mutants) rather than tested.
* Zero-delay simulation of the partition's final netlist shows a race
  between a stimulus that changes right after the clock edge and the
  flattened clock net, which made the MBIST runs fail until the testbench
  drove the MBIST bus at the falling edge. The fill, broadcast and result
  drivers still change their signals right after the edge and pass on both
  netlists. A timed simulation of the netlists was not run.
* The spare islands leave parts of the top far from any island. The port
  cells at the spine's south end are up to 104 um away, and ``u_ingress``
  up to 58.4 um (design plan, section Spare cells). The spare flops are on
  no scan chain, so only functional tests reach logic that an ECO builds on
  them.
* Release 1.2 is a functional ECO on every layer, not a metal-only one,
  because the top's spare islands could not carry revision B within the
  clock (run E1). A mask set for release 1.1 would therefore need new base
  layers for 1.2. In revision A, releases 1.0 and 1.1, an infinity or NaN
  under a threshold of 0x7C00 or above gives finite, wrong results that
  nothing flags (Interface specification, Revisions).
* The ECO's own mapping is checked by simulation on 12,288 random states
  before the layout is touched, not proved. The proof is sign-off's
  ``equiv`` of the final netlist against the patched RTL's (T9). The search
  for the lowest candidate, which the change feeds, is the top's latest path
  in synthesis and now keeps 62.2 ps at the slow corner in the flow's report
  (96.6 ps before the ECO).
* The sign-off bench of release 1.2 runs its twelve runs at revision B, and
  the ``nonfinite`` run is not among them, because the bench may have
  twelve runs at most. It runs on the patched RTL in CI and on both routed
  tops in the own checks.

Release 1.3
-----------

Release 1.3, commit ``45a6413``, is the 1.2 GHz product built again on all
layers for a die whose power plan gives each engine at most 303 mW. It is
release 1.2's function (interface revision B) with a clock gate in front of
every SRAM, opened in cycles with a read or a write and in every cycle of
the memory test (design plan, section Release 1.3, power at 1.2 GHz). The
levels are ``gemv_partition_lp`` and ``gemv_engine_lp``, built by ``make
GRADE=lp`` in ``build/lp`` from ``power/release_1_3.patch`` on the
revision-B copy of the RTL, with their own constraints, flow settings,
sign-off configurations and records. Outline, pins, clock reference,
throughput and limits are release 1.2's.

The breakdown of release 1.2 (run B1, power record) put 16.15 of the
partition's 39.00 mW and 138.9 of the engine's 337.0 mW at the SRAMs' clock
pins, which the fakeram Liberty charges on every edge. Gating them saved
8.52 mW a partition and 72.8 mW an engine, 72.2 mW of it in the SRAMs
themselves. Release 1.3's RTL is proved equal to release 1.2's with
registers matched one to one and each gate taken as an enable (``make
GRADE=lp equiv-power``), and bound assertions and mutants check the gates
(Physical flow, section Release 1.3: SRAM clock gates). The partition was
laid out once and the top five times (L1 to L5) to keep release 1.2's clock
reference within the flat skew and slew aims. Layout L6 laid both levels
out again once the flow's 40 ps SRAM margin and the SRAM slack check also
covered each SRAM clock gate's enable, whose late arrival loses the SRAM's
edge; the top then needed the drivers of the nets that take SRAM gates
enlarged to keep the clock slew limit (run record Release 1.3, section
Layout L6).

Layout L6 passed its whole sign-off at both levels with ``--record``
(30.48 and 264.19 mW, goals met), the own checks 7 of 7 and the floorplan
check at both levels. Run R10, a clean clone of the commit, rebuilt L6's
DEFs and ran the release sign-off (section Run R10 below). Layout L5, the
first release of 1.3 at commit ``ba81733``, passed the same and was
released by run R9.

Targets of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

The README's table of release 1.3 gives the targets against release 1.2.
The power on further bench runs, from the power record, shows the saving
beyond the workload:

.. list-table:: Engine power at the typical corner (mW), the partitions from their own bench or measured in the engine's run
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Bench run
     - Partitions from
     - Release 1.2
     - Release 1.3
     - Saving
   * - workload (sign-off)
     - own sign-off
     - 337.0
     - 264.2
     - 72.8
   * - 16 outliers a tile (``r5_tile_cycles``)
     - partition bench
     - 381.4
     - 309.7
     - 71.6
   * - 16 outliers a tile
     - engine's run
     - 373.3
     - 308.5
     - 64.8
   * - MBIST of all 43 SRAMs (``mbist``)
     - partition bench
     - 332.2
     - 333.3
     - -1.1
   * - MBIST of all 43 SRAMs
     - engine's run
     - 305.9
     - 304.8
     - 1.1

No partition bench run sends 16-outlier tiles back to back, so the nearest
window (the ``mbist`` run's tile after its test) leaves out the fill's SRAM
writes beside the tiles, which only release 1.3 pays for at its gates. The
rows measured in the engine's run (``u_part0`` as a netlist in the engine's
bench, the other seven taken equal to it) are the better figures. The run
record Power beyond the workload gives the windows and run folders.
In MBIST every SRAM gate is open by design, so the memory test draws what it
drew in release 1.2, plus the gates' own power.

Run R10
~~~~~~~

Run R10 is a clean clone of commit ``45a6413``, release 1.3's at layout L6,
with an empty ``build/lp``. Its steps ran one after another on the
sign-off's cores; before it, a clean clone of ``09a5486``, whose sources are
the same, rebuilt releases 1.2, 2.0 and 2.1.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Step
     - Time (s)
     - Result
   * - ``make GRADE=lp layout``
     - 485
     - release 1.3 from the RTL to GDS; all three DEFs equal layout L6's
   * - ``make GRADE=lp release``, partition
     - 1,292
     - SIGNOFF PASS at the release bars, 29 checks; lock, goals and record
       passed; mutants 29/30 and 18/20
   * - ``make GRADE=lp release``, top
     - 4,309
     - SIGNOFF PASS at the release bars, 30 checks; lock, goals, levels and
       record passed; mutants 27/30 and 16/20
   * - ``make layout``, ``check-release-1-2-def`` (on ``09a5486``)
     - under 700
     - release 1.2's three DEFs equal run R6's
   * - ``make GRADE=1g3 layout``, ``check-release-2-0-def``,
       ``check-release-2-1-def`` (on ``09a5486``)
     - under 600
     - release 2.0's DEFs equal run U5's, and release 2.1's top equals
       run E3's

Release 1.3's whole sign-off ran on layout L6 in the working build folder
(section Release 1.3 above), whose DEFs R10 rebuilt byte for byte, and was
not run again on the clone. The record check compared 17 and 21 figures with
the rows that L6's whole sign-off wrote, and passed.

Run R9
~~~~~~

Run R9 is a clean clone of commit ``ba81733``, release 1.3's at layout L5,
made beside the locked limits, with an empty ``build/``. Its steps ran one
after another on the sign-off's cores, and beside them the layouts on cores
of their own:

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Step
     - Time (s)
     - Result
   * - ``make GRADE=lp layout``
     - 377
     - release 1.3 from the RTL to GDS; all three DEFs equal layout L5's
   * - ``make GRADE=lp release``, partition
     - 1,190
     - SIGNOFF PASS at the release bars, 29 checks; lock, goals and record
       passed; mutants 29/30 and 18/20
   * - ``make GRADE=lp release``, top
     - 3,885
     - SIGNOFF PASS at the release bars, 30 checks; lock, goals, levels and
       record passed; mutants 27/30 and 16/20
   * - ``make layout``, ``check-release-1-2-def``
     - 535
     - release 1.2's three DEFs equal run R6's
   * - ``make GRADE=1g3 layout``, ``check-release-2-0-def``,
       ``check-release-2-1-def``
     - 543
     - release 2.0's DEFs equal run U5's, and release 2.1's top equals
       run E3's
   * - ``make signoff`` (release 1.2)
     - 3,958
     - 6 of 7 steps: SIGNOFF PASS at both levels (29 and 31 checks; lock,
       frozen, levels and record passed), floorplan, hand-off and DEFs equal
       to R6's; the own checks failed on a fault of their own (below)
   * - ``make checks`` (release 1.2), on ``0d742dd``
     - 214
     - 8 of 8 passed

Release 1.3's whole sign-off ran on layout L5 in the working build folder
(section Release 1.3 above), whose DEFs R9 rebuilt byte for byte, and was
not run again on the clone.

Release 1.2's own checks failed at first because ``checks.mk`` of
``ba81733`` continued the released top's path on a second line, which gave
it a leading space; the recipe ``LEVEL_ODB=$(2) ...`` then ran the database's
path as a command. Release 1.3's checks took the other branch and passed.
Commit ``0d742dd`` keeps the path on one line, and ``make checks`` then
passed 8 of 8 on the same clone. The fault reached only the own checks of
release 1.2 and the 1.3 GHz grade, and no layout or sign-off input.

Known weaknesses of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The saving rests on the fakeram Liberty, which charges the clock pin of
  an idle SRAM. Without the SRAM gates' share release 1.3 saves 0.6 mW, so
  against a compiled SRAM whose chip enable saves that charge itself, most
  of the saving is already in the memory.
* The flat skew is 98.5 ps, 8.5 ps over its aim of 90 ps, with 1.5 ps to
  its limit (release 1.2: 4.4 ps; layout L5: 5.2 ps).
* The top's setup is +47.0 ps on the ``req_ready`` port path, against
  release 1.2's +72.0 ps.
* The top does not rebuild byte for byte on every machine. Layout L5,
  rebuilt from its sources on a second machine, gave the same partition DEF
  and another top (its flat skew 95.3 against 94.8 ps), while releases 1.2,
  2.0 and 2.1 rebuilt equal there. L6's DEFs are given in the run record
  for the next comparison.
* The SRAM clock gates' enables are held to 40 ps by the flow's margin and
  the own check alone; sign-off holds them to 0 ps, as any clock gate.
* The proof accepts a gate that is not held open in MBIST, because an extra
  edge with the enable low changes nothing at the SRAM. Only the bound
  assertions in the MBIST runs and the unit bench catch that fault. The
  proof reads the RTL, not the netlists, and takes the gate's latch as
  sampling its enable at the clock edge.
* No existing bench run raises ``test_mode``; the gates' scan behaviour is
  checked by an added run of the bound assertions (``sram_gate_scan``).
* Release 1.2's breakdown comes from the sign-off's power check run alone
  on its rebuilt layouts (run B1), not from a whole sign-off of that clone.
  Unnamed cells are assigned to units by their loads.
* Only the SRAM clocks are gated. The power record lists the further cuts
  (rarely changing registers, the spine's buffers) that were not needed.

The 1.3 GHz grade
=================

Release 2.0
-----------

Release 2.0, commit ``0867c9c``, is the 1.3 GHz grade, the function of
release 1.2 at 0.769 ns in the same outlines. It is built whole from the
patched RTL by ``make GRADE=1g3`` as the levels ``gemv_partition_1g3`` and
``gemv_engine_1g3``. No RTL change was needed. Over the trial and layouts
U1 to U5 the grade closed on its flow settings, 26 spare islands at the top,
a clock plan that holds the top's registers at a stated mean arrival, and a
margin for the SRAM paths in the partition's flow constraints. Both levels
pass their whole sign-off (run U6) and the project's own checks at
0.769 ns. You build and sign off the grade with ``make signoff-1g3`` and
``make release-1g3``, and ``make GRADE=1g3 handoff`` writes its hand-off
views into ``build/1g3/handoff``.

A clean rebuild of the commit, run R7, passed ``make signoff-1g3`` with 6 of
6 steps in 3,701 s and ``make release-1g3`` with SIGNOFF PASS at both levels
in 2,565 s, with the DEFs of U5 byte for byte. On the same clone release
1.2's ``make signoff`` passed 7 of 7 steps in 4,211 s, its DEFs equal to
R6's.

Targets of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

The grade's targets hold at SS, 0.63 V, 100 C with 5% OCV, 25 ps setup and
8 ps hold uncertainty. Every figure is measured on the grade's own layouts,
in the flow's run U5, its whole sign-off U6 and ``make GRADE=1g3 checks`` on
U5.

.. list-table::
   :header-rows: 1
   :widths: 34 20 26 20

   * - Target
     - Grade
     - Measured
     - Run
   * - period, func and mbist / shift
     - 0.769 ns / 10 ns
     - signed off at both
     - sign-off U6
   * - placed standard cells, without fill, decap and taps
     - about 223,000
     - 239,021: 8 x 27,014 and 22,909, of which 2,748 spare (8 x 272 and
       572); and 43 SRAMs
     - the DEFs of U5
   * - cycles per 8-token tile, throughput
     - at most 2,150, at least 317 GMAC/s
     - 2,049, 332.7 GMAC/s
     - sign-off U6 (``r5_tile_cycles``, ``workload``)
   * - MBIST of all 43 SRAMs with its packets
     - at most 20,000 cycles
     - 2,593
     - sign-off U6 (``mbist``)
   * - setup and hold, partition, all modes
     - at least 0
     - setup +31.0 ps, hold +10.8 ps
     - partition sign-off U6
   * - partition hold at the fast corner
     - at least 0, aim 10 ps
     - +10.8 ps
     - partition sign-off U6
   * - setup and hold, top, all modes
     - at least 0
     - setup +20.3 ps, hold +14.2 ps
     - top sign-off U6
   * - flat setup and hold across both levels, all modes
     - at least 0
     - setup +7.7 ps, hold +12.1 ps
     - own check on U5
   * - clock insertion, flat, every flop and SRAM clock pin
     - at most 590 ps
     - 390.2 ps (slow), 264.8 ps (fast)
     - own check on U5
   * - flat skew
     - at most 100 ps, aim 90 ps
     - 84.6 ps (slow), 58.1 ps (fast)
     - own check on U5
   * - clock-path slew
     - at most 80 ps, aim 75 ps
     - 73.3 ps (slow), 70.0 ps (fast)
     - own check on U5
   * - trunk share to the partition clock pins, before derate
     - at most 280 ps
     - 198.6 ps
     - own check on U5
   * - mean arrival of the top's registers (the neighbours' clock
       reference)
     - 346.4 ps (slow), 232.0 ps (fast), each within 7.5 ps
     - 346.4 ps (slow), 232.0 ps (fast)
     - own check on U5 and on E3
   * - partition clock tree, before derate
     - at most 240 ps
     - 167.1 to 194.0 ps
     - flow's final report, U5
   * - port register skew
     - at most 38.4 ps
     - 9.5 ps (partition), 8.2 ps (top), worst corner
     - sign-off U6
   * - SRAM paths, setup slack after scan and MBIST
     - at least 40 ps
     - 79.9 ps in the partition (``u_gather`` read data), 73.3 ps at the
       top (``u_act_buf1`` address)
     - own check on U5
   * - SLVT share
     - at most 32% of cells
     - 8.2% of the engine
     - own check on U5
   * - static IR drop, SRAM powers at 1.3 GHz
     - 1.0% partition, 1.5% top
     - partition 0.21% VDD, 0.22% VSS; top 0.77% VDD, 1.11% VSS
     - sign-off U6
   * - outline, partition and top
     - at most 12,300 and 148,400 um2
     - 12,286 and 148,329 um2
     - sign-off goals U6
   * - partition utilization / channels
     - 53% / at most 12 um
     - 55.3% placed / 9.8 to 10.0 um
     - ``make GRADE=1g3 check-floorplan`` on U5
   * - scan
     - 8 chains a partition, 4 at the top, none over 800 flops
     - 68 chains of 769 to 790 flops, every chain shifts
     - own check on U5
   * - spare reach, every top-level unit to the nearest island
     - at most 85 um (90% of a unit's cells)
     - 45.2 um at most (``u_request_queue``), 24.9 um for ``u_ingress``
     - own check on U5
   * - coverage, lines and branches
     - at least 90%
     - 99.1% and 98.9% (partition), 99.0% and 97.6% (top)
     - sign-off U6
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 29 of 30, 18 of 20 (partition), 27 of 30, 16 of 20 (top)
     - sign-off U6

Power in the grade's workload at the typical corner is 367.5 mW for the
engine, of which each partition counts 42.54 mW from its own run (sign-off
U6), against 337.0 mW and 39.00 mW at 1.2 GHz.

Known weaknesses of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The top's registers arrive at a mean of 346.4 ps, 11.4 ps above the
  335 ps that the flow was given. The taps are delayed in steps of about
  20 ps, and the flow aims 10 ps above that mean because the routed tree
  came in earlier than its estimate in U3. The measured means (346.4 ps
  slow, 232.0 ps fast) are now the stated clock reference, within 7.5 ps,
  which is under the flat slack of the port paths. A rebuild with another
  tree would have to land within that window.
* Flat setup keeps 7.7 ps, on ``req_ready`` into ``u_request_queue``, once
  the port budgets count from the top's own registers. Counted from the mean
  of all sinks, as the flat check did before the grade, three such paths read
  up to -8.8 ps on U3.
* The partition's hold at the fast corner keeps 10.8 ps, just over the
  10 ps aim, and the clock-path slew 73.3 ps, 1.7 ps under the 75 ps aim.
* The 40 ps of SRAM-path slack come from a flow-only margin in the
  partition's constraints. Without it the gather buffer's read data kept
  34.7 ps (U4).
* Release 2.0's sign-off bench ran ``nonfinite`` in place of
  ``r4_reset_mid_traffic``, which runs at 0.769 ns in CI (``make GRADE=1g3
  test-grade``). Release 2.1's bench runs both among its twelve.
* The floorplan's repair gives some registers LVT and SLVT flavours at
  769 ps, so the grade's scan flops come in three flavours.
* The weaknesses of release 1.2 that concern the SRAMs' typical-only views,
  sign-off's sampled DRC windows, the missing LVS deck and the two compare
  points left to random cycles hold for the grade as well.

Release 2.1
-----------

Release 2.1, commit ``f8a7e52``, is release 2.0 with interface revision C
(Interface specification, Revisions). Its opcode 0x04 reads the three error
counters and restarts them in one command, so that every event is counted
in exactly one packet. Software sees this one new command and tells the
revisions apart as the integration guide describes (section Revision C).
The change is ``eco/revision_c.patch`` on the grade's copy of the RTL,
added to release 2.0's routed top by an ECO. The partition is release
2.0's, with the same layout and sign-off run (U6).

The plan was a metal-only ECO on the grade's spare islands. Three attempts
missed the slow corner, the best by 95.7 ps (runs M1 to M3), so release 2.1
is an ECO on every layer, as release 1.2 was. It adds 26 new cells beside
their loads and one spare flop and routes 57 nets again (run E3). No cell
of release 2.0 is moved, resized or removed, and the clock tree, pins and
outline are unchanged. The top's whole sign-off passes (run U7) with
release 2.0's partition, and the project's own checks pass on its layout.

Release 2.1 is built by the same ``make signoff-1g3`` and ``make
release-1g3``. ``make GRADE=1g3 layout`` builds release 2.0 and then adds
revision C to its top (Physical flow, section Release 2.1: revision C on
the grade). A clean rebuild of the commit, run R8, passed ``make
signoff-1g3`` with 7 of 7 steps in 3,771 s and ``make release-1g3`` with
SIGNOFF PASS at both levels in 3,160 s. Release 2.0's DEFs were equal to
U5's and release 2.1's top equal to E3's, byte for byte. On the same clone
release 1.2's ``make signoff`` passed 7 of 7 steps in 4,206 s, its DEFs
equal to R6's and its revision-B runs equal to R7's. One checkout thus
builds both products, and releases 1.2 and 2.0 still rebuild byte for byte.

Targets of release 2.1
~~~~~~~~~~~~~~~~~~~~~~

The figures below are the top's whole sign-off U7, the flow's report of the
ECO E3 and ``make GRADE=1g3 checks`` on E3. Those not listed are release
2.0's.

.. list-table::
   :header-rows: 1
   :widths: 34 20 26 20

   * - Target
     - Release 2.1
     - Measured
     - Run
   * - function
     - interface revision C
     - the twelve sign-off runs at revision C pass on the RTL and on both
       netlists from four start states
     - sign-off U7 (``bench``, ``gatesim``)
   * - equivalence with the patched RTL's netlist
     - every point proved
     - 3,161 registers, 277 outputs, 3,208 macro inputs
     - sign-off U7 (``equiv``)
   * - cells of release 2.0 moved, resized, removed; clock tree, pins,
       outline
     - none
     - none; 26 cells added, 57 nets routed again
     - sign-off U7 (``frozen``)
   * - metal-only (base layers unchanged)
     - the plan's aim
     - missed: best attempt M3 at -95.7 ps of setup
     - M1 to M3
   * - setup and hold, top, all modes
     - at least 0
     - setup +19.0 ps, hold +14.2 ps
     - sign-off U7
   * - counters and command decode, slow setup
     - at least 0
     - 29.3 ps over all 48 counter bits (45.5 ps before), 151.5 ps into
       the command state, 85.7 ps into the beat's release
     - ``make GRADE=1g3 timing-revision-c`` on E3
   * - flat setup and hold across both levels, all modes
     - at least 0
     - setup +7.7 ps, hold +12.1 ps
     - own check on E3
   * - mean arrival of the top's registers
     - 346.4 ps (slow), 232.0 ps (fast), within 7.5 ps
     - 346.4 ps, 232.0 ps
     - own check on E3
   * - clock insertion, skew, slew (slow)
     - 590, 100 (aim 90), 80 (aim 75) ps
     - 390.2, 84.6, 73.3 ps
     - own check on E3
   * - SRAM paths, setup slack
     - at least 40 ps
     - 73.3 ps at the top, 79.9 ps in the partition
     - own check on E3
   * - scan
     - 4 chains at the top, none over 800 flops
     - 3,160 flops on 4 chains; the read-and-clear flag is a spare flop on
       no chain, listed in the scan map
     - own check on E3
   * - spare reach of the islands' free cells
     - at most 85 um
     - 45.2 um at most; 1 spare flop in use, 571 cells free at the top
     - own check on E3
   * - placed standard cells, without fill, decap and taps
     - about 223,000
     - 239,047: 8 x 27,014 and 22,935, of which 2,748 spare (one in use)
     - the DEFs of E3
   * - SLVT share
     - at most 32% of cells
     - 8.2%
     - own check on E3
   * - power, IR drop at the top
     - 1.5% a rail
     - 367.5 mW; 0.77% VDD, 1.11% VSS
     - sign-off U7
   * - coverage, lines and branches (top)
     - at least 90%
     - 99.1%, 97.9%
     - sign-off U7
   * - mutants caught, all and control (top)
     - 26 of 30, 14 of 20
     - 27 of 30, 16 of 20
     - sign-off U7
   * - mutants of revision C's logic
     - every one caught
     - 13 of 13, all by the command unit's bench
     - ``make GRADE=1g3 check-revision-c-mutants``

The revision-B runs of the testbench print the same pass lines and counts
of checks as before the bench took revision C, on the RTL of releases 1.2
and 2.0 and on release 2.0's synthesized and routed netlists (108 and 24
runs, ``make check-bench-revision-b`` and ``make GRADE=1g3
check-bench-revision-b-gates``). They are compared with the record of run
R7 in ``runs/bench_revision_b.tsv``.

Known weaknesses of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* It is not a metal-only change. On the spare cells alone the best mapping
  (M3) left -95.7 ps at the slow corner. An island holds one AO21 and two
  AO22, so most of the seven bits' muxes stood 30 to 45 um from their
  flops, every spare gate is an x1 cell driving such wires, and the event
  of ``ERR_FILL[0]`` came from a register in the spine 160 um away. A mask
  set for release 2.0 needs new base layers for 2.1. The sign-off
  configuration therefore freezes placement, clock tree, pins and outline,
  not the base layers.
* At the engine's ports only ERR_FILL can count an event in a capture
  cycle, because no activation beat or command is taken while a status
  packet waits, and a reset of at least 8 cycles clears the counters again.
  Events of ERR_ACT and OVERFLOW in the capture cycle, and a reset in that
  cycle alone, are tested on the command unit by its own bench
  (``tests/unit``), which also catches the four mutants of revision C that
  the engine's runs cannot see.
* The read-and-clear flag is a spare flop on no scan chain, so scan does
  not test it. It is loaded every cycle from the command beat and read only
  while a status beat loads.
* Saturating ERR_FILL takes 65,540 cycles of the ``read_clear`` run, so
  release 2.1's twelve sign-off runs take 23 s on RTL against release 2.0's
  17 s.
* The ECO's mapping is checked by simulation on 8,192 random states before
  the layout is touched, not proved. The proof is sign-off's ``equiv``
  against the patched RTL's netlist (U7).
