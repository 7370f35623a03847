# Engine power beyond the workload

# Each release's partition and engine on the bench runs of 16 outliers a tile, of MBIST and of the workload, with
# --only power from the checkout whose build holds that release. Release 1.3 is build/lp of its checkout and
# release 1.2 is build/ of its own, so name them when they are not this one (make power-runs RELEASE_1_2_ROOT=../r12).
RELEASE_1_2_ROOT ?= $(CURDIR)
RELEASE_1_3_ROOT ?= $(CURDIR)
POWER_RUNS_DIR ?= $(BUILD_DIR)/power_runs
POWER_RUNS_CPUS ?= 0-3
POWER_RUNS_JOBS ?= 4
# POWER_RUNS_IN_ENGINE=1 adds the partition's runs where it stands in the engine testbench
POWER_RUNS_IN_ENGINE ?=
POWER_RUNS_RELEASES ?= 1.2 1.3
POWER_RUNS_SCENARIOS ?= outliers mbist workload
POWER_RUNS_COMMAND = $(PYTHON) scripts/power_runs.py --signoff $(SIGNOFF) $(if $(POWER_RUNS_IN_ENGINE),--in-engine) \
  $(addprefix --release ,$(POWER_RUNS_RELEASES)) $(addprefix --scenario ,$(POWER_RUNS_SCENARIOS))

.PHONY: power-runs power-runs-table power-runs-case

power-runs:
	@$(POWER_RUNS_COMMAND) --root 1.2=$(RELEASE_1_2_ROOT) --root 1.3=$(RELEASE_1_3_ROOT) --out $(POWER_RUNS_DIR) \
	  --cpus $(POWER_RUNS_CPUS) --jobs $(POWER_RUNS_JOBS)

power-runs-table:
	@$(POWER_RUNS_COMMAND) --table-only --out $(POWER_RUNS_DIR)

# The table must refuse a run whose power check failed
POWER_CASE_DIR := $(BUILD_DIR)/checks/power_runs_case

power-runs-case:
	@rm -rf $(POWER_CASE_DIR) && mkdir -p $(POWER_CASE_DIR)/r12_partition_mbist $(POWER_CASE_DIR)/r12_engine_mbist
	@printf '{"checks": {"power": {"status": "pass", "figures": {"power_mw": {"value": 330.0}}}}}\n' \
	  > $(POWER_CASE_DIR)/r12_engine_mbist/report.json
	@printf '{"checks": {"power": {"status": "fail", "figures": {"power_mw": {"value": 38.9}}}}}\n' \
	  > $(POWER_CASE_DIR)/r12_partition_mbist/report.json
	@if $(PYTHON) scripts/power_runs.py --table-only --release 1.2 --scenario mbist --out $(POWER_CASE_DIR) \
	  > $(POWER_CASE_DIR)/table.out 2>&1; then \
	  cat $(POWER_CASE_DIR)/table.out; echo "power-runs: FAIL the table took a failed power check"; exit 1; fi
	@grep -q 'FAIL .*r12_partition_mbist.*the power check says fail' $(POWER_CASE_DIR)/table.out \
	  || { cat $(POWER_CASE_DIR)/table.out; echo "power-runs: FAIL the table failed for another reason"; exit 1; }
	@echo "power-runs: the table refuses a failed power check, as it must"
