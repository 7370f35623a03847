# Testbench runs from random start states

SIM_MODELS := models/fakeram_256x64.sv models/fakeram7_128x64.sv models/fakeram7_64x256.sv \
  models/ICGx1_ASAP7_75t_R.sv
RANDOM_START_RUNS ?= resets r4_reset_mid_traffic workload
RANDOM_START_SEEDS ?= 11 12

.PHONY: bench-random-start test-revision-b

# Run the engine in two states from a random start, checked against a four-state run
bench-random-start:
	@mkdir -p $(BUILD_DIR)/random_start
	@python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  > $(BUILD_DIR)/random_start/bench.f
	@for run in $(RANDOM_START_RUNS); do \
	  for seed in $(RANDOM_START_SEEDS); do \
	    log=$(BUILD_DIR)/random_start/$$run.$$seed.log; \
	    echo "sim: $$run from random start $$seed"; \
	    $(SIM_RUN) -f $(BUILD_DIR)/random_start/bench.f $(SIM_MODELS) --top gemv_tb --seed $$seed \
	      --two-state=random:$$seed --two-state-module gemv_engine +test=$$run > $$log 2>&1; \
	    tail -1 $$log | grep -qx 'BENCH PASS' || { tail -20 $$log; echo "sim: FAIL $$run from random start $$seed"; exit 1; }; \
	  done; \
	done
	@echo "sim: every run passed from random start states"

# The testbench's run of infinities and NaNs against interface revision B: it must fail on the frozen
# RTL and pass on the RTL with eco/revision_b.patch, where every run must pass with the model at
# revision B. With the model at revision A the frozen RTL passes it.
REVISION_B_RUNS ?= nonfinite workload mbist mbist_reject limits r1_eager_dma r2_fill_burst \
  r3_mbist_late_column r4_reset_mid_traffic r5_tile_cycles r6_row_scale resets back_to_back
REVISION_B_LOGS := $(BUILD_DIR)/eco/revision_b/logs
revision_b_sim = $(SIM_RUN) -f $(1) $(SIM_MODELS) --top gemv_tb --seed 1 $(2) > $(3) 2>&1

test-revision-b: eco-revision-b-rtl
	@mkdir -p $(REVISION_B_LOGS)
	@python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  > $(REVISION_B_LOGS)/frozen.f
	@sed 's#^rtl/#$(ECO_REVISION_B_DIR)/rtl/#' $(REVISION_B_LOGS)/frozen.f > $(REVISION_B_LOGS)/revision_b.f
	@echo "sim: nonfinite at revision B on the frozen RTL, which must fail"
	@if $(call revision_b_sim,$(REVISION_B_LOGS)/frozen.f,+test=nonfinite +revision=B,$(REVISION_B_LOGS)/frozen_nonfinite.log) \
	  && tail -1 $(REVISION_B_LOGS)/frozen_nonfinite.log | grep -qx 'BENCH PASS'; then \
	  echo "sim: FAIL the frozen RTL passed the revision B run"; exit 1; fi
	@grep -m1 '^ERROR' $(REVISION_B_LOGS)/frozen_nonfinite.log
	@echo "sim: nonfinite at revision A on the frozen RTL"
	@$(call revision_b_sim,$(REVISION_B_LOGS)/frozen.f,+test=nonfinite,$(REVISION_B_LOGS)/frozen_nonfinite_a.log); \
	  tail -1 $(REVISION_B_LOGS)/frozen_nonfinite_a.log | grep -qx 'BENCH PASS' \
	  || { tail -20 $(REVISION_B_LOGS)/frozen_nonfinite_a.log; echo "sim: FAIL revision A on the frozen RTL"; exit 1; }
	@for run in $(REVISION_B_RUNS); do \
	  echo "sim: $$run at revision B on the patched RTL"; \
	  $(call revision_b_sim,$(REVISION_B_LOGS)/revision_b.f,+test=$$run +revision=B,$(REVISION_B_LOGS)/$$run.log); \
	  tail -1 $(REVISION_B_LOGS)/$$run.log | grep -qx 'BENCH PASS' \
	    || { tail -20 $(REVISION_B_LOGS)/$$run.log; echo "sim: FAIL $$run at revision B"; exit 1; }; \
	done
	@echo "sim: revision B fails on the frozen RTL and every run passes on the patched RTL"

