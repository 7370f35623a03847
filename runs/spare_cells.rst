Spare cells, trial layouts S1 and S2
====================================

The spare-cell islands of the design plan (section Spare cells) were first
placed on the release 1.0 flow in a work tree of their own, on cores that
the clean rebuild of release 1.0 (run R4) left free. Each level was taken
to GDS through its ECO by ``make layout``, then checked by the project's own
checks and by partial sign-off runs (``--only``), before a clean rebuild
signed the result off (run R5, ``runs/release.rst``).

What the trials changed
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Finding
     - Change
   * - the hook is sourced inside a procedure, so its variables were lost
     - the script keeps its state in a namespace
   * - the database has no placement status FIXED, only FIRM (written as
       FIXED in DEF)
     - the islands are FIRM
   * - a do-not-touch cell's pins cannot be connected, and the top's
       clock-tree setup could not move a spare flop's clock pin
     - do-not-touch is set after the islands are wired, and not on the flop
   * - with the flop's clock tied off, the top's clock report stopped on a
       register with no clock arrival (FLW-0980), and the partition's ECO
       hold repair shifted 3 unchanged cells by one site (FLW-0992)
     - the spare flop is on the clock net from the start; the ECO routes the
       nets of shifted cells again and names them
   * - the top's tap grouping put spare flops along the whole spine into the
       middle tap, whose tree then spread over the spine
     - each spare flop joins its nearest tap, and the taps' places are still
       set by the design's registers
   * - running ``make gds-top`` after ``make place-partition`` by hand took
       the placed partition's views for the top (clock slew of 2,276 ps at
       ``u_part6/clk``)
     - none: ``make layout`` runs the steps in order, and it closed

Trial figures
-------------

Both trials used the spare-cell flow with the partition of run S1; S2
changed only the top's ``FLAT_SKEW_AIM`` from 85 to 75 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - S1 (aim 85)
     - S2 (aim 75)
     - release 1.0
   * - partition ECO: buffers added, cells resized, cells moved
     - 157, 5, 0
     - 157, 5, 0
     - 157, 1, 0
   * - partition sign-off setup (slow) and hold (fast), partial run
     - +34.9, +6.9 ps
     - +34.9, +6.9 ps
     - +40.6, +11.1 ps
   * - top sign-off setup and hold, partial run
     - +45.8, +12.3 ps
     - +93.9, +8.9 ps
     - +45.3, +16.1 ps
   * - flat setup (slow) and hold (fast), own check
     - +26.3, +12.1 ps
     - +28.4, +12.1 ps
     - +20.6, +11.8 ps
   * - flat skew, slow and fast, own check (limit 100 ps)
     - 98.9, 67.1 ps
     - 95.6, 59.1 ps
     - 91.6, 62.6 ps
   * - flat insertion, slow and fast
     - 382.6, 257.6 ps
     - 395.7, 260.4 ps
     - 384.1, 257.9 ps
   * - clock slew, slow and fast (limit 80 ps)
     - 75.5, 71.9 ps
     - 73.0, 69.7 ps
     - 74.7, 71.2 ps
   * - top registers' mean arrival, slow (flow's report after the tree)
     - n/a
     - 340.7 ps
     - 333.1 ps
   * - partition placed utilization
     - 54.7%
     - 54.7%
     - 54.5%
   * - cells of the engine without fill, decap and taps (SLVT share)
     - 228,782 (8.6%)
     - 229,018 (8.3%)
     - 235,172 (8.6%)

The partial sign-off runs of S1 passed every check that they ran: at the
partition size, structure, equivalence, crossings, constraints,
electrical, placement, LVS, clocks, SDC, exceptions, slack, gatesim (20 of
20 on both netlists), grid, routing, DRC, power, IR, macros, corners,
parasitics and RTL; at the top size, structure, placement, equivalence,
crossings, electrical, slack, exceptions, clocks, constraints and SDC. The
partition's wire length fell from 168,174 to 162,098 um, more than the
record's 2%, so ``runs/signoff.csv`` took the moved figures from partial
runs with ``--record``; the top's power stayed at release 1.0's, since a
partial run of the partition does not stand for its power at the top.
