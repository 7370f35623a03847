# Partition flow settings of release 1.3
# Release 1.3 is built on the floorplan of release 1.2; its own settings follow those that it takes over.

include $(dir $(lastword $(MAKEFILE_LIST)))../gemv_partition/config.mk

# Spare cells
# The islands keep release 1.2's places, with complex gates of x2 drive for functional ECOs (design plan,
# section Power recovery at 1.2 GHz).
export SPARE_ISLAND_CELLS = inv0 INVx1_ASAP7_75t_R inv1 INVx2_ASAP7_75t_R buf0 BUFx4_ASAP7_75t_R \
  nand NAND2x2_ASAP7_75t_R nor NOR2x2_ASAP7_75t_R and0 AND2x2_ASAP7_75t_R or0 OR2x2_ASAP7_75t_R \
  aoi0 AOI21x1_ASAP7_75t_R aoi1 AOI22x1_ASAP7_75t_R oai0 OAI21x1_ASAP7_75t_R \
  ao0 AO22x2_ASAP7_75t_R ao1 AO21x2_ASAP7_75t_R oa0 OA21x2_ASAP7_75t_R oa1 OA22x2_ASAP7_75t_R \
  xor XOR2x2_ASAP7_75t_R dff DFFHQNx1_ASAP7_75t_R tiehi TIEHIx1_ASAP7_75t_R tielo TIELOx1_ASAP7_75t_R

ifeq ($(FLOW_VARIANT),route)
# Clock tree
# Each SRAM clock passes the SRAM's own clock gate. The gate takes the place of the SRAM clock buffer, driven
# from the net above the nearest register leaf, so that its own delay stands in for that of a leaf buffer and the
# SRAM is clocked with the registers around it. The bound on skew keeps the partition's sinks within the flat
# skew aim of 90 ps.
export SRAM_CLOCK_GATE = ICGx8DC_ASAP7_75t_SL
export TREE_MAX_SKEW = 25

# Hold
# Release 1.2 kept 6.9 ps of hold at the fast corner; release 1.3 aims at 10 ps, and flat timing across the
# levels reads a few picoseconds worse than the partition alone.
export ROUTE_HOLD_SLACK_MARGIN = 12
export ECO_HOLD_SLACK_MARGIN = 14
endif
