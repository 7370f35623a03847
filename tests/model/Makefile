# Reference model checks

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(ROOT)/build/bench/model
CASES := $(ROOT)/tests/cases
GOOD := quantization seventeen_channels accumulation merge zero_token small_tile

.PHONY: check good bad

check: good bad

$(BUILD)/model_check: $(ROOT)/model/gemv_model_pkg.sv $(ROOT)/tests/model/model_check.sv
	mkdir -p $(BUILD)
	verilator --binary -j 4 -Wno-fatal --top-module model_check --Mdir $(BUILD)/obj -o $@ $^ >$(BUILD)/build.log

# run the hand-worked cases, which must pass
good: $(BUILD)/model_check
	$< +cases=$(subst $(eval) ,$(comma),$(foreach case,$(GOOD),$(CASES)/$(case).txt))

# run the wrong expectations, which must fail
bad: $(BUILD)/model_check
	@if $< +cases=$(CASES)/bad_expectation.txt; then \
	  echo "bad_expectation.txt passed but must fail"; exit 1; \
	else \
	  echo "bad_expectation.txt failed as it must"; \
	fi

comma := ,
