Routed partition sign-off
=========================

The partition ``gemv_partition`` was rebuilt from synthesis to GDS after the
change to the fill queue, and the whole sign-off was run on it. Four checks
failed and one could not run. Two of the failures were mended in the flow and
the sign-off configuration. Gate-level simulation passed once the bench held
its assertions off until after reset. The mutant score and the missing record
stand in ``signoff/pending``, so the partition is not signed off. The routed
views for the top were written from the rebuilt layout.

What ran
--------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Command
     - Result
   * - ``make synth-partition``, ``make place-partition``
     - 22,128 cells, 6,180 registers, in 13 s. The netlist equalled the
       placed one, so placement was not redone.
   * - ``make gds-partition``
     - clock tree to GDS in 43 s, router DRC 0
   * - ``signoff run signoff/gemv_partition.toml``
     - all checks, 968 s, SIGNOFF FAIL
   * - ``make gds-partition`` after the fixes
     - clock tree to GDS in about 50 s, router DRC 0
   * - ``signoff run ... --only structure,electrical``
     - both pass, 169 s
   * - ``signoff run ... --only layout,timing,logic,decks``
     - 21 checks pass, none fails, 767 s
   * - ``signoff run signoff/gemv_partition.toml`` after the fixes
     - all checks, 1,223 s, 25 pass, mutants and record open, and
       gatesim fails only because its pending row had nothing left under it
   * - ``signoff run ... --only gatesim,record`` with that row removed
     - gatesim passes all 24 runs, 357 s
   * - ``make views-partition-routed``, ``make image-partition-routed``
     - views and picture of the rebuilt layout

The report excerpts are in ``runs/signoff_gemv_partition.txt``.

Failures and their causes
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Check
     - Cause
     - Action
   * - structure
     - The partition reads only bits 4 to 2 of ``bc_first_pair``. Bits 1 and
       0 are zero whenever ``bc_first`` is set, and the token in bits 7 to 5
       reaches the partition as ``bc_exp0`` and ``bc_exp1``. The port keeps
       its 8 bits of the interface.
     - The five bits are listed as unread inputs, with that reason, in the
       partition's sign-off configuration.
   * - electrical (port_buffers)
     - Scan stitching joins each ``scan_out`` port to the last flop of its
       chain. On chain 0 that flop also feeds logic, and no buffer stood
       between the port and that logic. Chains 1 and 2 had one only because
       timing repair happened to add an inverter.
     - Before the clock tree, every output port whose driver is not a
       buffer or inverter, or whose net has other loads, now gets a
       ``BUFx2`` of its own. This added four buffers (``scan_out[0]``,
       ``[1]``, ``[2]`` and ``[6]``).
   * - gatesim
     - All 24 runs stop at the first clock edge. From a random or all-ones
       start, the top's assertion ``u_result_station.one_word`` fires
       before the pipelined reset reaches the station. Once it is
       disabled until a reset is seen, ``u_fill_port.credits_in_range``
       fires the same way. The RTL bench fails identically from a random
       start. With all assertions off, the synthesized netlist passes
       ``workload``, and the routed netlist passes ``workload``, ``mbist``,
       ``resets``, ``r4_reset_mid_traffic`` and ``back_to_back``, from a
       random and an all-ones start.
     - None in the partition. The bench now holds its assertions off until
       the power-on reset has acted, and all 24 runs pass on the rebuilt
       layout.
   * - mutants
     - 23 of 30 mutants caught (76.7%, at least 85%). The survivors lie in
       ``int_path``, ``int_to_fp32`` and ``fp32_adder``. Control logic
       passes with 75% (at least 70%).
     - The bench needs cases for them. Listed as pending.
   * - record
     - ``runs/signoff.csv`` has no row for the partition.
     - Listed as pending until the mutant score is met.

Figures
-------

Slack is the worst over the three modes unless a mode is named. The
functional and MBIST modes give the same figures.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Before the fixes
     - After the fixes
   * - setup slack, slow (func, mbist)
     - +45.7 ps
     - +38.4 ps
   * - setup slack, typical
     - +206.4 ps
     - +207.0 ps
   * - setup slack, fast
     - +258.8 ps
     - +259.7 ps
   * - setup slack, shift, slow
     - +4.71 ns
     - +4.71 ns
   * - hold slack, slow
     - +31.0 ps
     - +17.6 ps
   * - hold slack, typical
     - +18.4 ps
     - +10.3 ps
   * - hold slack, fast
     - +8.5 ps
     - +2.4 ps
   * - total negative slack
     - 0
     - 0
   * - mean clock arrival, slow and fast
     - 167.9 and 99.7 ps
     - 166.9 and 99.2 ps
   * - clock skew
     - 16.2 ps
     - 15.8 ps
   * - port register skew
     - 7.8 ps
     - 7.0 ps
   * - clock slew at typical
     - 32.5 ps
     - 31.8 ps
   * - static IR drop
     - 0.46% (3.2 mV)
     - 0.46% (3.2 mV)
   * - DRC, router and deck
     - 0 and 0
     - 0 and 0
   * - LVS
     - pass
     - pass
   * - cells placed, cell area
     - 25,809, 4,259.7 um2
     - 25,625, 4,238.7 um2
   * - utilization (cells, taps and macros over the core)
     - 73.5%
     - 73.3%
   * - power in the workload
     - 39.1 mW
     - 39.1 mW

The flow's own final report gives the clock insertion before derate as 152.8
to 185.6 ps at the slow corner and 91.1 to 113.1 ps at the fast one, under
the partition's share of 240 ps. Its slack figures are +32.0 ps setup and
+17.2 ps hold at slow, and +198.7 ps setup and +2.2 ps hold at fast.

The fast hold slack fell from 8.5 to 2.4 ps. The worst path runs from
``bc_act0[6]`` into ``u_pass.act0[6]``, whose clock arrives 21 ps after the
register that the port budget is counted from. Repair after the tree left
at least 10 ps of hold on every endpoint, and the extracted wires took the
rest on this one. This slack is under the
few picoseconds by which flat timing across the levels reads hold worse, so
flat timing of the top can miss hold on the partition's input ports.

Routed views
------------

``make views-partition-routed`` writes the following into
``build/gemv_partition/views/`` from the routed database and its extracted
parasitics, under the names that the top's configuration reads. The
placed views are overwritten, so the top is built on the routed partition
from then on.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Content
   * - ``gemv_partition.lef``
     - abstract of the routed layout
   * - ``gemv_partition_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - one corner each, each written in its own session, with the propagated
       tree and without the port drivers or derates
   * - ``gemv_partition.v``, ``gemv_partition.gds``
     - final netlist and GDS

The clock pin now loads 12.2 fF at slow (734.8 fF in the placed view). Its
minimum pulse width is 82 ps at slow, 46 ps at fast and 56 ps at typical
(3.66 ns in the placed view). Clock to output at zero load runs from 259 to
372 ps at slow and from 142 to 205 ps at fast.

Not checked
-----------

- Timing through the SRAMs rests on their typical views and is an estimate,
  as are the SRAM power and the IR drop.
- The deck's DRC ran on 36 of the die's 132 windows.
- The routed views were not yet used by the top's flow or its sign-off.
