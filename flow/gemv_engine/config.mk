# Top flow settings

export DESIGN_NAME = gemv_engine
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Macros and the placed partition
export PARTITION_LEF ?= $(BUILD_DIR)/gemv_partition/views/gemv_partition.lef
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PARTITION_LEF)
# The partition's timing view matches the flow's corner.
PARTITION_VIEW_WC = slow
PARTITION_VIEW_TC = typical
PARTITION_VIEW_BC = fast
export PARTITION_LIB ?= $(BUILD_DIR)/gemv_partition/views/gemv_partition_$(PARTITION_VIEW_$(CORNER)).lib
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PARTITION_LIB)

# Floorplan
export SPINE_WIDTH = 50.0
export ROW_CHANNEL_WIDTH = 10.0
export END_MARGIN = 10.0
export SRAM_CHANNEL_WIDTH = 25.0
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_size.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
# Keep cells off the macros by their row halo only. The platform's 10 um
# would leave 30 um of the spine and none of the SRAM channels to cells.
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/top_regions.tcl
export SOUTH_END_UNITS = u_fill_port u_request_queue u_reset_sync
export MIDDLE_SOUTH_UNITS = u_broadcast_station u_mbist_station u_fill_station
export MIDDLE_NORTH_UNITS = u_result_station u_control_station
export SPINE_LANE_WIDTH = 10.0
export MIDDLE_GAP = 4.0
export NORTH_END_UNITS = u_ingress u_sequencer u_result_collector u_command_unit \
                         u_mbist_controller u_act_buf0 u_act_buf1 u_outlier_buf
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
# Spare cells after the power grid: 4 islands on the spine's centre line
# south of the die's middle, 6 north of it, and 4 across the north band by
# the ingress, the sequencer and the command unit (x0 y0 x1 y1 columns rows,
# um from the core's lower left corner)
export POST_PDN_TCL = $(FLOW_SCRIPTS)/spare_cells.tcl
export SPARE_PREFIX = spare_top
export SPARE_ZONES = 137.88 10 147.88 256.5 1 4  137.88 256.5 147.88 456.8 1 6  20 460 266 510 4 1
# Straps: widths of the LEF's width tables, pitches of 60 M5 tracks (48 nm)
# and 136 M7 tracks (64 nm)
export M5_STRAP_WIDTH = 0.12
export M5_STRAP_SPACING = 0.072
export M5_STRAP_PITCH = 2.88
export M5_STRAP_OFFSET = 1.44
export M7_STRAP_WIDTH = 0.288
export M7_STRAP_SPACING = 0.096
export M7_STRAP_PITCH = 8.704
export M7_STRAP_OFFSET = 4.352
# Over the partitions, M7 straps of the widest width in the table at the same
# pitch, with the M7 spacing for wide wires
export PARTITION_M7_STRAP_WIDTH = 0.544
export PARTITION_M7_STRAP_SPACING = 0.072
export PARTITION_M7_STRAP_PITCH = 8.704
# M8 and M9 straps of the widest M8 width with the spacing that it needs, two
# thirds of each layer, pitches of 75 tracks (80 nm)
export M8_STRAP_WIDTH = 2.0
export M8_STRAP_SPACING = 1.0
export M8_STRAP_PITCH = 6.0
export M8_STRAP_OFFSET = 3.0
export M9_STRAP_WIDTH = 2.0
export M9_STRAP_SPACING = 1.0
export M9_STRAP_PITCH = 6.0
export M9_STRAP_OFFSET = 3.0
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.40
export SCAN_CHAINS = 4
export SCAN_FIRST_PORT = 64
export SCAN_MAX_LENGTH = 800
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Clock tree, routing and finishing
# These stages run as the flow variant "route", on the routed partition's views.
ifeq ($(FLOW_VARIANT),route)

# Corners, each with the partition's view of that corner
PARTITION_VIEWS = $(dir $(PARTITION_LEF))
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PARTITION_VIEWS)gemv_partition_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PARTITION_VIEWS)gemv_partition_fast.lib

# Clock tree
# The trunk climbs the spine in TRUNK_BUFFERS stages, and each branch to the north and south taps has
# BRANCH_BUFFERS. BUFx12f gave 11 ps less insertion than BUFx16f, and BUFx24 20 ps more. The taps
# stand at TAP_REACH_SHARE of the way from the die middle to the mean place of their registers.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_prepare.tcl
export TRUNK_BUFFER = BUFx12f_ASAP7_75t_SL
# A gated tree's root buffer further than GATE_ROOT_REACH (um) from its gate is moved beside it after the tree.
export GATE_ROOT_REACH = 5.0
export TRUNK_PORT_GAP = 8.0
export TRUNK_BUFFERS = 2
export BRANCH_BUFFERS = 2
export ROW_BRANCH_BUFFERS = 1
export TAP_REACH_SHARE = 0.8
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL \
                      BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
# Taps whose trees come out early are delayed by buffers of about TAP_BALANCE_STEP ps each at the slow
# corner, and all of them further where the flat insertion spreads over FLAT_SKEW_AIM (ps), derates
# counted. The aim leaves 25 ps of the 100 ps limit to routing and to the SRAM clocks joined after the
# balance: with an aim of 85 the spare-cell layout reached 91.2 ps at the tree and 98.9 ps after routing,
# and with 75 it reached 76.2 ps and 95.6 ps, the SRAMs of the north band arriving last.
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_repair.tcl
export TAP_BALANCE_BUFFER = BUFx4_ASAP7_75t_SL
export TAP_BALANCE_STEP = 20
export FLAT_SKEW_AIM = 75

# Global route and final reports
# Hold is padded to twice the tree stage's margin. The input ports' hold counts from the register
# nearest the mean arrival, and sign-off's pick of it differs from the flow's: with 10 ps here, the flow
# read the scan_in[67] path at +4 ps and sign-off at -0.1 ps (fast corner).
export ROUTE_HOLD_SLACK_MARGIN = 20
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_route_report.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_route_layers.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_route_final.tcl

# GDS
export ADDITIONAL_GDS = $(PARTITION_VIEWS)gemv_partition.gds

endif
