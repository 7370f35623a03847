# Partition flow settings

export DESIGN_NAME = gemv_partition
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Floorplan
export CORE_UTILIZATION_TARGET = 0.53
export PIN_STRIP_WIDTH = 20.0
export BANK_CHANNEL_WIDTH = 25.0
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/partition_size.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/partition_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/partition_macros.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/partition_pdn.tcl
# M6 straps: a width of the LEF's width table, a pitch of 68 M6 tracks (64 nm)
export M6_STRAP_WIDTH = 0.288
export M6_STRAP_SPACING = 0.096
export M6_STRAP_PITCH = 4.352
export M6_STRAP_OFFSET = 2.176
export MAX_ROUTING_LAYER = M6
# Spare cells after the power grid: 8 islands in the pin strip beside the
# control at the spine edge, 9 over the rest of the core (x0 y0 x1 y1 columns
# rows, um from the core's lower left corner)
export POST_PDN_TCL = $(FLOW_SCRIPTS)/spare_cells.tcl
export SPARE_PREFIX = spare_part
export SPARE_ZONES = 0 0 18 102.06 1 8  18 0 115.72 102.06 3 3

# Placement
# Place a little above the least density that the free rows allow.
export PLACE_DENSITY_LB_ADDON = 0.15
export SCAN_CHAINS = 8
export SCAN_FIRST_PORT = 0
export SCAN_MAX_LENGTH = 800
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Clock tree
ifeq ($(FLOW_VARIANT),route)
# SLVT buffers keep the insertion under the partition's 240 ps share at the slow corner, where trees of the default cells reached 272 ps and LVT ones 239 ps.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL \
                      BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
endif
