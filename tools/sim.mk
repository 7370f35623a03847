# Testbench runs from random start states

SIM_MODELS := models/fakeram_256x64.sv models/fakeram7_128x64.sv models/fakeram7_64x256.sv \
  models/ICGx1_ASAP7_75t_R.sv
RANDOM_START_RUNS ?= resets r4_reset_mid_traffic workload
RANDOM_START_SEEDS ?= 11 12

.PHONY: bench-random-start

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
