Power of release 1.3
====================

Release 1.3 must bring the engine from release 1.2's 337.0 mW to at most
303 mW, and each partition from 39.00 mW to at most 35.0 mW, in the
sign-off's workload at the typical corner (design plan, section Release 1.3,
power at 1.2 GHz). This record splits the sign-off's power of each level into
RTL units and groups of cells, for release 1.2 and for release 1.3, and
plans the savings from these tables. All figures are in mW at 1.2 GHz
(0.833 ns), in the func mode at the typical corner (TT), over the workload's
steady-state window, exactly as the sign-off's power check computes them.

Groups
------

Each instance's power is split into these groups. The constant and
clock-pin parts of an SRAM are kept apart because the fakeram Liberty charges
its clock-pin energy on every edge, enabled or not.

===============  ==============================================================
Group            Contents
===============  ==============================================================
macro const      ``power.macro_mw`` of each SRAM, or at the top each
                 partition's own sign-off power
macro clock      the SRAM's Liberty internal power at its clock pin
macro other      the SRAM's internal power at its other pins and the switching
                 of its outputs
tree cells       internal power of the clock network's buffers and clock gates
tree wires       switching of the clock nets, with the sinks' pin capacitance
reg clock        the registers' internal power at their clock pins
reg data         the registers' other internal power and the switching of
                 their outputs
logic            internal and switching power of all other cells
leakage          leakage of every cell and SRAM
===============  ==============================================================

Breakdown of release 1.2
------------------------

Release 1.2 is a clean rebuild of commit ``e3135e4`` whose three DEFs equal
run R6's byte for byte (run B1). Its whole sign-off had not run, so its figures come from the sign-off's
power check run alone on its layouts (``signoff run ... --only power``).
Release 1.3 is layout L6 (Release 1.3, layouts L1 to L6 and sign-off), whose
whole sign-off passed at both levels. The engine's top columns leave out the
eight partitions, which count with their own run's power, 38.9998 mW each in
release 1.2 and 30.4840 mW in release 1.3. A power check run alone finds no
whole partition run to take that power from, so release 1.2's engine figure
below is the top's 25.0401 mW plus the eight partitions, which is T9's
recorded 337.038 mW.

=================  =============  =============  ==============  ==============
group              partition 1.2  partition 1.3  engine top 1.2  engine top 1.3
=================  =============  =============  ==============  ==============
macro const               12.000         12.000           5.500           5.500
macro clock               16.147          7.707           9.688           4.709
macro other                0.199          0.168           0.054           0.047
tree cells                 0.800          0.716           0.959           1.012
tree wires                 1.192          1.163           1.236           1.281
reg clock                  2.950          2.947           2.470           2.503
reg data                   1.322          1.327           0.506           0.514
logic                      3.707          3.768           4.213           4.331
leakage                    0.684          0.688           0.414           0.419
total                     39.000         30.484          25.040          20.316
eight partitions                                        311.998         243.872
sign-off power_mw        38.9998        30.4840         337.038         264.188
=================  =============  =============  ==============  ==============



The parts add up to the sign-off's power_mw with a residual below
0.00001 mW at every level, and to its clock, sequential, combinational and
macro figures. Of the partition's 39.00 mW the SRAMs' Liberty part is 17.0
(16.15 at the clock pins), their constants 12.0 and the standard cells 10.0.

Partition by unit
~~~~~~~~~~~~~~~~~

A unit is a top-level RTL instance of the level. Synthesis flattens the
netlist and leaves about 15,600 of the partition's cells unnamed, so each
unnamed cell counts with the unit that most of its loads belong to, working
back from the registers and SRAMs. ``(clock tree)`` holds the tree's own
buffers.

=============  ===========  ===========  ===========  ==========  ==========  =========  ========  =====  =======  ======
unit           macro const  macro clock  macro other  tree cells  tree wires  reg clock  reg data  logic  leakage   total
=============  ===========  ===========  ===========  ==========  ==========  =========  ========  =====  =======  ======
u_gather             4.000        3.229        0.042       0.005       0.015      0.000     0.000  0.082    0.129   7.503
u_wbank0             2.000        3.229        0.043       0.005       0.015      0.000     0.000  0.079    0.129   5.501
u_wbank1             2.000        3.229        0.040       0.005       0.015      0.000     0.000  0.071    0.129   5.489
u_wbank2             2.000        3.229        0.038       0.005       0.015      0.000     0.000  0.012    0.129   5.428
u_wbank3             2.000        3.229        0.037       0.005       0.015      0.000     0.000  0.000    0.129   5.416
u_int                0.000        0.000        0.000       0.041       0.019      0.991     0.738  2.622    0.011   4.423
u_fp                 0.000        0.000        0.000       0.009       0.001      0.780     0.452  0.657    0.009   1.908
(clock tree)         0.000        0.000        0.000       0.715       1.096      0.000     0.000  0.000    0.012   1.823
u_merge              0.000        0.000        0.000       0.000       0.000      0.510     0.044  0.076    0.002   0.632
u_fill               0.000        0.000        0.000       0.003       0.001      0.365     0.050  0.042    0.002   0.463
u_pass               0.000        0.000        0.000       0.000       0.000      0.164     0.025  0.037    0.000   0.225
u_bist               0.000        0.000        0.000       0.000       0.000      0.081     0.000  0.005    0.000   0.087
u_results            0.000        0.000        0.000       0.004       0.000      0.034     0.013  0.018    0.001   0.071
others               0.000        0.000        0.000       0.000       0.000      0.025     0.000  0.005    0.000   0.030
total               12.000       16.147        0.199       0.800       1.192      2.950     1.322  3.707    0.684  39.000
=============  ===========  ===========  ===========  ==========  ==========  =========  ========  =====  =======  ======

``others`` are the spare cells, the port buffers, the level's own reset flop
and the fill and tap cells, which draw nothing.

Engine top by unit
~~~~~~~~~~~~~~~~~~

``(block inputs)`` holds the spine's buffers that drive the partitions' input
ports, 3,346 cells.

===================  ===========  ===========  ===========  ==========  ==========  =========  ========  =====  =======  ======
unit                 macro const  macro clock  macro other  tree cells  tree wires  reg clock  reg data  logic  leakage   total
===================  ===========  ===========  ===========  ==========  ==========  =========  ========  =====  =======  ======
u_act_buf0                 2.000        3.229        0.025       0.003       0.015      0.000     0.000  0.045    0.129   5.446
u_act_buf1                 2.000        3.229        0.016       0.003       0.015      0.000     0.000  0.011    0.129   5.403
u_outlier_buf              1.500        3.229        0.014       0.003       0.015      0.000     0.000  0.073    0.129   4.963
(block inputs)             0.000        0.000        0.000       0.000       0.000      0.000     0.000  2.464    0.003   2.468
(clock tree)               0.000        0.000        0.000       0.857       1.163      0.000     0.000  0.000    0.013   2.034
u_ingress                  0.000        0.000        0.000       0.038       0.012      0.708     0.080  0.371    0.003   1.212
u_fill_station             0.000        0.000        0.000       0.000       0.000      0.374     0.139  0.529    0.000   1.043
u_fill_port                0.000        0.000        0.000       0.000       0.000      0.502     0.172  0.269    0.001   0.944
u_sequencer                0.000        0.000        0.000       0.000       0.000      0.268     0.045  0.111    0.001   0.425
u_result_collector         0.000        0.000        0.000       0.002       0.000      0.091     0.033  0.142    0.000   0.269
u_result_station           0.000        0.000        0.000       0.000       0.000      0.113     0.020  0.054    0.000   0.187
u_broadcast_station        0.000        0.000        0.000       0.000       0.000      0.114     0.014  0.053    0.000   0.182
u_request_queue            0.000        0.000        0.000       0.053       0.016      0.058     0.003  0.005    0.002   0.137
others                     0.000        0.000        0.000       0.000       0.000      0.240     0.000  0.084    0.002   0.326
total                      5.500        9.688        0.054       0.959       1.236      2.470     0.506  4.213    0.414  25.040
===================  ===========  ===========  ===========  ==========  ==========  =========  ========  =====  =======  ======

``others`` are the command unit, the MBIST controller and station, the
control station, the reset units, the port buffers and the spare cells.

Breakdown of release 1.3
------------------------

Release 1.3's partition of layout L6 differs from release 1.2's in its SRAM
rows, where each SRAM's clock pin now draws its access share of release
1.2's 3.229 mW. Every other unit is within 0.04 mW of release 1.2's but
``u_int``, whose logic draws 0.09 mW more after L6's repair of the SRAM gate
enables, and the clock tree's own buffers draw 0.07 mW less.

=============  ===========  ===========  ===========  ==========  ==========  =========  ========  =====  =======  ======
unit           macro const  macro clock  macro other  tree cells  tree wires  reg clock  reg data  logic  leakage   total
=============  ===========  ===========  ===========  ==========  ==========  =========  ========  =====  =======  ======
u_gather             4.000        0.442        0.009       0.003       0.002      0.000     0.000  0.082    0.130   4.667
u_int                0.000        0.000        0.000       0.042       0.019      0.990     0.746  2.698    0.013   4.508
u_wbank0             2.000        1.816        0.041       0.005       0.008      0.000     0.000  0.079    0.129   4.080
u_wbank1             2.000        1.816        0.040       0.005       0.009      0.000     0.000  0.074    0.129   4.073
u_wbank2             2.000        1.816        0.039       0.004       0.008      0.000     0.000  0.012    0.129   4.009
u_wbank3             2.000        1.816        0.039       0.004       0.008      0.000     0.000  0.000    0.129   3.997
u_fp                 0.000        0.000        0.000       0.009       0.001      0.779     0.449  0.624    0.010   1.872
(clock tree)         0.000        0.000        0.000       0.637       1.106      0.000     0.000  0.000    0.011   1.754
u_merge              0.000        0.000        0.000       0.000       0.000      0.509     0.043  0.077    0.003   0.632
u_fill               0.000        0.000        0.000       0.003       0.001      0.365     0.050  0.055    0.002   0.476
u_pass               0.000        0.000        0.000       0.000       0.000      0.163     0.026  0.036    0.000   0.225
u_bist               0.000        0.000        0.000       0.000       0.000      0.081     0.000  0.005    0.000   0.086
u_results            0.000        0.000        0.000       0.004       0.000      0.034     0.013  0.020    0.001   0.073
others               0.000        0.000        0.000       0.000       0.000      0.025     0.000  0.005    0.000   0.030
total               12.000        7.707        0.168       0.716       1.163      2.947     1.327  3.768    0.688  30.484
=============  ===========  ===========  ===========  ==========  ==========  =========  ========  =====  =======  ======

The engine's top gains the three gates of its SRAMs and saves 4.72 mW:
4.98 mW at their clock pins, less 0.26 mW that L6's top draws more in its
tree, its spine's buffers and its logic.

===================  ===========  ===========  ===========  ==========  ==========  =========  ========  =====  =======  ======
unit                 macro const  macro clock  macro other  tree cells  tree wires  reg clock  reg data  logic  leakage   total
===================  ===========  ===========  ===========  ==========  ==========  =========  ========  =====  =======  ======
u_act_buf0                 2.000        1.558        0.022       0.005       0.007      0.000     0.000  0.040    0.129   3.761
u_act_buf1                 2.000        1.558        0.013       0.005       0.007      0.000     0.000  0.010    0.129   3.721
u_outlier_buf              1.500        1.594        0.013       0.005       0.007      0.000     0.000  0.076    0.129   3.324
(block inputs)             0.000        0.000        0.000       0.000       0.000      0.000     0.000  2.628    0.003   2.631
(clock tree)               0.000        0.000        0.000       0.945       1.234      0.000     0.000  0.000    0.015   2.193
u_ingress                  0.000        0.000        0.000       0.022       0.012      0.710     0.079  0.396    0.006   1.225
u_fill_station             0.000        0.000        0.000       0.000       0.000      0.374     0.138  0.499    0.000   1.011
u_fill_port                0.000        0.000        0.000       0.000       0.000      0.503     0.179  0.264    0.001   0.948
u_sequencer                0.000        0.000        0.000       0.000       0.000      0.268     0.045  0.108    0.001   0.422
u_result_collector         0.000        0.000        0.000       0.002       0.000      0.091     0.032  0.139    0.000   0.265
u_result_station           0.000        0.000        0.000       0.000       0.000      0.114     0.020  0.058    0.001   0.193
u_broadcast_station        0.000        0.000        0.000       0.000       0.000      0.114     0.017  0.051    0.000   0.183
u_request_queue            0.000        0.000        0.000       0.028       0.013      0.059     0.003  0.005    0.002   0.109
others                     0.000        0.000        0.000       0.000       0.000      0.269     0.000  0.059    0.002   0.329
total                      5.500        4.709        0.047       1.012       1.281      2.503     0.514  4.331    0.419  20.316
===================  ===========  ===========  ===========  ==========  ==========  =========  ========  =====  =======  ======

SRAMs and clock gates
---------------------

An SRAM's access share is the share of cycles with its ``ce_in`` high, that
is with a read or a write. In release 1.3 every SRAM's clock edges come in
these cycles alone, within 0.1%.

===========================  ===============  ==========  =============  =============  =====  =====
SRAM                                   macro  access (%)  clock pin 1.2  clock pin 1.3   gate  saved
===========================  ===============  ==========  =============  =============  =====  =====
``u_gather``                 fakeram7_64x256        13.7          3.229          0.442  0.005  2.782
``u_wbank0`` to ``3``         fakeram_256x64        56.2          3.229          1.816  0.014  1.399
``u_act_buf0``, ``1`` (top)   fakeram_256x64        48.2          3.229          1.558  0.013  1.658
``u_outlier_buf`` (top)      fakeram7_128x64        49.3          3.229          1.594  0.012  1.623
===========================  ===============  ==========  =============  =============  =====  =====

The breakdown's own estimate of an ICGx1 gate in front of each of release
1.2's SRAMs gave 2.785 mW saved at ``u_gather``, 1.403 mW at each weight
bank, 1.663 mW at each activation buffer and 1.627 mW at the outlier buffer,
within 0.005 mW of what release 1.3 measures with its ICGx8DC gates.

The existing clock gates of the logic are release 1.2's in both releases,
with the same enable ratios within 1.6 points.

==================================  =====  ==========  ===============
gates                               count  sinks each  enable high (%)
==================================  =====  ==========  ===============
``u_int.g_lane[*]`` lanes              32          21     73.4 to 76.3
``u_fp.g_ring[*]`` rings                2         563             26.6
``u_fill.g_entry[*]`` entries           4         265     12.2 to 50.2
``u_fp.u_column_gate``                  1          80             13.3
``u_results.g_entry[*]``                8          64              3.5
``u_int.u_hold_gate``                   1         640              0.4
``u_fp.g_hold[*]``                     16          64              0.4
``u_ingress.u_beat_gate`` (top)         1         260              7.4
``u_result_collector`` words (top)      4          64              5.7
``u_ingress.u_select`` (top)           17   16 or 256       0.0 to 0.3
``u_request_queue`` entries (top)      32          12              0.0
==================================  =====  ==========  ===============

Registers
---------

A register group is a register name with its indices dropped. Its change
rate is the mean share of cycles in which its registers' outputs toggle.
These are the groups with the largest clock-pin power, and the others are in
``registers.rst`` beside each level's tables.

================================================  =====  ===========  =========  ==========
registers                                         count  changes (%)  gated (%)  clock pins
================================================  =====  ===========  =========  ==========
``u_fill.g_entry[*].beat[*]``                      1060          1.5        100       0.351
``u_int.g_lane[*].u_lane.high[*]``                  320         12.4        100       0.318
``u_int.g_lane[*].u_lane.low[*]``                   320         29.8        100       0.317
``u_fp.g_ring[*].u_ring.delay[*][*]``               768          9.5        100       0.273
``u_int.lane_weight[*][*]``                         128         50.1          0       0.169
``u_fp.g_multiplier[*].u_multiplier.product[*]``     64         24.7          0       0.087
``u_merge.packed_results[*]``                        48          4.9          0       0.065
41 other groups of ``u_merge``                      325   0.0 to 6.9          0       0.439
``u_fill_port.input_data[*]`` (top)                 256         24.0          0       0.339
``u_fill_station.fill_data[*]`` (top)               256         24.0          0       0.339
``u_ingress.u_select.slot_channel[*]`` (top)        128          0.0          0       0.181
``u_ingress.exponents[*]`` (top)                     80          0.0          0       0.108
================================================  =====  ===========  =========  ==========

Savings against the goals
-------------------------

The SRAM clock gates of release 1.3 are the only rows that move by more
than 0.12 mW. The partition's SRAM clock pins fall from 16.147 to 7.707 mW
and the top's from 9.688 to 4.709 mW, 72.85 mW an engine in all with the
other groups. Both levels of release 1.3 meet their goals (mW):

==================================  =========  ======
row cut                             partition  engine
==================================  =========  ======
release 1.2                             39.00  337.04
SRAM clock gates in the partitions      -8.52  -68.13
SRAM clock gates at the top                     -4.72
release 1.3                             30.48  264.19
goal                                     35.0     303
margin                                   4.52   38.81
==================================  =========  ======

The change was judged before layout by the breakdown's own estimate of a
gate in front of each SRAM on release 1.2's activity (section SRAMs and clock
gates), not on a placed database, and the sign-off of layout L5 decided it.
Layouts L1 to L5 changed only the top's clock tree and L6 the repair of the
SRAM gate enables at both levels, and every sign-off met both goals, so no
attempt missed a power goal.

Release 1.3 therefore needs nothing more. These rows could be cut next,
for margin:

* The ungated register groups that change in fewer than 10% of the cycles
  draw 0.86 mW at their clock pins in a partition (``u_merge`` 0.48,
  ``u_pass``, ``u_fp``, ``u_bist`` about 0.1 each) and 1.34 mW at the top
  (``u_ingress`` 0.56). Gating them would save at most 0.86 x 8 + 1.34 =
  8.2 mW an engine, less the gates and the enables' logic.
* ``u_fill_port.input_data`` and ``u_fill_station.fill_data`` at the top
  change in 24% of the cycles and draw 0.68 mW at their clock pins.
* The spine's buffers into the partitions draw 2.47 mW, set by the
  broadcast data's toggles.

The SRAM constants, 12.0 mW a partition and 101.5 mW an engine, are the
specification's fixed figures and no design change reaches them.

Writing the tables
------------------

You write a level's tables after its sign-off with::

    make power-breakdown LEVEL=gemv_partition
    make power-breakdown LEVEL=gemv_engine
    make GRADE=lp power-breakdown LEVEL=gemv_engine_lp

``LEVEL`` names the sign-off configuration (``signoff/LEVEL.toml``).
``POWER_SIGNOFF_DIR`` is the sign-off's output folder (by default
``build/signoff/LEVEL``), ``POWER_DIR`` the folder of the tables (by default
``build/power/LEVEL``) and, for a top, ``POWER_BLOCK_DIR`` the partition's
sign-off folder, whose power_mw each copy counts with. The target writes
``power.rst`` with every table above for that level and every clock gate,
``registers.rst`` with every register group and ``parts.tsv`` with every
instance's parts. It takes about three minutes on three cores at either
level.

The breakdown reads the libraries, database, parasitics, port loads and
activity that the sign-off's power check read, and computes every
instance's power again in OpenROAD. It then holds every pin of the registers
and SRAMs but the clock pins still, each at its own duty, so what internal
power these cells still draw is their clock pins'. The target fails unless
the recomputed power equals the sign-off's within 0.01 mW over the level and
the parts add up to the sign-off's figures within 0.01 mW. A missing file, a
line that it cannot parse or a timer session without its verdict fails it
too, and ``make power-breakdown-case`` shows it failing on a broken line of
the power table and on a missing activity file.

What is weak
------------

* The activity comes from a run without cell delays, so glitches are left
  out, as in the sign-off's figure.
* The units of unnamed cells follow their loads, which is an estimate. Logic
  shared by two units counts with one of them.
* The SRAMs' Liberty is typical only, and a compiled SRAM's chip enable would
  save much of its clock-pin energy by itself.
* Release 1.2's tables rest on the power check run alone. Its inputs are
  those of a whole run, and its partition figure equals the recorded
  38.9998 mW, but no whole sign-off of the rebuild was seen.
* The gate estimate drives each gate with the macro pin's slew and loads it
  with the pin alone, and leaves out the load that the gate moves off the
  clock tree.
