Partition placement
===================

P1 is the first placement of the synthesized partition (22,181 cells, 6,180
flops) on the floorplan of the plan: a 20 um pin strip at the spine edge, the
gather buffer at mid-height facing it, and the two banks as facing pairs
across 25 um channels at the north and south edges.

The outline follows from the cell area at 53%: 117.9 x 104.2 um (core
115.7 x 102.1 um), against the plan's 122 x 124 um, which assumed 26,000
cells. Placed utilization is 54.4% of the core left free by the macros.

Two faults were found on the way and fixed before P1:

* A fixed placement density of 0.62 stood barely above the 0.59 that the
  rows left free by the halos allow; the density is now derived from the
  free rows (15% of the way from that bound to full).
* 40 of the 226 M6 pins lay level with an M6 supply strap, so their wires
  could not leave the edge on M6. Such pins now take M4.

P1 result, placement wires and ideal clocks, with the mode constraints:

=========  ==================  =========
mode       WNS / TNS (ps)      hold (ps)
=========  ==================  =========
func       +7.8 / 0            -7.8
mbist      +7.8 / 0            -7.8
shift      +4,684.3 / 0        -7.8
=========  ==================  =========

The global route estimate reads no edge over capacity (18 on an earlier
pin assignment). Hold is repaired after the clock tree.
