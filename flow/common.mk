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
