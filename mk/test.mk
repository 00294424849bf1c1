# The README's test command: function sign-off of both levels with coverage, the four-state check, the engine
# through global placement, early sign-off of both levels and the floorplan check

SIGNOFF ?= signoff
CI_OUT := $(BUILD)/ci
SIGNOFF_JOBS ?= $(THREADS)

test: model-test kit-test function coverage xcheck xcheck-selftest early check-floorplan-engine
	@echo "test: PASS"

function:
	$(SIGNOFF) run signoff/bchd_engine.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants \
		--out $(CI_OUT)/bchd_engine-function
	$(SIGNOFF) run signoff/bchd.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants \
		--out $(CI_OUT)/bchd-function

early: place-engine synth-top
	$(SIGNOFF) run signoff/bchd_engine.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/bchd_engine/place.odb \
		--out $(CI_OUT)/bchd_engine-early
	$(SIGNOFF) run signoff/bchd.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/bchd/synth/synth.v \
		--out $(CI_OUT)/bchd-early

check-floorplan-engine: place-engine
	$(call check_floorplan,bchd_engine)

.PHONY: test function early check-floorplan-engine
