# Partition flow settings of the 1.3 GHz grade
# The grade is built on the floorplan of release 1.2; its own settings follow those that it takes over.

include $(dir $(lastword $(MAKEFILE_LIST)))../gemv_partition/config.mk

# Floorplan
# The outline is release 1.2's, 117.882 x 104.220 um. At 769 ps synthesis gives 30 um2 more cells (3,946 um2),
# which at the 53% target would add a pair of rows and 64 um2 over the outline's limit of 12,300 um2.
export CORE_HEIGHT = 102.060

# Clock tree
# Release 1.2's tree came out with a spread of 25.7 ps; unbounded at 769 ps the tree builder spent skew on
# timing and spread the partition's sinks over 50.7 ps, the two SRAMs on BUFx4 copies last. The bound and a
# strong SRAM clock buffer pull in those late sinks, which the flat skew aim of 90 ps needs.
ifeq ($(FLOW_VARIANT),route)
export TREE_MAX_SKEW = 25
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
endif

# Scan
# At 769 ps the floorplan's setup repair gives registers LVT and SLVT flavours before the scan swap (466 plain
# flops were left in the first layout's partition), so the map also takes their scan twins of the same flavour.
export SCAN_FLOP_MAP += DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L \
                        DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL \
                        DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
