# Tool invocation

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Synthesis
SYNTH ?= gatesyn
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl
SYNTH_THREADS ?= 8
SYNTH_CPUS ?= 0-7
SYNTH_EFFORT ?= high

# Place and route, also as the flow's OPENROAD_EXE
PNR_EXE ?= $(shell command -v laypnr)
PNR_ARGS ?= -exit

# Simulation
include $(TOOLS_DIR)/simulator.mk

# Equivalence
EQUIV ?= eqcheck
EQUIV_THREADS ?= 8

# Sources of each level, in the order of the design description (the package first, as the sources import
# it): those of the frozen RTL, or of a grade's patched copy (GRADE_RTL, written by the project's make file)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_FILES_gemv_partition ?= $(RTL_FILES)
SYNTH_FILES_gemv_engine ?= $(RTL_FILES)

# Macros, kept wrappers and black boxes of each level
SYNTH_MACROS_gemv_partition ?= fakeram_256x64 fakeram7_64x256
SYNTH_MACROS_gemv_engine ?= fakeram_256x64 fakeram7_128x64
SYNTH_KEEP_gemv_partition ?= sram_256x64 sram_64x256 clock_gate
SYNTH_KEEP_gemv_engine ?= sram_256x64 sram_128x64 clock_gate reset_sync
SYNTH_BLACKBOXES_gemv_engine ?= gemv_partition

# Slow timing view of the placed partition
SYNTH_BLOCK_LIBS_gemv_engine ?= $(BUILD_DIR)/gemv_partition/views/gemv_partition_slow.lib

# Synthesize one level: make synth-gemv_partition, make synth-gemv_engine
SYNTH_LEVELS := gemv_partition gemv_engine
$(addprefix synth-,$(SYNTH_LEVELS)): synth-%: $(BUILD_DIR)/%/synth/synth.v
	@cat $(BUILD_DIR)/$*/synth/synth_counts.txt

$(BUILD_DIR)/%/synth/synth.v $(BUILD_DIR)/%/synth/synth.sdc: $(SYNTH_SCRIPT) $(wildcard rtl/*.sv) $(wildcard constraints/*.sdc) \
  $(GRADE_RTL)
	@mkdir -p $(@D)
	@rm -rf $(@D)/stages
	@echo "synth: $* on cores $(SYNTH_CPUS), $(SYNTH_THREADS) threads, log in $(@D)/synth.log"
	@SYNTH_TOP=$* SYNTH_DIR=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_FILES="$(SYNTH_FILES_$*)" SYNTH_SDC=constraints/$*$(GRADE_SUFFIX).sdc \
	SYNTH_MACROS="$(SYNTH_MACROS_$*)" SYNTH_KEEP="$(SYNTH_KEEP_$*)" \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$*)" SYNTH_BLOCK_LIBS="$(SYNTH_BLOCK_LIBS_$*)" \
	taskset -c $(SYNTH_CPUS) $(SYNTH) --run-record $(@D)/synth.run.json $(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1; \
	status=$$?; \
	grep -E '^(synth:|Note: \[FLOW-04[0-6]\]|ERROR)' $(@D)/synth.log; \
	exit $$status

.PHONY: $(addprefix synth-,$(SYNTH_LEVELS))

# Synthesis of the top from the RTL with eco/revision_b.patch, as for the top itself
ECO_REVISION_B_DIR ?= $(BUILD_DIR)/eco/revision_b
$(ECO_REVISION_B_DIR)/synth/synth.v: $(ECO_REVISION_B_DIR)/rtl.sha $(SYNTH_SCRIPT) $(wildcard constraints/*.sdc) \
  $(SYNTH_BLOCK_LIBS_gemv_engine)
	@mkdir -p $(@D)
	@rm -rf $(@D)/stages
	@echo "synth: gemv_engine with revision B, log in $(@D)/synth.log"
	@SYNTH_TOP=gemv_engine SYNTH_DIR=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_REVISION_B_DIR)/design.json"))["files"]))')" \
	SYNTH_SDC=constraints/gemv_engine.sdc \
	SYNTH_MACROS="$(SYNTH_MACROS_gemv_engine)" SYNTH_KEEP="$(SYNTH_KEEP_gemv_engine)" \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_gemv_engine)" SYNTH_BLOCK_LIBS="$(SYNTH_BLOCK_LIBS_gemv_engine)" \
	taskset -c $(SYNTH_CPUS) $(SYNTH) --run-record $(@D)/synth.run.json $(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1; \
	status=$$?; \
	grep -E '^(synth:|ERROR)' $(@D)/synth.log; \
	exit $$status

# Synthesis of the grade's top from its copy with eco/revision_c.patch (release 2.1), as for the grade's top
ifneq ($(GRADE),)
$(ECO_REVISION_C_DIR)/synth/synth.v: $(ECO_REVISION_C_RTL) $(SYNTH_SCRIPT) $(wildcard constraints/*.sdc) \
  $(SYNTH_BLOCK_LIBS_gemv_engine)
	@mkdir -p $(@D)
	@rm -rf $(@D)/stages
	@echo "synth: $(TOP_LEVEL) with revision C, log in $(@D)/synth.log"
	@SYNTH_TOP=gemv_engine SYNTH_DIR=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(REVISION_C_DESIGN)"))["files"]))')" \
	SYNTH_SDC=constraints/gemv_engine$(GRADE_SUFFIX).sdc \
	SYNTH_MACROS="$(SYNTH_MACROS_gemv_engine)" SYNTH_KEEP="$(SYNTH_KEEP_gemv_engine)" \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_gemv_engine)" SYNTH_BLOCK_LIBS="$(SYNTH_BLOCK_LIBS_gemv_engine)" \
	taskset -c $(SYNTH_CPUS) $(SYNTH) --run-record $(@D)/synth.run.json $(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1; \
	status=$$?; \
	grep -E '^(synth:|ERROR)' $(@D)/synth.log; \
	exit $$status
endif

# Equivalence targets
include $(TOOLS_DIR)/equiv.mk
include $(TOOLS_DIR)/sim.mk
