# Unit checks of the top

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(ROOT)/build/bench/unit
VERILATOR_JOBS ?= 4

.PHONY: check quantizer command_unit sram_gate sram_gate_case

check: quantizer command_unit sram_gate sram_gate_case

include $(ROOT)/tools/simulator.mk

$(BUILD)/quantizer_check: $(ROOT)/model/gemv_model_pkg.sv $(ROOT)/rtl/quantizer.sv $(ROOT)/tests/unit/quantizer_check.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(VERILATOR_JOBS) -Wno-fatal --top-module quantizer_check --Mdir $(BUILD)/obj -o $@ $^ >$(BUILD)/build.log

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
	verilator --binary --timing -j $(VERILATOR_JOBS) -Wno-fatal --top-module command_unit_check --Mdir $(@D)/obj -o $@ $^ \
	  >$(@D)/build.log

# events in and around the capture cycle, saturation, resets and command order
command_unit: $(COMMAND_UNIT_BUILD)/command_unit_check
	$<

# The SRAM wrappers of release 1.3 with their clock gates, beside the ungated macro models. SRAM_GATE_RTL names
# the RTL folder.
SRAM_GATE_RTL ?= $(ROOT)/build/lp/rtl
sram_gate_files = $(ROOT)/tb/sram_fault_pkg.sv \
  $(addprefix $(ROOT)/models/,fakeram_256x64.sv fakeram7_128x64.sv fakeram7_64x256.sv ICGx1_ASAP7_75t_R.sv) \
  $(addprefix $(1)/,clock_gate.sv sram_256x64.sv sram_128x64.sv sram_64x256.sv) $(ROOT)/tests/unit/sram_gate_check.sv

# the macro clock in every cycle, writes and reads, in four states
sram_gate:
	$(call unit_sim,$(call sram_gate_files,$(SRAM_GATE_RTL)),sram_gate_check)

# Run the check on release 1.2's wrappers, which have no gate, where it must fail. Revision B leaves the
# wrappers alone, so the frozen RTL's are release 1.2's.
sram_gate_case:
	@mkdir -p $(BUILD)
	@echo "sram_gate: the check on release 1.2's wrappers, which must fail"
	@if $(call unit_sim,$(call sram_gate_files,$(ROOT)/rtl),sram_gate_check,NO_GATE_PORTS) \
	  > $(BUILD)/sram_gate_case.log 2>&1; then \
	  tail -5 $(BUILD)/sram_gate_case.log; echo "sram_gate: FAIL the check passed release 1.2's wrappers"; exit 1; fi
	@grep -q 'gate closed' $(BUILD)/sram_gate_case.log && grep -qx 'sram_gate: FAIL' $(BUILD)/sram_gate_case.log \
	  || { tail -20 $(BUILD)/sram_gate_case.log; echo "sram_gate: FAIL the check failed for another reason"; exit 1; }
	@grep -m1 '^ERROR' $(BUILD)/sram_gate_case.log
	@echo "sram_gate: the check fails on release 1.2's wrappers, as it must"
