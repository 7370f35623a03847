# Psammite-GEMV build

# Grades
# Without GRADE every target builds release 1.2 (1.2 GHz) in build/. With GRADE=1g3 the same targets build
# the 1.3 GHz grade in build/1g3: the levels gemv_partition_1g3 and gemv_engine_1g3, from a patched copy of
# the RTL with interface revision B, the grade's own design descriptions, constraints (constraints/LEVEL_*.sdc),
# flow settings (flow/LEVEL/config.mk) and sign-off configurations (signoff/LEVEL.toml). Their work folders
# keep the names gemv_partition and gemv_engine, the modules that they build. GRADE=lp builds release 1.3,
# the 1.2 GHz product for power, in build/lp in the same way, as the levels gemv_partition_lp and gemv_engine_lp.
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
BUILD_DIR := $(CURDIR)/build$(if $(GRADE),/$(GRADE))
PARTITION_LEVEL := gemv_partition$(GRADE_SUFFIX)
TOP_LEVEL := gemv_engine$(GRADE_SUFFIX)

# Sources: the frozen RTL, or the grade's patched copy of it
FROZEN_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_FILES := $(if $(GRADE),$(patsubst rtl/%,$(BUILD_DIR)/rtl/%,$(FROZEN_RTL_FILES)),$(FROZEN_RTL_FILES))
GRADE_RTL := $(if $(GRADE),$(BUILD_DIR)/rtl.sha)
# The released top: release 1.2's ECO of release 1.1, or release 2.1's ECO of the grade's top as built
TOP_RELEASE_DIR := $(BUILD_DIR)/gemv_engine/release

# The 1.3 GHz grade: 769 ps in the functional and MBIST modes. Its sign-off bench (at most 12 runs) takes
# the nonfinite run in place of r4_reset_mid_traffic, whose reset in mid-packet the resets run also makes;
# r4_reset_mid_traffic still runs at the grade's period in CI (test-grade).
ifeq ($(GRADE),1g3)
GRADE_PERIOD_NS := 0.769
GRADE_DROP_RUNS := +test=r4_reset_mid_traffic
GRADE_ADD_RUNS := +test=nonfinite
# Release 2.1: interface revision C on the grade's copy (eco.mk)
ECO_REVISION_C_DIR := $(BUILD_DIR)/eco/revision_c
ECO_REVISION_C_RTL := $(ECO_REVISION_C_DIR)/rtl.sha
REVISION_C_DESIGN := $(ECO_REVISION_C_DIR)/$(TOP_LEVEL).json
else ifeq ($(GRADE),lp)
# Release 1.3: the 1.2 GHz product built again for power, at release 1.2's period and with its bench runs, from
# the revision-B copy with the power changes of power/release_1_3.patch on top
GRADE_PERIOD_NS := 0.833
GRADE_PATCHES := power/release_1_3.patch
else ifneq ($(GRADE),)
$(error make: unknown grade $(GRADE); the grades are 1g3 and lp)
endif
export FLOW_HOME ?= /opt/orfs/flow
-include tools/tools.mk

# Tools
PNR_EXE ?= openroad
IMAGE_EXE ?= openroad
PYTHON ?= python3
NUM_CORES := 8

LEVELS := gemv_partition gemv_engine
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef

.PHONY: all ci ci-flow synth-partition synth-top place-partition place-top \
        check-floorplan check-floorplan-cases images clean-flow FORCE
.DEFAULT_GOAL := all
all: handoff

# Synthesis
synth-partition: synth-gemv_partition
synth-top: synth-gemv_engine

# Netlist and constraints that each level's flow starts from
NETLIST_gemv_partition ?= $(BUILD_DIR)/gemv_partition/synth/synth.v
NETLIST_gemv_engine ?= $(BUILD_DIR)/gemv_engine/synth/synth.v
FLOW_SDC_gemv_partition ?= $(BUILD_DIR)/gemv_partition/synth/synth.sdc
FLOW_SDC_gemv_engine ?= $(BUILD_DIR)/gemv_engine/synth/synth.sdc
PARTITION_LEF := $(BUILD_DIR)/gemv_partition/views/gemv_partition.lef
PARTITION_SLOW_LIB := $(BUILD_DIR)/gemv_partition/views/gemv_partition_slow.lib

# Run one step of the flow for a level
flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)$(GRADE_SUFFIX)/config.mk WORK_HOME=$(BUILD_DIR)/$(1) \
  BUILD_DIR=$(BUILD_DIR) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) \
  SYNTH_NETLIST_FILES=$(NETLIST_$(1)) SDC_FILE=$(FLOW_SDC_$(1)) PARTITION_LEF=$(PARTITION_LEF)
results = $(BUILD_DIR)/$(1)/results/asap7/$(1)/base
settings = flow/common.mk flow/$(1)/config.mk $(if $(GRADE),flow/$(1)$(GRADE_SUFFIX)/config.mk)

# Write a hash of the inputs, touching the file only when it changes
# A step is redone when the content of what it reads changes, not its date.
define write_hash
	@mkdir -p $(@D)
	@sha256sum $(1) | cut -d' ' -f1 > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

# One step of the flow
# $(1) level, $(2) step, $(3) results read, $(4) scripts read, $(5) copies made after it
define flow_step
$(call results,$(1))/$(2).odb: $(BUILD_DIR)/$(1)/hash/$(2).sha
	@echo "flow: $(1) $(2)"
	@start=$$$$(date +%s); \
	$(call flow,$(1)) do-$(2) $(5) > $(BUILD_DIR)/$(1)/$(2).out 2>&1 \
	  || { tail -30 $(BUILD_DIR)/$(1)/$(2).out; exit 1; }; \
	echo "flow: $(1) $(2) done in $$$$(( $$$$(date +%s) - start )) s"

$(BUILD_DIR)/$(1)/hash/$(2).sha: $(3) FORCE
	$$(call write_hash,$(3) $(4) $(call settings,$(1)))
endef

# Steps of both levels, from the netlist through detailed placement
define level_flow
$(call results,$(1))/1_2_yosys.v: $(NETLIST_$(1)) $(FLOW_SDC_$(1))
	@mkdir -p $$(@D)
	@cmp -s $(NETLIST_$(1)) $$@ || cp $(NETLIST_$(1)) $$@
	@cmp -s $(FLOW_SDC_$(1)) $(call results,$(1))/1_2_yosys.sdc || cp $(FLOW_SDC_$(1)) $(call results,$(1))/1_2_yosys.sdc

$(eval $(call flow_step,$(1),1_synth,$(call results,$(1))/1_2_yosys.v $(2),$(call results,$(1))/1_2_yosys.sdc))
$(eval $(call flow_step,$(1),2_1_floorplan,$(call results,$(1))/1_synth.odb,$(call results,$(1))/1_synth.sdc $(3) flow/scripts/pin_util.tcl flow/scripts/scan_swap.tcl))
$(eval $(call flow_step,$(1),2_2_floorplan_macro,$(call results,$(1))/2_1_floorplan.odb,$(4)))
$(eval $(call flow_step,$(1),2_3_floorplan_tapcell,$(call results,$(1))/2_2_floorplan_macro.odb,flow/scripts/tapcell.tcl))
$(eval $(call flow_step,$(1),2_4_floorplan_pdn,$(call results,$(1))/2_3_floorplan_tapcell.odb,$(5),do-2_floorplan do-2_floorplan.sdc))
$(eval $(call flow_step,$(1),3_1_place_gp_skip_io,$(call results,$(1))/2_4_floorplan_pdn.odb,))
$(eval $(call flow_step,$(1),3_2_place_iop,$(call results,$(1))/3_1_place_gp_skip_io.odb,))
$(eval $(call flow_step,$(1),3_3_place_gp,$(call results,$(1))/3_2_place_iop.odb,flow/scripts/scan_stitch.tcl))
$(eval $(call flow_step,$(1),3_4_place_resized,$(call results,$(1))/3_3_place_gp.odb,))
$(eval $(call flow_step,$(1),3_5_place_dp,$(call results,$(1))/3_4_place_resized.odb,,do-3_place do-3_place.sdc))

$(BUILD_DIR)/$(1)/views/$(1).def: $(call results,$(1))/3_5_place_dp.odb flow/scripts/write_views.tcl
	@mkdir -p $$(@D)
	@echo "flow: $(1) views"
	@VIEW_ODB=$(call results,$(1))/3_place.odb VIEW_DEF=$$@ \
	  VIEW_LEF=$(if $(filter gemv_partition,$(1)),$(PARTITION_LEF)) \
	  $(PNR_EXE) -exit flow/scripts/write_views.tcl > $(BUILD_DIR)/$(1)/views.out 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$(1)/views.out; exit 1; }
endef

$(eval $(call level_flow,gemv_partition,,flow/scripts/partition_size.tcl flow/scripts/partition_pins.tcl,flow/scripts/partition_macros.tcl,flow/scripts/partition_pdn.tcl flow/scripts/spare_cells.tcl))
$(eval $(call level_flow,gemv_engine,$(PARTITION_LEF) $(PARTITION_SLOW_LIB),flow/scripts/top_size.tcl flow/scripts/top_pins.tcl,flow/scripts/top_macros.tcl flow/scripts/top_regions.tcl,flow/scripts/top_pdn.tcl flow/scripts/spare_cells.tcl))

$(PARTITION_LEF): $(BUILD_DIR)/gemv_partition/views/gemv_partition.def

# Placement of each level
place-partition: $(BUILD_DIR)/gemv_partition/views/gemv_partition.def
place-top: $(BUILD_DIR)/gemv_engine/views/gemv_engine.def

# Checks of a placed level for CI
# $(1) level
define stage_check
$(BUILD_DIR)/$(1)/checks/stage.txt: $(BUILD_DIR)/$(1)/views/$(1).def flow/scripts/check_stage.tcl
	@mkdir -p $$(@D)
	@echo "check: $(1) placed design"
	@$(call flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_stage.tcl RUN_LOG_NAME_STEM=check_stage \
	  CHECK_STAGE=3_place CHECK_REPORT=$$@.new > $(BUILD_DIR)/$(1)/checks/stage.out 2>&1 \
	  || { grep -h '^check:' $(BUILD_DIR)/$(1)/checks/stage.out; tail -5 $(BUILD_DIR)/$(1)/checks/stage.out; exit 1; }
	@grep -h '^check:' $(BUILD_DIR)/$(1)/checks/stage.out
	@mv $$@.new $$@
endef
$(foreach level,$(LEVELS),$(eval $(call stage_check,$(level))))

.PHONY: check-stage-partition check-stage-top
check-stage-partition: $(BUILD_DIR)/gemv_partition/checks/stage.txt
check-stage-top: $(BUILD_DIR)/gemv_engine/checks/stage.txt

# Congestion and timing estimate of a placed level, from a global route without a clock tree
# $(1) level
define route_estimate
$(BUILD_DIR)/$(1)/route_estimate.out: $(BUILD_DIR)/$(1)/views/$(1).def flow/scripts/route_estimate.tcl
	@echo "estimate: $(1) global route"
	@$(call flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_estimate.tcl \
	  RUN_LOG_NAME_STEM=route_estimate > $$@.new 2>&1 || { tail -20 $$@.new; exit 1; }
	@mv $$@.new $$@
endef
$(foreach level,$(LEVELS),$(eval $(call route_estimate,$(level))))

.PHONY: route-estimate-partition route-estimate-top
route-estimate-partition: $(BUILD_DIR)/gemv_partition/route_estimate.out
	@grep -E 'gcell|overflow|slack|tns' $<

route-estimate-top: $(BUILD_DIR)/gemv_engine/route_estimate.out
	@grep -E 'gcell|overflow|slack|tns' $<

# Clock tree, routing and GDS of the partition
# These stages run as the flow variant "route" in a work folder of their own, from a copy of the
# placed design, so that a new placement never removes their results while they run.
ROUTE_HOME := $(BUILD_DIR)/partition_route
ROUTE_RESULTS := $(ROUTE_HOME)/results/asap7/gemv_partition/route
PARTITION_FINAL_RESULTS := $(ROUTE_HOME)/results/asap7/gemv_partition/eco
ROUTE_CPUS ?= 9-14
ROUTE_THREADS ?= 6
route_flow = taskset -c $(ROUTE_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(PARTITION_LEVEL)/config.mk WORK_HOME=$(ROUTE_HOME) FLOW_VARIANT=route \
  BUILD_DIR=$(BUILD_DIR) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(ROUTE_THREADS) \
  SYNTH_NETLIST_FILES=$(NETLIST_gemv_partition) SDC_FILE=$(FLOW_SDC_gemv_partition) \
  ROUTER_SETTINGS_TCL=$(CURDIR)/tools/partition_route_settings.tcl

.PHONY: cts-partition route-partition gds-partition clean-route
cts-partition: $(ROUTE_RESULTS)/4_1_cts.odb
route-partition: $(ROUTE_RESULTS)/5_2_route.odb
gds-partition: $(BUILD_DIR)/gemv_partition/final/final.gds

# Copy the placed design
$(ROUTE_RESULTS)/3_place.odb: $(call results,gemv_partition)/3_5_place_dp.odb
	@mkdir -p $(@D)
	@cmp -s $(call results,gemv_partition)/3_place.odb $@ || cp $(call results,gemv_partition)/3_place.odb $@
	@cmp -s $(call results,gemv_partition)/3_place.sdc $(@D)/3_place.sdc || cp $(call results,gemv_partition)/3_place.sdc $(@D)/3_place.sdc

# One step after placement
# $(1) result, $(2) result read, $(3) scripts read, $(4) flow targets
define route_step
$(ROUTE_RESULTS)/$(1): $(ROUTE_HOME)/hash/$(1).sha
	@echo "flow: gemv_partition $(1)"
	@start=$$$$(date +%s); \
	$$(route_flow) $(4) > $(ROUTE_HOME)/$(1).out 2>&1 \
	  || { tail -30 $(ROUTE_HOME)/$(1).out; exit 1; }; \
	grep -h -E '^(cts|repair|route|final): ' $(ROUTE_HOME)/$(1).out; \
	echo "flow: gemv_partition $(1) done in $$$$(( $$$$(date +%s) - start )) s"

$(ROUTE_HOME)/hash/$(1).sha: $(2) FORCE
	$$(call write_hash,$(2) $(3) $(call settings,gemv_partition))
endef

TREE_SCRIPTS := flow/scripts/cts_report.tcl flow/scripts/route_constraints.tcl
$(eval $(call route_step,4_1_cts.odb,$(ROUTE_RESULTS)/3_place.odb,$(TREE_SCRIPTS) $(FLOW_SDC_gemv_partition) \
  flow/scripts/cts_prepare.tcl flow/scripts/repair_after_cts.tcl tools/partition_route_settings.tcl,do-4_1_cts do-4_cts))
$(eval $(call route_step,5_1_grt.odb,$(ROUTE_RESULTS)/4_1_cts.odb,$(TREE_SCRIPTS) \
  flow/scripts/route_prepare.tcl flow/scripts/route_report.tcl,do-5_1_grt))
$(eval $(call route_step,5_2_route.odb,$(ROUTE_RESULTS)/5_1_grt.odb,,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call route_step,6_final.odb,$(ROUTE_RESULTS)/5_2_route.odb,$(TREE_SCRIPTS) flow/scripts/route_final.tcl,\
  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report))
$(eval $(call route_step,6_final.gds,$(ROUTE_RESULTS)/6_final.odb,,do-gds))

# Final layout where sign-off reads it
$(BUILD_DIR)/gemv_partition/final/final.gds: $(PARTITION_FINAL_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	@cp $(PARTITION_FINAL_RESULTS)/6_final.def $(@D)/final.def
	@cp $< $@
	@echo "flow: gemv_partition final DEF and GDS in $(@D)"

# Views of the routed partition for the top
# They replace the placed views under the same names, so that the top is built on the routed partition.
# Each corner's Liberty is written in a session of its own, from the extracted wires and the built tree.
.PHONY: views-partition-routed
views-partition-routed: $(BUILD_DIR)/gemv_partition/views/routed.txt

$(BUILD_DIR)/gemv_partition/views/routed.txt: $(BUILD_DIR)/gemv_partition/final/final.gds flow/scripts/write_views.tcl \
  $(PARTITION_LEF) $(foreach corner,slow fast typical,$(BUILD_DIR)/gemv_partition/views/gemv_partition_$(corner).lib)
	@echo "flow: gemv_partition routed views"
	@VIEW_ODB=$(PARTITION_FINAL_RESULTS)/6_final.odb VIEW_LEF=$(PARTITION_LEF) \
	  taskset -c $(ROUTE_CPUS) $(PNR_EXE) -exit flow/scripts/write_views.tcl > $(ROUTE_HOME)/views.out 2>&1 \
	  && grep -q '^views: abstract' $(ROUTE_HOME)/views.out || { tail -20 $(ROUTE_HOME)/views.out; exit 1; }
	@for view in slow:WC fast:BC typical:TC; do \
	  name=$${view%:*}; \
	  echo "flow: gemv_partition routed $$name timing view"; \
	  $(route_flow) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$name \
	    CORNER=$${view#*:} VIEW_CORNER=$$name VIEW_ODB=$(PARTITION_FINAL_RESULTS)/6_final.odb \
	    VIEW_SPEF=$(PARTITION_FINAL_RESULTS)/6_final.spef VIEW_LIB=$(@D)/gemv_partition_$$name.lib.new \
	    > $(ROUTE_HOME)/views_$$name.out 2>&1; \
	  grep -q '^views: ' $(ROUTE_HOME)/views_$$name.out && test -s $(@D)/gemv_partition_$$name.lib.new \
	    || { tail -20 $(ROUTE_HOME)/views_$$name.out; exit 1; }; \
	  mv $(@D)/gemv_partition_$$name.lib.new $(@D)/gemv_partition_$$name.lib; \
	done
	@cp $(PARTITION_FINAL_RESULTS)/6_final.v $(@D)/gemv_partition.v
	@cp $(PARTITION_FINAL_RESULTS)/6_final.gds $(@D)/gemv_partition.gds
	@cd $(@D) && sha256sum gemv_partition.lef gemv_partition_*.lib gemv_partition.v gemv_partition.gds > routed.txt
	@echo "flow: gemv_partition routed views in $(@D)"

# Picture of the routed partition
.PHONY: image-partition-routed
image-partition-routed: doc/images/$(PARTITION_LEVEL)_routed.png

doc/images/$(PARTITION_LEVEL)_routed.png: $(BUILD_DIR)/gemv_partition/final/final.gds flow/scripts/save_image.tcl
	@echo "image: $@"
	@QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=$(BUILD_DIR)/gemv_partition/final/final.def \
	  IMAGE_WIDTH=600 IMAGE_FILE=$@ $(IMAGE_EXE) -no_init -exit flow/scripts/save_image.tcl > $(ROUTE_HOME)/image.out 2>&1 \
	  || { tail -20 $(ROUTE_HOME)/image.out; exit 1; }
	@if convert -version 2>/dev/null | grep -q ImageMagick; then convert $@ -colors 16 $@; fi

clean-route:
	rm -rf $(ROUTE_HOME) $(BUILD_DIR)/gemv_partition/final

ci-flow: check-stage-partition check-floorplan-partition check-floorplan-cases

# Floorplan and scan targets of the placed levels
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py
CHECK_LEFS = $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_LEF)/fakeram_256x64.lef \
  $(PLATFORM_LEF)/fakeram7_64x256.lef $(PLATFORM_LEF)/fakeram7_128x64.lef

.PHONY: check-floorplan-partition check-floorplan-top
check-floorplan-partition: $(BUILD_DIR)/gemv_partition/views/gemv_partition.def
	$(CHECK_FLOORPLAN) --def $< --lef $(CHECK_LEFS) --settings $(call settings,gemv_partition)

check-floorplan-top: $(BUILD_DIR)/gemv_engine/views/gemv_engine.def
	$(CHECK_FLOORPLAN) --def $< --lef $(CHECK_LEFS) $(PARTITION_LEF) --settings $(call settings,gemv_engine)

check-floorplan: check-floorplan-partition check-floorplan-top

# Prove that the floorplan check rejects known faults
CASES := tests/cases/floorplan
check-floorplan-cases: $(BUILD_DIR)/gemv_partition/views/gemv_partition.def
	@echo "check: the floorplan check must reject a macro turned by 90 degrees"
	@! $(CHECK_FLOORPLAN) --def $(CASES)/macro_r90.def --lef $(CHECK_LEFS) \
	  --settings $(call settings,gemv_partition) --only macros > $(BUILD_DIR)/case_r90.out 2>&1 \
	  || { cat $(BUILD_DIR)/case_r90.out; echo "check: FAIL the R90 macro was accepted"; exit 1; }
	@grep -q '^FAIL macros' $(BUILD_DIR)/case_r90.out \
	  || { cat $(BUILD_DIR)/case_r90.out; echo "check: FAIL the R90 macro was rejected for another reason"; exit 1; }
	@grep '^FAIL macros' $(BUILD_DIR)/case_r90.out
	@echo "check: the floorplan check must reject a partition routed above M6"
	@! $(CHECK_FLOORPLAN) --def $< --lef $(CHECK_LEFS) \
	  --settings $(call settings,gemv_partition) $(CASES)/partition_m7.mk > $(BUILD_DIR)/case_m7.out 2>&1 \
	  || { cat $(BUILD_DIR)/case_m7.out; echo "check: FAIL the M7 setting was accepted"; exit 1; }
	@grep -q '^FAIL layers' $(BUILD_DIR)/case_m7.out \
	  || { cat $(BUILD_DIR)/case_m7.out; echo "check: FAIL the M7 setting was rejected for another reason"; exit 1; }
	@grep '^FAIL layers' $(BUILD_DIR)/case_m7.out
	@echo "check: both faulty inputs rejected"

# Pictures of the placed levels
IMAGE_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(CHECK_LEFS)
images: doc/images/$(PARTITION_LEVEL)_placed.png doc/images/$(TOP_LEVEL)_placed.png

# $(1) level, $(2) picture width in pixels
# Cells show only from about 5 pixels a micron, so the partition is drawn wide and
# then kept small by reducing it to 16 colours where ImageMagick is at hand.
define level_image
doc/images/$(1)$(GRADE_SUFFIX)_placed.png: $(BUILD_DIR)/$(1)/views/$(1).def flow/scripts/save_image.tcl
	@mkdir -p $$(@D)
	@echo "image: $$@"
	@QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(IMAGE_LEFS) $(if $(filter gemv_engine,$(1)),$(PARTITION_LEF))" \
	  IMAGE_DEF=$(BUILD_DIR)/$(1)/views/$(1).def IMAGE_WIDTH=$(2) IMAGE_FILE=$$@ \
	  $(IMAGE_EXE) -no_init -exit flow/scripts/save_image.tcl > $(BUILD_DIR)/$(1)/image.out 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$(1)/image.out; exit 1; }
	@if convert -version 2>/dev/null | grep -q ImageMagick; then convert $$@ -colors 16 $$@; fi
endef
$(eval $(call level_image,gemv_partition,600))
$(eval $(call level_image,gemv_engine,400))


clean-flow:
	rm -rf $(foreach level,$(LEVELS),$(BUILD_DIR)/$(level)/results $(BUILD_DIR)/$(level)/logs \
	  $(BUILD_DIR)/$(level)/objects $(BUILD_DIR)/$(level)/reports $(BUILD_DIR)/$(level)/hash \
	  $(BUILD_DIR)/$(level)/views $(BUILD_DIR)/$(level)/checks)

FORCE:

# Timing views of the placed partition and early sign-off

PARTITION_VIEWS := $(BUILD_DIR)/gemv_partition/views
PARTITION_LIBS := $(foreach corner,slow fast typical,$(PARTITION_VIEWS)/gemv_partition_$(corner).lib)
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4

.PHONY: views-partition early-partition early-top
views-partition: $(PARTITION_LEF) $(PARTITION_LIBS)

# Write one corner's Liberty in a session of its own
# The session reads only the flow's Liberty of that corner, because with several corners loaded every view gets the slow clock-to-output.
# $(1) view name, $(2) flow corner
define partition_view
$(PARTITION_VIEWS)/gemv_partition_$(1).lib: $(PARTITION_VIEWS)/gemv_partition.def flow/scripts/write_views.tcl
	@echo "flow: gemv_partition $(1) timing view"
	@rm -f $$@
	@$(call flow,gemv_partition) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$(1) \
	  CORNER=$(2) VIEW_CORNER=$(1) VIEW_ODB=$(call results,gemv_partition)/3_place.odb VIEW_LIB=$$@ \
	  > $(BUILD_DIR)/gemv_partition/views_$(1).out 2>&1; \
	grep -q '^views: ' $(BUILD_DIR)/gemv_partition/views_$(1).out && test -s $$@ \
	  || { tail -20 $(BUILD_DIR)/gemv_partition/views_$(1).out; rm -f $$@; exit 1; }
endef
$(eval $(call partition_view,slow,WC))
$(eval $(call partition_view,fast,BC))
$(eval $(call partition_view,typical,TC))

# Synthesize the top against the partition's slow view
$(BUILD_DIR)/gemv_engine/synth/synth.v: $(PARTITION_SLOW_LIB)

# Run the early sign-off of a placed level
# An early run ends at best in SIGNOFF PARTIAL, which exits 0, so the target fails only when sign-off fails.
# $(1) level, $(2) target, $(3) views that its configuration reads
define early_signoff
$(2): $(BUILD_DIR)/$(1)/views/$(1).def $(3)
	@echo "signoff: early run of $(1)"
	@start=$$$$(date +%s); \
	$(SIGNOFF) run signoff/$(1)$(GRADE_SUFFIX).toml -j $(SIGNOFF_CORES) --early $(BUILD_DIR)/$(1)/views/$(1).def \
	  --out $(BUILD_DIR)/signoff_runs/$(2); \
	status=$$$$?; \
	echo "signoff: early run of $(1) done in $$$$(( $$$$(date +%s) - start )) s"; \
	exit $$$$status
endef
$(eval $(call early_signoff,gemv_partition,early-partition,))
# The top's configuration reads the design of release 1.2, or the grade's, which the patched copy of the RTL holds
$(eval $(call early_signoff,gemv_engine,early-top,$(PARTITION_LEF) $(PARTITION_LIBS) \
  $(if $(GRADE),$(GRADE_RTL),$(BUILD_DIR)/eco/revision_b/rtl.sha)))

include ci.mk

# Placed timing of each mode with the sign-off constraints
# $(1) level, $(2) target
TIMING_MODES := func mbist shift
define placed_timing
.PHONY: $(2)
$(2): $(BUILD_DIR)/$(1)/views/$(1).def flow/scripts/mode_timing.tcl
	@mkdir -p $(BUILD_DIR)/$(1)/timing
	@for mode in $(TIMING_MODES); do \
	  echo "timing: $(1) $$$$mode"; \
	  $(call flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/mode_timing.tcl RUN_LOG_NAME_STEM=timing_$$$$mode \
	    TIMING_MODE=$$$$mode TIMING_SDC=$(CURDIR)/constraints/$(1)$(GRADE_SUFFIX)_$$$$mode.sdc \
	    TIMING_PATHS=$(BUILD_DIR)/$(1)/timing/$$$$mode.paths > $(BUILD_DIR)/$(1)/timing/$$$$mode.out 2>&1; \
	  grep '^timing: $(1) ' $(BUILD_DIR)/$(1)/timing/$$$$mode.out \
	    || { tail -20 $(BUILD_DIR)/$(1)/timing/$$$$mode.out; exit 1; }; \
	done
endef
$(eval $(call placed_timing,gemv_partition,timing-partition-placed))
$(eval $(call placed_timing,gemv_engine,timing-top-placed))

include checks.mk

# Clock tree, routing and GDS of the top
# These stages run as the flow variant "route" in a work folder of their own, from a copy of the
# placed top, on the routed partition's views. The placement stages that CI runs stay as they are.
TOP_ROUTE_HOME := $(BUILD_DIR)/top_route
TOP_ROUTE_RESULTS := $(TOP_ROUTE_HOME)/results/asap7/gemv_engine/route
TOP_FINAL_RESULTS := $(TOP_ROUTE_HOME)/results/asap7/gemv_engine/eco
TOP_ROUTE_CPUS ?= 9-14
TOP_ROUTE_THREADS ?= 6
PARTITION_ROUTED_VIEWS := $(PARTITION_LEF) $(PARTITION_LIBS) $(PARTITION_VIEWS)/gemv_partition.gds
top_route_flow = taskset -c $(TOP_ROUTE_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(TOP_LEVEL)/config.mk WORK_HOME=$(TOP_ROUTE_HOME) FLOW_VARIANT=route \
  BUILD_DIR=$(BUILD_DIR) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOP_ROUTE_THREADS) \
  SYNTH_NETLIST_FILES=$(NETLIST_gemv_engine) SDC_FILE=$(FLOW_SDC_gemv_engine) PARTITION_LEF=$(PARTITION_LEF) \
  ROUTER_SETTINGS_TCL=$(CURDIR)/tools/route_settings.tcl

.PHONY: cts-top route-top gds-top clean-top-route
cts-top: $(TOP_ROUTE_RESULTS)/4_1_cts.odb
route-top: $(TOP_ROUTE_RESULTS)/6_final.odb
gds-top: $(BUILD_DIR)/gemv_engine/final/final.gds

# Copy the placed top
$(TOP_ROUTE_RESULTS)/3_place.odb: $(call results,gemv_engine)/3_5_place_dp.odb
	@mkdir -p $(@D)
	@cmp -s $(call results,gemv_engine)/3_place.odb $@ || cp $(call results,gemv_engine)/3_place.odb $@
	@cmp -s $(call results,gemv_engine)/3_place.sdc $(@D)/3_place.sdc || cp $(call results,gemv_engine)/3_place.sdc $(@D)/3_place.sdc

# One step of the top after placement
# $(1) result, $(2) result read, $(3) scripts and views read, $(4) flow targets
# The partition's views are hashed but have no rule here, so that the top never starts the partition's flow.
define top_route_step
$(TOP_ROUTE_RESULTS)/$(1): $(TOP_ROUTE_HOME)/hash/$(1).sha
	@echo "flow: gemv_engine $(1)"
	@start=$$$$(date +%s); \
	$$(top_route_flow) $(4) > $(TOP_ROUTE_HOME)/$(1).out 2>&1 \
	  || { tail -30 $(TOP_ROUTE_HOME)/$(1).out; exit 1; }; \
	grep -h -E '^(cts|repair|route|final): ' $(TOP_ROUTE_HOME)/$(1).out; \
	echo "flow: gemv_engine $(1) done in $$$$(( $$$$(date +%s) - start )) s"

$(TOP_ROUTE_HOME)/hash/$(1).sha: $(2) FORCE
	$$(call write_hash,$(2) $(3) $(call settings,gemv_engine))
endef

TOP_TREE_SCRIPTS := flow/scripts/cts_report.tcl flow/scripts/route_constraints.tcl flow/scripts/top_clock_report.tcl
$(eval $(call top_route_step,4_1_cts.odb,$(TOP_ROUTE_RESULTS)/3_place.odb,$(TOP_TREE_SCRIPTS) $(PARTITION_ROUTED_VIEWS) \
  $(FLOW_SDC_gemv_engine) flow/scripts/cts_prepare.tcl flow/scripts/top_cts_prepare.tcl flow/scripts/repair_after_cts.tcl \
  flow/scripts/top_cts_repair.tcl tools/route_settings.tcl,do-4_1_cts do-4_cts))
$(eval $(call top_route_step,5_1_grt.odb,$(TOP_ROUTE_RESULTS)/4_1_cts.odb,$(TOP_TREE_SCRIPTS) \
  flow/scripts/route_prepare.tcl flow/scripts/top_route_prepare.tcl flow/scripts/top_route_report.tcl,do-5_1_grt))
$(eval $(call top_route_step,5_2_route.odb,$(TOP_ROUTE_RESULTS)/5_1_grt.odb,,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call top_route_step,6_final.odb,$(TOP_ROUTE_RESULTS)/5_2_route.odb,$(TOP_TREE_SCRIPTS) flow/scripts/route_final.tcl \
  flow/scripts/top_route_layers.tcl flow/scripts/top_route_final.tcl,\
  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report))
$(eval $(call top_route_step,6_final.gds,$(TOP_ROUTE_RESULTS)/6_final.odb,$(PARTITION_VIEWS)/gemv_partition.gds,do-gds))

# Final layout where sign-off reads it
$(BUILD_DIR)/gemv_engine/final/final.gds: $(TOP_FINAL_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	@cp $(TOP_FINAL_RESULTS)/6_final.def $(@D)/final.def
	@cp $< $@
	@echo "flow: gemv_engine final DEF and GDS in $(@D)"

clean-top-route:
	rm -rf $(TOP_ROUTE_HOME) $(BUILD_DIR)/gemv_engine/final

# Routed timing of each mode at both corners, with the sign-off constraints
.PHONY: timing-top-routed
timing-top-routed: $(TOP_FINAL_RESULTS)/6_final.odb flow/scripts/top_route_modes.tcl
	@mkdir -p $(TOP_ROUTE_HOME)/timing
	@for mode in $(TIMING_MODES); do \
	  $(top_route_flow) run RESULTS_DIR=$(TOP_FINAL_RESULTS) RUN_SCRIPT=$(CURDIR)/flow/scripts/top_route_modes.tcl RUN_LOG_NAME_STEM=timing_$$mode \
	    TIMING_MODE=$$mode TIMING_SDC=$(CURDIR)/constraints/$(TOP_LEVEL)_$$mode.sdc \
	    TIMING_PATHS=$(TOP_ROUTE_HOME)/timing/$$mode.paths > $(TOP_ROUTE_HOME)/timing/$$mode.out 2>&1; \
	  grep '^timing: ' $(TOP_ROUTE_HOME)/timing/$$mode.out \
	    || { tail -20 $(TOP_ROUTE_HOME)/timing/$$mode.out; exit 1; }; \
	done

# Picture of the routed top of the release
doc/images/$(TOP_LEVEL)_routed.png: $(TOP_RELEASE_DIR)/final.gds flow/scripts/save_image.tcl
	@mkdir -p $(@D)
	@echo "image: $@"
	@QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(IMAGE_LEFS) $(PARTITION_LEF)" \
	  IMAGE_DEF=$(TOP_RELEASE_DIR)/final.def IMAGE_WIDTH=400 IMAGE_FILE=$@ \
	  taskset -c $(TOP_ROUTE_CPUS) $(IMAGE_EXE) -no_init -exit flow/scripts/save_image.tcl > $(TOP_ROUTE_HOME)/image.out 2>&1 \
	  || { tail -20 $(TOP_ROUTE_HOME)/image.out; exit 1; }
	@if convert -version 2>/dev/null | grep -q ImageMagick; then convert $@ -colors 16 $@; fi

# The north band of release 2.1's top, with revision C's new cells (first colour) and the spare flop in use
# (second colour) marked (design plan, section Revision C on the grade). Marking needs the viewer's window,
# which runs off screen and closes after the picture.
REVISION_C_IMAGE_AREA := 125 435 205 512
doc/images/gemv_engine_1g3_revision_c.png: $(TOP_RELEASE_DIR)/final.gds flow/scripts/save_image.tcl
	$(if $(filter 1g3,$(GRADE)),,$(error make: $@ is release 2.1's, so it needs GRADE=1g3))
	@mkdir -p $(@D)
	@echo "image: $@"
	@QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(IMAGE_LEFS) $(PARTITION_LEF)" IMAGE_DEF=$(TOP_RELEASE_DIR)/final.def \
	  IMAGE_WIDTH=600 IMAGE_AREA="$(REVISION_C_IMAGE_AREA)" IMAGE_HIGHLIGHT="eco_rc_* spare_top_14_dff" IMAGE_FILE=$@ \
	  IMAGE_EXIT=1 taskset -c $(TOP_ROUTE_CPUS) $(IMAGE_EXE) -gui -no_init flow/scripts/save_image.tcl \
	  > $(TOP_ROUTE_HOME)/image_c.out 2>&1 \
	  || { tail -20 $(TOP_ROUTE_HOME)/image_c.out; exit 1; }
	@if convert -version 2>/dev/null | grep -q ImageMagick; then convert $@ -colors 32 $@; fi

# Release 1.3's routed top with its clock gates marked: the gates that release 1.2 already had (first colour)
# and the three SRAM clock gates (second colour), over the whole die and in the north band. The partitions'
# own SRAM gates are inside their blocks. Marking needs the viewer's window, as above.
LP_GATE_IMAGE_AREA_whole := 0 0 287.928 515.16
LP_GATE_IMAGE_AREA_north := 100 455 225 515
doc/images/gemv_engine_lp_clock_gates_%.png: $(TOP_RELEASE_DIR)/final.gds flow/scripts/save_image.tcl
	$(if $(filter lp,$(GRADE)),,$(error make: $@ is release 1.3's, so it needs GRADE=lp))
	@mkdir -p $(@D)
	@echo "image: $@"
	@QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(IMAGE_LEFS) $(PARTITION_LEF)" IMAGE_DEF=$(TOP_RELEASE_DIR)/final.def \
	  IMAGE_WIDTH=500 IMAGE_AREA="$(LP_GATE_IMAGE_AREA_$*)" IMAGE_HIGHLIGHT="*.u_*gate/u_cell *u_clock_gate*" \
	  IMAGE_FILE=$@ IMAGE_EXIT=1 taskset -c $(TOP_ROUTE_CPUS) $(IMAGE_EXE) -gui -no_init flow/scripts/save_image.tcl \
	  > $(TOP_ROUTE_HOME)/image_gates_$*.out 2>&1 \
	  || { tail -20 $(TOP_ROUTE_HOME)/image_gates_$*.out; exit 1; }
	@if convert -version 2>/dev/null | grep -q ImageMagick; then convert $@ -colors 32 $@; fi

.PHONY: images-lp-clock-gates
images-lp-clock-gates: doc/images/gemv_engine_lp_clock_gates_whole.png doc/images/gemv_engine_lp_clock_gates_north.png

include eco.mk
include signoff.mk
include power.mk
