=============
Design review
=============

The design plan was checked against the requirements before design work
began, by working concrete cases through it and recomputing its budgets.
Each fault below was shown with a failing case, and the plan was corrected
as the fix column states. Rows R1 to R9 come from the first check and rows S1
to S3 from a second one. A later change to the architecture is checked in the
same way and added here: rows G1 to G5 are the 1.3 GHz grade's (design plan,
section The 1.3 GHz grade), and rows C1 to C4 are those of interface revision
C on the grade (design plan, section Revision C on the grade). Rows V1 to V4
come from a review of release 2.0 against its own records. Rows P1 to P5 are
those of release 1.3, the 1.2 GHz product built again for power (design
plan, section Release 1.3, power at 1.2 GHz), and row P6 came from a later
check of release 1.3's SRAM paths. Rows W1 to W4 come from a review of
release 2.1 against its own records.

Testbench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run that covers it
   * - R1
     - high
     - The DMA prefetches weight tiles 0 and 1 and then offers the first beat
       of tile 2 for bank 0, which still holds tile 0. ``fill_tready`` stays
       low and an AXI4-Stream beat cannot be withdrawn. Tile 0's activations
       then flag a channel whose column is stuck behind that beat, so tile 0
       never starts and bank 0 never frees. In steady state a late flag loses
       about a third of the throughput in the same way.
     - A registered output ``fill_bank_free[1:0]`` is added. The DMA starts a
       weight tile only while its bank shows free, and column beats may go
       between weight beats at any beat.
     - ``+test=r1_eager_dma`` runs an eager DMA model with the first tile's
       activations 3,000 cycles late and fails if ``fill_tvalid`` is held
       without ``fill_tready`` for over 64 cycles. It then runs tiles with a
       flag in the last token of each and a DMA latency of 300 cycles, and
       measures the cycles per tile.
   * - R2
     - high
     - A ``fill_tready`` taken from the addressed partition's queue in the
       same cycle needs 450 + 420 ps of the 808 ps available and is 62 ps
       short. As a registered flag it returns after about 7 cycles, so a
       2-entry queue loses beats. With the DMA filling one partition at a
       time, the refill takes 2,304 cycles, longer than the 2,048-cycle tile.
     - Weight beat n goes to partition n mod 8 and column beats come in row
       order. Credit counters per partition sit at the south end,
       ``fill_tready`` is a register, and no path runs to it from
       ``fill_tdata``, ``fill_tuser`` or ``fill_tvalid``. Queues hold at least
       4 beats and are sized to the measured credit loop.
     - Timing of the top shows no path from the fill inputs to
       ``fill_tready``. ``+test=r2_fill_burst`` sends each tile's 1,024
       weight beats and 16 columns back to back with ``fill_tvalid`` never
       low, loses no beat and holds each refill to 1,300 cycles (1,296
       measured, with a credit returned as its beat reaches the head of the
       queue). Back-to-back beats to one partition come only as a column's
       two beats, since weight beat n goes to partition n mod 8.
   * - R3
     - high
     - Tile A waits for a late column when an MBIST command arrives. Compute
       and fill look idle, so MBIST overwrites A's activation buffer and
       weight bank and A computes on zeros. The weights that the DMA
       prefetched for tile B are also lost, and the DMA does not send them
       again.
     - The MBIST command waits until every earlier tile has sent its last
       result beat and no request is outstanding. ``fill_tready`` and
       ``fill_bank_free`` stay low until the status packet has left, after
       which every bank counts as empty and the DMA refills from a new
       weight tile. Banks that still hold weights are covered by S1.
     - ``+test=r3_mbist_late_column`` places a late column and a prefetching
       DMA around an MBIST command, and checks tiles A and B against the
       model and the MBIST status for no fails.
   * - R4
     - high
     - ``rst_n`` pulses while the DMA is at weight beat 600 with two columns
       outstanding and the vector unit is inside a tile packet. The rest of
       the weight beats, the stale columns and the rest of the packet are
       then taken as new, the banks fall out of step, and a stale column is
       matched to a new request.
     - ``rst_n`` is in one reset domain with the DMA channel and the vector
       unit's stream ends, as the integration notes state. The streams frame
       themselves (``act_tuser`` marks first beats, weight beats carry parity
       and index, column beats their channel), and after reset the engine
       discards beats until a first beat and counts every beat that does not
       fit its state.
     - ``+test=r4_reset_mid_traffic`` resets at weight beat 600 with two
       columns outstanding and a packet half sent, makes an access in the
       first cycle after reset, and then checks two tiles against the model.
       It also applies resets of the minimum length from a random start
       state.
   * - R5
     - medium
     - An 8-token tile takes 256 x ceil(256 / ``LANES``) cycles, so 36 lanes
       are no faster than 32, and 40 lanes with 16 slots take 2,240 cycles,
       slower than 32. At 32 lanes with 16 slots the pipeline drain adds
       about 6 cycles a pass, 2,096 cycles a tile.
     - ``LANES`` is limited to 24, 28, 32 and 40 with a table of cycles per
       tile. Passes overlap, with the INT and FP sums held for the merge
       while the next pass starts, and a pass lasts
       max(256, ceil(``LANES`` x slots / 2)) cycles.
     - ``+test=r5_tile_cycles`` makes sustained runs at 0, 4 and 16 outliers
       a tile at the chosen ``LANES`` and compares the cycles per tile with
       the table.
   * - R6
     - medium
     - The merge adds 2^e x sum(q x w_code) to sum(x x w_fp16), but the INT4
       codes are W / s_r while the DMA's columns held the real weights. With
       s_r = 2^-7 one term is 128 times off.
     - The DMA stores its FP16 columns divided by s_r. Results are in code
       units and the vector unit applies s_r, as the Interface specification
       and the model state.
     - ``+test=r6_row_scale`` uses s_r other than 1 with outliers and
       compares the results with a double-precision GEMV scaled outside the
       engine. The model runs the same case.
   * - R7
     - medium
     - fakeram_256x64 has all 139 pins on one 42 um side. Banks along the
       north and south edges cannot face the lane array without a 90 degree
       turn, and the 46.8 um gather buffer does not fit the 36 um band
       between them.
     - The partition is drawn as columns from the spine edge: a 20 um strip
       for pins and the FP path, the gather buffer facing it, then each bank
       as a facing pair (MY and R0) across a 25 um channel that opens into
       the lane band. This takes about 118 of the 122 um.
     - The floorplan check in CI (orientation, halos, pin sides), the global
       route of the placed partition (congestion), and the slack from the
       weight read to the lanes after placement.
   * - R8
     - medium
     - Insertion of 300 + 250 ps, with the 5% late derate and about 25 ps for
       the clock port's driver, gives about 602 ps against the 590 ps limit.
     - The shares before derate are at most 280 ps for the trunk and 240 ps
       for a partition, which gives (280 + 240) x 1.05 + 25 = 571 ps.
     - A clock tree of the trunk alone on the top floorplan, then the flat
       insertion script at SS with OCV in all three modes on the first flat
       database after the clock tree.
   * - R9
     - medium
     - Sign-off holds port registers within 41.7 ps of their mean at every
       corner. The north and south port registers are 545 um apart and the
       clock enters at the south, so a tree within 100 ps of skew can still
       leave the south group 51 ps early.
     - Both port register groups are clocked from the middle split through
       matched branches and never from a tap near a port, within +-30 ps at
       the slow and fast corners.
     - Sign-off timing of the first top database after the clock tree, port
       register skew at both corners.
   * - S1
     - high
     - An MBIST command arrives after tile n while the DMA has loaded the
       weights of tile n+1 and is part way into tile n+2. MBIST overwrites
       both banks and afterwards shows both free. The DMA sees neither the
       command nor the status, so activation tile n+1 is paired with the
       weights of tile n+3.
     - MBIST may run only while both weight banks are empty and not filling.
       If a weight bank holds or is receiving beats once the command's wait
       is over, the command is rejected with a status packet of kind "MBIST
       rejected" and nothing is overwritten. Software stops the DMA at a tile
       boundary before MBIST and restarts it at the next tile afterwards.
     - ``+test=mbist_reject``
   * - S2
     - medium
     - When a K sweep has one tile, every header's index is 0, so the
       requests {0, 5} of tile 0 and {0, 9} of tile 1 cannot be told apart,
       and a DMA can return the column of the wrong rows with a matching
       channel.
     - The 4-bit field is the running tile number modulo 16 since reset, and
       bit 0 is the parity. The engine keeps its own count, tags each request
       with it and checks each column header against it, counting any
       mismatch. The DMA numbers its weight tiles in the same way.
     - ``+test=back_to_back`` with T = 1 tiles and one flag each.
   * - S3
     - medium
     - All 16 slots are taken and a 17th channel exceeds the threshold (960)
       in a token whose other elements are at most 1.9. The plan allowed it
       either to set the token's scale, which rounds every normal channel to
       0, or to be left out.
     - An element over the threshold that gets no slot is left out of the
       largest-exponent search. It is then quantized at the token's scale
       like any other element, which in this case saturates it to +-127.
     - ``+test=limits`` (17 flagged channels) and the model's hand-worked
       case in tests/cases/.
   * - G1
     - high
     - Moved by 64 ps, release 1.2's figures leave the gather buffer's read
       data 3 ps of the 40 ps that an SRAM path must keep at 0.769 ns. The
       plan's fallback, a register stage on the 256-bit read data, needs 256
       flops, but a partition already has 6,180 of its 6,400 scan flops
       (chains of 769 to 773), so its chains would go over 800.
     - An RTL change may spend at most 220 flops a partition and 40 at the
       top, moves logic across existing registers or registers data after
       its selection, and adds no stage to the fill credit loop. It is made
       only where a placed or routed report of the grade shows a path that
       the physical means cannot close.
     - The grade's placed and routed reports (runs U1 and U4 in
       ``runs/grade_1g3.rst``) show no SRAM path that needs it, and no RTL
       change was made. ``make GRADE=1g3 checks``: the SRAM-slack check (at
       least 40 ps) and the scan-chain trace on the grade's final layouts.
   * - G2
     - high
     - The plan kept a trunk share of 280 ps, while release 1.2 delays the
       top's registers to a mean of 334.1 ps to meet the flat skew. Aiming
       the skew at 90 ps the same way delays them further and moves the
       clock reference that the integration guide gives the DMA and the
       vector unit (the grade's first layout put them at 367.5 ps).
     - The trunk share is counted to the partition clock pins. The top
       registers' mean arrival is a stated figure with a tolerance, 335 ps
       within 15 ps at the slow corner, and the flow delays the taps to it
       and no further. The skew aim is reached by pulling in the late
       partition and SRAM sinks.
     - ``make GRADE=1g3 check-clock-tree`` on the grade's layout (insertion,
       skew, trunk share, the top registers' mean against 335 ps), and the
       integration guide's figures for the grade (section The 1.3 GHz
       grade).
   * - G3
     - medium
     - Moving the clock of a partition's edge registers, which the plan
       listed as a means, only trades slack with the top's half of each
       path, and costs hold one for one (the minimum input delay is 0). The
       partition's thinnest hold is +6.9 ps at the fast corner. The port
       register window was given as 38.5 ps, where 5% of 0.769 ns is
       38.45 ps.
     - Not a means. Useful skew inside a partition is allowed only where
       fast-corner hold keeps 10 ps; the grade bounds its partition tree's
       skew instead. The window is 38.4 ps.
     - The port-skew items and fast-corner hold of the grade's sign-off
       runs (runs U5 and U6).
   * - G4
     - high
     - The spare-island list sits in the flow settings that both levels of
       release 1.2 read. Changing it, or the top's skew aim, for the grade
       moves the rebuilt top of release 1.1, which is release 1.2's frozen
       start, so release 1.2 no longer rebuilds. The plan also blamed
       missing buffers for run E1, but every island has a BUFx4: E1 failed
       on reach and on the gate mix.
     - The grade's settings stand in its own flow settings
       (``flow/gemv_*_1g3/config.mk``). A change to a file that release 1.2
       reads is checked by rebuilding release 1.2 and comparing its DEFs
       with run R6's (``make check-release-1-2-def``). The spare lesson is
       restated as density by the ingress and the gate mix.
     - The clean rebuild of release 1.2 at the grade's release (run R7), and
       ``make GRADE=1g3 check-spare-reach`` with its figures in the design
       plan (section The 1.3 GHz grade).
   * - G5
     - high
     - The grade's RTL copy would be release 1.2's, whose design description
       gives 0.833 ns as period and target. The bench takes its period from
       it, so the power check (clock within 1% of the constraints) fails and
       the IR activity is 8% low.
     - The grade has its own design descriptions at 0.769 ns, with every
       run at revision B, written by ``make GRADE=1g3`` into
       ``build/1g3/designs``.
     - The grade's whole sign-off (runs U5 and U6): the bench, power and ir
       items at 0.769 ns.
   * - C1
     - high
     - Only release 1.2's DEFs had committed hashes. Release 2.1's work
       touches inputs of the grade's build (its design description, the ECO
       scripts), so a rebuilt release 2.0 top could drift while ``make
       signoff-1g3`` still passes, and the ECO would then start from a top
       that is not release 2.0's.
     - Release 2.0's DEF hashes (run U5, equal in R7) are committed with
       ``make GRADE=1g3 check-release-2-0-def``, which the ECO stage runs
       first and which refuses to go on when it fails.
     - ``check-release-2-0-def-case`` (the check fails on changed DEFs of
       both levels); the rebuild of release 2.0 in an empty build folder and
       in the clean clone of run R8, both passing it.
   * - C2
     - medium
     - A new next-state selection on all 48 counter bits needs 48 AO22 where
       the north band has 32, takes islands up to 480 um away, and puts a
       gate on the saturating carry that had to be shortened at 0.833 ns.
       Only 7 bits can take an event in the capture cycle.
     - A select only on ``ERR_ACT[0]``, ``ERR_FILL[0]`` and
       ``OVERFLOW[4:0]``; the other 41 bits are zeroed through the counters'
       shared clear; no gate on the carry.
     - The mapping table and the counters' slack before and after
       (``runs/revision_c.rst``, ``make GRADE=1g3 timing-revision-c``).
       The metal-only attempts M1 to M3 missed; release 2.1 carries the
       same mapping on new cells (run E3).
   * - C3
     - medium
     - Synthesis folds the synchronous reset into each counter bit. A restart
       select added after it loads an event in a reset cycle where the
       reference netlist loads 0, so equivalence fails on 7 bits.
     - Reset wins over the restart, in the RTL and in the mapping (the events
       are gated by the counters' clear).
     - The mapping's own simulation with random reset states (and its fault
       ``--fault no-reset-gate``, which it must reject); sign-off ``equiv``
       and ``rtl`` of release 2.1 (run U7); the ``read_clear`` run's reset
       in the capture cycle and the unit bench of the command unit.
   * - C4
     - medium
     - Lifting the testbench lock leaves the revision-B counter checks, with
       which releases 1.2 and 2.0 were signed off, free to change unseen.
     - Each revision-B run's pass line and counts of checks on releases 1.2
       and 2.0 (RTL and both netlists, run R7) are recorded in
       ``runs/bench_revision_b.tsv`` and compared after the change.
     - ``make check-bench-revision-b`` on the RTL (24 runs) and ``make
       GRADE=1g3 check-bench-revision-b-gates`` on release 2.0's netlists
       (108), both equal to the record; release 1.2's bench and gate
       simulation in run R8 (108), equal too.
   * - V1
     - medium
     - The integration guide gave the DMA and the vector unit 346.4 ps as
       their clock reference and promised later builds within 335 ps ± 15 ps,
       while the flat port slack is 7.7 ps, so a build inside the tolerance
       could take more than the interface's margin.
     - The reference is the measured mean, 346.4 ps at the slow corner and
       232.0 ps at the fast one, with a tolerance of 7.5 ps, under the
       smallest flat slack of a port path.
     - The clock check judges both corners (``CLOCK_TOP_MEAN``,
       ``CLOCK_TOP_MEAN_FAST``, ``CLOCK_TOP_TOLERANCE``) on release 2.1.
   * - V2
     - low
     - The spare-reach table's median column gave the distance from a unit's
       median place to an island, not a median distance
       (``u_result_collector``: 30.8 um against a 90% reach of 28.4 um).
     - The report gives the median of the distances, and names the island
       nearest the median place apart; it counts spare cells in use apart.
     - ``make GRADE=1g3 check-spare-reach`` on release 2.1.
   * - V3
     - low
     - The README gave no placed-cell count for the grade.
     - The README's targets of the grade give release 2.1's placed cells,
       and the releases document gives those of releases 2.0 and 2.1 with
       the spare cells counted apart.
     - README, section Targets of the 1.3 GHz grade, and the releases
       document, sections Release 2.0 and Release 2.1.
   * - V4
     - medium
     - The grade's sign-off bench ran ``nonfinite`` in place of
       ``r4_reset_mid_traffic``.
     - Release 2.1's twelve runs extend existing runs: ``resets`` also runs
       the reset in mid-traffic, ``limits`` the read-and-clear cases and
       ``mbist`` their order against MBIST and CLEAR_COUNTERS.
     - Release 2.1's whole sign-off bench (run U7).
   * - P1
     - high
     - The plan took the SRAMs' 101.5 mW as a constant and left their clock
       pins ungated. Sign-off adds to it what the fakeram Liberty gives for
       the workload, 1.345 pJ on each clock edge whether or not the SRAM is
       enabled, which was 17.0 of the partition's 39.00 mW in release 1.2.
     - The breakdown gives the macros' constant and clock-pin parts apart.
       Every SRAM clock passes a clock gate opened by its enable and held
       open in MBIST, and the saving of these gates is stated apart from
       the rest, since a compiled SRAM's chip enable would save much of it
       by itself.
     - The power record's breakdown of release 1.2 (run B1) and release
       1.3's sign-off at both levels, its macro and clock figures, and the
       integration guide's section Release 1.3.
   * - P2
     - high
     - Release 1.3 under release 1.2's level names would fail the record
       check of one release or the other, and the top would count whichever
       partition ran last. Nothing would check 303 mW.
     - Levels ``gemv_partition_lp`` and ``gemv_engine_lp`` with their own
       constraints, flow settings, sign-off configurations and build folder
       (``make GRADE=lp``), and locked limits with goals of 35.0 mW a
       partition and 303 mW an engine.
     - Release 1.3's whole sign-off at both levels (goals, levels and
       record), and release 1.2's DEFs rebuilt equal to run R6's on the same
       checkout.
   * - P3
     - high
     - A flop added to register an enable has no partner in release 1.2,
       so the register-matched proof fails, and an enable registered from
       the previous cycle loses an access in the first cycle after reset.
     - Each SRAM gate's enable is the SRAM's own ``enable`` input or the
       MBIST open signal, a same-cycle function of existing registers. No
       flop is added, and ``check-power-patch`` rejects a patch that adds a
       register or latch.
     - ``make GRADE=lp equiv-power`` (registers one to one, gates as
       enables) with its faulty gate, the SRAM gate assertions in the
       bench's workload and MBIST runs, and the gate mutants (``make
       ci``).
   * - P4
     - high
     - A clock gate on a register that samples or drives a port of its
       level races the bench's input changes and moves the port registers
       against their 5% window.
     - Release 1.3 gates only the SRAMs' clocks. No register's clock
       changed.
     - Every bench and gate-level run of release 1.3's sign-off at both
       levels, and its port-register skew items.
   * - P5
     - medium
     - A gated subtree balanced below its gate is late by the gate's delay,
       against the SRAM paths' margin and the flat skew's 4.4 ps to its
       limit.
     - Each SRAM gate stands where the SRAM clock buffer stood, driven from
       the net above the nearest register leaf, and is an ICGx8DC, so the
       SRAM is clocked among the registers around it. No register is gated.
     - The own clock check with the gated sinks (flat skew 98.5 ps, slew
       66.6 ps) and the SRAM slack check (78.7 ps worst) on layout L6.
   * - P6
     - medium
     - A late enable at an SRAM's clock gate removes the SRAM's edge and
       loses the access, as a late chip enable does. The gate checks its
       enable at its own clock pin, a gate delay before the SRAM's, behind
       one more OR, with about 53 ps of setup, yet the flow's 40 ps SRAM
       margin and the SRAM slack check covered the SRAM's own pins alone.
     - The flow repairs the gates' enables against the same 40 ps, with the
       uncertainty at the gates' clock pins, and the SRAM slack check holds
       every gate's enable to 40 ps in the func and mbist modes, at the
       partition and flat across the engine.
     - ``make GRADE=lp check-sram-slack`` on layout L6 (every gate enable
       at least 103.2 ps), and ``check-sram-slack-gate-case``, which it
       rejects at 18.6 ps.
   * - W1
     - medium
     - Neither functional ECO of releases 1.2 and 2.1 went in on the spare
       cells. An island held one AO21 and two AO22, every logic gate was x1,
       and no island stood near the spine's status registers.
     - Release 1.3's top has 34 islands of 25 cells: 18 on the spine by the
       stations and 16 in the north band by the ingress, sequencer and
       command unit, each with AO22, AO21, AO221, OA21, OA22 and OA211 of x2
       drive and two BUFx4.
     - ``make GRADE=lp check-spare-reach`` on layout L6, every unit within
       85 um of an island.
   * - W2
     - low
     - The two ECO scripts repeated each other's state, compare-point and
       compare helpers, and revision C's was one long function.
     - Both are split into named steps, with the shared helpers in
       ``scripts/eco_netlist.py``.
     - Release 1.2's layout rebuilt equal to run R6's DEFs and release
       2.1's to run E3's (``make check-release-1-2-def``, ``make GRADE=1g3
       check-release-2-1-def``).
   * - W3
     - low
     - The README was 32 KB with three release sections.
     - The README keeps the design, status, targets, releases and usage,
       and each release's section and weaknesses moved to the releases
       document.
     - README and releases document.
   * - W4
     - medium
     - Release 1.2 keeps 4.4 ps of flat skew to its limit, +6.9 ps of
       partition hold at the fast corner, and 73.0 ps of clock-path slew.
     - Release 1.3 aims at 90 ps of flat skew, 10 ps of partition hold and
       75 ps of slew.
     - Release 1.3 keeps +13.0 ps of partition hold at sign-off and 66.6 ps
       of slew, and reaches 98.5 ps of flat skew, 8.5 ps over its aim (own
       clock check on layout L6).
