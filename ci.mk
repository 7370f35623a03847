# Continuous integration

SIGNOFF ?= signoff
SIGNOFF_CI_DIR := $(BUILD_DIR)/signoff_ci

.PHONY: ci-model ci-unit ci-signoff-partition ci-signoff-top

# Check the reference model against its hand-worked cases
ci-model:
	@echo "ci: reference model cases"
	@$(MAKE) --no-print-directory -C tests/model check

# Check the quantizer against the model over every FP16 value, the command unit of interface revision C
# (the grade's patched copy) cycle by cycle, and release 1.3's SRAM wrappers with their clock gates
ci-unit:
	@echo "ci: quantizer against the model, the revision-C command unit and the gated SRAM wrappers"
	@$(MAKE) --no-print-directory GRADE=1g3 eco-revision-c-rtl
	@$(MAKE) --no-print-directory GRADE=lp grade-rtl
	@$(MAKE) --no-print-directory -C tests/unit check

# Run the sign-off checks that need only the sources
# SIGNOFF OPEN and PARTIAL exit 0; a failure outside the pending lists exits 1.
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

ci-signoff-partition: $(GRADE_RTL)
	@echo "ci: sign-off $(CI_SIGNOFF_CHECKS) of $(PARTITION_LEVEL)"
	@$(SIGNOFF) run signoff/$(PARTITION_LEVEL).toml --only $(CI_SIGNOFF_CHECKS) \
	  --out $(SIGNOFF_CI_DIR)/$(PARTITION_LEVEL)

# The top's design is that of release 1.2 or the grade's release 2.1, each a patched copy of the RTL
ci-signoff-top: $(if $(GRADE),$(ECO_REVISION_C_RTL),eco-revision-b-rtl)
	@echo "ci: sign-off $(CI_SIGNOFF_CHECKS) of $(TOP_LEVEL)"
	@$(SIGNOFF) run signoff/$(TOP_LEVEL).toml --only $(CI_SIGNOFF_CHECKS) \
	  --out $(SIGNOFF_CI_DIR)/$(TOP_LEVEL)

# The 1.3 GHz grade's checks that need only the sources: both levels' sign-off checks above on the grade's
# design descriptions at its period (the top's, release 2.1's at interface revision C), release 2.0's run
# that its sign-off bench left out, the revision-C run on release 2.0's RTL, the check of release 2.0's DEFs
# on a changed pair, and the mutants of revision C
.PHONY: ci-grade
ci-grade:
	@$(MAKE) --no-print-directory GRADE=1g3 ci-signoff-top
	@$(MAKE) --no-print-directory GRADE=1g3 ci-signoff-partition
	@$(MAKE) --no-print-directory GRADE=1g3 test-grade
	@$(MAKE) --no-print-directory GRADE=1g3 test-revision-c
	@$(MAKE) --no-print-directory GRADE=1g3 check-release-2-0-def-case
	@$(MAKE) --no-print-directory GRADE=1g3 check-release-2-1-def-case
	@$(MAKE) --no-print-directory GRADE=1g3 check-revision-c-mutants

# Release 1.3: its RTL proved equal to release 1.2's at both levels and the faulty clock gate that the proof
# must reject, the patch without a register, the SRAM clock gates' bound assertions in their five runs, the
# run check on faulty logs, the mutants of the gates, each stopped at the first test that catches it, the
# power breakdown on its faulty inputs, and the SRAM slack check on a gate enable short of 40 ps
.PHONY: ci-power
ci-power:
	@$(MAKE) --no-print-directory GRADE=lp equiv-power
	@$(MAKE) --no-print-directory GRADE=lp equiv-power-bad-case
	@$(MAKE) --no-print-directory check-power-patch
	@$(MAKE) --no-print-directory check-power-patch-case
	@$(MAKE) --no-print-directory GRADE=lp test-power-gates
	@$(MAKE) --no-print-directory GRADE=lp check-gate-runs-case
	@$(MAKE) --no-print-directory GRADE=lp check-power-mutants POWER_MUTANT_ALL=
	@$(MAKE) --no-print-directory GRADE=lp check-power-mutants-case
	@$(MAKE) --no-print-directory power-breakdown-case
	@$(MAKE) --no-print-directory power-runs-case
	@$(MAKE) --no-print-directory check-sram-slack-gate-case

# Every step runs, and the last line counts them for the CI log
CI_STEPS ?= ci-model ci-unit bench-random-start test-revision-b ci-signoff-top ci-signoff-partition ci-flow \
  equiv-partition equiv-bad-case early-partition early-top ci-grade ci-power check-spare-reach-case

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	    echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "ci: $$step FAILED after $$(( $$(date +%s) - start )) s"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
