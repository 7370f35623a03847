# Equivalence of the placed levels

EQUIV_CPUS ?= 0-7
EQUIV_BUDGET_S ?= 600
EQUIV_RUN := $(TOOLS_DIR)/equiv_run.sh
EQUIV_CLOCKS ?= clk
EQUIV_CONSTANTS ?= scan_en=0
EQUIV_REMOVE_PORTS ?= scan_out

# Read every cell flavour that the flow may place, then the level's SRAMs
EQUIV_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
EQUIV_CELL_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# Let an x of the top's reference take any value
# The sequencer's high byte reads past the 64-bit word when byte_base is 7, which
# only a power-up state holds, since every load writes an even value. Under free
# the top's proof ends without an answer.
EQUIV_GOLDEN_X_gemv_partition ?= free
EQUIV_GOLDEN_X_gemv_engine ?= dont_care

# Variables of one run
# $(1) level
equiv_env = TOOLS_DIR=$(TOOLS_DIR) PNR_EXE=$(PNR_EXE) SYNTH=$(SYNTH) EQUIV=$(EQUIV) \
  EQUIV_ODB=$(BUILD_DIR)/$(1)/results/asap7/$(1)/base/3_5_place_dp.odb \
  EQUIV_STAGES=$(BUILD_DIR)/$(1)/synth/stages \
  EQUIV_LIBS="$(EQUIV_CELL_LIBS) $(foreach macro,$(SYNTH_MACROS_$(1)),$(EQUIV_LIB_DIR)/$(macro).lib)" \
  EQUIV_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" EQUIV_GOLDEN_X=$(EQUIV_GOLDEN_X_$(1)) \
  EQUIV_CLOCKS="$(EQUIV_CLOCKS)" EQUIV_CONSTANTS="$(EQUIV_CONSTANTS)" EQUIV_REMOVE_PORTS="$(EQUIV_REMOVE_PORTS)" \
  EQUIV_CPUS=$(EQUIV_CPUS) EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) \
  RTL_FILES="$(RTL_FILES)"

equiv_inputs = $(BUILD_DIR)/$(1)/results/asap7/$(1)/base/3_5_place_dp.odb $(BUILD_DIR)/$(1)/synth/synth.v

# Prove each placed level equal to its RTL
.PHONY: equiv-partition equiv-top equiv-bad-case
equiv-partition: $(call equiv_inputs,gemv_partition)
	@$(call equiv_env,gemv_partition) $(EQUIV_RUN) gemv_partition $(BUILD_DIR)/gemv_partition/equiv

equiv-top: $(call equiv_inputs,gemv_engine)
	@$(call equiv_env,gemv_engine) $(EQUIV_RUN) gemv_engine $(BUILD_DIR)/gemv_engine/equiv

# Prove that the check rejects a known fault
EQUIV_CASE := tests/cases/equiv/result_valid_inverted.sed
equiv-bad-case: $(call equiv_inputs,gemv_partition) $(EQUIV_CASE)
	@echo "equiv: the check must reject the partition with result_valid inverted"
	@$(call equiv_env,gemv_partition) $(EQUIV_RUN) gemv_partition $(BUILD_DIR)/gemv_partition/equiv/bad_case $(EQUIV_CASE); \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "equiv: FAIL the altered netlist ended with exit $$status, not 1 (a difference)"; exit 1; fi
	@grep -q 'Found difference for PO: result_valid' $(BUILD_DIR)/gemv_partition/equiv/bad_case/eqcheck.out \
	  || { echo "equiv: FAIL the altered netlist was rejected for another reason"; exit 1; }
	@echo "equiv: the altered netlist was rejected"

# Release 1.3's RTL against release 1.2's, with each SRAM clock gate taken as an enable
# Both releases are read as generic gates, so that their registers pair by name. The macros are the access
# models of tests/power/equiv_models, whose registers record every access.
EQUIV_POWER_RUN := $(TOOLS_DIR)/equiv_power.sh
EQUIV_POWER_DIR := $(BUILD_DIR)/equiv_power
EQUIV_GATE_LIBS := $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
EQUIV_MODELS := $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeram7_128x64,$(CURDIR)/tests/power/equiv_models/$(macro).sv)
EQUIV_NEW_GATES_gemv_partition ?= 5
EQUIV_NEW_GATES_gemv_engine ?= 3

# Variables of one proof
# $(1) level
equiv_power_env = TOOLS_DIR=$(TOOLS_DIR) SYNTH=$(SYNTH) EQUIV=$(EQUIV) \
  EQUIV_GOLDEN_DESIGN=$(CURDIR)/build/eco/revision_b/design.json \
  EQUIV_CANDIDATE_DESIGN=$(BUILD_DIR)/designs/$(TOP_LEVEL).json EQUIV_CANDIDATE_RTL=$(BUILD_DIR)/rtl \
  EQUIV_MODELS="$(EQUIV_MODELS)" EQUIV_GATE_LIBS="$(EQUIV_GATE_LIBS)" EQUIV_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" \
  EQUIV_NEW_GATES=$(EQUIV_NEW_GATES_$(1)) EQUIV_CPUS=$(EQUIV_CPUS) EQUIV_THREADS=$(EQUIV_THREADS) \
  EQUIV_BUDGET_S=$(EQUIV_BUDGET_S)

.PHONY: equiv-power equiv-power-partition equiv-power-top equiv-power-bad-case equiv-power-sources

# Write both releases' sources: release 1.3's copy, and release 1.2's, which only a build without a grade makes
equiv-power-sources: $(GRADE_RTL)
	$(if $(filter lp,$(GRADE)),,$(error make: the power proof is release 1.3's, so it needs GRADE=lp))
	@$(MAKE) --no-print-directory GRADE= eco-revision-b-rtl

equiv-power-partition: equiv-power-sources
	@$(call equiv_power_env,gemv_partition) $(EQUIV_POWER_RUN) gemv_partition $(EQUIV_POWER_DIR)/gemv_partition

equiv-power-top: equiv-power-sources
	@$(call equiv_power_env,gemv_engine) $(EQUIV_POWER_RUN) gemv_engine $(EQUIV_POWER_DIR)/gemv_engine

equiv-power: equiv-power-partition equiv-power-top

# Prove that the proof rejects a clock gate that misses the reads
EQUIV_POWER_CASE := tests/cases/equiv/sram_gate_write_only.sed
equiv-power-bad-case: equiv-power-sources $(EQUIV_POWER_CASE)
	@echo "equiv: the proof must reject release 1.3 with its SRAM clock gates open for writes alone"
	@$(call equiv_power_env,gemv_partition) $(EQUIV_POWER_RUN) gemv_partition $(EQUIV_POWER_DIR)/bad_case \
	  $(abspath $(EQUIV_POWER_CASE)); \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "equiv: FAIL the altered RTL ended with exit $$status, not 1 (a difference)"; exit 1; fi
	@grep -q 'Found difference for PO: u_[a-z0-9]*\.u_macro\.rd_out' $(EQUIV_POWER_DIR)/bad_case/eqcheck.out \
	  || { echo "equiv: FAIL the altered RTL was rejected for another reason"; exit 1; }
	@echo "equiv: the altered RTL was rejected"
