# Line and branch coverage of both levels by their benches, from the sign-off command

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= $(THREADS)
COVERAGE_OUT ?= $(BUILD)/ci
COVERAGE_CONFIGS ?= signoff

# Both levels run even when the first one fails, so that one report shows both
coverage:
	@status=0; \
	for level in bchd_engine bchd; do \
	  echo "$(SIGNOFF) run $(COVERAGE_CONFIGS)/$$level.toml -j $(SIGNOFF_JOBS) --only coverage --out $(COVERAGE_OUT)/$$level-coverage"; \
	  $(SIGNOFF) run $(COVERAGE_CONFIGS)/$$level.toml -j $(SIGNOFF_JOBS) --only coverage --out $(COVERAGE_OUT)/$$level-coverage \
	    || { echo "coverage: $$level FAIL, see $(COVERAGE_OUT)/$$level-coverage"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "coverage: PASS"; else echo "coverage: FAIL"; fi; \
	exit $$status

.PHONY: coverage
