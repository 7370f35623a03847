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

# Interface revision B as a patch of the frozen RTL, for the functional ECO of release 1.2
# The patch is applied to a copy under build/, and the frozen tree is left as it is.
ECO_REVISION_B_DIR := $(BUILD_DIR)/eco/revision_b

.PHONY: eco-revision-b-rtl
eco-revision-b-rtl:
	@rm -rf $(ECO_REVISION_B_DIR) && mkdir -p $(ECO_REVISION_B_DIR)
	@cp -r rtl $(ECO_REVISION_B_DIR)/rtl
	@cd $(ECO_REVISION_B_DIR) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/eco/revision_b.patch
	@echo "eco: revision B applied to a copy of the RTL in $(ECO_REVISION_B_DIR)/rtl"

