Release runs
============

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
Excerpts of the four runs are in ``runs/signoff_gemv_partition.txt`` and
``runs/signoff_gemv_engine.txt``.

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

