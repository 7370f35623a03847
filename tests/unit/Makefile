# Unit checks of the top

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(ROOT)/build/bench/unit

.PHONY: check quantizer

check: quantizer

$(BUILD)/quantizer_check: $(ROOT)/model/gemv_model_pkg.sv $(ROOT)/rtl/quantizer.sv $(ROOT)/tests/unit/quantizer_check.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal --top-module quantizer_check --Mdir $(BUILD)/obj -o $@ $^ >$(BUILD)/build.log

# every FP16 value at every token exponent, against the reference model
quantizer: $(BUILD)/quantizer_check
	$<
