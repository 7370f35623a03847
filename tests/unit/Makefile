# Unit checks of the top

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(ROOT)/build/bench/unit

.PHONY: check quantizer command_unit

check: quantizer command_unit

$(BUILD)/quantizer_check: $(ROOT)/model/gemv_model_pkg.sv $(ROOT)/rtl/quantizer.sv $(ROOT)/tests/unit/quantizer_check.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal --top-module quantizer_check --Mdir $(BUILD)/obj -o $@ $^ >$(BUILD)/build.log

# every FP16 value at every token exponent, against the reference model
quantizer: $(BUILD)/quantizer_check
	$<

# The command unit of interface revision C, cycle by cycle against the counters of the specification.
# REVISION_C_RTL names the RTL folder; the build goes to a folder of its own for each.
REVISION_C_RTL ?= $(ROOT)/build/1g3/eco/revision_c/rtl
COMMAND_UNIT_BUILD := $(BUILD)/command_unit/$(subst /,_,$(abspath $(REVISION_C_RTL)))

$(COMMAND_UNIT_BUILD)/command_unit_check: $(REVISION_C_RTL)/gemv_pkg.sv $(REVISION_C_RTL)/command_unit.sv \
  $(ROOT)/tests/unit/command_unit_check.sv
	mkdir -p $(@D)
	verilator --binary --timing -j 4 -Wno-fatal --top-module command_unit_check --Mdir $(@D)/obj -o $@ $^ \
	  >$(@D)/build.log

# events in and around the capture cycle, saturation, resets and command order
command_unit: $(COMMAND_UNIT_BUILD)/command_unit_check
	$<
