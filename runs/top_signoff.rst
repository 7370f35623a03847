Top sign-off and flat checks
============================

The project's own checks (``make checks``) were run on the routed top of
run T6 and the routed partition of run P2. Three of six failed. The fixes
below were made in the constraints and the top's tree balance, the top was
rebuilt from synthesis (run T7, ``make gds-top``; the partition was not
changed), and the checks and the top's whole sign-off were run again.
Clock figures with derate are the late arrival at the slow corner with the
5% derate and the port's driving cell; the skew is the latest late arrival
less the earliest early one.

Failures on run T6
------------------

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Check
     - Figure
     - Where
   * - flat timing, slow corner, func, mbist and shift
     - setup -22.0 ps at one endpoint
     - ``rst_n`` to ``u_reset_sync/first_stage``
   * - SRAM slack
     - 32.1 ps, against at least 40 ps
     - ``u_act_buf1/u_macro/addr_in[2]``, from ``u_sequencer.cycle[0]``
   * - flat clock skew, slow corner
     - 116.6 ps (71.9 ps among late arrivals alone), against 100 ps
     - earliest at ``u_request_queue`` (259.7 ps early), latest at
       ``u_part2/u_wbank1/u_macro/clk`` (376.3 ps)

Flat hold passed (+7.8 ps at the fast corner, inside the partitions), as did
the flat insertion (376.3 ps against 590), the SLVT share, the scan shift of
all 68 chains and the four-state simulation.

Diagnosis and fixes
-------------------

``rst_n``: its input delay was referred to the mean clock arrival by a
procedure that the constraints source, and its 400 ps bound to the
synchronizer ignores only the capture clock's latency. Timed flat, the mean arrival is that of all
52,686 clock pins, 369.7 ps, so 20 ps of port buffer and 32 ps of setup time
overran the bound. The top's own sign-off, whose mean is that of the top's
registers, read it as 29 ps of slack. ``rst_n`` has no budget against the
clock, so its input delay now counts from the clock's edge
(``constraints/gemv_engine_interface.sdc``). Flat, the path holds 361 ps.

SRAM input: the address path from the sequencer runs 12 logic levels and two
hold buffers (102 ps) into the SRAM, whose clock comes 28 ps before the
launching register's. The flow repaired setup to its 10 ps margin only. Once
the tree is built, the flow's constraints now add 40 ps of setup uncertainty
at the top's SRAM clock pins (``constraints/gemv_engine.sdc``), so that
repair keeps the specification's 40 ps there; sign-off's modes keep 25 ps.

Skew: the top's tap balance aimed at 80 ps of flat spread before derate and
reached 79.0 ps, but with the late and early derates the same tree spreads
over about 112 ps, and 116.6 ps once routed. The balance now measures the
spread with the derates, as the check does, and aims at 85 ps
(``FLAT_SKEW_AIM``). It delayed every top tap by one more round: the top's
registers arrive later, nearer the partitions' registers.

Run T7
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - T6
     - T7
   * - tap balance, flat spread with derates (flow, placement wires)
     - 79.0 ps before derate
     - 110.4 ps, then 76.9 ps after one more round
   * - top register mean, slow, with derate (flow)
     - 303.1 ps
     - 328.3 ps
   * - flat insertion, slow / fast (check)
     - 376.3 / 255.1 ps
     - 377.5 / 256.0 ps
   * - flat skew, slow / fast (check, limit 100)
     - 116.6 / 79.5 ps
     - 83.3 / 60.7 ps
   * - SRAM slack, top (check, limit 40)
     - 32.1 ps
     - 74.1 ps (``u_act_buf1`` address)
   * - flat setup, slow, func and mbist (check)
     - -22.0 ps (``rst_n``)
     - +31.0 ps, inside ``u_part2``
   * - flat hold, fast (check)
     - +7.8 ps
     - +8.5 ps, inside the partitions
   * - flow setup slow / hold fast after routing
     - +24.4 / +4.3 ps
     - +34.1 / +14.5 ps
   * - overflow after global routing, router DRC markers
     - 0, 0
     - 0, 0
   * - SLVT share of the engine (check)
     - 8.1%
     - 8.4%

Every own check passed on T7: ``make checks`` ended with 6 passed, 0
failed, and ``make check-floorplan`` with 6 of 6 at each level.

Whole sign-off of T7
--------------------

``signoff run signoff/gemv_engine.toml -j 8 --record`` on T7, with the
partition's whole run of P2 (SIGNOFF PASS) under ``build/signoff``, ended in
SIGNOFF PASS with 29 checks passed; frozen, antenna, rebuilt, faults and
record were not applicable. The verdict lines are in
``runs/signoff_gemv_engine.txt``, and the figures in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - T7
   * - setup, slow / typical / fast, func and mbist
     - +37.3 / +135.2 / +186.1 ps (``req_ready`` to ``u_request_queue``)
   * - setup, shift, slow
     - +321.1 ps (``rst_n`` to the synchronizer)
   * - hold, slow / typical / fast, every mode
     - +41.1 / +24.6 / +13.9 ps (a scan path into ``u_ingress``)
   * - clock skew among the top's registers, port register skew
     - 15.7 ps, 7.2 ps (limit 41.7)
   * - clock pin slew
     - 22.6 ps
   * - static IR drop at the bump feed points
     - 0.70% VDD (at ``u_part3``), 1.02% VSS (at ``u_part0``), limit 1.5%
   * - DRC
     - 0 markers outside the 14 rules that stock blocks break, on the 302
       of 1,508 windows that the deck ran; GDS and database agree
   * - LVS
     - no short, no open net of 24,116, every port labelled; metal and vias
       traced to the cells' pins, as the kit has no LVS deck
   * - levels
     - the partition's run says PASS on the same GDS and RTL
   * - coverage, lines and branches
     - 99.0% and 97.6%
   * - mutants, all and control
     - 27 of 30 (90%) and 16 of 20 (80%)
   * - power, workload at the typical corner
     - 337.6 mW, of which 328.2 mW in the partitions and SRAMs (estimate)
   * - cells placed at the top, utilization with the partitions
     - 22,608, 70.4%

The run took 37 minutes on 8 cores, of which DRC was the longest check
(2,205 s) and the mutants next (1,856 s).

Clean rebuild
-------------

``make signoff`` was run on a fresh clone of commit ``0ad6e54``, with an
empty ``build/``. Its six steps passed: layout (both levels to GDS, 184 s),
the partition's whole sign-off (SIGNOFF PASS, 730 s), the top's (SIGNOFF
PASS, 2,384 s), the own checks (6 of 6, 104 s), the floorplan check (3 s)
and the hand-off views (27 s). The final DEF of each level, the top's SPEF
and both netlists equal those of P2 and T7 byte for byte, and the sign-off
figures are the same. Sign-off's lock check was not applicable there,
because the locked files were not beside the clone, and the record check
only wrote its figures, as that commit still passed ``--record``. The run
of P2 passed both checks; the run of T7 passed lock and wrote the top's
figures to the record for the first time.
