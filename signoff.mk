# Sign-off of every level, and the hand-off views

# make signoff rebuilds both levels to GDS from the sources, runs the sign-off command on the partition
# and then on the top, each in all three modes, runs the project's own checks on the routed layouts and
# holds the placed levels to the floorplan targets.
# Every step runs to its end; the last line counts the steps, and the target fails when one failed.
# Only the sign-off command's SIGNOFF PASS signs a level off.

SIGNOFF_JOBS ?= 8
SIGNOFF_CPUS ?= 0-7
SIGNOFF_DIR := $(BUILD_DIR)/signoff
# The record check compares each run's figures with runs/signoff.csv; give SIGNOFF_RECORD=--record to write
# a new run's figures there instead, which leaves that check not applicable.
SIGNOFF_RECORD ?=

.PHONY: signoff signoff-partition signoff-top layout handoff

# Both levels to GDS, the partition's routed views in between, then the released top: release 1.2 by the ECO of
# revision B, the grade's release 2.1 by that of revision C, and release 1.3 as routed
layout:
	@$(MAKE) --no-print-directory gds-partition
	@$(MAKE) --no-print-directory views-partition-routed
	@$(MAKE) --no-print-directory gds-top
	@$(MAKE) --no-print-directory $(if $(GRADE),$(if $(filter lp,$(GRADE)),layout-top-release,eco-revision-c),gds-top-revision-b)

# One level's whole sign-off, in its own folder
# $(1) level, $(2) target
define whole_signoff
$(2):
	@echo "signoff: $(1), every check"
	@start=$$$$(date +%s); \
	taskset -c $(SIGNOFF_CPUS) $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) \
	  --out $(SIGNOFF_DIR)/$(1) > $(SIGNOFF_DIR)/$(1).out 2>&1; \
	status=$$$$?; \
	grep -E '^(PASS|FAIL|OPEN|N/A|SKIP|WAIVED|PENDING) |^SIGNOFF' $(SIGNOFF_DIR)/$(1).out; \
	echo "signoff: $(1) done in $$$$(( $$$$(date +%s) - start )) s, log in $(SIGNOFF_DIR)/$(1).out"; \
	grep -q '^SIGNOFF PASS' $(SIGNOFF_DIR)/$(1).out && exit $$$$status; \
	exit 1
endef
$(eval $(call whole_signoff,$(PARTITION_LEVEL),signoff-partition))
$(eval $(call whole_signoff,$(TOP_LEVEL),signoff-top))

$(SIGNOFF_DIR):
	@mkdir -p $@

signoff-partition signoff-top: | $(SIGNOFF_DIR)

SIGNOFF_STEPS := layout $(if $(filter 1g3,$(GRADE)),check-release-2-0-def check-release-2-1-def) signoff-partition signoff-top checks check-floorplan handoff \
  $(if $(GRADE),,check-release-1-2-def)

# Release 1.2's DEFs of run R6 (runs/release.rst), which a rebuild of release 1.2 must equal byte for byte
# The 1.3 GHz grade shares constraints, scripts and flow settings with release 1.2, so every change to them is
# checked by this comparison.
RELEASE_1_2_DEFS := gemv_partition/final/final.def:fcbc3335a3a676a4a5580464d4e355726e92db6a25c3c65d203bccb024efc16e \
  gemv_engine/final/final.def:b7425b4ef73d571e7b1af9a1a8755d635cb30559d329d605485b9b68bf92aa7a \
  gemv_engine/release/final.def:ce52f2880d9933f64bdda39174b7492e86c8518627f42ba16ac8458e8aa40fa2

.PHONY: check-release-1-2-def
check-release-1-2-def:
	$(if $(GRADE),$(error make: check-release-1-2-def compares release 1.2, so it takes no GRADE))
	@failed=0; \
	for entry in $(RELEASE_1_2_DEFS); do \
	  file=$(BUILD_DIR)/$${entry%%:*}; \
	  if [ ! -f $$file ]; then echo "release-1.2: FAIL no $$file"; failed=$$((failed + 1)); continue; fi; \
	  if [ "$$(sha256sum $$file | cut -d' ' -f1)" = "$${entry##*:}" ]; then \
	    echo "release-1.2: PASS $${entry%%:*} equals run R6's"; \
	  else \
	    echo "release-1.2: FAIL $${entry%%:*} differs from run R6's"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

# Release 2.0's DEFs of run U5 (runs/grade_1g3.rst), equal in run R7, which a rebuild of the grade's levels
# must equal byte for byte. Release 2.1's ECO starts from that top, so its stage runs this check first.
# RELEASE_2_0_DIR may name another build folder of the grade, which the check's own case uses.
RELEASE_2_0_DEFS := gemv_partition/final/final.def:265a0b7d8e6f90740b23dd829c9e880ba23cc6e6214d2c84987ddc2286bf6f07 \
  gemv_engine/final/final.def:c7038d41d5733701cc276ff5e3b3a558420f5420cbfed3e005230fd224299302
RELEASE_2_0_DIR ?= $(BUILD_DIR)

.PHONY: check-release-2-0-def check-release-2-0-def-case
check-release-2-0-def:
	$(if $(filter 1g3,$(GRADE)),,$(error make: check-release-2-0-def compares the 1.3 GHz grade, so it needs GRADE=1g3))
	@failed=0; \
	for entry in $(RELEASE_2_0_DEFS); do \
	  file=$(RELEASE_2_0_DIR)/$${entry%%:*}; \
	  if [ ! -f $$file ]; then echo "release-2.0: FAIL no $$file"; failed=$$((failed + 1)); continue; fi; \
	  if [ "$$(sha256sum $$file | cut -d' ' -f1)" = "$${entry##*:}" ]; then \
	    echo "release-2.0: PASS $${entry%%:*} equals run U5's"; \
	  else \
	    echo "release-2.0: FAIL $${entry%%:*} differs from run U5's"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

# The check on a folder whose DEFs are not release 2.0's: it must fail
check-release-2-0-def-case:
	$(if $(filter 1g3,$(GRADE)),,$(error make: check-release-2-0-def-case needs GRADE=1g3))
	@rm -rf $(BUILD_DIR)/checks/release_2_0_case && mkdir -p $(BUILD_DIR)/checks/release_2_0_case/gemv_partition/final \
	  $(BUILD_DIR)/checks/release_2_0_case/gemv_engine/final
	@printf 'VERSION 5.8 ;\nDESIGN gemv_partition ;\nEND DESIGN\n' \
	  > $(BUILD_DIR)/checks/release_2_0_case/gemv_partition/final/final.def
	@printf 'VERSION 5.8 ;\nDESIGN gemv_engine ;\nEND DESIGN\n' > $(BUILD_DIR)/checks/release_2_0_case/gemv_engine/final/final.def
	@if $(MAKE) --no-print-directory check-release-2-0-def RELEASE_2_0_DIR=$(BUILD_DIR)/checks/release_2_0_case \
	  > $(BUILD_DIR)/checks/release_2_0_case/check.out 2>&1; then \
	  cat $(BUILD_DIR)/checks/release_2_0_case/check.out; echo "release-2.0: FAIL the check passed changed DEFs"; exit 1; fi
	@grep -c '^release-2.0: FAIL .* differs' $(BUILD_DIR)/checks/release_2_0_case/check.out | grep -qx 2 \
	  || { cat $(BUILD_DIR)/checks/release_2_0_case/check.out; echo "release-2.0: FAIL the check did not compare both DEFs"; exit 1; }
	@echo "release-2.0: the check fails on changed DEFs of both levels, as it must"

# Release 2.1's top of run E3 (runs/revision_c.rst), rebuilt equal to it in run R8 and again from its commit
# f8a7e52, which a rebuild of the grade's release must equal byte for byte
RELEASE_2_1_DEFS := gemv_engine/release/final.def:5a7e915aa9e0bc72321a5041a8edf303be1c07af85cfb2d2565be83925d491de
RELEASE_2_1_DIR ?= $(BUILD_DIR)

.PHONY: check-release-2-1-def check-release-2-1-def-case
check-release-2-1-def:
	$(if $(filter 1g3,$(GRADE)),,$(error make: check-release-2-1-def compares the 1.3 GHz grade, so it needs GRADE=1g3))
	@for entry in $(RELEASE_2_1_DEFS); do \
	  file=$(RELEASE_2_1_DIR)/$${entry%%:*}; \
	  if [ ! -f $$file ]; then echo "release-2.1: FAIL no $$file"; exit 1; fi; \
	  if [ "$$(sha256sum $$file | cut -d' ' -f1)" != "$${entry##*:}" ]; then \
	    echo "release-2.1: FAIL $${entry%%:*} differs from run E3's"; exit 1; fi; \
	  echo "release-2.1: PASS $${entry%%:*} equals run E3's"; \
	done

# The check on a folder whose top is not release 2.1's: it must fail
check-release-2-1-def-case:
	$(if $(filter 1g3,$(GRADE)),,$(error make: check-release-2-1-def-case needs GRADE=1g3))
	@rm -rf $(BUILD_DIR)/checks/release_2_1_case && mkdir -p $(BUILD_DIR)/checks/release_2_1_case/gemv_engine/release
	@printf 'VERSION 5.8 ;\nDESIGN gemv_engine ;\nEND DESIGN\n' > $(BUILD_DIR)/checks/release_2_1_case/gemv_engine/release/final.def
	@if $(MAKE) --no-print-directory check-release-2-1-def RELEASE_2_1_DIR=$(BUILD_DIR)/checks/release_2_1_case \
	  > $(BUILD_DIR)/checks/release_2_1_case/check.out 2>&1; then \
	  cat $(BUILD_DIR)/checks/release_2_1_case/check.out; echo "release-2.1: FAIL the check passed a changed DEF"; exit 1; fi
	@grep -q '^release-2.1: FAIL .* differs' $(BUILD_DIR)/checks/release_2_1_case/check.out \
	  || { cat $(BUILD_DIR)/checks/release_2_1_case/check.out; echo "release-2.1: FAIL the check failed for another reason"; exit 1; }
	@echo "release-2.1: the check fails on a changed DEF, as it must"

# The 1.3 GHz grade: both levels built and signed off, and both at the release bars
.PHONY: signoff-1g3 release-1g3
signoff-1g3:
	@$(MAKE) --no-print-directory GRADE=1g3 signoff

release-1g3:
	@$(MAKE) --no-print-directory GRADE=1g3 release

# Both levels at the release bars, on the layouts that make layout built
# Only the design's own bench counts for mutants and coverage there, and an item on the pending list fails.
# The top's levels check reads the partition's release run, which therefore runs first.
SIGNOFF_RELEASE_DIR := $(BUILD_DIR)/signoff_release

.PHONY: release release-partition release-top

release:
	@failed=0; \
	for step in release-partition release-top; do \
	  $(MAKE) --no-print-directory $$step || failed=$$((failed + 1)); \
	done; \
	echo "release: $$failed of 2 levels not signed off at the release bars"; \
	test $$failed -eq 0

# One level's release run, in its own folder
# $(1) level, $(2) target, $(3) further options
define release_signoff
$(2):
	@mkdir -p $(SIGNOFF_RELEASE_DIR)
	@echo "release: $(1), every check at the release bars"
	@start=$$$$(date +%s); \
	taskset -c $(SIGNOFF_CPUS) $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) --release $(3) \
	  --out $(SIGNOFF_RELEASE_DIR)/$(1) > $(SIGNOFF_RELEASE_DIR)/$(1).out 2>&1; \
	grep -E '^(PASS|FAIL|OPEN|N/A|SKIP|WAIVED|PENDING) |^SIGNOFF' $(SIGNOFF_RELEASE_DIR)/$(1).out; \
	echo "release: $(1) done in $$$$(( $$$$(date +%s) - start )) s, log in $(SIGNOFF_RELEASE_DIR)/$(1).out"; \
	grep -q '^SIGNOFF PASS' $(SIGNOFF_RELEASE_DIR)/$(1).out
endef
$(eval $(call release_signoff,$(PARTITION_LEVEL),release-partition,))
$(eval $(call release_signoff,$(TOP_LEVEL),release-top,-D partition_signoff=$(SIGNOFF_RELEASE_DIR)/$(PARTITION_LEVEL)))

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	    echo "signoff: step $$step passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "signoff: step $$step FAILED after $$(( $$(date +%s) - start )) s"; \
	  fi; \
	done; \
	echo "signoff: $$passed steps passed, $$failed failed"; \
	test $$failed -eq 0

# Hand-off views of both levels
# Each level gives its GDS, abstract LEF, Liberty at the slow, fast and typical corners (each written in a
# session of its own, from the routed design's extracted wires and built tree), netlist, SPEF, and one SDC a
# mode, written out by the timer from the mode's constraints on the routed design, so that it stands alone.
# The scan map is traced from each level's final database and the MBIST map from its final netlist, and
# the MBIST map must agree with the plan's table.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_MODES := func mbist shift
HANDOFF_CORNERS := slow:WC fast:BC typical:TC

handoff: $(HANDOFF_DIR)/manifest.txt

$(HANDOFF_DIR)/manifest.txt: $(BUILD_DIR)/gemv_partition/views/routed.txt $(TOP_RELEASE_DIR)/final.gds \
  flow/scripts/write_views.tcl flow/scripts/write_sdc.tcl $(wildcard constraints/*.sdc) \
  scripts/scan_chains.tcl scripts/write_scan_map.py scripts/write_mbist_map.py doc/plan.rst
	@mkdir -p $(HANDOFF_DIR)/gemv_partition $(HANDOFF_DIR)/gemv_engine
	@echo "handoff: gemv_partition views"
	@cp $(PARTITION_VIEWS)/gemv_partition.lef $(PARTITION_VIEWS)/gemv_partition.v $(HANDOFF_DIR)/gemv_partition/
	@cp $(PARTITION_VIEWS)/gemv_partition.gds $(HANDOFF_DIR)/gemv_partition/gemv_partition.gds
	@for corner in slow fast typical; do \
	  cp $(PARTITION_VIEWS)/gemv_partition_$$corner.lib $(HANDOFF_DIR)/gemv_partition/; \
	done
	@cp $(PARTITION_FINAL_RESULTS)/6_final.spef $(HANDOFF_DIR)/gemv_partition/gemv_partition.spef
	@echo "handoff: gemv_engine GDS, netlist, SPEF and abstract"
	@cp $(TOP_RELEASE_DIR)/final.gds $(HANDOFF_DIR)/gemv_engine/gemv_engine.gds
	@cp $(TOP_RELEASE_RESULTS)/6_final.v $(HANDOFF_DIR)/gemv_engine/gemv_engine.v
	@cp $(TOP_RELEASE_RESULTS)/6_final.spef $(HANDOFF_DIR)/gemv_engine/gemv_engine.spef
	@VIEW_ODB=$(TOP_RELEASE_RESULTS)/6_final.odb VIEW_LEF=$(HANDOFF_DIR)/gemv_engine/gemv_engine.lef \
	  taskset -c $(TOP_ROUTE_CPUS) $(PNR_EXE) -exit flow/scripts/write_views.tcl > $(HANDOFF_DIR)/gemv_engine_lef.out 2>&1 \
	  && grep -q '^views: abstract' $(HANDOFF_DIR)/gemv_engine_lef.out || { tail -20 $(HANDOFF_DIR)/gemv_engine_lef.out; exit 1; }
	@for view in $(HANDOFF_CORNERS); do \
	  name=$${view%:*}; \
	  echo "handoff: gemv_engine $$name timing view"; \
	  $(top_route_flow) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=handoff_$$name \
	    CORNER=$${view#*:} VIEW_CORNER=$$name VIEW_ODB=$(TOP_RELEASE_RESULTS)/6_final.odb \
	    VIEW_SPEF=$(TOP_RELEASE_RESULTS)/6_final.spef VIEW_LIB=$(HANDOFF_DIR)/gemv_engine/gemv_engine_$$name.lib.new \
	    > $(HANDOFF_DIR)/gemv_engine_$$name.out 2>&1; \
	  grep -q '^views: ' $(HANDOFF_DIR)/gemv_engine_$$name.out && test -s $(HANDOFF_DIR)/gemv_engine/gemv_engine_$$name.lib.new \
	    || { tail -20 $(HANDOFF_DIR)/gemv_engine_$$name.out; exit 1; }; \
	  mv $(HANDOFF_DIR)/gemv_engine/gemv_engine_$$name.lib.new $(HANDOFF_DIR)/gemv_engine/gemv_engine_$$name.lib; \
	done
	@for level in gemv_partition gemv_engine; do \
	  if [ $$level = gemv_partition ]; then results=$(PARTITION_FINAL_RESULTS); libs="$(CHECK_LIBS_slow)"; \
	  else results=$(TOP_RELEASE_RESULTS); libs="$(CHECK_LIBS_slow) $(PARTITION_VIEW_slow)"; fi; \
	  for mode in $(HANDOFF_MODES); do \
	    echo "handoff: $$level $$mode constraints"; \
	    TIMING_LIBS="$$libs" TIMING_ODB=$$results/6_final.odb TIMING_SPEF=$$results/6_final.spef TIMING_SDC=constraints/$${level}$(GRADE_SUFFIX)_$$mode.sdc \
	      SDC_OUT=$(HANDOFF_DIR)/$$level/$${level}_$$mode.sdc \
	      taskset -c $(TOP_ROUTE_CPUS) $(PNR_EXE) -exit flow/scripts/write_sdc.tcl > $(HANDOFF_DIR)/$${level}_$$mode.out 2>&1 \
	      && grep -q '^handoff: ' $(HANDOFF_DIR)/$${level}_$$mode.out \
	      || { tail -20 $(HANDOFF_DIR)/$${level}_$$mode.out; exit 1; }; \
	  done; \
	done
	@mkdir -p $(HANDOFF_DIR)/scan
	@for level in gemv_partition gemv_engine; do \
	  if [ $$level = gemv_partition ]; then results=$(PARTITION_FINAL_RESULTS); own=8; below=; \
	  else results=$(TOP_RELEASE_RESULTS); own=4; below=gemv_partition; fi; \
	  echo "handoff: $$level scan map"; \
	  CHAIN_ODB=$$results/6_final.odb CHAIN_MAX_LENGTH=$(SCAN_MAX_LENGTH) CHAIN_TABLE=$(HANDOFF_DIR)/scan/$$level.chains \
	    CHAIN_BLOCK_TABLE=$${below:+$(HANDOFF_DIR)/scan/$$below.chains} \
	    taskset -c $(TOP_ROUTE_CPUS) $(PNR_EXE) -exit scripts/scan_chains.tcl > $(HANDOFF_DIR)/scan/$$level.out 2>&1 \
	    && grep -q '^scan-chains: PASS' $(HANDOFF_DIR)/scan/$$level.out \
	    || { grep '^scan-chains: FAIL' $(HANDOFF_DIR)/scan/$$level.out; tail -5 $(HANDOFF_DIR)/scan/$$level.out; exit 1; }; \
	  $(PYTHON) scripts/write_scan_map.py --level $$level --chains $(HANDOFF_DIR)/scan/$$level.chains \
	    --database $$results/6_final.odb --own-chains $$own --max-length $(SCAN_MAX_LENGTH) \
	    $${below:+--block-map $(HANDOFF_DIR)/$$below/$${below}_scan_map.txt} \
	    --output $(HANDOFF_DIR)/$$level/$${level}_scan_map.txt || exit 1; \
	done
	@echo "handoff: MBIST maps, checked against the plan"
	@$(PYTHON) scripts/write_mbist_map.py --plan doc/plan.rst \
	  --top-netlist $(TOP_RELEASE_RESULTS)/6_final.v --partition-netlist $(PARTITION_FINAL_RESULTS)/6_final.v \
	  --top-output $(HANDOFF_DIR)/gemv_engine/gemv_engine_mbist_map.txt \
	  --partition-output $(HANDOFF_DIR)/gemv_partition/gemv_partition_mbist_map.txt
	@cd $(HANDOFF_DIR) && find gemv_partition gemv_engine -type f | sort | xargs sha256sum > manifest.txt.new && mv manifest.txt.new manifest.txt
	@echo "handoff: $$(wc -l < $@) files in $(HANDOFF_DIR), listed with their hashes in manifest.txt"

# Power breakdown of a signed-off level
# LEVEL names the level's configuration, POWER_SIGNOFF_DIR its sign-off output folder and POWER_DIR the folder
# of the tables. A top takes each partition's power from the partition's sign-off output folder, POWER_BLOCK_DIR.
LEVEL ?= $(PARTITION_LEVEL)
POWER_SIGNOFF_DIR ?= $(SIGNOFF_DIR)/$(LEVEL)
POWER_BLOCK_DIR ?= $(SIGNOFF_DIR)/$(PARTITION_LEVEL)
POWER_DIR ?= $(BUILD_DIR)/power/$(LEVEL)
POWER_BREAKDOWN = $(PYTHON) scripts/power_breakdown.py --timer "$(POWER_TIMER)"

.PHONY: power-breakdown power-breakdown-case
power-breakdown:
	@$(POWER_BREAKDOWN) --signoff $(POWER_SIGNOFF_DIR) --config signoff/$(LEVEL).toml --out $(POWER_DIR) \
	  $(if $(filter gemv_engine%,$(LEVEL)),--block gemv_partition=$(POWER_BLOCK_DIR))

# The breakdown on a sign-off folder with a broken power table, and on one without its activity: both must fail
power-breakdown-case:
	@echo "power-breakdown: the breakdown must reject a power table with a broken line"
	$(call expect_failure,power-breakdown,$(CASE_LOGS)/power_breakdown_line.log,^power-breakdown: FAIL .*instances.tsv line 4: unparsed,\
	  $(POWER_BREAKDOWN) --signoff $(CASE_DIR)/power_breakdown/broken_line --config signoff/gemv_partition.toml \
	  --out $(CASE_LOGS)/power_breakdown)
	@echo "power-breakdown: the breakdown must reject a sign-off folder without the workload's activity"
	$(call expect_failure,power-breakdown,$(CASE_LOGS)/power_breakdown_missing.log,^power-breakdown: FAIL missing .*activity.tcl,\
	  $(POWER_BREAKDOWN) --signoff $(CASE_DIR)/power_breakdown/no_activity --config signoff/gemv_partition.toml \
	  --out $(CASE_LOGS)/power_breakdown)

CASE_TARGETS += power-breakdown-case
