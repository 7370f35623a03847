# Top flow settings of release 1.3
# Release 1.3 is built on the floorplan of release 1.2; its own settings follow those that it takes over.

include $(dir $(lastword $(MAKEFILE_LIST)))../gemv_engine/config.mk

# Spare cells
# Functional ECOs of the status path missed timing on the spare cells of releases 1.2 and 2.1 (runs E1 and M1 to
# M3): too few islands by the spine's command and status registers, one AO21 and two AO22 an island, and x1
# drive. Release 1.3 puts 8 islands on the spine south of the die's middle and 10 north of it, by the stations
# that feed the status counters, and 16 in the north band (8 columns, 2 rows) by the ingress, the sequencer and
# the command unit. Each island holds AO22, AO21, AO221, OA21, OA22 and OA211 of x2 drive, two BUFx4 that can
# serve as repeaters, and the simple gates of the earlier islands.
export SPARE_ZONES = 137.88 10 147.88 256.5 1 8  137.88 256.5 147.88 456.8 1 10  20 460 266 510 8 2
export SPARE_ISLAND_CELLS = inv0 INVx1_ASAP7_75t_R inv1 INVx2_ASAP7_75t_R \
  buf0 BUFx4_ASAP7_75t_R buf1 BUFx4_ASAP7_75t_R nand NAND2x2_ASAP7_75t_R nor NOR2x2_ASAP7_75t_R \
  and0 AND2x2_ASAP7_75t_R and1 AND3x2_ASAP7_75t_R or0 OR2x2_ASAP7_75t_R or1 OR3x2_ASAP7_75t_R \
  aoi0 AOI21x1_ASAP7_75t_R aoi1 AOI22x1_ASAP7_75t_R oai0 OAI21x1_ASAP7_75t_R oai1 OAI22x1_ASAP7_75t_R \
  ao0 AO22x2_ASAP7_75t_R ao1 AO22x2_ASAP7_75t_R ao2 AO21x2_ASAP7_75t_R ao3 AO221x2_ASAP7_75t_R \
  oa0 OA21x2_ASAP7_75t_R oa1 OA22x2_ASAP7_75t_R oa2 OA211x2_ASAP7_75t_R \
  xor XOR2x2_ASAP7_75t_R dff DFFHQNx1_ASAP7_75t_R tiehi TIEHIx1_ASAP7_75t_R tielo TIELOx1_ASAP7_75t_R

# Clock tree
# The top's registers keep release 1.2's mean arrival (334.1 ps at the slow corner), the clock reference of the
# DMA and the vector unit. The trunk's last stage drove 136 um of M7 to the split buffer, whose input slew was
# 75.9 ps in L2 against the aim of 75 ps, so the trunk takes three buffers. The taps are padded in steps of about
# 10 ps: with 20 ps steps the north taps came out 25 ps under the mean in L4 and the flat skew at 101.8 ps.
# The routed mean comes out about 4 ps under the balanced taps (L5: 333.5 ps slow, 220.1 ps fast).
# The SRAMs' clock gates stand in for their clock buffers, as in the partition. They hang on the nets above
# register leaves, which the tree sizes without them, and two ICGx8DC clock pins with their wire can take such
# a net past the clock slew limit of 80 ps, so the repair enlarges a net's driver while its sinks see more
# than 60 ps.
export TRUNK_BUFFERS = 3
export TAP_BALANCE_BUFFER = BUFx2_ASAP7_75t_SL
export TAP_BALANCE_STEP = 10
ifeq ($(FLOW_VARIANT),route)
export TOP_REGISTER_MEAN = 337
export SRAM_CLOCK_GATE = ICGx8DC_ASAP7_75t_SL
export SRAM_GATE_NET_SLEW = 60
endif
