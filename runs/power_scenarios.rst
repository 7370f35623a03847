Power beyond the workload
=========================

Release 1.3 gates the clock of every SRAM with its enable. To see its
saving beyond the workload, the engine's power was measured on two more
testbench runs, before (release 1.2) and after (release 1.3): tiles with
16 outlier channels, and the memory test of all 43 SRAMs.

How the figures are made
------------------------

Every figure is the sign-off command's ``power_mw`` at the typical corner,
from ``signoff run CONFIG --only power`` on the level's final netlist with
extracted parasitics. Each run names a testbench run and a window in it
(``power/runs``). At the top each partition counts as a macro, and the run
gives it the partition's own figure of the same scenario as
``power.macro_mw.gemv_partition``, so the engine's figure is the top's own
power plus eight times the partition's.

``make power-runs`` runs the six configurations of each release, each
partition's before its engine's, and prints the table. A release is read
from the checkout whose build holds it: release 1.2 from ``build/`` and
release 1.3 from ``build/lp``. Name both checkouts when they are not the
current one::

    make power-runs RELEASE_1_2_ROOT=../r12 RELEASE_1_3_ROOT=. POWER_RUNS_DIR=/tmp/power_runs

Each run takes 5 to 7 minutes on four cores. ``POWER_RUNS_IN_ENGINE=1`` adds
the partition's runs in the engine testbench (below), about 11 minutes
each. ``make power-runs-table`` prints the table of runs already made.

Windows
-------

A window is given in ns, as the testbench's cycle count times 0.833 ns. The
times were taken from the run on the final netlist, which sign-off keeps in
``activity/run.log``, because the netlist's run can differ from the RTL's
where the testbench draws random gaps. Release 1.2's partition netlist
reaches the clean memory test at cycle 1,705 and the RTL and release 1.3's
netlist at cycle 1,686, so each release has its own partition windows.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Level
     - Scenario
     - Window and how it was found
   * - engine
     - 16 outliers
     - ``r5_tile_cycles``, from its progress line ``10 tiles done``
       (cycle 22,549) to ``14 tiles done`` (30,741), 18,783.3 to
       25,607.3 ns. The lines come every 2,048 cycles and the tiles every
       2,049, so the window is four tile periods. Packets 10 to 14 carry
       the 16-outlier tiles (in the RTL run their first beats come at
       cycles 22,083 and 30,279), so the window holds the end of tile 10, tiles 11 to 13 with the next
       tile filling, and the start of tile 14.
   * - engine
     - MBIST
     - ``mbist``, the clean test: from the command beat to the last beat
       of the report, ``FIGURE mbist_cycles`` (2,593) before the progress
       line of the faulty test, 1,515.2 to 3,674.4 ns. On the netlists that
       line came one cycle earlier than in the RTL run, so the window is
       one cycle late.
   * - partition
     - 16 outliers
     - ``mbist``, the 8-token tile with 16 slots that the run computes
       after the test, from the first cycle of its first pass to that of
       its eighth: passes 5 and 12 in the order that the testbench's
       ``pass_first_cycles`` records them, 10,761.5 to 12,331.7 ns in
       release 1.2 and 10,747.4 to 12,321.7 ns in release 1.3.
   * - partition
     - MBIST
     - ``mbist``, March C- of the five SRAMs with no fault, from its
       progress line to the next one: 1,420.3 to 3,563.6 ns in release 1.2
       and 1,404.4 to 3,547.7 ns in release 1.3.

The testbench does not print its pass cycles. They were read from a build
of sign-off's own ``activity`` sources (its ``build.log.cmd``) with
``power/runs/pass_probe.sv`` added, a module bound into the testbench that
prints each entry of ``pass_first_cycles``. That run printed the same
progress lines, cycle for cycle, as sign-off's.

Results
-------

The engine's figure is the top's own power plus eight times the
partition's, in mW at the typical corner. The workload rows are given for
comparison, with each level's own window: the partition's steady state and
the engine's whole run. Release 1.2's equal top sign-off T9's 39.00 and
337.0 mW.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 12 12 32

   * - Scenario
     - Release
     - Top own
     - Partition
     - Engine
     - Saving of release 1.3
   * - 16 outliers a tile
     - 1.2
     - 25.58
     - 44.472
     - 381.35
     -
   * -
     - 1.3
     - 21.33
     - 36.050
     - 309.73
     - 71.62 mW (18.8%), of which 67.38 in the partitions
   * - clean MBIST
     - 1.2
     - 21.50
     - 38.842
     - 332.23
     -
   * -
     - 1.3
     - 21.57
     - 38.972
     - 333.34
     - -1.11 mW (-0.3%)
   * - workload
     - 1.2
     - 25.04
     - 39.000
     - 337.04
     -
   * -
     - 1.3
     - 20.32
     - 30.484
     - 264.19
     - 72.85 mW (21.6%), of which 68.13 in the partitions

The saving on the 16-outlier tiles is about the workload's: a partition
saves 8.42 mW there against 8.52 mW in the workload, and the engine 71.62
against 72.85 mW. It all comes from the SRAMs, whose power in the
partition falls from 29.10 to 20.47 mW, while the logic draws 0.2 mW more
than in release 1.2. In the memory test every SRAM is enabled in every
cycle and the test holds the clock gates open, so release 1.3 saves
nothing there, and the engine draws 1.11 mW more than in release 1.2.

.. list-table:: Run folders (``POWER_RUNS_DIR``)
   :header-rows: 1
   :widths: 22 39 39

   * - Figure
     - Release 1.2
     - Release 1.3
   * - partition, 16 outliers
     - ``r12_partition_outliers``
     - ``r13_partition_outliers``
   * - engine, 16 outliers
     - ``r12_engine_outliers``
     - ``r13_engine_outliers``
   * - partition, MBIST
     - ``r12_partition_mbist``
     - ``r13_partition_mbist``
   * - engine, MBIST
     - ``r12_engine_mbist``
     - ``r13_engine_mbist``
   * - partition, workload
     - ``r12_partition_workload``
     - ``r13_partition_workload``
   * - engine, workload
     - ``r12_engine_workload``
     - ``r13_engine_workload``

The runs read release 1.2's layouts of run R6 (the partition's and the
released top's DEFs equal ``RELEASE_1_2_DEFS``), on four cores, and release
1.3's layout L6, partition DEF with SHA-256 ``5a616bfe...`` and released top
DEF ``85899b05...``, on six cores. Each partition and engine run took 281 to
391 s, and each in-engine run 553 to 664 s. The windows are those found on
layout L5's netlists. L6's netlist runs print the same progress lines (the
partition's clean test at cycle 1,686), and every run passed its power check.

Closest partition run for 16 outliers
-------------------------------------

No run of the partition's testbench sends tiles with 16 slots back to back.
The one tile of 8 tokens and 16 slots with whole passes is computed by the
``mbist`` run after the test, and its window differs from the engine's in
four ways:

* No fill runs beside it. In the engine the next tile's 160 beats a
  partition arrive while a tile computes, and each writes a weight bank.
  This biases the figure low, and more so in release 1.3, whose bank
  clocks run only for those writes.
* The passes have gaps in 5% of their cycles (the run's
  ``bubble_percent``), which biases the logic's share low.
* The testbench drives random values on the idle broadcast and fill
  fields (its ``noise``, on in every run but ``workload``), where the top's
  registers hold them. This biases the figure high.
* The values are the testbench's random ones rather than the engine's
  quantized activations.

The memory test window has the third difference too.

Partition where it stands in the engine
---------------------------------------

To measure these biases, the partition was also run where it stands: the
engine testbench's run with every partition as its final netlist, power
counting ``u_part0`` alone over the engine run's own window
(``power/runs/*_partition_in_engine_*``, ``make power-runs
POWER_RUNS_IN_ENGINE=1``). The sign-off command supports this through the
``instance`` key of a bench in the design description. The engine figure
that it gives is the top's own power plus eight times ``u_part0``'s, so it
takes the other partitions, whose rows hold other weights, as equal to
that one.

.. list-table:: Partition in its own testbench and in the engine (mW)
   :header-rows: 1
   :widths: 20 10 16 16 16 22

   * - Scenario
     - Release
     - Partition testbench
     - ``u_part0`` in the engine
     - Engine from ``u_part0``
     - Run folder
   * - 16 outliers a tile
     - 1.2
     - 44.472
     - 43.459
     - 373.25
     - ``r12_partition_in_engine_outliers``
   * -
     - 1.3
     - 36.050
     - 35.892
     - 308.46
     - ``r13_partition_in_engine_outliers``
   * - clean MBIST
     - 1.2
     - 38.842
     - 35.545
     - 305.86
     - ``r12_partition_in_engine_mbist``
   * -
     - 1.3
     - 38.972
     - 35.398
     - 304.75
     - ``r13_partition_in_engine_mbist``

On the 16-outlier tiles the partition testbench's window comes within
2.3% (release 1.2) and 0.4% (release 1.3) of the partition in the engine,
but the saving is smaller in the engine: 7.57 mW a partition against 8.42,
and 64.79 mW (17.4%) for the engine against 71.62 mW. In the engine the
fill's writes raise release 1.3's SRAM power from 20.47 to 21.62 mW, while
release 1.2's SRAMs draw 29.10 mW either way, and the testbench's noise
raises the logic by 1.0 and 1.3 mW. The in-engine figures are the better
estimate of the engine.

In the memory test the partition draws 3.30 mW (release 1.2) and 3.57 mW
(release 1.3) less in the engine than in its own testbench, all of it in
the logic (in release 1.2 combinational 2.85 against 5.29 mW, with the
SRAMs at 29.12 mW in both), because the testbench's noise toggles the idle
inputs. The engine's figures in the memory test are therefore 26 to 29 mW
lower than the first table gives, and there release 1.3 saves 1.11 mW
(0.4%) instead of drawing 1.11 mW more: either way the memory test gains
nothing from the clock gates.

What was not checked
--------------------

* Only ``u_part0`` was measured in the engine. The other partitions hold
  other rows of the weights and were taken as equal to it.
* The engine's memory test window is one cycle late in every netlist run
  (the progress line came at cycle 4,415 against 4,416 in the RTL run), one
  cycle in 2,592.
* The packet times of ``r5_tile_cycles`` were read in the RTL run. The
  netlist runs printed the same progress lines and ``FIGURE
  tile_cycles_16 2049``, but their packets were not timed.
* Glitches are not counted, since the activity comes from a run without
  cell delays, and the SRAMs' power is what their typical-only Liberty and
  the limits' ``power.macro_mw`` give, so every figure is an estimate, as in
  top sign-off T9.
* The partition's configurations repeat the design, files and modes of
  ``signoff/gemv_partition*.toml``, because sign-off refuses a second value
  for a ``[power]`` key that an included file has set. A change to the
  level's configuration must be made in them too.
* Release 1.2's checkout has no partition sign-off report, which the top's
  power check reads even when ``power.macro_mw`` names the partition. The
  run script therefore points the top's ``partition_signoff`` at the
  partition's run of the same scenario.
