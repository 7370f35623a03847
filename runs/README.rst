Runs
====

Each row is a run of the flow that decided something, failed ones too, with
its record beside this file. Slack is in ps at the slow corner (SS) with 5%
OCV and 25 ps setup uncertainty; hold is at the corner named. Before the
clock tree, clocks are ideal and wires are estimated from placement.
Overflow is the count of global-route edges over capacity; DRC is the
router's count after detailed routing. Area is the standard cell area
with taps and without fill, as the flow reports it.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 9 9 9 9 7 9 8

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - T1
     - gemv_engine
     - route estimate
     - -12.9
     - -68
     - n/a
     - n/a
     - n/a
     - 2,583
     - top_placement.rst
   * - T2
     - gemv_engine
     - placement
     - -175
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,583
     - top_placement.rst
   * - T3
     - gemv_engine
     - placement
     - -92.4
     - -1,744.9
     - +4.1
     - 5
     - n/a
     - 2,583
     - top_placement.rst
   * - T4
     - gemv_engine
     - placement
     - +24.9
     - 0
     - +1.8
     - 0
     - n/a
     - 3,018
     - top_placement.rst
   * - P1
     - gemv_partition
     - placement
     - +7.8
     - 0
     - -7.8
     - 0
     - n/a
     - 4,106
     - partition_placement.rst
   * - P2
     - gemv_partition
     - GDS, sign-off
     - +38.4
     - 0
     - +2.4 (fast)
     - 0
     - 0
     - 4,290
     - partition_route_signoff.rst
   * - T5
     - gemv_engine
     - GDS, sign-off timing and layout
     - +29.1
     - 0
     - +3.7 (fast)
     - 0
     - 0
     - 3,112
     - top_route.rst
   * - T6
     - gemv_engine
     - GDS, sign-off timing and static drop at bumps
     - +16.8
     - 0
     - +2.8 (fast)
     - 0
     - 0
     - 3,116
     - top_route.rst
   * - T7
     - gemv_engine
     - GDS, whole sign-off, own checks
     - +37.3
     - 0
     - +13.9 (fast)
     - 0
     - 0
     - 3,157
     - top_signoff.rst
   * - X1
     - gemv_engine
     - GDS on a trial build, gates sized to ICGx2
     - +37.8
     - 0
     - +4.0 (fast)
     - 0
     - 0
     - n/a
     - closure.rst
   * - X2
     - gemv_engine
     - GDS on a trial build, tap pads before the driver
     - +39.3
     - 0
     - +12.8 (fast)
     - 0
     - 0
     - n/a
     - closure.rst
   * - X3
     - gemv_engine
     - GDS with ECO on a trial build, trees aimed at 37.5 ps
     - +38.3
     - 0
     - +16.8 (fast)
     - 0
     - 0
     - n/a
     - closure.rst
   * - X4
     - gemv_engine
     - GDS with ECO on a trial build, ICGx1 and root buffers moved
     - +60.6
     - 0
     - +15.5 (fast)
     - 0
     - 0
     - n/a
     - closure.rst
   * - P3
     - gemv_partition
     - GDS with ECO, release sign-off, own checks
     - +40.6
     - 0
     - +11.1 (fast)
     - 0
     - 0
     - 4,367
     - closure.rst
   * - T8
     - gemv_engine
     - GDS with ECO, release sign-off, own checks
     - +45.3
     - 0
     - +16.1 (fast)
     - 0
     - 0
     - 3,161
     - closure.rst
   * - R1
     - both
     - clean rebuild by ``make signoff``, whole sign-off, own checks
     - +40.6, +45.3
     - 0
     - +11.1, +16.1 (fast)
     - 0
     - 0
     - 4,367, 3,161
     - release.rst
   * - R2
     - both
     - release sign-off by ``make release`` on P3 and T8, with the pending rows
     - +40.6, +45.3
     - 0
     - +11.1, +16.1 (fast)
     - 0
     - 0
     - 4,367, 3,161
     - closure.rst
   * - R3
     - both
     - clean rebuild of ``2654c6f`` by ``make signoff`` and ``make release``
     - +40.6, +45.3
     - 0
     - +11.1, +16.1 (fast)
     - 0
     - 0
     - 4,367, 3,161
     - release.rst
   * - R4
     - both
     - release 1.0: clean rebuild of ``eb633dc`` by ``make signoff`` and
       ``make release``, the partition with its own testbench
     - +40.6, +45.3
     - 0
     - +11.1, +16.1 (fast)
     - 0
     - 0
     - 4,367, 3,161
     - release.rst
   * - S1
     - both
     - spare-cell islands, GDS with ECO, own checks, partial sign-off
     - +34.9, +45.8
     - 0
     - +6.9, +12.3 (fast)
     - 0
     - 0
     - 4,258, 2,972 (sign-off)
     - spare_cells.rst
   * - S2
     - both
     - S1 with the top's tap balance aimed at 75 ps
     - +34.9, +93.9
     - 0
     - +6.9, +8.9 (fast)
     - 0
     - 0
     - 4,258, 3,040 (sign-off)
     - spare_cells.rst
   * - R5
     - both
     - release 1.1: clean rebuild of ``8c122f1`` by ``make signoff`` and
       ``make release``, the layouts of S2
     - +34.9, +93.9
     - 0
     - +6.9, +8.9 (fast)
     - 0
     - 0
     - 4,258, 3,040 (sign-off)
     - release.rst
   * - E1
     - gemv_engine
     - revision B on the spare cells alone, metal-only ECO on R5's top
       (flow's report)
     - -622.5
     - n/a
     - +12.4 (fast)
     - n/a
     - 0
     - n/a
     - revision_b.rst
   * - E2
     - gemv_engine
     - revision B on 49 new cells, ECO on every layer on R5's top (flow's
       report)
     - +62.2
     - 0
     - +12.4 (fast)
     - n/a
     - 0
     - n/a
     - revision_b.rst
   * - T9
     - gemv_engine
     - whole sign-off of E2, the top of release 1.2, with ``--record``
     - +72.0
     - 0
     - +9.5 (fast)
     - 0
     - 0
     - 3,044 (sign-off)
     - revision_b.rst
   * - R6
     - both
     - release 1.2: clean rebuild of ``388bd9f`` by ``make signoff`` and
       ``make release``, the layouts of R5 and then E2
     - +34.9, +72.0
     - 0
     - +6.9, +9.5 (fast)
     - 0
     - 0
     - 4,258, 3,044 (sign-off)
     - release.rst
   * - U1
     - both, 1.3 GHz grade
     - placement at 0.769 ns, release 1.2's floorplan
     - +11.0, -70.6
     - 0, -371
     - n/a
     - n/a
     - n/a
     - n/a
     - grade_1g3.rst
   * - U2
     - both, 1.3 GHz grade
     - GDS; 466 plain flops, partition outline 12,349 um2, flat skew 100.9 ps
     - +28.5, +17.7
     - 0
     - +12.1, +14.1 (fast)
     - 0
     - 0
     - n/a
     - grade_1g3.rst
   * - U3
     - both, 1.3 GHz grade
     - GDS, clock plan trial (tree bound, SRAM buffers, stated mean)
     - +24.0, +21.1
     - 0
     - +12.0, +16.6 (fast)
     - 0
     - 0
     - n/a
     - grade_1g3.rst
   * - U4
     - both, 1.3 GHz grade
     - GDS and whole sign-off; gather read data 34.7 ps
     - +26.2, +15.9
     - 0
     - +12.1, +14.3 (fast)
     - 0
     - 0
     - n/a
     - grade_1g3.rst
   * - U5
     - both, 1.3 GHz grade
     - GDS with the SRAM margin; own checks pass
     - +21.5, +15.9
     - 0
     - +12.1, +14.9 (fast)
     - 0
     - 0
     - n/a
     - grade_1g3.rst
   * - U6
     - both, 1.3 GHz grade
     - whole sign-off of U5 with ``--record``
     - +31.0, +20.3
     - 0
     - +10.8, +14.2 (fast)
     - 0
     - 0
     - 4,368, 2,991 (sign-off)
     - grade_1g3.rst
   * - R7
     - both, 1.3 GHz grade, and release 1.2
     - release 2.0: clean rebuild of ``0867c9c`` by ``make signoff-1g3``,
       ``make release-1g3`` and release 1.2's ``make signoff``, the layouts
       of U5 and of R6
     - +31.0, +20.3
     - 0
     - +10.8, +14.2 (fast)
     - 0
     - 0
     - 4,368, 2,991 (sign-off)
     - release.rst
   * - M1
     - gemv_engine_1g3
     - revision C on 22 spare cells, metal-only, on U5's top; the restart
       decoded from the opcode in the capture cycle (flow's report)
     - -441.5
     - n/a
     - +15.1 (fast)
     - n/a
     - 0
     - n/a
     - revision_c.rst
   * - M2
     - gemv_engine_1g3
     - metal-only on 24 spare cells, the opcode's decode in a spare flop
     - -187.5
     - n/a
     - +15.1 (fast)
     - n/a
     - 0
     - n/a
     - revision_c.rst
   * - M3
     - gemv_engine_1g3
     - metal-only on 27 spare cells, a mux at the seven bits' D pins
       (``make GRADE=1g3 eco-revision-c-spare``)
     - -95.7
     - n/a
     - +15.2 (fast)
     - n/a
     - 0
     - n/a
     - revision_c.rst
   * - E3
     - gemv_engine_1g3
     - revision C on 26 new cells and one spare flop, ECO on every layer on
       U5's top (flow's report)
     - +15.4
     - 0
     - +15.0 (fast)
     - n/a
     - 0
     - n/a
     - revision_c.rst
   * - U7
     - gemv_engine_1g3
     - whole sign-off of E3, the top of release 2.1, with ``--record``
     - +19.0
     - 0
     - +14.2 (fast)
     - 0
     - 0
     - 2,993 (sign-off)
     - revision_c.rst
   * - R8
     - both, 1.3 GHz grade, and release 1.2
     - release 2.1: clean rebuild of ``f8a7e52`` by ``make signoff-1g3`` and
       ``make release-1g3``, the layouts of U5 and then E3; release 1.2's
       layouts of R6
     - +31.0, +19.0
     - 0
     - +10.8, +14.2 (fast)
     - 0
     - 0
     - 4,368, 2,993 (sign-off)
     - release.rst
   * - B1
     - both, release 1.2
     - the sign-off's power check alone on release 1.2 rebuilt from
       ``e3135e4`` (DEFs equal to R6's), for the breakdown by unit and group
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - power.rst
   * - L1
     - both, release 1.3
     - partition routed (kept through L5); top routed with its registers
       aimed at 333 ps, 12.2 ps early, clock slew 76.1 ps
     - +26.5, +33.2
     - 0
     - +13.8, +12.4 (fast)
     - 0
     - 0
     - n/a
     - release_1_3.rst
   * - L2
     - gemv_engine_lp
     - routed, registers aimed at 345 ps: mean 337.0 ps, slew 75.9 ps
     - +67.8
     - 0
     - +13.6 (fast)
     - 0
     - 0
     - n/a
     - release_1_3.rst
   * - L3
     - gemv_engine_lp
     - routed, three trunk buffers: slew 70.2 ps, mean 343.9 ps
     - +43.0
     - 0
     - +13.3 (fast)
     - 0
     - 0
     - n/a
     - release_1_3.rst
   * - L4
     - gemv_engine_lp
     - routed, aim 337 ps: mean 327.6 ps, flat skew 101.8 ps (fail)
     - +44.8
     - 0
     - +12.7 (fast)
     - 0
     - 0
     - n/a
     - release_1_3.rst
   * - L5
     - both, release 1.3
     - routed, taps padded in 10 ps steps: mean 333.5 ps, flat skew
       94.8 ps, slew 70.0 ps; whole sign-off of both levels with
       ``--record`` (SIGNOFF PASS, 30.41 and 263.28 mW)
     - +32.3, +46.7 (sign-off)
     - 0
     - +13.0, +10.3 (fast)
     - 0
     - 0
     - 4,360, 3,027 (sign-off)
     - release_1_3.rst
   * - R9
     - both, release 1.3, and releases 1.2 and 2.1
     - clean rebuild of ``ba81733``: release 1.3's layouts equal to L5's and
       ``make GRADE=lp release`` (SIGNOFF PASS at both levels); release
       1.2's DEFs equal to R6's and its ``make signoff`` (6 of 7 steps, the
       own checks 8 of 8 after the fix ``0d742dd``); release 2.0's and
       2.1's DEFs equal to U5's and E3's
     - +32.3, +46.7
     - 0
     - +13.0, +10.3 (fast)
     - 0
     - 0
     - 4,360, 3,027 (sign-off)
     - release_1_3.rst
   * - L6, first run
     - both, release 1.3
     - partition and top laid out again with the SRAM margin on the gates'
       clock pins; the top's ECO stage stopped on 6 slow-corner clock slew
       violations, 82.4 ps at most (FLW-0994)
     - +37.2, +41.1
     - 0
     - +13.8, +13.1 (fast)
     - 0
     - 0
     - n/a
     - release_1_3.rst
   * - L6
     - both, release 1.3
     - as the first run, with the drivers of the nets that take SRAM gates
       bounded at 60 ps: gate enables at least 103.2 ps, flat skew 98.5 ps,
       slew 66.6 ps; whole sign-off of both levels with ``--record``
       (SIGNOFF PASS, 30.48 and 264.19 mW)
     - +47.0, +47.0 (sign-off)
     - 0
     - +13.0, +10.6 (fast)
     - 0
     - 0
     - 4,375, 3,170 (sign-off)
     - release_1_3.rst
   * - R10
     - both, release 1.3, and releases 1.2 and 2.1
     - clean rebuild of ``45a6413``: release 1.3's layouts equal to L6's and
       ``make GRADE=lp release`` (SIGNOFF PASS at both levels, the record
       check passed); on ``09a5486`` release 1.2's DEFs equal to R6's and
       release 2.0's and 2.1's to U5's and E3's
     - +47.0, +47.0
     - 0
     - +13.0, +10.6 (fast)
     - 0
     - 0
     - 4,375, 3,170 (sign-off)
     - release_1_3.rst
