Release runs
============

Release 2.1, run R8
-------------------

Release 2.1 is commit ``f8a7e52``: release 2.0 with interface revision C by
an ECO on every layer (``runs/revision_c.rst``). On a clean clone of that
commit beside the locked limits, with an empty ``build/``, ``make
signoff-1g3`` and then ``make release-1g3`` ran one after the other. Beside
them, in the same clone, release 1.2 was rebuilt with ``make layout`` and
checked with ``make check-release-1-2-def``, and its bench and gate
simulation ran through ``signoff run signoff/gemv_engine.toml --only
bench,gatesim``, whose pass lines and counts of checks were compared with
run R7's record (``runs/bench_revision_b.tsv``). Once the grade's runs had
ended, release 1.2's whole ``make signoff`` ran on the same clone.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Step
     - Time (s)
     - Result
   * - grade ``layout``
     - 379
     - both levels of release 2.0 from the patched RTL to GDS, then
       revision C's ECO on the top; the DEFs of both levels of release 2.0
       equal U5's, and release 2.1's top equals E3's, byte for byte
   * - ``check-release-2-0-def``
     - 0
     - both DEFs equal run U5's SHA-256
   * - grade ``signoff-partition``
     - 717
     - SIGNOFF PASS, 29 checks; lock and record passed
   * - grade ``signoff-top``
     - 2,487
     - SIGNOFF PASS, 31 checks; lock, frozen (26 added, none moved,
       resized or removed; clock tree, pins, pin order and outline
       unchanged), levels and record passed
   * - grade ``checks``
     - 154
     - 7 of 7 passed (flat setup +7.7 ps and hold +12.1 ps, the top
       registers' mean 346.4 and 232.0 ps against the reference within
       7.5 ps, the spare flop in use listed off the chains)
   * - grade ``check-floorplan``
     - 3
     - 6 of 6 passed at each level
   * - grade ``handoff``
     - 30
     - 24 files in ``build/1g3/handoff/``, release 2.1's top
   * - ``make signoff-1g3``
     - 3,771
     - ``signoff: 7 steps passed, 0 failed``
   * - grade ``release-partition``
     - 721
     - SIGNOFF PASS at the release bars, 29 checks; mutants 29 of 30 and
       18 of 20 with the partition testbench alone
   * - grade ``release-top``
     - 2,438
     - SIGNOFF PASS at the release bars, 31 checks; mutants 27 of 30 and
       16 of 20 with the engine testbench alone
   * - ``make release-1g3``
     - 3,160
     - ``release: 0 of 2 levels not signed off at the release bars``
   * - release 1.2 ``make layout``
     - 429
     - release 1.1's top from the frozen RTL and then revision B's ECO
   * - ``check-release-1-2-def``
     - 0
     - all three DEFs equal run R6's
   * - release 1.2 bench and gate simulation on today's bench
     - 199
     - SIGNOFF PARTIAL with bench 15 of 15 and gatesim 24 of 24 passed;
       all 108 runs give R7's pass lines and counts of checks
   * - ``make signoff`` of release 1.2
     - 4,206
     - ``signoff: 7 steps passed, 0 failed``: both levels SIGNOFF PASS
       (the top's lock, frozen, levels and record passed), 8 of 8 own
       checks, and ``check-release-1-2-def``, every DEF equal to R6's

CI (``.ci/run``) passed 13 of 13 steps on a clean checkout of ``0ae0453``
in 2,348 s and on the record commit ``bbdcde2`` in 2,115 s, each with a
sign-off run beside it; its step ``ci-grade`` took 912 s and 822 s.

Release 2.0, run R7
-------------------

Release 2.0 is commit ``0867c9c``: the 1.3 GHz grade, ``gemv_partition_1g3``
and ``gemv_engine_1g3`` (``runs/grade_1g3.rst``), in the same checkout as
release 1.2. On a clean clone of that commit beside the locked limits, with
an empty ``build/``, ``make signoff-1g3``, then ``make release-1g3`` and then
``make signoff`` of release 1.2 ran one after the other. The grade's DEFs of
both levels equal those of U5 byte for byte, and release 1.2's DEFs equal
run R6's (``check-release-1-2-def``).

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Step
     - Time (s)
     - Result
   * - grade ``layout``
     - 311
     - both levels from the patched RTL to GDS, no ECO
   * - grade ``signoff-partition``
     - 839
     - SIGNOFF PASS, 29 checks; lock and record passed
   * - grade ``signoff-top``
     - 2,414
     - SIGNOFF PASS, 30 checks; lock, levels and record passed
   * - grade ``checks``
     - 107
     - 7 of 7 passed (SLVT, SRAM slack, clock tree with the trunk share
       and the top registers' mean, flat timing, scan shift, four-state,
       spare reach)
   * - grade ``check-floorplan``
     - 3
     - 6 of 6 passed at each level
   * - grade ``handoff``
     - 26
     - 24 files in ``build/1g3/handoff/``
   * - ``make signoff-1g3``
     - 3,701
     - ``signoff: 6 steps passed, 0 failed``
   * - grade ``release-partition``
     - 562
     - SIGNOFF PASS at the release bars, 29 checks; mutants 29 of 30 and
       18 of 20 with the partition testbench alone
   * - grade ``release-top``
     - 2,003
     - SIGNOFF PASS at the release bars, 30 checks; mutants 27 of 30 and
       16 of 20
   * - ``make release-1g3``
     - 2,565
     - ``release: 0 of 2 levels not signed off at the release bars``
   * - ``make signoff`` of release 1.2
     - 4,211
     - ``signoff: 7 steps passed, 0 failed``: both levels SIGNOFF PASS
       (the top's lock, frozen, levels and record passed), 8 of 8 own
       checks, and ``check-release-1-2-def``, every DEF equal to R6's

CI (``.ci/run``) passed 13 of 13 steps on a clean checkout of ``0867c9c`` in
1,897 s, with R7 running beside it; its new step ``ci-grade`` took 698 s.
Excerpts of the grade's runs are in ``runs/signoff_gemv_partition_1g3.txt``
and ``runs/signoff_gemv_engine_1g3.txt``.

Release 1.2, run R6
-------------------

Release 1.2 is commit ``388bd9f``: release 1.1 with interface revision B
(``eco/revision_b.patch``) added to the routed top by a functional ECO on
every layer (``runs/revision_b.rst``, runs E1 and E2). ``make signoff`` and
then ``make release`` ran on a clean clone of that commit beside the locked
limits, with an empty ``build/``. The clone built the top of release 1.1
from the frozen RTL first, with a DEF equal byte for byte to R5's, then the
patched copy, its synthesis and the ECO; the top's DEF equals that of E2
(and T9) byte for byte, and its GDS equals it record for record apart from
the date fields of the library and structure records.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Step
     - Time (s)
     - Result
   * - ``layout``
     - 334
     - both levels from the RTL to GDS as in R5, then the ECO of revision B
       on the top (49 cells added, 126 nets routed again, slow setup +83.8
       to +62.2 ps in the flow's report)
   * - ``signoff-partition``
     - 678
     - SIGNOFF PASS, 29 checks; lock and record passed
   * - ``signoff-top``
     - 2,367
     - SIGNOFF PASS, 31 checks; lock, frozen, levels and record passed
   * - ``checks``
     - 119
     - 7 of 7 passed, revision B's gate-level run among them
   * - ``check-floorplan``
     - 4
     - 6 of 6 passed at each level
   * - ``handoff``
     - 26
     - 24 files in ``build/handoff/``, the top's from release 1.2
   * - all six
     - 3,528
     - ``signoff: 6 steps passed, 0 failed``
   * - ``release-partition``
     - 736
     - SIGNOFF PASS at the release bars, 29 checks; mutants 29 of 30 and
       18 of 20 with the partition testbench alone
   * - ``release-top``
     - 2,504
     - SIGNOFF PASS at the release bars, 31 checks; mutants 27 of 30 and
       16 of 20; ``make release`` reported ``0 of 2 levels not signed off at
       the release bars`` after 3,241 s

Excerpts of the four runs of R6 are in ``runs/signoff_gemv_partition.txt``
and ``runs/signoff_gemv_engine.txt``. The top's figures that release 1.2
moved, against release 1.1 (R5), by the sign-off report:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R5 (1.1)
     - R6 (1.2)
     - Change
   * - setup, worst (ps)
     - +93.9
     - +72.0
     - -21.9
   * - hold, worst (ps)
     - +8.9
     - +9.5
     - +0.6
   * - cell area (um2)
     - 3,039.9
     - 3,044.0
     - +4.0
   * - top cells, routed, without fill, decap and taps
     - 23,250
     - 23,299
     - +49
   * - wire length (um)
     - 537,100
     - 537,836
     - +736
   * - synthesis cells
     - 12,997
     - 12,954
     - -43 (the patched RTL's netlist)
   * - power in the workload (mW)
     - 337.0
     - 337.0
     - under 0.1
   * - ``frozen``: added, removed, resized, moved; nets routed again
     - n/a
     - 49, 0, 0, 0; 138
     -

Flat timing, clock insertion, skew and slew, IR drop, SRAM slack and the
partition's figures are those of R5.

Release 1.1, run R5
-------------------

Release 1.1 is commit ``8c122f1``: release 1.0 with islands of spare cells
at both levels (design plan, section Spare cells), the top's tap balance
aimed at a flat spread of 75 ps, and the RTL unchanged. ``make signoff``
and then ``make release`` ran on a clean clone of that commit beside the
locked limits, with an empty ``build/``. The layouts equal those of the
spare-cell trial S2 (``runs/spare_cells.rst``) byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Step
     - Time (s)
     - Result
   * - ``layout``
     - 338
     - both levels from the RTL to GDS with their spare islands, each
       through its ECO (the partition's added 157 hold buffers; the top's
       found nothing to repair)
   * - ``signoff-partition``
     - 683
     - SIGNOFF PASS, 29 checks; lock and record passed
   * - ``signoff-top``
     - 2,335
     - SIGNOFF PASS, 30 checks; lock, levels and record passed
   * - ``checks``
     - 102
     - 6 of 6 passed
   * - ``check-floorplan``
     - 2
     - 6 of 6 passed at each level
   * - ``handoff``
     - 25
     - 24 files in ``build/handoff/``; the scan maps list 17 and 14 spare
       flops off the chains
   * - all six
     - 3,485
     - ``signoff: 6 steps passed, 0 failed``
   * - ``release-partition``
     - 627
     - SIGNOFF PASS at the release bars, 29 checks; mutants 29 of 30 and
       18 of 20 with the partition testbench alone
   * - ``release-top``
     - 2,529
     - SIGNOFF PASS at the release bars, 30 checks; ``make release``
       reported ``0 of 2 levels not signed off at the release bars``

Excerpts of the four runs of R5 are in ``runs/signoff_gemv_partition.txt``
and ``runs/signoff_gemv_engine.txt``. Figures that the spare cells moved,
release 1.0 (R4) against 1.1 (R5):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.0 (R4)
     - 1.1 (R5)
     - Change
   * - cells of the engine, without fill, decap and taps
     - 235,172
     - 229,018
     - -6,154 (-2.6%), with 2,400 spare cells in
   * - partition: cells, of them spare (own SLVT check)
     - 26,550
     - 25,721, 272
     - -829
   * - top: cells, of them spare
     - 22,772
     - 23,250, 224
     - +478
   * - partition placed utilization
     - 54.5%
     - 54.7%
     - +0.2 points
   * - partition cell area, top cell area (sign-off)
     - 4,315.7, 2,963.0 um2
     - 4,258.1, 3,039.9 um2
     - -1.3%, +2.6%
   * - power in the workload, partition and engine
     - 38.97, 336.8 mW
     - 39.00, 337.0 mW
     - +0.03, +0.2 mW
   * - flat skew, slow and fast (limit 100 ps)
     - 91.6, 62.6 ps
     - 95.6, 59.1 ps
     - +4.0, -3.5 ps
   * - flat insertion, slow and fast
     - 384.1, 257.9 ps
     - 395.7, 260.4 ps
     - +11.6, +2.5 ps
   * - clock-path slew, slow (limit 80 ps)
     - 74.7 ps
     - 73.0 ps
     - -1.7 ps
   * - flat setup (slow) and hold (fast)
     - +20.6, +11.8 ps
     - +28.4, +12.1 ps
     - +7.8, +0.3 ps
   * - partition sign-off setup and hold
     - +40.6, +11.1 ps
     - +34.9, +6.9 ps
     - -5.7, -4.2 ps
   * - top sign-off setup and hold
     - +45.3, +16.1 ps
     - +93.9, +8.9 ps
     - +48.6, -7.2 ps
   * - wire length, partition and top
     - 168,174, 533,550 um
     - 162,098, 537,100 um
     - -3.6%, +0.7%
   * - SLVT share of the engine
     - 8.6%
     - 8.3%
     - -0.3 points
   * - static IR drop, top, VDD and VSS
     - 0.70%, 1.01%
     - 0.70%, 1.01%
     - none

The partition's layout with its islands holds 998 fewer ``BUFx`` cells
than release 1.0's (2,773 against 3,771, by a count of the final DEFs), the
repairs and the clock tree having come out differently around the fixed
islands; across the eight copies that outweighs the 2,400 spare cells. The top's registers arrive later (334.1 ps mean at the slow
corner in the flow's final report, against 327.9 ps), because the balance pads its taps once more to
keep the flat skew under the limit (``runs/spare_cells.rst``).

Release 1.0, run R4
-------------------

Release 1.0 is commit ``eb633dc``, the first in which the partition is
signed off with a testbench of its own (``tb/README.rst``, Partition
testbench). ``make signoff`` and then ``make release`` ran on a clean clone
of that commit made beside the locked limits, with an empty ``build/``, so
that sign-off's lock check compared the limits and its record check
compared every figure with ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Step
     - Time (s)
     - Result
   * - ``layout``
     - 200
     - both levels from the RTL to GDS, each through its ECO
   * - ``signoff-partition``
     - 587
     - SIGNOFF PASS, 29 checks; lock, record, coverage (99.1% of lines,
       98.9% of branches) and mutants (29 of 30, 18 of 20) with the
       partition testbench alone, gatesim 20 of 20 on both netlists
   * - ``signoff-top``
     - 2,246
     - SIGNOFF PASS, 30 checks; lock, levels and record passed
   * - ``checks``
     - 115
     - 6 of 6 passed
   * - ``check-floorplan``
     - 3
     - 6 of 6 passed at each level
   * - ``handoff``
     - 31
     - 24 files in ``build/handoff/``, with the scan and MBIST maps
   * - all six
     - 3,182
     - ``signoff: 6 steps passed, 0 failed``
   * - ``release-partition``
     - 588
     - SIGNOFF PASS at the release bars, 29 checks; mutants 29 of 30 and
       18 of 20 with the partition testbench alone
   * - ``release-top``
     - 2,204
     - SIGNOFF PASS at the release bars, 30 checks; ``levels`` read the
       partition's release run, and ``make release`` reported
       ``0 of 2 levels not signed off at the release bars``

The final DEF, SPEF and netlists of both levels, and both synthesized
netlists, equal those of runs P3 and T8 byte for byte, since the partition's
new testbench changes no input of the layout. The own checks gave the same
figures as before: flat setup +20.6 ps and hold +11.8 ps, insertion 384.1 ps
(slow) and 257.9 ps (fast), skew 91.6 ps and 62.6 ps, clock slew 74.7 ps and
71.2 ps, 8.6% SLVT of 235,172 cells. The partition's power is now that of
its own workload, 38.97 mW, and the top's 336.8 mW counts each copy with it.
The verdicts of its release runs are in ``runs/signoff_gemv_partition.txt``
and ``runs/signoff_gemv_engine.txt``, after the excerpts of run R5.

Before this run the partition's figures were recorded by its whole
sign-off on P3 in the source checkout (SIGNOFF PASS, 28 checks, with the
record written), and the top's power by a power-only run, since only the
top's power moved.

Release candidate 41cfae9, run R1
---------------------------------

Commit ``41cfae9`` was the release candidate while the partition was
tested by the engine testbench alone. It passes the whole sign-off, but at
the release bars that testbench alone caught 25 of the partition's 30 drawn
mutants (runs R2 and R3 below). ``make signoff`` ran on a clean clone of
commit ``41cfae9`` made beside the
project's checkout, so that the locked limits were beside it. Sign-off's
lock check therefore compared the limits, and its record check compared
every figure with ``runs/signoff.csv`` and wrote nothing. The clone's
``build/`` was a new, empty folder. Every step passed:

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Step
     - Time (s)
     - Result
   * - ``layout``
     - 360
     - both levels from the RTL to GDS, each through its ECO. The
       partition's ECO added 157 hold buffers (fast hold +8.7 to +11.8 ps in
       the flow), and the top's found nothing to repair.
   * - ``signoff-partition``
     - 850
     - SIGNOFF PASS, 29 checks, lock and record passed
   * - ``signoff-top``
     - 2,329
     - SIGNOFF PASS, 30 checks, lock, levels and record passed
   * - ``checks``
     - 105
     - 6 of 6 passed
   * - ``check-floorplan``
     - 3
     - 6 of 6 passed at each level
   * - ``handoff``
     - 27
     - 24 files in ``build/handoff/``, with the scan and MBIST maps
   * - all six
     - 3,674
     - ``signoff: 6 steps passed, 0 failed``

The rebuild gave the layouts of runs P3 and T8 again. Both levels' final
DEF, SPEF and netlists equal those of the source checkout byte for byte.
The GDS files differ only in the date stamps of their library and structure
records. The sign-off figures equal those of the release runs on P3 and T8,
and the own checks gave the same figures (flat setup +20.6 ps and hold
+11.8 ps, insertion 384.1 ps, skew 91.6 ps, clock slew 74.7 ps, all 43 SRAMs
over 40 ps, 8.6% SLVT). No figure moved beyond the record's 2%, so
``runs/signoff.csv`` was not renewed. Excerpts of both whole runs are in
``runs/signoff_gemv_partition.txt`` and ``runs/signoff_gemv_engine.txt``,
each with the release run of the same layout.

The release runs (``--release``, ``runs/closure.rst``) were made on P3 and
T8 in the source checkout, before this rebuild. CI on the same commit
passed its 10 steps in 1,146 s.

Clean rebuild with the pending rows, run R3
-------------------------------------------

After the partition's release mutant miss was put on the pending list
(``runs/closure.rst``, Release run R2), ``make signoff`` and then
``make release`` ran again on a clean clone of commit ``2654c6f`` beside the
locked limits, with an empty ``build/`` (run R3).

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Step
     - Time (s)
     - Result
   * - ``layout``
     - 240
     - both levels to GDS, each through its ECO
   * - ``signoff-partition``
     - 743
     - SIGNOFF PASS, 29 checks, lock and record passed, one note on the
       ``tool:`` row
   * - ``signoff-top``
     - 2,607
     - SIGNOFF PASS, 30 checks, lock, levels and record passed, one note on
       the ``tool:`` row
   * - ``checks``
     - 125
     - 6 of 6 passed
   * - ``check-floorplan``
     - 4
     - 6 of 6 passed at each level
   * - ``handoff``
     - 28
     - 24 files in ``build/handoff/``
   * - all six
     - 3,747
     - ``signoff: 6 steps passed, 0 failed``

``make release`` then failed at both levels only on the two pending items,
as in run R2. The partition's release run took 862 s (SIGNOFF FAIL, 28
passed, mutants 25 of 30 open under its ``tool:`` row) and the top's 2,684 s
(SIGNOFF FAIL, 29 passed, ``levels`` open under its ``tool:`` row), with the
record check passing at both levels.

The final DEF, SPEF and netlists of both levels equal those of P3 and T8
byte for byte, and the own checks gave the same figures (flat skew 91.6 ps,
insertion 384.1 ps, clock slew 74.7 ps). CI on the same commit passed its 10
steps in 976 s.

