# Flow settings common to both levels

export PLATFORM = asap7
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
export BUILD_DIR ?= $(PROJECT_DIR)/build

# Slow corner, where the targets hold
export CORNER = WC

# Threads
export NUM_CORES ?= 8

# Synthesis inputs
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/$(DESIGN_NAME)/synth/synth.v
export SDC_FILE = $(BUILD_DIR)/$(DESIGN_NAME)/synth/synth.sdc

# Cells
# Synthesis mixes all three threshold voltages.
export ASAP7_USE_VT = RVT LVT SLVT
# DFFHQx4 has no scan twin with a Q output, so it stays out of every netlist.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export SCAN_FLOP_MAP = DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R \
                       DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R \
                       DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R

# Spare cells: one island of 16 cells, as short names and masters (design
# plan, section Spare cells)
export SPARE_ISLAND_CELLS = inv0 INVx1_ASAP7_75t_R inv1 INVx1_ASAP7_75t_R \
  buf2 BUFx2_ASAP7_75t_R buf4 BUFx4_ASAP7_75t_R nand0 NAND2x1_ASAP7_75t_R nand1 NAND2x1_ASAP7_75t_R \
  nor NOR2x1_ASAP7_75t_R and AND2x2_ASAP7_75t_R or OR2x2_ASAP7_75t_R aoi21 AOI21x1_ASAP7_75t_R \
  oai21 OAI21x1_ASAP7_75t_R xor XOR2x1_ASAP7_75t_R mux AO22x1_ASAP7_75t_R dff DFFHQNx1_ASAP7_75t_R \
  tiehi TIEHIx1_ASAP7_75t_R tielo TIELOx1_ASAP7_75t_R

# Floorplan
export MACRO_HALO = 2.0
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)
export ROW_MIN_WIDTH = 14.0
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export MIN_ROUTING_LAYER = M2

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_LAST_GASP = 1

# Clock tree, routing and finishing
# These stages run as the flow variant "route", from a copy of the placed design.
ifeq ($(FLOW_VARIANT),route)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The hooks read the level's constraints again at each stage, because the flow's own copy keeps the port delays of the stage that wrote it, counted from that stage's mean clock arrival.
export TIMING_SDC_FILE = $(SDC_FILE)

# Clock tree and the repair after it
# Flat timing across the levels reads hold a few picoseconds worse than the block alone, so the block keeps a margin (ps).
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/repair_after_cts.tcl
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_report.tcl
export CLOCK_ROUTING_LAYERS = M5-$(MAX_ROUTING_LAYER)
export ROUTE_HOLD_SLACK_MARGIN = 5

# Post-route ECO
# The last hold repair before it reads global-route wires, and detailed routing moved the partition's fast clock
# arrivals by 6 to 10 ps, which left +2.2 ps. The ECO repairs on the extracted wires, 2 ps over the flow's margin,
# because sign-off extracts the wires itself and read hold 0.7 ps below the flow there.
export ECO_HOLD_SLACK_MARGIN = 12

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/route_constraints.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/route_final.tcl

endif
