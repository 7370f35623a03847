# Continuous integration

SIGNOFF ?= signoff
SIGNOFF_CI_DIR := $(BUILD_DIR)/signoff_ci

.PHONY: ci-model ci-unit ci-signoff-partition ci-signoff-top

# Check the reference model against its hand-worked cases
ci-model:
	@echo "ci: reference model cases"
	@$(MAKE) --no-print-directory -C tests/model check

# Check the quantizer against the model over every FP16 value
ci-unit:
	@echo "ci: quantizer against the model"
	@$(MAKE) --no-print-directory -C tests/unit check

# Run the sign-off checks that need only the sources
# SIGNOFF OPEN and PARTIAL exit 0; a failure outside the pending lists exits 1.
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

ci-signoff-partition:
	@echo "ci: sign-off $(CI_SIGNOFF_CHECKS) of gemv_partition"
	@$(SIGNOFF) run signoff/gemv_partition.toml --only $(CI_SIGNOFF_CHECKS) \
	  --out $(SIGNOFF_CI_DIR)/gemv_partition

# The top's design is that of release 1.2, the patched copy of the RTL
ci-signoff-top: eco-revision-b-rtl
	@echo "ci: sign-off $(CI_SIGNOFF_CHECKS) of gemv_engine"
	@$(SIGNOFF) run signoff/gemv_engine.toml --only $(CI_SIGNOFF_CHECKS) \
	  --out $(SIGNOFF_CI_DIR)/gemv_engine

# Every step runs, and the last line counts them for the CI log
CI_STEPS ?= ci-model ci-unit bench-random-start test-revision-b ci-signoff-top ci-signoff-partition ci-flow \
  equiv-partition equiv-bad-case early-partition early-top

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
