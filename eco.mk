# Post-route ECO of both levels

# Files of the final results
ECO_FILES := 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc 6_final.gds
ECO_SCRIPTS := flow/scripts/eco.tcl flow/scripts/eco_report.tcl flow/scripts/cts_report.tcl \
  flow/scripts/route_constraints.tcl flow/scripts/route_final.tcl tools/eco_settings.tcl

# Folders of a level's ECO
# The ECO runs in the route variant's flow, on its cores and threads, with folders of its own.
# $(1) work folder, $(2) level
eco_folders = RESULTS_DIR=$(1)/results/asap7/$(2)/eco LOG_DIR=$(1)/logs/asap7/$(2)/eco \
  REPORTS_DIR=$(1)/reports/asap7/$(2)/eco OBJECTS_DIR=$(1)/objects/asap7/$(2)/eco

.PHONY: eco-partition eco-top

# One level's ECO
# Where every figure meets its margin the results are copies of the route results. Otherwise the
# repaired design takes the flow's final report and GDS steps in the ECO's folders.
# $(1) level, $(2) name of the flow command, $(3) work folder, $(4) route results, $(5) final results, $(6) inputs read
define level_eco
$(5)/6_final.gds: $(3)/hash/eco.sha
	@echo "eco: $(1) from $(4)"
	@start=$$$$(date +%s); \
	rm -rf $(5) $(3)/reports/asap7/$(1)/eco && mkdir -p $(5); \
	$$($(2)) $(call eco_folders,$(3),$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_SOURCE=$(4) ECO_REPORT=$(3)/eco.rpt ECO_SETTINGS_TCL=$(CURDIR)/tools/eco_settings.tcl \
	  > $(3)/eco.out 2>&1 && grep -q '^eco: $(1) \(no change\|nets routed\)' $(3)/eco.out \
	  || { grep -h '^eco: ' $(3)/eco.out; tail -30 $(3)/eco.out; exit 1; }; \
	grep -h '^eco: ' $(3)/eco.out; \
	if grep -q '^eco: $(1) no change' $(3)/eco.out; then \
	  for file in $(ECO_FILES); do cp $(4)/$$$$file $(5)/$$$$file || exit 1; done; \
	else \
	  cp $(4)/6_final.sdc $(5)/6_1_fill.sdc && cp $(4)/6_final.sdc $(5)/6_final.sdc && \
	  $$($(2)) $(call eco_folders,$(3),$(1)) do-6_report do-gds > $(3)/eco_final.out 2>&1 \
	    || { tail -30 $(3)/eco_final.out; exit 1; }; \
	  grep -h '^final: ' $(3)/eco_final.out; \
	fi; \
	echo "eco: $(1) done in $$$$(( $$$$(date +%s) - start )) s, report in $(3)/eco.rpt"

$(3)/hash/eco.sha: $(4)/6_final.gds FORCE
	$$(call write_hash,$(foreach file,$(ECO_FILES),$(4)/$(file)) $(6) $(call settings,$(1)))
endef

$(eval $(call level_eco,gemv_partition,route_flow,$(ROUTE_HOME),$(ROUTE_RESULTS),$(PARTITION_FINAL_RESULTS),\
  $(ECO_SCRIPTS) $(FLOW_SDC_gemv_partition)))
$(eval $(call level_eco,gemv_engine,top_route_flow,$(TOP_ROUTE_HOME),$(TOP_ROUTE_RESULTS),$(TOP_FINAL_RESULTS),\
  $(ECO_SCRIPTS) $(FLOW_SDC_gemv_engine) $(PARTITION_ROUTED_VIEWS) flow/scripts/top_route_layers.tcl \
  flow/scripts/top_route_final.tcl flow/scripts/top_clock_report.tcl tools/route_settings.tcl))

eco-partition: $(PARTITION_FINAL_RESULTS)/6_final.gds
eco-top: $(TOP_FINAL_RESULTS)/6_final.gds

ifneq ($(GRADE),)
# A grade's sources: the frozen RTL with interface revision B, copied and patched under the grade's build
# folder, and the grade's design descriptions of both levels beside them (designs/), which give the grade's
# clock period as period and target and every bench run at revision B. The copy is made again only when the
# frozen RTL, the patch or a description that it is written from changes in content.
GRADE_DESIGNS := $(BUILD_DIR)/designs
$(BUILD_DIR)/hash/rtl.sha: FORCE
	$(call write_hash,$(sort $(wildcard rtl/*.sv)) eco/revision_b.patch $(GRADE_PATCHES) design.json \
	  designs/gemv_partition.json scripts/eco_design.py)

$(GRADE_RTL): $(BUILD_DIR)/hash/rtl.sha
	@rm -rf $(BUILD_DIR)/rtl $(GRADE_DESIGNS) && mkdir -p $(GRADE_DESIGNS)
	@cp -r rtl $(BUILD_DIR)/rtl
	@cd $(BUILD_DIR) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/eco/revision_b.patch
	@for file in $(GRADE_PATCHES); do \
	  (cd $(BUILD_DIR) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$$file) || exit 1; \
	done
	@python3 scripts/eco_design.py --design design.json --rtl $(BUILD_DIR)/rtl --plusarg +revision=B \
	  --period $(GRADE_PERIOD_NS) --flow-config flow/$(TOP_LEVEL)/config.mk --flow-sdc constraints/$(TOP_LEVEL)_func.sdc \
	  $(addprefix --drop-run ,$(GRADE_DROP_RUNS)) $(addprefix --add-run ,$(GRADE_ADD_RUNS)) \
	  --output $(GRADE_DESIGNS)/$(TOP_LEVEL).json
	@python3 scripts/eco_design.py --design designs/gemv_partition.json --rtl $(BUILD_DIR)/rtl --plusarg +revision=B \
	  --period $(GRADE_PERIOD_NS) --flow-config flow/$(PARTITION_LEVEL)/config.mk \
	  --flow-sdc constraints/$(PARTITION_LEVEL)_func.sdc --output $(GRADE_DESIGNS)/$(PARTITION_LEVEL).json
	@cp $< $@
	@echo "grade: revision B applied to a copy of the RTL in $(BUILD_DIR)/rtl, design descriptions in $(GRADE_DESIGNS)"

.PHONY: grade-rtl
grade-rtl: $(GRADE_RTL)

ifeq ($(GRADE),lp)
# Release 1.3's top is the routed top as built, after the flow's own ECO stage.
TOP_RELEASE_RESULTS := $(TOP_FINAL_RESULTS)

$(BUILD_DIR)/gemv_engine/release/final.gds: $(TOP_RELEASE_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	@cp $(TOP_RELEASE_RESULTS)/6_final.def $(@D)/final.def
	@cp $< $@
	@echo "flow: gemv_engine release 1.3 DEF and GDS in $(@D)"

.PHONY: layout-top-release
layout-top-release: $(BUILD_DIR)/gemv_engine/release/final.gds
else
# The grade's release 2.1 is the ECO of revision C on that top (below).
TOP_RELEASE_RESULTS := $(TOP_ROUTE_HOME)/results/asap7/gemv_engine/revision_c

# Interface revision C, release 2.1: a patch on the grade's revision-B copy, applied to a copy of its own
# under the grade's build folder, with a design description whose bench runs are at revision C. The
# sign-off bench keeps twelve runs: three of them also run the cases that revision C and the grade's
# own additions need (REVISION_C_EXTEND).
REVISION_C_EXTEND := +test=limits:+test=limits,read_clear +test=resets:+test=resets,r4_reset_mid_traffic \
  +test=mbist:+test=mbist,read_clear_order

$(ECO_REVISION_C_DIR)/hash/rtl.sha: $(GRADE_RTL) FORCE
	$(call write_hash,$(GRADE_RTL) eco/revision_c.patch scripts/eco_design.py)

$(ECO_REVISION_C_RTL): $(ECO_REVISION_C_DIR)/hash/rtl.sha
	@rm -rf $(ECO_REVISION_C_DIR)/rtl && mkdir -p $(ECO_REVISION_C_DIR)
	@cp -r $(BUILD_DIR)/rtl $(ECO_REVISION_C_DIR)/rtl
	@cd $(ECO_REVISION_C_DIR) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/eco/revision_c.patch
	@python3 scripts/eco_design.py --design $(GRADE_DESIGNS)/$(TOP_LEVEL).json --rtl $(ECO_REVISION_C_DIR)/rtl \
	  --from-copy $(BUILD_DIR)/rtl --revision C $(addprefix --extend-run ,$(REVISION_C_EXTEND)) \
	  --output $(REVISION_C_DESIGN)
	@cp $< $@
	@echo "eco: revision C applied to a copy of the grade's RTL in $(ECO_REVISION_C_DIR)/rtl, design in $(REVISION_C_DESIGN)"

.PHONY: eco-revision-c-rtl eco-revision-c-map eco-revision-c eco-revision-c-spare
eco-revision-c-rtl: $(ECO_REVISION_C_RTL)

# The change mapped onto release 2.0's routed top
# scripts/eco_revision_c.py finds the nets of the change by simulation, maps its gates onto cells, and checks
# the patched netlist against the netlist that synthesis makes of the patched RTL before it writes the edits
# and the mapping table. Release 2.1 takes the gates as new cells beside their loads, on every layer; the
# metal-only trial takes them on the spare islands' cells (runs/revision_c.rst says why release 2.1 is not
# metal-only). The read_clear register is a spare flop in both.
ECO_REVISION_C_INPUTS := $(TOP_FINAL_RESULTS)/6_final.gds $(ECO_REVISION_C_DIR)/synth/synth.v \
  scripts/eco_revision_c.py scripts/eco_netlist.py

# $(1) cells: spare or new, $(2) folder
define revision_c_map
$(2)/edits.tcl: $(2)/inputs.sha
	@mkdir -p $(2)
	@echo "eco: revision C onto $(1) cells of release 2.0's top"
	@$(PYTHON) scripts/eco_revision_c.py --cells $(1) --old $(TOP_FINAL_RESULTS)/6_final.v \
	  --def $(TOP_FINAL_RESULTS)/6_final.def --new $(ECO_REVISION_C_DIR)/synth/synth.v \
	  --liberty $(PLATFORM_DIR)/lib/NLDM --tcl $$@.new --report $(2)/map.rpt > $(2)/map.out 2>&1 \
	  || { grep -v '^eco:   u_' $(2)/map.out | tail -20; exit 1; }
	@grep -E '^eco: (PASS|[0-9]+ spare cells)' $(2)/map.out
	@mv $$@.new $$@

$(2)/inputs.sha: $(ECO_REVISION_C_INPUTS) FORCE
	$$(call write_hash,$(ECO_REVISION_C_INPUTS) $(TOP_FINAL_RESULTS)/6_final.v $(TOP_FINAL_RESULTS)/6_final.def)
endef
ECO_REVISION_C_MAP := $(ECO_REVISION_C_DIR)/map
$(eval $(call revision_c_map,new,$(ECO_REVISION_C_MAP)))
$(eval $(call revision_c_map,spare,$(ECO_REVISION_C_DIR)/spare_map))

# The ECO stage on the routed top of release 2.0, in its own folders of the route variant's work folder.
# It refuses a start whose DEFs are not release 2.0's (check-release-2-0-def), and fails on a router
# marker, an antenna or negative slack at either corner.
# $(1) folder name, $(2) edits, $(3) options
revision_c_folders = RESULTS_DIR=$(TOP_ROUTE_HOME)/results/asap7/gemv_engine/$(1) \
  LOG_DIR=$(TOP_ROUTE_HOME)/logs/asap7/gemv_engine/$(1) REPORTS_DIR=$(TOP_ROUTE_HOME)/reports/asap7/gemv_engine/$(1) \
  OBJECTS_DIR=$(TOP_ROUTE_HOME)/objects/asap7/gemv_engine/$(1)
REVISION_C_ENDS := u_command_unit.*/D u_ingress.occupied*/D u_ingress.act_tready*/D spare_top_*_dff/D
revision_c_eco = $(top_route_flow) $(call revision_c_folders,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_spare.tcl \
  RUN_LOG_NAME_STEM=6_eco_$(1) ECO_SOURCE=$(TOP_FINAL_RESULTS) ECO_EDITS=$(2) ECO_REPORT=$(TOP_ROUTE_HOME)/$(1).rpt \
  ECO_PATHS=$(TOP_ROUTE_HOME)/$(1).paths ECO_PATH_ENDS="$(REVISION_C_ENDS)" $(3)
REVISION_C_SCRIPTS := flow/scripts/eco_spare.tcl flow/scripts/eco_report.tcl flow/scripts/cts_report.tcl \
  flow/scripts/route_constraints.tcl flow/scripts/top_route_final.tcl flow/scripts/top_route_layers.tcl
TOP_REVISION_C_RESULTS := $(TOP_ROUTE_HOME)/results/asap7/gemv_engine/revision_c

# Release 2.1: the change on new cells, placed with every other cell locked, on every layer, then the flow's
# final report and GDS in the stage's folders
$(TOP_REVISION_C_RESULTS)/6_final.gds: $(TOP_ROUTE_HOME)/hash/revision_c.sha
	@$(MAKE) --no-print-directory check-release-2-0-def \
	  || { echo "eco: the start is not release 2.0's top; the ECO stage does not run"; exit 1; }
	@echo "eco: gemv_engine revision C on every layer, from $(TOP_FINAL_RESULTS)"
	@start=$$(date +%s); \
	rm -rf $(TOP_REVISION_C_RESULTS) $(TOP_ROUTE_HOME)/reports/asap7/gemv_engine/revision_c && mkdir -p $(TOP_REVISION_C_RESULTS); \
	$(call revision_c_eco,revision_c,$(ECO_REVISION_C_MAP)/edits.tcl,ECO_ALL_LAYERS=1) \
	  > $(TOP_ROUTE_HOME)/revision_c.out 2>&1 && grep -q '^eco: gemv_engine nets routed' $(TOP_ROUTE_HOME)/revision_c.out \
	  || { grep -h '^eco: \|FLW-09' $(TOP_ROUTE_HOME)/revision_c.out; tail -30 $(TOP_ROUTE_HOME)/revision_c.out; exit 1; }; \
	grep -h '^eco: ' $(TOP_ROUTE_HOME)/revision_c.out; \
	cp $(TOP_FINAL_RESULTS)/6_final.sdc $(TOP_REVISION_C_RESULTS)/6_1_fill.sdc && \
	cp $(TOP_FINAL_RESULTS)/6_final.sdc $(TOP_REVISION_C_RESULTS)/6_final.sdc && \
	$(top_route_flow) $(call revision_c_folders,revision_c) do-6_report do-gds > $(TOP_ROUTE_HOME)/revision_c_final.out 2>&1 \
	  || { tail -30 $(TOP_ROUTE_HOME)/revision_c_final.out; exit 1; }; \
	grep -h '^final: ' $(TOP_ROUTE_HOME)/revision_c_final.out; \
	echo "eco: gemv_engine revision C done in $$(( $$(date +%s) - start )) s, report in $(TOP_ROUTE_HOME)/revision_c.rpt"

$(TOP_ROUTE_HOME)/hash/revision_c.sha: $(ECO_REVISION_C_MAP)/edits.tcl FORCE
	$(call write_hash,$(ECO_REVISION_C_MAP)/edits.tcl $(foreach file,$(ECO_FILES),$(TOP_FINAL_RESULTS)/$(file)) \
	  $(REVISION_C_SCRIPTS) $(FLOW_SDC_gemv_engine) $(PARTITION_ROUTED_VIEWS) tools/route_settings.tcl)

# The same change on the spare cells alone, as a metal-only ECO: the trial that shows why release 2.1 is not
# metal-only. Its report and paths are kept in the stage's folder, and the stage fails on the negative slack
# that it leaves.
eco-revision-c-spare: $(ECO_REVISION_C_DIR)/spare_map/edits.tcl
	@$(MAKE) --no-print-directory check-release-2-0-def \
	  || { echo "eco: the start is not release 2.0's top; the ECO stage does not run"; exit 1; }
	@rm -rf $(TOP_ROUTE_HOME)/results/asap7/gemv_engine/revision_c_spare
	@mkdir -p $(TOP_ROUTE_HOME)/results/asap7/gemv_engine/revision_c_spare
	@$(call revision_c_eco,revision_c_spare,$<,) > $(TOP_ROUTE_HOME)/revision_c_spare.out 2>&1; \
	grep -h '^eco: \|FLW-09' $(TOP_ROUTE_HOME)/revision_c_spare.out; \
	echo "eco: report in $(TOP_ROUTE_HOME)/revision_c_spare.rpt, paths in $(TOP_ROUTE_HOME)/revision_c_spare.paths"

# The released top of release 2.1, where sign-off reads it
$(BUILD_DIR)/gemv_engine/release/final.gds: $(TOP_REVISION_C_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	@cp $(TOP_REVISION_C_RESULTS)/6_final.def $(@D)/final.def
	@cp $< $@
	@echo "eco: gemv_engine release 2.1 DEF and GDS in $(@D)"

# The counters' and the command decode's slack on release 2.0's top and on release 2.1's, with the grade's
# functional constraints (runs/revision_c.rst)
.PHONY: timing-revision-c
timing-revision-c: $(TOP_REVISION_C_RESULTS)/6_final.gds
	@mkdir -p $(TOP_ROUTE_HOME)/timing
	@for release in 2.0:$(TOP_FINAL_RESULTS) 2.1:$(TOP_REVISION_C_RESULTS); do \
	  $(top_route_flow) run RESULTS_DIR=$${release#*:} RUN_SCRIPT=$(CURDIR)/flow/scripts/revision_c_slack.tcl \
	    RUN_LOG_NAME_STEM=revision_c_slack_$${release%%:*} TIMING_SDC=$(CURDIR)/constraints/$(TOP_LEVEL)_func.sdc \
	    TIMING_PATHS=$(TOP_ROUTE_HOME)/timing/revision_c_$${release%%:*}.paths \
	    > $(TOP_ROUTE_HOME)/timing/revision_c_$${release%%:*}.out 2>&1 \
	    || { tail -20 $(TOP_ROUTE_HOME)/timing/revision_c_$${release%%:*}.out; exit 1; }; \
	  grep '^slack: ' $(TOP_ROUTE_HOME)/timing/revision_c_$${release%%:*}.out | sed "s/^/release $${release%%:*} /"; \
	done

eco-revision-c-map: $(ECO_REVISION_C_MAP)/edits.tcl
eco-revision-c: $(BUILD_DIR)/gemv_engine/release/final.gds
endif

else
# Interface revision B as a patch of the frozen RTL, for the functional ECO of release 1.2
# The patch is applied to a copy under build/, and the frozen tree is left as it is. The copy is made
# again only when the frozen RTL or the patch changes in content.
ECO_REVISION_B_DIR := $(BUILD_DIR)/eco/revision_b
ECO_REVISION_B_RTL := $(ECO_REVISION_B_DIR)/rtl.sha

.PHONY: eco-revision-b-rtl eco-revision-b eco-revision-b-spare gds-top-revision-b
eco-revision-b-rtl: $(ECO_REVISION_B_RTL)

$(ECO_REVISION_B_DIR)/hash/rtl.sha: FORCE
	$(call write_hash,$(sort $(wildcard rtl/*.sv)) eco/revision_b.patch design.json)

$(ECO_REVISION_B_RTL): $(ECO_REVISION_B_DIR)/hash/rtl.sha
	@rm -rf $(ECO_REVISION_B_DIR)/rtl && mkdir -p $(ECO_REVISION_B_DIR)
	@cp -r rtl $(ECO_REVISION_B_DIR)/rtl
	@cd $(ECO_REVISION_B_DIR) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/eco/revision_b.patch
	@python3 scripts/eco_design.py --design design.json --rtl $(ECO_REVISION_B_DIR)/rtl \
	  --plusarg +revision=B --output $(ECO_REVISION_B_DIR)/design.json
	@cp $< $@
	@echo "eco: revision B applied to a copy of the RTL in $(ECO_REVISION_B_DIR)/rtl"

# The change mapped onto the signed-off top of release 1.1
# The base is the top that the flow builds from the frozen RTL. scripts/eco_revision_b.py compares it
# with the netlist that synthesis makes of the patched RTL, writes the change as gates by the loads that
# it moves, and checks the patched netlist against the new one by simulation before it writes the edits.
ECO_REVISION_B_MAP := $(ECO_REVISION_B_DIR)/map
ECO_REVISION_B_INPUTS := $(TOP_FINAL_RESULTS)/6_final.gds $(ECO_REVISION_B_DIR)/synth/synth.v \
  scripts/eco_revision_b.py scripts/eco_netlist.py

# $(1) cells: spare or new, $(2) folder
define revision_b_map
$(2)/edits.tcl: $(2)/inputs.sha
	@mkdir -p $(2)
	@echo "eco: revision B onto $(1) cells"
	@$(PYTHON) scripts/eco_revision_b.py --cells $(1) --old $(TOP_FINAL_RESULTS)/6_final.v \
	  --def $(TOP_FINAL_RESULTS)/6_final.def --new $(ECO_REVISION_B_DIR)/synth/synth.v \
	  --liberty $(PLATFORM_DIR)/lib/NLDM --tcl $$@.new --report $(2)/map.rpt > $(2)/map.out 2>&1 \
	  || { grep -v 'vectors)$$$$' $(2)/map.out | tail -20; exit 1; }
	@grep -E '^eco: (PASS|[0-9]+ (gates|new cells)|the patched)' $(2)/map.out
	@mv $$@.new $$@

$(2)/inputs.sha: $(ECO_REVISION_B_INPUTS) FORCE
	$$(call write_hash,$(ECO_REVISION_B_INPUTS) $(TOP_FINAL_RESULTS)/6_final.v $(TOP_FINAL_RESULTS)/6_final.def)
endef
$(eval $(call revision_b_map,new,$(ECO_REVISION_B_MAP)))
$(eval $(call revision_b_map,spare,$(ECO_REVISION_B_DIR)/spare_map))

# The ECO stage on the routed top: its own folders in the route variant's work folder
# $(1) folder name, $(2) edits, $(3) options
revision_b_folders = RESULTS_DIR=$(TOP_ROUTE_HOME)/results/asap7/gemv_engine/$(1) \
  LOG_DIR=$(TOP_ROUTE_HOME)/logs/asap7/gemv_engine/$(1) REPORTS_DIR=$(TOP_ROUTE_HOME)/reports/asap7/gemv_engine/$(1) \
  OBJECTS_DIR=$(TOP_ROUTE_HOME)/objects/asap7/gemv_engine/$(1)
revision_b_eco = $(top_route_flow) $(call revision_b_folders,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_spare.tcl \
  RUN_LOG_NAME_STEM=6_eco_$(1) ECO_SOURCE=$(TOP_FINAL_RESULTS) ECO_EDITS=$(2) \
  ECO_REPORT=$(TOP_ROUTE_HOME)/$(1).rpt ECO_PATHS=$(TOP_ROUTE_HOME)/$(1).paths $(3)
REVISION_B_SCRIPTS := flow/scripts/eco_spare.tcl flow/scripts/eco_report.tcl flow/scripts/cts_report.tcl \
  flow/scripts/route_constraints.tcl flow/scripts/top_route_final.tcl flow/scripts/top_route_layers.tcl

# Release 1.2: the change on new cells, placed with every other cell locked, on every layer
# (flow/README.rst, Later functional and metal-only ECOs, says why not on the spare cells alone),
# then the flow's final report and GDS in the stage's folders.
TOP_RELEASE_RESULTS := $(TOP_ROUTE_HOME)/results/asap7/gemv_engine/revision_b
$(TOP_RELEASE_RESULTS)/6_final.gds: $(TOP_ROUTE_HOME)/hash/revision_b.sha
	@echo "eco: gemv_engine revision B on every layer, from $(TOP_FINAL_RESULTS)"
	@start=$$(date +%s); \
	rm -rf $(TOP_RELEASE_RESULTS) $(TOP_ROUTE_HOME)/reports/asap7/gemv_engine/revision_b && mkdir -p $(TOP_RELEASE_RESULTS); \
	$(call revision_b_eco,revision_b,$(ECO_REVISION_B_MAP)/edits.tcl,ECO_ALL_LAYERS=1) \
	  > $(TOP_ROUTE_HOME)/revision_b.out 2>&1 && grep -q '^eco: gemv_engine nets routed' $(TOP_ROUTE_HOME)/revision_b.out \
	  || { grep -h '^eco: ' $(TOP_ROUTE_HOME)/revision_b.out; tail -30 $(TOP_ROUTE_HOME)/revision_b.out; exit 1; }; \
	grep -h '^eco: ' $(TOP_ROUTE_HOME)/revision_b.out; \
	cp $(TOP_FINAL_RESULTS)/6_final.sdc $(TOP_RELEASE_RESULTS)/6_1_fill.sdc && \
	cp $(TOP_FINAL_RESULTS)/6_final.sdc $(TOP_RELEASE_RESULTS)/6_final.sdc && \
	$(top_route_flow) $(call revision_b_folders,revision_b) do-6_report do-gds > $(TOP_ROUTE_HOME)/revision_b_final.out 2>&1 \
	  || { tail -30 $(TOP_ROUTE_HOME)/revision_b_final.out; exit 1; }; \
	grep -h '^final: ' $(TOP_ROUTE_HOME)/revision_b_final.out; \
	echo "eco: gemv_engine revision B done in $$(( $$(date +%s) - start )) s, report in $(TOP_ROUTE_HOME)/revision_b.rpt"

$(TOP_ROUTE_HOME)/hash/revision_b.sha: $(ECO_REVISION_B_MAP)/edits.tcl FORCE
	$(call write_hash,$(ECO_REVISION_B_MAP)/edits.tcl $(foreach file,$(ECO_FILES),$(TOP_FINAL_RESULTS)/$(file)) \
	  $(REVISION_B_SCRIPTS) $(FLOW_SDC_gemv_engine) $(PARTITION_ROUTED_VIEWS) tools/route_settings.tcl)

# The released top, where sign-off reads it
$(BUILD_DIR)/gemv_engine/release/final.gds: $(TOP_RELEASE_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	@cp $(TOP_RELEASE_RESULTS)/6_final.def $(@D)/final.def
	@cp $< $@
	@echo "eco: gemv_engine release 1.2 DEF and GDS in $(@D)"

eco-revision-b: $(BUILD_DIR)/gemv_engine/release/final.gds
gds-top-revision-b: eco-revision-b

# The same change on the spare cells alone, as a metal-only ECO: a trial that shows why release 1.2 is
# not metal-only. Its report and paths are kept in the stage's folder, and the stage fails on the
# negative slack that it leaves.
eco-revision-b-spare: $(ECO_REVISION_B_DIR)/spare_map/edits.tcl
	@rm -rf $(TOP_ROUTE_HOME)/results/asap7/gemv_engine/revision_b_spare
	@mkdir -p $(TOP_ROUTE_HOME)/results/asap7/gemv_engine/revision_b_spare
	@$(call revision_b_eco,revision_b_spare,$<,) > $(TOP_ROUTE_HOME)/revision_b_spare.out 2>&1; \
	grep -h '^eco: \|FLW-09' $(TOP_ROUTE_HOME)/revision_b_spare.out; \
	echo "eco: report in $(TOP_ROUTE_HOME)/revision_b_spare.rpt, paths in $(TOP_ROUTE_HOME)/revision_b_spare.paths"

endif
