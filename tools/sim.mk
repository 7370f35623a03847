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


# A grade's bench runs that its sign-off bench leaves out, at the grade's period on the grade's RTL
GRADE_LOGS := $(BUILD_DIR)/bench_runs

.PHONY: test-grade
test-grade: $(GRADE_RTL)
	$(if $(GRADE),,$(error make: test-grade needs GRADE))
	@mkdir -p $(GRADE_LOGS)
	@python3 -c 'import json; d = json.load(open("$(BUILD_DIR)/designs/$(TOP_LEVEL).json")); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  > $(GRADE_LOGS)/bench.f
	@for run in $(patsubst +test=%,%,$(GRADE_DROP_RUNS)); do \
	  echo "sim: $$run at revision B and $(GRADE_PERIOD_NS) ns on the grade's RTL"; \
	  $(SIM_RUN) -f $(GRADE_LOGS)/bench.f $(SIM_MODELS) --top gemv_tb --seed 1 +test=$$run +revision=B \
	    +period_ns=$(GRADE_PERIOD_NS) > $(GRADE_LOGS)/$$run.log 2>&1; \
	  tail -1 $(GRADE_LOGS)/$$run.log | grep -qx 'BENCH PASS' \
	    || { tail -20 $(GRADE_LOGS)/$$run.log; echo "sim: FAIL $$run at the grade's period"; exit 1; }; \
	  grep -m1 'clock period' $(GRADE_LOGS)/$$run.log; \
	done
	@echo "sim: the runs outside the grade's sign-off bench pass at its period"

# The same run on the routed netlists, with the kit's cell models and no delays: it must fail on the top
# of release 1.1 and pass on that of release 1.2. The kit models the RVT cells; the LVT and SLVT cells,
# whose logic is the same, take copies of those models under their own names.
REVISION_B_GATES := $(BUILD_DIR)/eco/revision_b/gates
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_OA_RVT_TT_201020 \
  asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_SIMPLE_RVT_TT_201020
GATE_MODELS := models/fakeram_256x64.sv models/fakeram7_128x64.sv models/fakeram7_64x256.sv
revision_b_gates = $(SIM_RUN) -nospecify rtl/gemv_pkg.sv -f $(REVISION_B_GATES)/bench.f $(GATE_MODELS) \
  $(REVISION_B_GATES)/cells_*.v $(1) $(PARTITION_FINAL_RESULTS)/6_final.v --top gemv_tb --seed 1 \
  +test=nonfinite +revision=B > $(2) 2>&1

.PHONY: check-revision-b-gates
check-revision-b-gates: $(BUILD_DIR)/top_route/results/asap7/gemv_engine/revision_b/6_final.gds
	@mkdir -p $(REVISION_B_GATES)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))' > $(REVISION_B_GATES)/bench.f
	@for model in $(CELL_MODELS); do for vt in R L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(CELL_MODEL_DIR)/$$model.v > $(REVISION_B_GATES)/cells_$${model}_$$vt.v; \
	done; done
	@echo "sim: nonfinite at revision B on the routed top of release 1.1, which must fail"
	@if $(call revision_b_gates,$(TOP_FINAL_RESULTS)/6_final.v,$(REVISION_B_GATES)/release_1_1.log) \
	  && tail -1 $(REVISION_B_GATES)/release_1_1.log | grep -qx 'BENCH PASS'; then \
	  echo "sim: FAIL the top of release 1.1 passed the revision B run"; exit 1; fi
	@grep -m1 '^ERROR' $(REVISION_B_GATES)/release_1_1.log
	@echo "sim: nonfinite at revision B on the routed top of release 1.2"
	@$(call revision_b_gates,$(TOP_RELEASE_RESULTS)/6_final.v,$(REVISION_B_GATES)/release_1_2.log); \
	  tail -1 $(REVISION_B_GATES)/release_1_2.log | grep -qx 'BENCH PASS' \
	  || { tail -20 $(REVISION_B_GATES)/release_1_2.log; echo "sim: FAIL nonfinite on the top of release 1.2"; exit 1; }
	@grep -h '^nonfinite: ' $(REVISION_B_GATES)/release_1_2.log
	@echo "sim: revision B fails on the routed top of release 1.1 and passes on that of release 1.2"

# The revision-B runs of the bench on the RTL of release 1.2 and of release 2.0, as sign-off's bench check
# builds and runs them, compared with the pass lines and counts of checks recorded before the bench took
# revision C (runs/bench_revision_b.tsv, from run R7's sign-off)
BENCH_RECORD_DIR := $(BUILD_DIR)/signoff_runs/bench_revision_b

.PHONY: check-bench-revision-b
check-bench-revision-b:
	$(if $(GRADE),$(error make: check-bench-revision-b runs both releases, so it takes no GRADE))
	@$(MAKE) --no-print-directory eco-revision-b-rtl
	@$(MAKE) --no-print-directory GRADE=1g3 grade-rtl
	@mkdir -p $(BENCH_RECORD_DIR)
	@echo "signoff: bench of release 1.2 on today's bench"
	@taskset -c $(SIGNOFF_CPUS) $(SIGNOFF) run signoff/gemv_engine.toml -j $(SIGNOFF_JOBS) --only bench \
	  --out $(BENCH_RECORD_DIR)/release_1_2 > $(BENCH_RECORD_DIR)/release_1_2.out 2>&1; \
	grep -E '^(PASS|FAIL) |^SIGNOFF' $(BENCH_RECORD_DIR)/release_1_2.out
	@echo "signoff: bench of release 2.0 on today's bench"
	@taskset -c $(SIGNOFF_CPUS) $(SIGNOFF) run signoff/gemv_engine_1g3.toml -j $(SIGNOFF_JOBS) --only bench \
	  -D top_design=$(BUILD_DIR)/1g3/designs/gemv_engine_1g3.json --out $(BENCH_RECORD_DIR)/release_2_0 \
	  > $(BENCH_RECORD_DIR)/release_2_0.out 2>&1; \
	grep -E '^(PASS|FAIL) |^SIGNOFF' $(BENCH_RECORD_DIR)/release_2_0.out
	@python3 scripts/bench_record.py compare --logs 1.2/rtl=$(BENCH_RECORD_DIR)/release_1_2/bench \
	  --logs 2.0/rtl=$(BENCH_RECORD_DIR)/release_2_0/bench --record runs/bench_revision_b.tsv

# Interface revision C on the grade's RTL. The read_clear run at revision B passes on release 2.0's RTL,
# which counts opcode 0x04 in ERR_ACT and sends nothing, and at revision C it must fail there; release
# 2.1's sign-off bench runs it at revision C on the revision-C copy.
REVISION_C_LOGS := $(BUILD_DIR)/eco/revision_c/logs
revision_c_sim = $(SIM_RUN) -f $(1) $(SIM_MODELS) --top gemv_tb --seed 1 $(2) +period_ns=$(GRADE_PERIOD_NS) > $(3) 2>&1

.PHONY: test-revision-c check-revision-c-mutants check-revision-c-mutants-case
test-revision-c: $(ECO_REVISION_C_RTL)
	$(if $(GRADE),,$(error make: test-revision-c needs GRADE=1g3))
	@mkdir -p $(REVISION_C_LOGS)
	@python3 -c 'import json; d = json.load(open("$(GRADE_DESIGNS)/$(TOP_LEVEL).json")); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  > $(REVISION_C_LOGS)/revision_b.f
	@echo "sim: read_clear at revision B on release 2.0's RTL"
	@$(call revision_c_sim,$(REVISION_C_LOGS)/revision_b.f,+test=read_clear +revision=B,$(REVISION_C_LOGS)/read_clear_b.log); \
	  tail -1 $(REVISION_C_LOGS)/read_clear_b.log | grep -qx 'BENCH PASS' \
	  || { tail -20 $(REVISION_C_LOGS)/read_clear_b.log; echo "sim: FAIL read_clear at revision B on release 2.0's RTL"; exit 1; }
	@grep -h '^read_clear: ' $(REVISION_C_LOGS)/read_clear_b.log
	@echo "sim: read_clear at revision C on release 2.0's RTL, which must fail"
	@if $(call revision_c_sim,$(REVISION_C_LOGS)/revision_b.f,+test=read_clear +revision=C,$(REVISION_C_LOGS)/read_clear_c_on_b.log) \
	  && tail -1 $(REVISION_C_LOGS)/read_clear_c_on_b.log | grep -qx 'BENCH PASS'; then \
	  echo "sim: FAIL release 2.0's RTL passed the revision C run"; exit 1; fi
	@grep -m1 '^ERROR' $(REVISION_C_LOGS)/read_clear_c_on_b.log
	@echo "sim: revision C fails on release 2.0's RTL, and revision B's answer to 0x04 passes there"

# Mutants of revision C's logic against the command unit's own bench and the bench's revision-C runs, four at
# a time. At the engine's ports only ERR_FILL can take an event in a capture cycle, so mutants of the other
# counters' restart show only in the unit bench.
REVISION_C_MUTANT_JOBS ?= 4
revision_c_mutants = python3 scripts/rtl_mutants.py --rtl $(ECO_REVISION_C_DIR)/rtl --mutants $(1) --file command_unit.sv \
  --work $(2) --sim "$(SIM_RUN)" --models "$(SIM_MODELS)" --bench gemv_tb=$(REVISION_C_DESIGN) \
  --run "gemv_tb +test=read_clear +revision=C" --run "gemv_tb +test=read_clear_order +revision=C" \
  --unit "$(MAKE) --no-print-directory -C tests/unit command_unit REVISION_C_RTL={rtl}" --jobs $(REVISION_C_MUTANT_JOBS)

check-revision-c-mutants: $(ECO_REVISION_C_RTL)
	$(if $(GRADE),,$(error make: check-revision-c-mutants needs GRADE=1g3))
	@$(call revision_c_mutants,tests/cases/revision_c_mutants/mutants.txt,$(BUILD_DIR)/eco/revision_c/mutants)

# The check on a mutant that changes only a comment: it must report a survivor and fail
check-revision-c-mutants-case: $(ECO_REVISION_C_RTL)
	$(if $(GRADE),,$(error make: check-revision-c-mutants-case needs GRADE=1g3))
	@if $(call revision_c_mutants,tests/cases/revision_c_mutants/no_effect.txt,$(BUILD_DIR)/eco/revision_c/mutants_case) \
	  > $(BUILD_DIR)/eco/revision_c/mutants_case.out 2>&1; then \
	  cat $(BUILD_DIR)/eco/revision_c/mutants_case.out; echo "mutants: FAIL the check passed a mutant without effect"; exit 1; fi
	@grep -h 'SURVIVED\|FAIL' $(BUILD_DIR)/eco/revision_c/mutants_case.out
	@echo "mutants: the check fails on a mutant without effect, as it must"

# Release 2.0's top on today's bench: the bench and the gate simulation of sign-off, at revision B, on the
# grade's RTL, its synthesis netlist and its final layout, compared with the record of run R7
BENCH_RECORD_SIGNOFF := $(BUILD_DIR)/signoff_runs/bench_release_2_0

.PHONY: check-bench-revision-b-gates
check-bench-revision-b-gates: $(GRADE_RTL)
	$(if $(filter 1g3,$(GRADE)),,$(error make: check-bench-revision-b-gates runs release 2.0, so it needs GRADE=1g3))
	@echo "signoff: bench and gatesim of release 2.0's top on today's bench"
	@mkdir -p $(dir $(BENCH_RECORD_SIGNOFF))
	@taskset -c $(SIGNOFF_CPUS) $(SIGNOFF) run signoff/$(TOP_LEVEL).toml -j $(SIGNOFF_JOBS) --only bench,gatesim \
	  -D top_design=$(GRADE_DESIGNS)/$(TOP_LEVEL).json -D top_synth=$(BUILD_DIR)/gemv_engine/synth/synth.v \
	  -D top_layout=$(BUILD_DIR)/gemv_engine/final --out $(BENCH_RECORD_SIGNOFF) > $(BENCH_RECORD_SIGNOFF).out 2>&1; \
	grep -E '^(PASS|FAIL) |^SIGNOFF' $(BENCH_RECORD_SIGNOFF).out
	@python3 scripts/bench_record.py compare --logs 2.0/rtl=$(BENCH_RECORD_SIGNOFF)/bench \
	  --logs 2.0/synth=$(BENCH_RECORD_SIGNOFF)/gatesim/synth --logs 2.0/final=$(BENCH_RECORD_SIGNOFF)/gatesim/final \
	  --record runs/bench_revision_b.tsv

# Release 1.3's SRAM clock gates, by the assertions of tests/power bound into both levels, at revision B: the
# workload and MBIST runs of the partition's bench and of the engine's bench, and the idle engine in test mode.
# A run is BENCH:TEST, and POWER_NEED_TEST names the kinds of cycle that every SRAM must see in it.
POWER_LOGS := $(BUILD_DIR)/power
POWER_RUNS := partition_tb:workload partition_tb:mbist gemv_tb:workload gemv_tb:mbist sram_gate_scan:scan
POWER_NEED_workload := reset,access,closed
POWER_NEED_mbist := reset,mbist,access,closed
POWER_NEED_scan := reset,test,closed
POWER_ASSERTS_partition_tb := tests/power/sram_gate_assert.sv tests/power/partition_gate_bind.sv
POWER_ASSERTS_gemv_tb := $(POWER_ASSERTS_partition_tb) tests/power/engine_gate_bind.sv
POWER_ASSERTS_sram_gate_scan := $(POWER_ASSERTS_gemv_tb) tests/power/sram_gate_scan.sv
POWER_SRAMS_partition_tb := 5
POWER_SRAMS_gemv_tb := 43
POWER_SRAMS_sram_gate_scan := 43
POWER_DESIGN_partition_tb = $(GRADE_DESIGNS)/$(PARTITION_LEVEL).json
POWER_DESIGN_gemv_tb = $(GRADE_DESIGNS)/$(TOP_LEVEL).json
POWER_DESIGN_sram_gate_scan = $(GRADE_DESIGNS)/$(TOP_LEVEL).json
POWER_SIM_THREADS ?= 3
power_bench = $(firstword $(subst :, ,$(1)))
power_test = $(lastword $(subst :, ,$(1)))
bench_list = python3 -c 'import json; d = json.load(open("$(1)")); print("\n".join(dict.fromkeys(d["files"] + d["bench"]["files"])))'

# Simulate one run with the assertions bound in: $(call power_gate_sim,BENCH,TEST,LOG)
power_gate_sim = $(call bench_list,$(POWER_DESIGN_$(1))) > $(3).f && \
  $(SIM_RUN) --threads $(POWER_SIM_THREADS) --build-threads $(POWER_SIM_THREADS) -f $(3).f $(SIM_MODELS) \
  $(POWER_ASSERTS_$(1)) --top $(1) --seed 1 +test=$(2) +revision=B +period_ns=$(GRADE_PERIOD_NS) > $(3) 2>&1

# The simulator's exit and the check of the log must both pass.
power_gate_run = echo "sim: $(1) +test=$(2) with the SRAM gate assertions" && \
  { $(call power_gate_sim,$(1),$(2),$(POWER_LOGS)/gates/$(1).$(2).log); status=$$?; \
    python3 scripts/check_gate_runs.py --srams $(POWER_SRAMS_$(1)) --need $(POWER_NEED_$(2)) \
      $(POWER_LOGS)/gates/$(1).$(2).log && test $$status -eq 0 \
    || { grep -m5 '^ERROR' $(POWER_LOGS)/gates/$(1).$(2).log; echo "sim: FAIL $(1) +test=$(2), exit $$status"; exit 1; }; }

.PHONY: test-power-gates test-power-gates-all check-power-mutants check-power-mutants-case
test-power-gates: $(GRADE_RTL)
	$(if $(filter lp,$(GRADE)),,$(error make: test-power-gates needs GRADE=lp))
	@mkdir -p $(POWER_LOGS)/gates
	@$(foreach run,$(POWER_RUNS),$(call power_gate_run,$(call power_bench,$(run)),$(call power_test,$(run))) &&) true
	@echo "sim: every SRAM clock gate of release 1.3 keeps its rules in $(words $(POWER_RUNS)) runs"

# Every sign-off run of both benches with the assertions bound in, by hand. An SRAM need not be accessed in
# every run, but every one must see reset and idle cycles.
power_plusargs = python3 -c 'import json; print("\n".join(json.load(open("$(1)"))["bench"]["plusargs"]))'
power_sweep = $(call bench_list,$(POWER_DESIGN_$(1))) > $(POWER_LOGS)/all/$(1).f && \
  $(call power_plusargs,$(POWER_DESIGN_$(1))) | while read -r plusargs; do \
    log=$(POWER_LOGS)/all/$(1).$$(echo $$plusargs | tr -c 'a-zA-Z0-9_\n' '_').log; \
    echo "sim: $(1) $$plusargs with the SRAM gate assertions" | tee -a $(POWER_LOGS)/all/runs.txt; \
    $(SIM_RUN) --threads $(POWER_SIM_THREADS) --build-threads $(POWER_SIM_THREADS) -f $(POWER_LOGS)/all/$(1).f \
      $(SIM_MODELS) $(POWER_ASSERTS_$(1)) --top $(1) --seed 1 $$plusargs +period_ns=$(GRADE_PERIOD_NS) > $$log 2>&1; \
    status=$$?; \
    python3 scripts/check_gate_runs.py --srams $(POWER_SRAMS_$(1)) --need reset,closed $$log && test $$status -eq 0 \
      || echo "$(1) $$plusargs" >> $(POWER_LOGS)/all/failed.txt; \
  done

test-power-gates-all: $(GRADE_RTL)
	$(if $(filter lp,$(GRADE)),,$(error make: test-power-gates-all needs GRADE=lp))
	@rm -rf $(POWER_LOGS)/all && mkdir -p $(POWER_LOGS)/all && touch $(POWER_LOGS)/all/failed.txt
	@$(call power_sweep,partition_tb) && $(call power_sweep,gemv_tb)
	@test ! -s $(POWER_LOGS)/all/failed.txt || { sed 's/^/sim: FAIL /' $(POWER_LOGS)/all/failed.txt; exit 1; }
	@test -s $(POWER_LOGS)/all/runs.txt || { echo "sim: FAIL no run found in the design descriptions"; exit 1; }
	@echo "sim: all $$(wc -l < $(POWER_LOGS)/all/runs.txt) sign-off runs of both benches keep the SRAM gate rules"

# Mutants of the power change against the unit bench of the SRAM wrappers and the runs above, one simulator
# thread a job. Every test runs on every mutant, so that the table (results.tsv) shows which tests see it;
# POWER_MUTANT_ALL= stops each mutant at the first test that catches it.
POWER_MUTANT_JOBS ?= 3
POWER_MUTANT_ALL ?= --all
power_mutants = python3 scripts/rtl_mutants.py --rtl $(BUILD_DIR)/rtl --mutants $(1) --work $(2) \
  --sim "$(SIM_RUN) --threads 1 --build-threads 1" --models "$(SIM_MODELS)" \
  $(foreach bench,partition_tb gemv_tb sram_gate_scan,--bench $(bench)=$(POWER_DESIGN_$(bench)) \
    --extra "$(bench)=$(POWER_ASSERTS_$(bench))") --top sram_gate_scan=sram_gate_scan \
  $(foreach run,$(POWER_RUNS),--run "$(call power_bench,$(run)) +test=$(call power_test,$(run)) +revision=B") \
  --checks sram_gate --unit "$(MAKE) --no-print-directory -C tests/unit sram_gate SRAM_GATE_RTL={rtl}" \
  $(POWER_MUTANT_ALL) --jobs $(POWER_MUTANT_JOBS) $(3)

check-power-mutants: $(GRADE_RTL)
	$(if $(filter lp,$(GRADE)),,$(error make: check-power-mutants needs GRADE=lp))
	@$(call power_mutants,tests/cases/power_mutants/mutants.txt,$(POWER_LOGS)/mutants,\
	  --equivalent tests/cases/power_mutants/equivalent.txt)

# The check on a mutant that changes only a comment: it must report a survivor and fail.
check-power-mutants-case: $(GRADE_RTL)
	$(if $(filter lp,$(GRADE)),,$(error make: check-power-mutants-case needs GRADE=lp))
	@mkdir -p $(POWER_LOGS)
	@if $(call power_mutants,tests/cases/power_mutants/no_effect.txt,$(POWER_LOGS)/mutants_case) \
	  > $(POWER_LOGS)/mutants_case.out 2>&1; then \
	  cat $(POWER_LOGS)/mutants_case.out; echo "mutants: FAIL the check passed a mutant without effect"; exit 1; fi
	@grep -h 'SURVIVED\|FAIL' $(POWER_LOGS)/mutants_case.out
	@echo "mutants: the check fails on a mutant without effect, as it must"
