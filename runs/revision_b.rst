Revision B, ECO runs E1 and E2
==============================

Interface revision B (Interface specification, Revisions) makes an
activation element whose exponent field is 31 an outlier whatever THRESHOLD
holds. It reaches the layout as ``eco/revision_b.patch`` on a copy of the
frozen RTL (``flow/README.rst``, Later functional and metal-only ECOs). Both
runs start from the signed-off top of release 1.1 (run R5's layout, rebuilt
byte for byte in the work tree) and leave the partitions as they are.

The change's own count
----------------------

``scripts/eco_revision_b.py`` compared the routed netlist of release 1.1
with the netlist that synthesis made of the patched RTL, on 4,096 random
register states with mostly-ones exponent bits: of 7,607 compare points
(register, clock-gate, macro and block inputs, and outputs), 18 differed,
14 of the 16 ``u_ingress.u_select.candidates`` inputs and the 4
``pick_index`` inputs, and nothing else. Each element ``i`` of a beat has
one net that carries the complement of ``candidates_next[i]``, read by the
``candidates`` register and by the lowest-candidate search; the change
replaces that net ``X`` by ``X & (k | ~beat_start)``, with
``k = ~(field == 31 & ~beat_flagged[i])`` built from nets that already hold
the field's bits and their pairwise ANDs. Both mappings below agreed with
the new netlist at all 7,593 common compare points on 12,288 random states,
a third of them with the reset registers at random.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure (flow's report, before -> after)
     - E1: spare cells, metal-only
     - E2: new cells, every layer
   * - cells used or added
     - 86 spare cells in 11 islands
     - 49 new cells (16 AND4 or AND3, 16 INV, 16 OA21, 1 BUFx4)
   * - cells resized, removed, moved
     - 0, 0, 0
     - 0, 0, 0
   * - nets routed again
     - 184
     - 126
   * - slow setup worst slack (ps)
     - +83.8 -> -622.5
     - +83.8 -> +62.2
   * - slow hold worst slack (ps)
     - +50.8 -> +50.8
     - +50.8 -> +50.8
   * - slow slew / load violations
     - 0 -> 255 / 0 -> 3
     - 0 -> 0 / 0 -> 0
   * - fast setup worst slack (ps)
     - +206.9 -> +94.9
     - +206.9 -> +206.9
   * - fast hold worst slack (ps)
     - +12.4 -> +12.4
     - +12.4 -> +12.4
   * - fast slew / load violations
     - 0 -> 28 / 0 -> 3
     - 0 -> 0 / 0 -> 0
   * - router markers, antenna violations
     - 0, 0
     - 0, 0
   * - stage time (s)
     - 15
     - 12, and 37 with the final report and GDS

E1: the spare cells alone
-------------------------

Distances from the ``candidates`` registers (about x 106, y 488.5 um) to
the islands, Manhattan, in um:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Islands
     - Distance
   * - 11, 10, 12, 09 (north band and the spine's north end)
     - 3, 63, 72, 81
   * - 08, 13, 07, 06
     - 115, 130, 148, 181
   * - 05, 04, 03, 02, 01, 00 (the spine further south)
     - 215, 248, 296, 357, 419, 480

Each element needs four to six spare gates: a NAND2 of the field's pairs,
a NOR2 or INV with bit 14, a NAND2 with the flag, then one AO22 (A & B |
A & C) or an OR2 and an AND2, or an OR2, a NAND2 and an INV, by the loads.
With one AO22, one AND2 and one OR2 an island, the last gates took the four
near islands, and the first gates went as far as islands 03 and 04. The
worst path (slow corner, ``make eco-revision-b-spare``, paths beside the
stage's report):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Pin
     - Load (fF)
     - Slew (ps)
     - Delay (ps)
     - Arrival (ps)
   * - ``u_ingress.beat_data[238]`` QN (element 14, bit 14)
     - 46.7
     - 747.2
     - 348.2
     - 714.9
   * - ``spare_top_03_nor`` Y
     - 7.8
     - 292.9
     - 372.7
     - 1,087.6
   * - ``spare_top_04_oai21`` Y
     - 30.9
     - 513.5
     - 299.6
     - 1,387.2
   * - ``spare_top_11_mux`` Y
     - 4.4
     - 81.6
     - 206.6
     - 1,593.9
   * - ``pick_index[0]`` D, after five gates of the search
     -
     -
     -
     - 1,737.5, required 1,115.0

Every one of the 20 ends of the change missed (-45.5 to -622.5 ps). A
register output and x1 spare gates drive wires of 200 to 300 um without a
buffer, so the slow corner cannot close on these islands, and release 1.2
is the functional ECO E2.

E2: new cells on every layer
----------------------------

The new cells stand beside the loads of the net that each replaces, and
were legalized with every other cell locked: no cell of release 1.1 moved.
The worst slow-corner path of the change is now 62.2 ps inside the clock
(``pick_index[0]``, against 96.6 ps before), and the rest of the top is as
it was. The whole sign-off of the result is run T9 below, and the clean
rebuild of the release is run R6 (``runs/release.rst``).

T9: whole sign-off of the top of release 1.2
---------------------------------------------

``make signoff-top SIGNOFF_RECORD=--record`` on E2's layout, with the
partition's whole run of R5's layout beside it: SIGNOFF PASS in 2,395 s,
30 checks passed, ``antenna``, ``rebuilt`` and ``faults`` not applicable,
``record`` written rather than compared. Excerpts from its report:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - T9 (release 1.2)
     - R5 (release 1.1)
   * - setup, worst of modes and corners (ns)
     - 0.0720
     - 0.0939
   * - hold, worst (ns)
     - 0.0095
     - 0.0089
   * - ``frozen``: cells added, removed, resized, moved
     - 49, 0, 0, 0
     - n/a
   * - ``frozen``: nets routed again
     - 138
     - n/a
   * - ``frozen``: placement, pins, pin order, outline
     - 0 changes each
     - n/a
   * - ``equiv`` against the patched RTL's netlist
     - 6 of 6 items, with ``scan_en`` and ``test_mode`` at 0
     - 6 of 6, against the frozen RTL's
   * - ``rtl`` against the patched RTL
     - 7 of 7 items; ``overflow_count[1]`` and ``[2]`` rest on 20,000
       random cycles
     - the same two points
   * - cell area (um2), synthesis cells
     - 3,043.95, 12,954
     - 3,039.94, 12,997
   * - power in the workload (mW, typical)
     - 337.0, the run ``test=workload,revision=B``
     - 337.0
   * - IR drop at the bumps, VDD and VSS
     - 0.70%, 1.01%
     - 0.70%, 1.01%
   * - DRC in the sampled windows, LVS
     - 0 markers outside the stock ones, 0 shorts and 0 of 24,608 nets open
     - 0, clean
   * - gate simulation, bench, coverage, mutants
     - 24 of 24, 15 of 15, 99.0% lines and 97.6% branches, 27 of 30 and
       16 of 20
     - the same counts at revision A

The project's own checks on E2's layout (``make checks``) passed 7 of 7,
with the flat figures of R5 unchanged: flat setup +28.4 ps and hold +12.1 ps,
insertion 395.7 ps, skew 95.6 ps and clock slew 73.0 ps at the slow corner,
SRAM slack at the top 123.8 ps, SLVT 8.3% of 229,067 cells. Rebuilding the
stage gave the same DEF and GDS byte for byte.

The routed netlists were also simulated in the testbench's ``nonfinite``
run at revision B with the kit's cell models and no delays (``make
check-revision-b-gates``): the top of release 1.1 failed it (first error in
cycle 36: no request within 5 cycles of the flagging beat) and the top of
release 1.2 passed it (452 result beats, 96 requests and 13,824 fill beats
checked).
