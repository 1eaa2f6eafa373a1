# CI
# The project's test command: the model, the bench with its mutants, the flow
# through global placement with its checks, and the project's own checks. Every
# step runs, and the last line counts them.
.PHONY: ci ci-model ci-signoff ci-checks

CI_STEPS := ci-model ci-signoff ci-flow ci-checks

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "CI $$step: pass"; \
	  else \
	    failed=$$((failed + 1)); echo "CI $$step: FAIL"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 -m pytest -q model/test_model.py
	python3 model/gen_cases.py --check

ci-signoff:
	signoff run signoff/avellino_fps.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/ci

ci-checks: $(BUILD)/3_global.odb
	tests/latency/run.sh
	$(MAKE) --no-print-directory -C tests check-xcheck
	$(MAKE) --no-print-directory -C tests check-scan-flush SCAN_ODB=$(CURDIR)/$(BUILD)/3_global.odb
	$(MAKE) --no-print-directory -C tests check-shares SHARES_NETLIST=$(CURDIR)/$(BUILD)/3_global.odb
