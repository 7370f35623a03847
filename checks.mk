# Project checks beyond sign-off

include tools/checks_tools.mk

CHECKS_DIR := $(BUILD_DIR)/checks
RUN_SESSION := scripts/run_session.sh
CHECK_MODES := func mbist shift
CASE_DIR := tests/cases

# Targets of the specification
SLVT_LIMIT := 32
SRAM_SLACK_MIN := 40
CLOCK_INSERTION_LIMIT := 590
CLOCK_SKEW_LIMIT := 100
SCAN_MAX_LENGTH := 800

# The partition's share of the insertion, before derate, and the constraints' late derate
CLOCK_PARTITION_SHARE := 240
CLOCK_LATE_DERATE := 1.05

# Libraries of each corner
# The SRAMs have a typical view only, which both corners read.
CHECK_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
check_cell_libs = $(foreach vt,RVT LVT SLVT,\
  $(CHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
CHECK_MACRO_LIBS := $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeram7_128x64,$(CHECK_LIB_DIR)/$(macro).lib)
CHECK_LIBS_slow := $(call check_cell_libs,SS) $(CHECK_MACRO_LIBS)
CHECK_LIBS_fast := $(call check_cell_libs,FF) $(CHECK_MACRO_LIBS)
CHECK_TIMING_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(CHECK_LEFS)

# Databases of both levels
# The checks read the final database of each level, or its placement until it is routed.
TOP_FINAL_RESULTS ?= $(BUILD_DIR)/top_route/results/asap7/gemv_engine/eco
# The released top is that of release 1.2, the signed-off top of release 1.1 with the ECO of revision B, that
# of release 2.1, the grade's top with the ECO of revision C, or that of release 1.3, the routed top as built.
# A continued line would give the path a leading space, which a VAR=$(2) assignment in a recipe then runs as a
# command, so the choice stands on one line.
TOP_RELEASE_REVISION := $(BUILD_DIR)/top_route/results/asap7/gemv_engine/revision_$(if $(GRADE),c,b)
TOP_RELEASE_RESULTS ?= $(if $(filter lp,$(GRADE)),$(TOP_FINAL_RESULTS),$(TOP_RELEASE_REVISION))
CHECK_PARTITION_PLACED := $(call results,gemv_partition)/3_place.odb
CHECK_PARTITION_ROUTED := $(PARTITION_FINAL_RESULTS)/6_final.odb
CHECK_PARTITION_SPEF := $(PARTITION_FINAL_RESULTS)/6_final.spef
CHECK_TOP_PLACED := $(call results,gemv_engine)/3_place.odb
CHECK_TOP_ROUTED := $(TOP_RELEASE_RESULTS)/6_final.odb
CHECK_TOP_SPEF := $(TOP_RELEASE_RESULTS)/6_final.spef
CHECK_PARTITION_FINAL_NETLIST := $(PARTITION_FINAL_RESULTS)/6_final.v
CHECK_TOP_FINAL_NETLIST := $(TOP_RELEASE_RESULTS)/6_final.v
PARTITION_ROUTED := $(and $(wildcard $(CHECK_PARTITION_ROUTED)),$(wildcard $(CHECK_PARTITION_SPEF)))
TOP_ROUTED := $(and $(wildcard $(CHECK_TOP_ROUTED)),$(wildcard $(CHECK_TOP_SPEF)))
CHECK_PARTITION_DB := $(if $(PARTITION_ROUTED),$(CHECK_PARTITION_ROUTED),$(CHECK_PARTITION_PLACED))
CHECK_TOP_DB := $(if $(TOP_ROUTED),$(CHECK_TOP_ROUTED),$(CHECK_TOP_PLACED))
# The grade's chains are read on release 2.1's routed top, whose ECO put a spare flop into use off the chains
CHECK_TOP_SCAN := $(if $(and $(GRADE),$(TOP_ROUTED)),$(CHECK_TOP_ROUTED),$(CHECK_TOP_PLACED))

# Netlists of the databases, and the top's wires estimated from its placement until it is routed
CHECK_NETLISTS := $(CHECKS_DIR)/netlists
CHECK_TOP_ESTIMATE := $(CHECK_NETLISTS)/gemv_engine_estimate.spef
PARTITION_VIEW_slow := $(PARTITION_VIEWS)/gemv_partition_slow.lib

# Write a level's netlist, and the top's wire estimate while it is not routed
# The databases are read as they stand and never named as prerequisites, so that a check never starts the flow.
# $(1) level, $(2) database
define write_netlist
@mkdir -p $(CHECK_NETLISTS)
@test -f $(2) || { echo "check: FAIL $(1) has no database $(2)"; exit 1; }
@LEVEL_ODB=$(2) LEVEL_NETLIST=$(CHECK_NETLISTS)/$(1).v PLATFORM_DIR=$(PLATFORM_DIR) \
  LEVEL_ESTIMATE=$(if $(filter gemv_engine,$(1)),$(if $(TOP_ROUTED),,$(CHECK_TOP_ESTIMATE))) \
  LEVEL_LIBS="$(CHECK_LIBS_slow) $(PARTITION_VIEW_slow)" $(CHECK_PNR) scripts/write_level.tcl \
  > $(CHECK_NETLISTS)/$(1).log 2>&1 && grep -h '^level:' $(CHECK_NETLISTS)/$(1).log \
  || { tail -5 $(CHECK_NETLISTS)/$(1).log; echo "check: FAIL no netlist of $(1)"; exit 1; }
endef

# Each level's design as the timing sessions read it
PARTITION_TIMING := TIMING_ODB=$(CHECK_PARTITION_ROUTED) TIMING_SPEF="top $(CHECK_PARTITION_SPEF)" TIMING_TREE=1
FLAT_SPEF := top $(if $(TOP_ROUTED),$(CHECK_TOP_SPEF),estimate:$(CHECK_TOP_ESTIMATE)) \
  $(foreach index,0 1 2 3 4 5 6 7,u_part$(index) $(if $(PARTITION_ROUTED),$(CHECK_PARTITION_SPEF),missing))
FLAT_TIMING := TIMING_LEFS="$(CHECK_TIMING_LEFS)" TIMING_TOP=gemv_engine \
  TIMING_NETLISTS="$(CHECK_NETLISTS)/gemv_engine.v $(CHECK_NETLISTS)/gemv_partition.v" \
  TIMING_SPEF="$(FLAT_SPEF)" TIMING_TREE=$(if $(TOP_ROUTED),1,0) TIMING_PORT_REFERENCE=top

# Run a timing script in each mode at both corners, counting the failed sessions
# $(1) tag, $(2) script, $(3) log folder, $(4) level of the constraints, $(5) variables of the session
define timing_sessions
for corner in slow fast; do \
  if [ $$corner = slow ]; then libs="$(CHECK_LIBS_slow)"; else libs="$(CHECK_LIBS_fast)"; fi; \
  for mode in $(CHECK_MODES); do \
    echo "$(1): $$mode mode at the $$corner corner"; \
    $(RUN_SESSION) $(1) $(3)/$${mode}_$$corner.log env TIMING_LIBS="$$libs" TIMING_CORNER=$$corner \
      TIMING_MODE=$$mode TIMING_SDC=constraints/$(4)$(GRADE_SUFFIX)_$$mode.sdc PLATFORM_DIR=$(PLATFORM_DIR) $(5) \
      $(CHECK_PNR) $(2) || failed=$$((failed + 1)); \
  done; \
done
endef

.PHONY: checks check-cases check-slvt check-sram-slack check-clock-tree check-flat-timing \
        check-scan-shift check-four-state check-slvt-case check-sram-slack-case check-sram-slack-gate-case \
        check-clock-tree-case \
        check-clock-slew-case check-flat-timing-case check-scan-shift-case check-four-state-case \
        check-mbist-map-case check-scan-map-case check-eco-map-case check-eco-map-c-case check-revision-b-gates \
        check-spare-reach \
        check-spare-reach-case

# SLVT share of each level and of the whole engine
check-slvt:
	$(call write_netlist,gemv_partition,$(CHECK_PARTITION_DB))
	$(call write_netlist,gemv_engine,$(CHECK_TOP_DB))
	@echo "slvt: partition from $(notdir $(CHECK_PARTITION_DB)), top from $(notdir $(CHECK_TOP_DB))"
	@$(PYTHON) scripts/check_slvt.py --limit $(SLVT_LIMIT) \
	  --level gemv_partition:8:$(CHECK_NETLISTS)/gemv_partition.v --level gemv_engine:1:$(CHECK_NETLISTS)/gemv_engine.v

# Setup slack of the functional paths into and out of every SRAM
# The partition's routed database covers the SRAMs of all eight copies. Until the top is routed its
# three SRAMs are timed on the placement with an ideal clock, for information, and the check fails.
# Release 1.3 puts a clock gate in front of every SRAM. A late gate enable loses the SRAM's clock edge as a
# late chip enable loses the access, so there the enable of each gate is judged too, in the functional and
# MBIST modes, and the top is timed flat with its eight partitions, which covers all 43 SRAMs and gates.
# Each session is MODE:GROUPS, the groups joined by +.
SRAM_GATED := $(filter lp,$(GRADE))
SRAM_SESSIONS := $(if $(SRAM_GATED),func:inputs+outputs+gate mbist:gate,func:inputs+outputs)
SRAM_TOP_TIMING := $(if $(SRAM_GATED),TIMING_LIBS="$(CHECK_LIBS_slow)" $(FLAT_TIMING),\
  TIMING_LIBS="$(CHECK_LIBS_slow) $(PARTITION_VIEW_slow)" TIMING_ODB=$(CHECK_TOP_ROUTED) TIMING_SPEF="top $(CHECK_TOP_SPEF)" TIMING_TREE=1)
SRAM_TOP_TEXT := $(if $(SRAM_GATED),all 43 SRAMs flat,its 3 SRAMs against the partition's view)
SRAM_PASS_TEXT := $(if $(SRAM_GATED),all 43 SRAMs and their clock gates' enables keep,all 43 SRAMs keep)

check-sram-slack:
	$(if $(SRAM_GATED),$(call write_netlist,gemv_partition,$(CHECK_PARTITION_DB)))
	$(if $(SRAM_GATED),$(call write_netlist,gemv_engine,$(CHECK_TOP_DB)))
	@failed=0; sessions=0; \
	for session in $(SRAM_SESSIONS); do \
	  mode=$${session%%:*}; groups="$$(echo $${session#*:} | tr + ' ')"; \
	  sessions=$$((sessions + 2)); \
	  if [ -n "$(PARTITION_ROUTED)" ]; then \
	    echo "sram-slack: gemv_partition $$mode mode ($$groups) from $(CHECK_PARTITION_ROUTED), its 5 SRAMs stand for the 40 of the eight copies"; \
	    $(RUN_SESSION) sram-slack $(CHECKS_DIR)/sram_slack/gemv_partition_$$mode.log env TIMING_LIBS="$(CHECK_LIBS_slow)" \
	      TIMING_CORNER=slow TIMING_MODE=$$mode TIMING_SDC=constraints/$(PARTITION_LEVEL)_$$mode.sdc $(PARTITION_TIMING) \
	      SRAM_GROUPS="$$groups" SRAM_GATES=$(if $(SRAM_GATED),1,0) SRAM_SLACK_MIN=$(SRAM_SLACK_MIN) \
	      SRAM_PATHS=$(CHECKS_DIR)/sram_slack/gemv_partition_$$mode.paths \
	      $(CHECK_PNR) scripts/check_sram_slack.tcl || failed=$$((failed + 1)); \
	  else \
	    echo "sram-slack: FAIL gemv_partition has no routed database ($(CHECK_PARTITION_ROUTED))"; failed=$$((failed + 1)); \
	  fi; \
	  if [ -n "$(TOP_ROUTED)" ]; then \
	    echo "sram-slack: gemv_engine $$mode mode ($$groups) from $(CHECK_TOP_ROUTED), $(SRAM_TOP_TEXT)"; \
	    $(RUN_SESSION) sram-slack $(CHECKS_DIR)/sram_slack/gemv_engine_$$mode.log env $(SRAM_TOP_TIMING) \
	      TIMING_CORNER=slow TIMING_MODE=$$mode TIMING_SDC=constraints/$(TOP_LEVEL)_$$mode.sdc \
	      SRAM_GROUPS="$$groups" SRAM_GATES=$(if $(SRAM_GATED),1,0) SRAM_SLACK_MIN=$(SRAM_SLACK_MIN) \
	      SRAM_PATHS=$(CHECKS_DIR)/sram_slack/gemv_engine_$$mode.paths \
	      $(CHECK_PNR) scripts/check_sram_slack.tcl || failed=$$((failed + 1)); \
	  else \
	    echo "sram-slack: gemv_engine is not routed, so its SRAMs are estimated from $(CHECK_TOP_PLACED)"; \
	    $(RUN_SESSION) sram-slack $(CHECKS_DIR)/sram_slack/gemv_engine_$$mode.log env \
	      TIMING_LIBS="$(CHECK_LIBS_slow) $(PARTITION_VIEW_slow)" TIMING_CORNER=slow TIMING_MODE=$$mode \
	      TIMING_SDC=constraints/$(TOP_LEVEL)_$$mode.sdc TIMING_ODB=$(CHECK_TOP_PLACED) TIMING_SPEF="top placement" \
	      TIMING_TREE=0 SRAM_ESTIMATE=1 SRAM_GROUPS="$$groups" SRAM_GATES=$(if $(SRAM_GATED),1,0) \
	      SRAM_SLACK_MIN=$(SRAM_SLACK_MIN) SRAM_PATHS=$(CHECKS_DIR)/sram_slack/gemv_engine_$$mode.paths \
	      PLATFORM_DIR=$(PLATFORM_DIR) $(CHECK_PNR) scripts/check_sram_slack.tcl; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "sram-slack: FAIL $$failed of $$sessions sessions"; exit 1; fi; \
	echo "sram-slack: PASS $(SRAM_PASS_TEXT) $(SRAM_SLACK_MIN) ps"

# Clock insertion and skew in every mode at both corners
# Until the top is routed, the partition is checked alone against its share, and the check fails.
check-clock-tree:
	$(if $(TOP_ROUTED),$(call write_netlist,gemv_partition,$(CHECK_PARTITION_DB)))
	$(if $(TOP_ROUTED),$(call write_netlist,gemv_engine,$(CHECK_TOP_DB)))
	@failed=0; \
	if [ -n "$(TOP_ROUTED)" ]; then \
	  echo "clock-tree: flat across gemv_engine and its eight partitions"; \
	  $(call timing_sessions,clock-tree,scripts/check_clock_tree.tcl,$(CHECKS_DIR)/clock_tree,gemv_engine,\
	    $(FLAT_TIMING) CLOCK_SCOPE=flat $(CLOCK_LIMITS)); \
	elif [ -n "$(PARTITION_ROUTED)" ]; then \
	  echo "clock-tree: the top is not routed, so gemv_partition is checked alone against its share"; \
	  $(call timing_sessions,clock-tree,scripts/check_clock_tree.tcl,$(CHECKS_DIR)/clock_tree,gemv_partition,\
	    $(PARTITION_TIMING) CLOCK_SCOPE=partition $(CLOCK_LIMITS)); \
	  echo "clock-tree: FAIL flat insertion and skew not measured, since the top has no routed database ($(CHECK_TOP_ROUTED))"; \
	  failed=$$((failed + 1)); \
	else \
	  echo "clock-tree: FAIL no routed database of either level"; failed=1; \
	fi; \
	if [ $$failed -ne 0 ]; then echo "clock-tree: FAIL, $$failed parts failed"; exit 1; fi; \
	echo "clock-tree: PASS every mode at both corners"

CLOCK_LIMITS = CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
  CLOCK_SHARE=$(CLOCK_PARTITION_SHARE) CLOCK_LATE_DERATE=$(CLOCK_LATE_DERATE) $(GRADE_CLOCK_PLAN)

# The clock plan of a grade: the trunk's share to the partition clock pins before derate, and the mean arrival
# of the top's registers at both corners, which the integration guide gives the DMA and the vector unit as
# their clock reference. Each tolerance is held under the smallest flat slack of a port path, so that a build
# within it cannot take more than the interface's margin.
# The 1.3 GHz grade keeps release 2.0's measured mean (run U5, smallest port slack 7.7 ps). Release 1.3 keeps
# release 1.2's (334.1 ps slow and 224.1 ps fast in the flow report of R5) within 10 ps, under its smallest flat
# port slack (16.6 ps, hold from fill_tdata at the fast corner, layout L5).
GRADE_CLOCK_PLAN_1g3 := CLOCK_TRUNK_SHARE=280 CLOCK_TOP_MEAN=346.4 CLOCK_TOP_MEAN_FAST=232.0 CLOCK_TOP_TOLERANCE=7.5
GRADE_CLOCK_PLAN_lp := CLOCK_TRUNK_SHARE=280 CLOCK_TOP_MEAN=334.1 CLOCK_TOP_MEAN_FAST=224.1 CLOCK_TOP_TOLERANCE=10
GRADE_CLOCK_PLAN := $(if $(GRADE),$(GRADE_CLOCK_PLAN_$(GRADE)))

# Flat setup and hold across both levels in every mode at both corners
check-flat-timing:
	$(call write_netlist,gemv_partition,$(CHECK_PARTITION_DB))
	$(call write_netlist,gemv_engine,$(CHECK_TOP_DB))
	@failed=0; \
	echo "flat-timing: top from $(CHECK_TOP_DB), partitions from $(CHECK_PARTITION_DB)"; \
	$(if $(TOP_ROUTED),,echo "flat-timing: the top is not routed, so its clock is ideal and its wires are estimated from the placement";) \
	$(call timing_sessions,flat-timing,scripts/check_flat_timing.tcl,$(CHECKS_DIR)/flat_timing,gemv_engine,\
	  $(FLAT_TIMING) FLAT_PATHS=$(CHECKS_DIR)/flat_timing/$${mode}_$$corner.paths); \
	if [ $$failed -ne 0 ]; then echo "flat-timing: FAIL $$failed of 6 sessions"; exit 1; fi; \
	echo "flat-timing: PASS every mode at both corners"

# Scan shift through every chain of the placed netlists
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_MODELS := tb/sram_fault_pkg.sv $(wildcard models/fakeram*.sv)

check-scan-shift:
	@mkdir -p $(SCAN_DIR)
	@failed=0; \
	echo "scan-chains: gemv_partition from $(CHECK_PARTITION_PLACED)"; \
	$(RUN_SESSION) scan-chains $(SCAN_DIR)/gemv_partition_chains.log env CHAIN_ODB=$(CHECK_PARTITION_PLACED) \
	  CHAIN_MAX_LENGTH=$(SCAN_MAX_LENGTH) CHAIN_TABLE=$(SCAN_DIR)/gemv_partition.chains \
	  CHAIN_NETLIST=$(SCAN_DIR)/gemv_partition.v $(CHECK_PNR) scripts/scan_chains.tcl || failed=$$((failed + 1)); \
	echo "scan-chains: gemv_engine from $(CHECK_TOP_SCAN)"; \
	$(RUN_SESSION) scan-chains $(SCAN_DIR)/gemv_engine_chains.log env CHAIN_ODB=$(CHECK_TOP_SCAN) \
	  CHAIN_MAX_LENGTH=$(SCAN_MAX_LENGTH) CHAIN_TABLE=$(SCAN_DIR)/gemv_engine.chains \
	  CHAIN_BLOCK_TABLE=$(SCAN_DIR)/gemv_partition.chains CHAIN_NETLIST=$(SCAN_DIR)/gemv_engine.v \
	  $(CHECK_PNR) scripts/scan_chains.tcl || failed=$$((failed + 1)); \
	$(PYTHON) scripts/scan_shift.py cells --kit-models $(PLATFORM_DIR)/verilog/stdcell --output $(SCAN_DIR)/cells.v \
	  || failed=$$((failed + 1)); \
	for level in gemv_partition gemv_engine; do \
	  netlists=$(SCAN_DIR)/gemv_partition.v; \
	  if [ $$level = gemv_engine ]; then netlists="$$netlists $(SCAN_DIR)/gemv_engine.v"; fi; \
	  $(PYTHON) scripts/scan_shift.py bench --chains $(SCAN_DIR)/$$level.chains --netlist $(SCAN_DIR)/$$level.v \
	    --top $$level --output $(SCAN_DIR)/$${level}_bench.sv || failed=$$((failed + 1)); \
	  printf '%s\n' $(SCAN_DIR)/cells.v $(SCAN_MODELS) $$netlists $(SCAN_DIR)/$${level}_bench.sv > $(SCAN_DIR)/$$level.f; \
	  echo "scan-shift: simulating $$level"; \
	  $(RUN_SESSION) scan-shift $(SCAN_DIR)/$${level}_sim.log $(call check_sim_gates,$(SCAN_DIR)/$$level.f,scan_shift_bench); \
	  $(PYTHON) scripts/scan_shift.py judge --chains $(SCAN_DIR)/$$level.chains --log $(SCAN_DIR)/$${level}_sim.log \
	    --top $$level || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "scan-shift: FAIL $$failed steps"; exit 1; fi; \
	echo "scan-shift: PASS every chain of both levels"

# Control outputs after reset, from an unknown state
FOUR_STATE_DIR := $(CHECKS_DIR)/four_state
# The 1.3 GHz grade's released top is release 2.1, whose RTL is the revision-C copy
FOUR_STATE_RELEASE_RTL := $(if $(filter 1g3,$(GRADE)),$(ECO_REVISION_C_RTL),$(GRADE_RTL))
FOUR_STATE_FILES = $(if $(filter 1g3,$(GRADE)),$(patsubst $(BUILD_DIR)/rtl/%,$(ECO_REVISION_C_DIR)/rtl/%,$(RTL_FILES)),$(RTL_FILES)) \
  tb/sram_fault_pkg.sv models/ICGx1_ASAP7_75t_R.sv $(wildcard models/fakeram*.sv)

check-four-state: $(FOUR_STATE_RELEASE_RTL)
	@mkdir -p $(FOUR_STATE_DIR)
	@failed=0; \
	for level in engine partition; do \
	  printf '%s\n' $(FOUR_STATE_FILES) tests/four_state/$${level}_reset.sv > $(FOUR_STATE_DIR)/$$level.f; \
	  $(RUN_SESSION) four-state $(FOUR_STATE_DIR)/$$level.log \
	    $(call check_sim,$(FOUR_STATE_DIR)/$$level.f,$${level}_reset) || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "four-state: FAIL $$failed of 2 levels"; exit 1; fi; \
	echo "four-state: PASS both levels"

# Distance from every top-level unit to the nearest island of spare cells, on the released top
# The plan's reach is 85 um, within which a change of a few gates routes without repeaters (plan, Spare cells).
SPARE_REACH_MAX := 85
SPARE_REACH_UNITS := u_ingress u_command_unit u_sequencer u_result_collector u_fill_port u_request_queue

check-spare-reach:
	@mkdir -p $(CHECKS_DIR)
	@test -f $(TOP_RELEASE_DIR)/final.def || { echo "spare-reach: FAIL no released top $(TOP_RELEASE_DIR)/final.def"; exit 1; }
	@$(PYTHON) scripts/spare_reach.py $(TOP_RELEASE_DIR)/final.def --max-reach $(SPARE_REACH_MAX) \
	  $(addprefix --require ,$(SPARE_REACH_UNITS)) --output $(CHECKS_DIR)/spare_reach.txt

# Every check, each run to its end
# Release 1.2 also runs revision B's test on the routed tops of releases 1.1 and 1.2.
CHECK_TARGETS := check-slvt check-sram-slack check-clock-tree check-flat-timing check-scan-shift check-four-state \
  check-spare-reach $(if $(GRADE),,check-revision-b-gates)

checks:
	@passed=0; failed=0; \
	for target in $(CHECK_TARGETS); do \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "checks: $$target FAILED"; fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Faulty inputs that each check must reject
# $(1) tag, $(2) log, $(3) line that the rejection must show, $(4) command
define expect_failure
@mkdir -p $(dir $(2))
@if $(4) > $(2) 2>&1; then cat $(2); echo "$(1): FAIL the faulty input was accepted"; exit 1; fi
@grep -q -- '$(3)' $(2) || { cat $(2); echo "$(1): FAIL the faulty input was rejected for another reason"; exit 1; }
@grep -h -- '$(3)' $(2)
@echo "$(1): the faulty input was rejected"
endef

CASE_LOGS := $(CHECKS_DIR)/cases

check-slvt-case:
	@echo "slvt: the check must reject a netlist with 3 SLVT cells of 5"
	$(call expect_failure,slvt,$(CASE_LOGS)/slvt.log,^slvt: FAIL slvt_heavy,\
	  $(PYTHON) scripts/check_slvt.py --limit $(SLVT_LIMIT) --level slvt_heavy:1:$(CASE_DIR)/slvt/slvt_heavy.v)

check-sram-slack-case:
	@echo "sram-slack: the check must reject an SRAM address that comes through 60 inverters"
	$(call expect_failure,sram-slack,$(CASE_LOGS)/sram_slack.log,^sram-slack: .* FAIL u_macro inputs,\
	  $(RUN_SESSION) sram-slack $(CASE_LOGS)/sram_slack_session.log env TIMING_LIBS="$(CHECK_LIBS_slow)" \
	  TIMING_CORNER=slow TIMING_MODE=case TIMING_LEFS="$(CHECK_TIMING_LEFS)" TIMING_TOP=slow_address \
	  TIMING_NETLISTS=$(CASE_DIR)/sram_slack/slow_address.v TIMING_SDC=$(CASE_DIR)/sram_slack/slow_address.sdc \
	  TIMING_SPEF= TIMING_TREE=1 SRAM_SLACK_MIN=$(SRAM_SLACK_MIN) SRAM_PATHS=$(CASE_LOGS)/sram_slack.paths \
	  $(CHECK_PNR) scripts/check_sram_slack.tcl)

# The gate's enable comes through 46 inverters, which leave it about 19 ps of slack: it meets the clock, so
# only the 40 ps of the specification rejects it, while the SRAM's own pins keep their slack.
SRAM_GATE_CASE_INVERTERS := 46

check-sram-slack-gate-case:
	@echo "sram-slack: the check must reject an SRAM clock gate enable that meets the clock but not 40 ps"
	@mkdir -p $(CASE_LOGS)
	@$(PYTHON) $(CASE_DIR)/sram_slack/slow_gate_enable.py $(SRAM_GATE_CASE_INVERTERS) $(CASE_LOGS)/slow_gate_enable.v
	$(call expect_failure,sram-slack,$(CASE_LOGS)/sram_slack_gate.log,^sram-slack: .* FAIL u_macro gate worst [0-9],\
	  $(RUN_SESSION) sram-slack $(CASE_LOGS)/sram_slack_gate_session.log env TIMING_LIBS="$(CHECK_LIBS_slow)" \
	  TIMING_CORNER=slow TIMING_MODE=case TIMING_LEFS="$(CHECK_TIMING_LEFS)" TIMING_TOP=slow_gate_enable \
	  TIMING_NETLISTS=$(CASE_LOGS)/slow_gate_enable.v TIMING_SDC=$(CASE_DIR)/sram_slack/slow_address.sdc \
	  TIMING_SPEF= TIMING_TREE=1 SRAM_GROUPS="inputs outputs gate" SRAM_GATES=1 SRAM_SLACK_MIN=$(SRAM_SLACK_MIN) \
	  SRAM_PATHS=$(CASE_LOGS)/sram_slack_gate.paths $(CHECK_PNR) scripts/check_sram_slack.tcl)

check-clock-tree-case:
	@echo "clock-tree: the check must reject a flop behind 40 clock buffers"
	$(call expect_failure,clock-tree,$(CASE_LOGS)/clock_tree.log,^clock-tree: .* FAIL insertion,\
	  $(RUN_SESSION) clock-tree $(CASE_LOGS)/clock_tree_session.log env TIMING_LIBS="$(CHECK_LIBS_slow)" \
	  TIMING_CORNER=slow TIMING_MODE=case TIMING_LEFS="$(CHECK_TIMING_LEFS)" TIMING_TOP=deep_clock \
	  TIMING_NETLISTS=$(CASE_DIR)/clock_tree/deep_clock.v TIMING_SDC=$(CASE_DIR)/clock_tree/deep_clock.sdc \
	  TIMING_SPEF= TIMING_TREE=1 CLOCK_SCOPE=flat $(CLOCK_LIMITS) $(CHECK_PNR) scripts/check_clock_tree.tcl)
	@grep -h '^clock-tree: .* FAIL skew' $(CASE_LOGS)/clock_tree.log

check-clock-slew-case:
	@echo "clock-tree: the check must reject a clock net that a BUFx2 drives over 60 fF"
	$(call expect_failure,clock-tree,$(CASE_LOGS)/clock_slew.log,^clock-tree: .* FAIL clock slew,\
	  $(RUN_SESSION) clock-tree $(CASE_LOGS)/clock_slew_session.log env TIMING_LIBS="$(CHECK_LIBS_slow)" \
	  TIMING_CORNER=slow TIMING_MODE=case TIMING_LEFS="$(CHECK_TIMING_LEFS)" TIMING_TOP=weak_clock \
	  TIMING_NETLISTS=$(CASE_DIR)/clock_slew/weak_clock.v TIMING_SDC=$(CASE_DIR)/clock_slew/weak_clock.sdc \
	  TIMING_SPEF= TIMING_TREE=1 CLOCK_SCOPE=flat $(CLOCK_LIMITS) $(CHECK_PNR) scripts/check_clock_tree.tcl)
	@! grep -h '^clock-tree: .* FAIL \(insertion\|skew\)' $(CASE_LOGS)/clock_slew.log

check-eco-map-case: $(BUILD_DIR)/eco/revision_b/map/edits.tcl
	@echo "eco-map: the ECO's check must reject a change that leaves the flag of a channel out"
	$(call expect_failure,eco-map,$(CASE_LOGS)/eco_map.log,^eco: FAIL the patched netlist still differs,\
	  $(PYTHON) scripts/eco_revision_b.py --cells new --fault no-flag --old $(TOP_FINAL_RESULTS)/6_final.v \
	  --def $(TOP_FINAL_RESULTS)/6_final.def --new $(ECO_REVISION_B_DIR)/synth/synth.v \
	  --liberty $(PLATFORM_DIR)/lib/NLDM --tcl $(CASE_LOGS)/eco_map.tcl --report $(CASE_LOGS)/eco_map.rpt)

# Revision C's mapping on release 2.0's top must reject a restart that beats reset (design review, C3)
check-eco-map-c-case: $(ECO_REVISION_C_DIR)/map/edits.tcl
	$(if $(GRADE),,$(error make: check-eco-map-c-case needs GRADE=1g3))
	@echo "eco-map: the ECO's check must reject a restart that a reset in the same cycle does not stop"
	$(call expect_failure,eco-map,$(CASE_LOGS)/eco_map_c.log,^eco: FAIL the patched netlist differs,\
	  $(PYTHON) scripts/eco_revision_c.py --cells new --fault no-reset-gate --old $(TOP_FINAL_RESULTS)/6_final.v \
	  --def $(TOP_FINAL_RESULTS)/6_final.def --new $(ECO_REVISION_C_DIR)/synth/synth.v \
	  --liberty $(PLATFORM_DIR)/lib/NLDM --tcl $(CASE_LOGS)/eco_map_c.tcl --report $(CASE_LOGS)/eco_map_c.rpt)

check-mbist-map-case:
	@echo "mbist-map: the map must disagree with a plan whose two weight-bank columns are swapped"
	@mkdir -p $(CASE_LOGS)/mbist_map
	@sed -f $(CASE_DIR)/mbist_map/swapped_columns.sed doc/plan.rst > $(CASE_LOGS)/mbist_map/plan.rst
	$(call expect_failure,mbist-map,$(CASE_LOGS)/mbist_map.log,^mbist-map: FAIL u_part0/u_wbank1 has flag 4,\
	  $(PYTHON) scripts/write_mbist_map.py --plan $(CASE_LOGS)/mbist_map/plan.rst \
	  --top-netlist $(CHECK_TOP_FINAL_NETLIST) --partition-netlist $(CHECK_PARTITION_FINAL_NETLIST) \
	  --top-output $(CASE_LOGS)/mbist_map/top.txt --partition-output $(CASE_LOGS)/mbist_map/partition.txt)

check-scan-map-case:
	@echo "scan-map: the map must reject a top chain whose partition chain is longer than the partition's map gives"
	$(call expect_failure,scan-map,$(CASE_LOGS)/scan_map.log,^scan-map: FAIL .*the gemv_partition map gives,\
	  $(PYTHON) scripts/write_scan_map.py --level stale_top --chains $(CASE_DIR)/scan_map/stale_top.chains \
	  --database $(CASE_DIR)/scan_map/stale_top.chains --own-chains 1 --max-length $(SCAN_MAX_LENGTH) \
	  --block-map $(CASE_DIR)/scan_map/stale_partition_scan_map.txt --output $(CASE_LOGS)/scan_map.txt)

check-scan-spare-case:
	@echo "scan-chains: the trace must reject a plain flop off the chains, and list a spare flop apart"
	@mkdir -p $(CASE_LOGS)/scan_spare
	$(call expect_failure,scan-chains,$(CASE_LOGS)/scan_spare.log,^scan-chains: FAIL 1 flops of stray_flop are neither scan flops nor spare flops,\
	  env CHAIN_LEFS="$(CHECK_TIMING_LEFS)" CHAIN_VERILOG=$(CASE_DIR)/scan_map/stray_flop.v CHAIN_TOP=stray_flop \
	  CHAIN_MAX_LENGTH=$(SCAN_MAX_LENGTH) CHAIN_TABLE=$(CASE_LOGS)/scan_spare/stray_flop.chains \
	  $(CHECK_PNR) scripts/scan_chains.tcl)
	@grep -qx 'spare_00_dff' $(CASE_LOGS)/scan_spare/stray_flop.chains.spare \
	  || { echo "scan-chains: FAIL the spare flop is not listed apart"; exit 1; }
	@echo "scan-chains: the spare flop is listed apart"

check-flat-timing-case:
	@echo "flat-timing: the check must reject a path of 30 inverters inside a block"
	$(call expect_failure,flat-timing,$(CASE_LOGS)/flat_timing.log,^flat-timing: .* FAIL setup,\
	  $(RUN_SESSION) flat-timing $(CASE_LOGS)/flat_timing_session.log env TIMING_LIBS="$(CHECK_LIBS_slow)" \
	  TIMING_CORNER=slow TIMING_MODE=case TIMING_LEFS="$(CHECK_TIMING_LEFS)" TIMING_TOP=slow_top \
	  TIMING_NETLISTS=$(CASE_DIR)/flat_timing/slow_block.v TIMING_SDC=$(CASE_DIR)/flat_timing/slow_block.sdc \
	  TIMING_SPEF="top $(CASE_DIR)/flat_timing/slow_top.spef u_block $(CASE_DIR)/flat_timing/slow_block.spef" \
	  TIMING_TREE=1 FLAT_PATHS=$(CASE_LOGS)/flat_timing.paths $(CHECK_PNR) scripts/check_flat_timing.tcl)
	@! grep -h 'no extracted parasitics' $(CASE_LOGS)/flat_timing.log

check-scan-shift-case:
	@echo "scan-shift: the check must reject a chain whose middle flop has its scan enable tied low"
	@mkdir -p $(CASE_LOGS)/scan
	@$(RUN_SESSION) scan-chains $(CASE_LOGS)/scan/chains.log env CHAIN_LEFS="$(CHECK_TIMING_LEFS)" \
	  CHAIN_VERILOG=$(CASE_DIR)/scan_shift/stuck_enable.v CHAIN_TOP=stuck_enable CHAIN_MAX_LENGTH=$(SCAN_MAX_LENGTH) \
	  CHAIN_TABLE=$(CASE_LOGS)/scan/stuck_enable.chains CHAIN_NETLIST=$(CASE_LOGS)/scan/stuck_enable.v \
	  $(CHECK_PNR) scripts/scan_chains.tcl
	@$(PYTHON) scripts/scan_shift.py cells --kit-models $(PLATFORM_DIR)/verilog/stdcell --output $(CASE_LOGS)/scan/cells.v
	@$(PYTHON) scripts/scan_shift.py bench --chains $(CASE_LOGS)/scan/stuck_enable.chains \
	  --netlist $(CASE_LOGS)/scan/stuck_enable.v --top stuck_enable --output $(CASE_LOGS)/scan/bench.sv
	@printf '%s\n' $(CASE_LOGS)/scan/cells.v $(CASE_LOGS)/scan/stuck_enable.v $(CASE_LOGS)/scan/bench.sv \
	  > $(CASE_LOGS)/scan/case.f
	@$(call check_sim_gates,$(CASE_LOGS)/scan/case.f,scan_shift_bench) > $(CASE_LOGS)/scan/sim.log 2>&1; true
	$(call expect_failure,scan-shift,$(CASE_LOGS)/scan_shift.log,^scan-shift: FAIL stuck_enable chain 1:,\
	  $(PYTHON) scripts/scan_shift.py judge --chains $(CASE_LOGS)/scan/stuck_enable.chains \
	  --log $(CASE_LOGS)/scan/sim.log --top stuck_enable)
	@! grep -h '^scan-shift: FAIL stuck_enable chain 0' $(CASE_LOGS)/scan_shift.log

check-four-state-case:
	@echo "four-state: the check must reject a partition whose fill_credit has no reset"
	@mkdir -p $(CASE_LOGS)
	@printf '%s\n' $(CASE_DIR)/four_state/unreset_credit.sv tests/four_state/partition_reset.sv > $(CASE_LOGS)/four_state.f
	$(call expect_failure,four-state,$(CASE_LOGS)/four_state.log,^four-state: fill_credit .* unknown in,\
	  $(RUN_SESSION) four-state $(CASE_LOGS)/four_state_session.log \
	  $(call check_sim,$(CASE_LOGS)/four_state.f,partition_reset))

check-spare-reach-case:
	@echo "spare-reach: the check must reject a top whose ingress is 300 um from the nearest island"
	$(call expect_failure,spare-reach,$(CASE_LOGS)/spare_reach.log,^spare-reach: FAIL u_ingress is,\
	  $(PYTHON) scripts/spare_reach.py $(CASE_DIR)/spare_reach/far_island.def --max-reach $(SPARE_REACH_MAX) \
	  --require u_ingress)
	@! grep -h '^spare-reach: FAIL u_fill_port' $(CASE_LOGS)/spare_reach.log

# Release 1.3's patch must gate the SRAM clocks without a register or latch of its own.
.PHONY: check-power-patch check-power-patch-case
check-power-patch:
	@$(PYTHON) scripts/check_power_patch.py power/release_1_3.patch

check-power-patch-case:
	@echo "power-patch: the check must reject a gate whose enable is registered"
	$(call expect_failure,power-patch,$(CASE_LOGS)/power_patch.log,^power-patch: rtl/sram_256x64.sv: .* adds an always_ff block,\
	  $(PYTHON) scripts/check_power_patch.py $(CASE_DIR)/power_patch/late_enable.patch)

# Release 1.3's run check of the SRAM gate assertions, on a fresh log of the partition's MBIST run with one
# fault written into it at a time. It needs GRADE=lp, so check-cases leaves it out.
GATE_RUN_CASES := $(CASE_LOGS)/sram_gate
gate_run_check = $(PYTHON) scripts/check_gate_runs.py --srams $(POWER_SRAMS_partition_tb) --need $(POWER_NEED_mbist)

.PHONY: check-gate-runs-case
check-gate-runs-case: $(GRADE_RTL)
	$(if $(filter lp,$(GRADE)),,$(error make: check-gate-runs-case needs GRADE=lp))
	@echo "sram_gate: the run check must pass the partition's MBIST run and reject each fault written into its log"
	@mkdir -p $(GATE_RUN_CASES)
	@$(call power_gate_sim,partition_tb,mbist,$(GATE_RUN_CASES)/mbist.log); \
	  $(gate_run_check) $(GATE_RUN_CASES)/mbist.log
	@for fault in failed_sram missing_sram unparsed_line no_mbist bench_failed; do \
	  sed -f $(CASE_DIR)/sram_gate/$$fault.sed $(GATE_RUN_CASES)/mbist.log > $(GATE_RUN_CASES)/$$fault.log; \
	  ! cmp -s $(GATE_RUN_CASES)/mbist.log $(GATE_RUN_CASES)/$$fault.log \
	    || { echo "sram_gate: FAIL $$fault.sed changed nothing"; exit 1; }; \
	done
	$(call expect_failure,sram_gate,$(GATE_RUN_CASES)/failed_sram.out,^sram_gate: .*u_wbank2_gate_check: FAIL with 3 errors,\
	  $(gate_run_check) $(GATE_RUN_CASES)/failed_sram.log)
	$(call expect_failure,sram_gate,$(GATE_RUN_CASES)/missing_sram.out,^sram_gate: 4 SRAMs reported. not 5,\
	  $(gate_run_check) $(GATE_RUN_CASES)/missing_sram.log)
	$(call expect_failure,sram_gate,$(GATE_RUN_CASES)/unparsed_line.out,^sram_gate: unparsed line: .*u_wbank0_gate_check,\
	  $(gate_run_check) $(GATE_RUN_CASES)/unparsed_line.log)
	$(call expect_failure,sram_gate,$(GATE_RUN_CASES)/no_mbist.out,^sram_gate: .*u_wbank3_gate_check: no cycles in MBIST,\
	  $(gate_run_check) $(GATE_RUN_CASES)/no_mbist.log)
	$(call expect_failure,sram_gate,$(GATE_RUN_CASES)/bench_failed.out,^sram_gate: the bench did not pass,\
	  $(gate_run_check) $(GATE_RUN_CASES)/bench_failed.log)
	$(call expect_failure,sram_gate,$(GATE_RUN_CASES)/no_log.out,^sram_gate: FAIL .*No such file,\
	  $(gate_run_check) $(GATE_RUN_CASES)/no_such_run.log)

CASE_TARGETS := check-slvt-case check-sram-slack-case check-sram-slack-gate-case check-clock-tree-case check-clock-slew-case \
  check-flat-timing-case check-scan-shift-case check-four-state-case check-mbist-map-case check-scan-map-case \
  check-scan-spare-case check-eco-map-case check-spare-reach-case check-power-patch-case

check-cases:
	@passed=0; failed=0; \
	for target in $(CASE_TARGETS); do \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "checks: $$target FAILED"; fi; \
	done; \
	echo "checks: $$passed of $$((passed + failed)) faulty inputs rejected"; \
	test $$failed -eq 0
