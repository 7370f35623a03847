The 1.3 GHz grade, runs U1 to U7
================================

The grade is the engine of release 1.2 implemented again at 0.769 ns in the
same outlines (design plan, section The 1.3 GHz grade). Every run below is
``make GRADE=1g3`` from the sources of its commit; U3 and U5 ran first in a
scratch build folder and U5 again in ``build/1g3``, with the same DEFs.
Slack is the flow's, in ps, at the slow corner with 5% OCV and 25 ps of setup
uncertainty; hold is at the fast corner.

Trial at placement (U1)
-----------------------

Synthesis met 769 ps by its own estimate at both levels, with 2 ps to spare
at the partition and 1 ps at the top. The placed levels were then timed in
each mode with the sign-off constraints, placement wires and ideal clocks
(``make GRADE=1g3 timing-partition-placed timing-top-placed``), scan flops
and clock gates in.

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - Level
     - WNS
     - Failing
     - Worst paths
   * - partition
     - +11.0
     - 0
     - FP ring adders and multipliers, the merge unit's conversion, the INT
       lanes' carry
   * - top
     - -70.6
     - 16
     - see the classes below

The top's 16 failing endpoints fell into four classes:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Class
     - Worst
     - Cause and fix
   * - ``u_result_station.avail_out`` to ``u_result_collector.pop`` and
       ``token`` (middle of the spine to the north band)
     - -70.6
     - 150 ps of wire in two buffers, then five levels of logic ending in an
       ``AND4x1`` that drives 11.5 fF at 184 ps of slew. Sizing: the repair
       after the tree sizes the gate and the buffers.
   * - ``req_ready`` to ``u_request_queue.send``
     - -11.4
     - the port's 450 ps budget and a fanout to 32 entries. Sizing and
       buffering of the fanout.
   * - ``u_sequencer.first_pair`` to ``pairs``
     - -9.8
     - an adder chain in RVT. Threshold-voltage swap.
   * - ``u_ingress.beat_data`` and ``u_command_unit.threshold`` to
       ``u_ingress.u_select.pick_index``
     - -11.8
     - the threshold compare and the lowest-candidate search in one cycle.
       Threshold-voltage swap and sizing.

None needed the floorplan, the clock or the RTL: every class is a wire or a
gate that the timing repair after the tree owns. The top's worst, -70.6 ps,
was over the bar of 5% of the period (38 ps), but the flow repairs setup
only once the tree is built, so the trial went on to the tree and a global
route, where the top read +22.9 ps after the repair and +22.0 ps on the
routed wires (U2). No SRAM path was among the worst at either level, so
G1's register stage was not called for.

First layout (U2)
-----------------

The first full layout met timing at both levels and failed three checks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Partition
     - Top
   * - setup after the tree's repair
     - +23.8
     - +22.9
   * - setup, final (after the ECO stage)
     - +28.5
     - +17.7
   * - hold, fast corner, final
     - +12.1
     - +14.1
   * - tree, slow corner before derate
     - 159.3 to 210.0 ps
     - register mean 367.5 ps

- **Scan.** The chain trace found 466 plain flops in the partition. At 769 ps
  the floorplan's setup repair gave 5,606 cells, flops among them, LVT and
  SLVT flavours before the scan swap, which maps only the RVT flops. The
  grade's scan map now takes the scan twin of every flavour.
- **Outline.** The partition's die came out at 117.882 x 104.760 um
  (12,349 um2, over the 12,300 um2 goal), because 30 um2 more cells added a
  pair of rows at the 53% target. The grade now gives release 1.2's core
  height.
- **Flat skew.** 100.9 ps, over the 100 ps limit: the top's SRAM
  ``u_act_buf0`` came last at 416.8 ps and a partition register first at
  315.9 ps, both with derate. The tap balance had delayed the top's
  registers to a mean of 367.5 ps to follow the partitions, 33 ps past
  release 1.2's 334.1 ps, and the partition's tree had spread over 50.7 ps
  with two weight banks on BUFx4 copies at 210 ps.
- **Power.** The partition's sign-off named the workload ``test=workload``,
  which no run of the grade's bench is, since every run carries
  ``+revision=B``. The grade names its own.

Clock plan (U3)
---------------

U3 bounded the partition tree's skew at 25 ps, gave every SRAM clock a
BUFx12f, and delayed the top's taps to a stated mean of 335 ps and no
further. The partition's tree came in at 163.6 to 188.9 ps (spread 25.3 ps),
and the flat skew fell to 98.7 ps with the top's registers at a mean of
320.5 ps: the routed tree came in 7 ps earlier than at the repair after the
tree, which had read 327.7 ps.

The flat timing check then failed three input paths by up to 8.8 ps
(``req_ready`` and ``fill_tdata``). In a flat session the port budgets
counted from the register nearest the mean of all 52,848 sinks, 49,576 of
them inside the partitions, so the budgets started 50 ps after the top's
own registers, which capture the inputs. The top's sign-off and the
integration guide count them from the top's own registers. The flat check
now names, as the port reference, the top's register nearest the mean of
the top's registers; with it the same layout read +12.1 ps.

The first version of the trunk-share item counted 48 pins, the SRAM
wrappers' clock pins among them, and the second only one; on U4's layout it
was corrected to the eight partition clock pins.

Fixed layout (U4)
-----------------

U4 aims the top's taps at 345 ps, 10 ps above the stated mean, and carries
the outline and scan map of U2's fixes. Both levels met timing (partition
+26.2, top +15.9, hold +12.1 and +14.3) and the clock plan held
(trunk share 197.7 ps, top mean 341.0 ps, flat skew 84.5 ps). Both levels'
whole sign-off passed. The SRAM-slack check failed one pin group:
the gather buffer's read data kept 34.7 ps of the 40 ps, where U2 had kept
43.7 ps. This is G1's path. The partition's flow constraints had no margin
for SRAM paths (the top's add 40 ps of uncertainty at the SRAM clock pins),
so the repair stopped at its 10 ps margin.

The grade's partition constraints now repair the SRAM paths against 40 ps
more once the tree is built: 40 ps more uncertainty at the SRAM clock pins
and a late derate of 1.29 on the SRAMs in place of 1.10, which adds 40 ps to
their clock-to-output of 218 ps. The sign-off modes keep the plain figures.

Final layout (U5)
-----------------

With that margin the gather buffer's read data keeps 79.9 ps. U5 ran first
in a scratch build folder and then in ``build/1g3``; both gave the same DEFs
of both levels byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Flow figure (final report after the ECO stage)
     - Partition
     - Top
   * - placed WNS, ideal clock, placement wires
     - -8.1 (1 endpoint)
     - -69.6 (15 endpoints)
   * - setup after the tree's repair
     - +24.2
     - +13.3
   * - setup, final
     - +21.5
     - +15.9
   * - hold, fast corner, final
     - +12.1
     - +14.9
   * - tree, slow corner before derate
     - 167.1 to 194.0 ps
     - register mean 346.4 ps
   * - router DRC markers, antenna violations
     - 0, 0
     - 0, 0

The placed top's worst paths ran from ``u_fill_port.input_user`` to the
request queue's ``match_tag`` compare (U4's placement, whose synthesis read
U2's partition views, had -11.3 ps on the fill station's data into two
partitions), the partition's from the merge unit's index into its
conversion. All are sizing and buffering classes, and all closed in the
repair after the tree.

.. list-table:: Project checks on U5 (``make GRADE=1g3 checks check-floorplan``)
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - SLVT share
     - 7.8% of the partition, 12.5% of the top, 8.2% of the engine
   * - SRAM slack
     - all 43 keep 40 ps; worst 79.9 ps (partition ``u_gather`` read data)
       and 73.3 ps (top ``u_act_buf1`` address)
   * - clock tree, slow and fast
     - insertion 390.2 and 264.8 ps, skew 84.6 and 58.1 ps, clock slew 73.3
       and 70.0 ps, trunk share 198.6 and 141.7 ps, top registers' mean
       346.4 ps at the slow corner (stated 335 ps within 15 ps)
   * - flat timing, slow and fast
     - setup +7.7 ps (``req_ready`` into ``u_request_queue``), hold +12.1 ps
       at the fast corner
   * - scan
     - 8 chains of 769 to 773 flops in the partition, 4 of 790 at the top,
       every chain shifts; 17 and 26 spare flops off the chains
   * - four-state
     - every control output known after reset, both levels
   * - spare reach
     - every unit within 45.2 um (90% of its cells) of an island
   * - floorplan
     - partition utilization 55.3% placed, channels 9.83 to 10.02 um

Each new part of a check was seen to fail once on a bad input. The clock
check with a trunk share of 150 ps and a stated mean of 300 ps failed both
items on U4's layout (197.7 ps, 341.0 ps). ``make check-spare-reach-case``
rejects a top whose ingress is 303 um from an island.
``make check-release-1-2-def`` on the grade's build folder failed the
partition's and the top's DEFs and found no released top, and on release
1.2's it passed.

Sign-off (U6)
-------------

``make GRADE=1g3 signoff-partition signoff-top SIGNOFF_RECORD=--record`` on
U5 wrote the grade's rows of ``runs/signoff.csv``. Both levels gave SIGNOFF
PASS in every mode, with the grade's sign-off bench at 0.769 ns and every
run at revision B; ``runs/signoff_gemv_partition_1g3.txt`` and
``runs/signoff_gemv_engine_1g3.txt`` keep excerpts.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - Partition
     - Top
   * - setup, slow corner
     - +31.0 ps
     - +20.3 ps
   * - hold, fast corner
     - +10.8 ps
     - +14.2 ps
   * - port register skew, worst corner
     - 9.5 ps (window 38.45 ps)
     - 8.2 ps
   * - static IR drop, VDD and VSS
     - 0.21%, 0.22%
     - 0.77% VDD, 1.11% VSS
   * - power in the workload, typical corner
     - 42.54 mW
     - 367.5 mW
   * - coverage, lines and branches
     - 99.1%, 98.9%
     - 99.0% and 97.6%
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 27 of 30, 16 of 20
   * - throughput, tile cycles
     - 2,048 cycles a pass
     - 2,049 cycles, 332.7 GMAC/s

U4's layout had also passed the whole sign-off of both levels (partition
setup +31.5 ps, hold +10.9 ps; top setup +18.3 ps, hold +10.8 ps, 367.7 mW,
IR 0.77% and 1.11%).
