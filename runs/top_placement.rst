Top placement
=============

The top was placed four times before its timing at placement met the target
of a WNS no worse than -42 ps in func and mbist. Each run read the paths and
the placed picture, and the next run carried every fix that they justified.

T1: SRAMs in the spine
----------------------

With the two activation buffers and the outlier buffer inside the 50 um spine
between the row 3 partitions, only 12.6 um stayed between the buffers' halos,
too narrow for rows with taps. The placer put the ingress in the middle of
the die (y = 298 um) and the buffers hid 42 um of both north pin edges. The
global route estimate read a WNS of -12.9 ps (-68 ps total).

Fix: a 56 um band above the partitions holds the three SRAMs facing across
25 um channels, and a region keeps the fill port, request queue and reset
synchronizer at the south end. The ingress moved to y = 478 um and the
request queue from y = 155 um to 48 um.

T2: scan chains cut by height
-----------------------------

The top's four chains were cut into bands by height, so the chains of the
upper bands ended in the north band, about 400 um from their ``scan_out``
pins on the south edge. ``scan_out[66]`` missed its output budget::

    scan_out[66]   slack -175 ps (placement, flow constraints)

Fix: bands now run along the edge that holds the scan ports, so every chain
starts and ends at the south edge. The WNS went to +8.7 ps.

T3: partition timing views
--------------------------

T2's slack left 128 endpoints untimed, because the partition was a black
box. With the placed partition's timing views the top read -92.4 ps (-1,744.9
ps total, 70 failing endpoints, hold +4.1 ps). Measured again with the mode
constraints the same layout read -85.5 ps (-941.5 ps, 46 endpoints):

========================================  =========  ==========================
path                                      WNS (ps)   cause
========================================  =========  ==========================
``scan_en`` to ``u_part*``                -92.4      flow constraints time it
                                                     at 833 ps
``u_broadcast_station`` to ``u_part0/1``  -85        station far from the
                                                     south rows
``fill_data`` to ``u_part7``              -44        fill station placement
``u_ingress``, ``u_command_unit``         -67        logic depth
========================================  =========  ==========================

Fixes:

* ``scan_en`` and ``test_mode`` get twelve cycles for setup in the flow's
  constraints, within the 10 ns shift period, with the proof in a comment.
  Their hold checks stay, so shift paths still get hold repair. The
  sign-off constraints of the three modes are unchanged.
* Two regions in the middle of the spine hold the broadcast, MBIST and fill
  stations below the die centre, and the result and control stations above
  it. They leave the centre and a 10 um lane along each column free, since a
  region over the centre, where the placer starts every cell, left cells far
  from their nets.
* Cells keep 2 um from macros instead of the platform's 10 um, which had left
  only 30 um of the spine usable.
* The floorplan repair no longer turns registers into LVT or SLVT flops,
  which the scan swap can't convert; it had turned 46.
* Eight top paths were shortened in the RTL without changing the cycle
  behaviour at the ports (for example the result register's select, the
  saturating event counters, a registered token exponent and header check),
  for 10 more flops (3,160 of 3,200).

T4: result
----------

=========  =====================  =====================
mode       T3 WNS / TNS (ps)      T4 WNS / TNS (ps)
=========  =====================  =====================
func       -85.5 / -941.5         +24.9 / 0
mbist      -85.5 / -941.5         +24.9 / 0
shift      +272.0 / 0             +315.3 / 0
hold       +4.1                   +1.8
=========  =====================  =====================

The global route estimate of T4 reads +19.0 ps setup, -1.3 ps hold and no
edge over capacity (T3 had 5). Placement varies: with lane widths of 8 to
12 um the WNS ranged from +2.1 to +34.4 ps, and a 6 um centre gap gave
-69.4 ps on a quantizer path into the activation buffers. That path is also
under the 40 ps margin asked of SRAM paths in the T4 layout and is not fixed
yet.
