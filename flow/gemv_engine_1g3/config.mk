# Top flow settings of the 1.3 GHz grade
# The grade is built on the floorplan of release 1.2; its own settings follow those that it takes over.

include $(dir $(lastword $(MAKEFILE_LIST)))../gemv_engine/config.mk

# Spare cells
# Run E1 of release 1.2 found four islands within 85 um of the ingress select and one AO22, AND2 and OR2
# an island. The grade keeps the spine's ten islands and puts 16 in the north band (8 columns, 2 rows),
# by the ingress, the sequencer and the command unit. Each island has two AO22, two BUFx4 that can serve
# as repeaters, and AND3, OR3, AO21, OA21, AOI22 and OAI22 beside the gates of release 1.2's islands.
export SPARE_ZONES = 137.88 10 147.88 256.5 1 4  137.88 256.5 147.88 456.8 1 6  20 460 266 510 8 2
export SPARE_ISLAND_CELLS = inv0 INVx1_ASAP7_75t_R inv1 INVx2_ASAP7_75t_R \
  buf0 BUFx4_ASAP7_75t_R buf1 BUFx4_ASAP7_75t_R nand NAND2x1_ASAP7_75t_R nor NOR2x1_ASAP7_75t_R \
  and0 AND2x2_ASAP7_75t_R and1 AND3x1_ASAP7_75t_R or0 OR2x2_ASAP7_75t_R or1 OR3x1_ASAP7_75t_R \
  aoi0 AOI21x1_ASAP7_75t_R aoi1 AOI22x1_ASAP7_75t_R oai0 OAI21x1_ASAP7_75t_R oai1 OAI22x1_ASAP7_75t_R \
  ao0 AO22x1_ASAP7_75t_R ao1 AO22x1_ASAP7_75t_R ao2 AO21x1_ASAP7_75t_R oa OA21x2_ASAP7_75t_R \
  xor XOR2x1_ASAP7_75t_R dff DFFHQNx1_ASAP7_75t_R tiehi TIEHIx1_ASAP7_75t_R tielo TIELOx1_ASAP7_75t_R

# Clock tree
# The top's registers are delayed to the mean of release 1.2 (334.1 ps at the slow corner), which the DMA and the
# vector unit take as their clock reference, and not further toward the partitions' sinks. The stated mean is
# 335 ps; the flow aims 10 ps above it, because the routed tree came in 7 ps earlier than at the repair after
# the tree. The SRAMs, the latest sinks of the first layout (397 ps before derate), get strong clock buffers.
ifeq ($(FLOW_VARIANT),route)
export TOP_REGISTER_MEAN = 345
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
endif

# Scan
# At 769 ps the floorplan's setup repair gives registers LVT and SLVT flavours before the scan swap (466 plain
# flops were left in the first layout's partition), so the map also takes their scan twins of the same flavour.
export SCAN_FLOP_MAP += DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L \
                        DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL \
                        DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
