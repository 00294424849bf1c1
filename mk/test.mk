# The README's test command: function sign-off of both levels with coverage, release 1.3's patched bench, both
# benches with the buffer monitor, the four-state check, the engine through global placement, early sign-off of both
# levels and the floorplan check

SIGNOFF ?= signoff
CI_OUT := $(BUILD)/ci
SIGNOFF_JOBS ?= $(THREADS)

# Three lanes side by side, 14 threads in all. The top's bench and mutants under the sign-off command take about
# half of the work and get a lane of their own, the top bench with the buffer monitor (a two-job build) and the
# sign-off command's bench on release 1.3's patched copy get another, and every other step runs one after another in
# the third.
TEST_TOP_JOBS ?= 8
TEST_BENCH_JOBS ?= 2
TEST_REST_JOBS ?= 4
TEST_TOP_STEPS := function-top
TEST_BENCH_STEPS := bench-top function-eco1
TEST_REST_STEPS := model-test kit-test function-engine bench-engine coverage xcheck xcheck-selftest early check-floorplan-engine

# Each step's time goes to the lane's log, and a failed step does not stop the lane
define test_lane
	@status=0; \
	for step in $(1); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step SIGNOFF_JOBS=$(2) THREADS=$(2) || { echo "test: $$step FAIL"; status=1; }; \
	  echo "test-time: $$step $$(( $$(date +%s) - start )) s"; \
	done; \
	exit $$status
endef

test-lane-top:
	$(call test_lane,$(TEST_TOP_STEPS),$(TEST_TOP_JOBS))

test-lane-bench:
	$(call test_lane,$(TEST_BENCH_STEPS),$(TEST_BENCH_JOBS))

test-lane-rest:
	$(call test_lane,$(TEST_REST_STEPS),$(TEST_REST_JOBS))

# Each lane's log is printed whole when every lane has ended, then the step times
test:
	@mkdir -p $(CI_OUT)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory test-lane-top > $(CI_OUT)/lane-top.log 2>&1 & top=$$!; \
	$(MAKE) --no-print-directory test-lane-bench > $(CI_OUT)/lane-bench.log 2>&1 & bench=$$!; \
	$(MAKE) --no-print-directory test-lane-rest > $(CI_OUT)/lane-rest.log 2>&1; rest_status=$$?; \
	wait $$top; top_status=$$?; \
	wait $$bench; bench_status=$$?; \
	for lane in rest bench top; do echo "==== lane $$lane"; cat $(CI_OUT)/lane-$$lane.log; done; \
	echo "==== step times"; \
	grep -h '^test-time:' $(CI_OUT)/lane-rest.log $(CI_OUT)/lane-bench.log $(CI_OUT)/lane-top.log; \
	echo "test-time: all $$(( $$(date +%s) - start )) s"; \
	if [ $$rest_status -ne 0 ] || [ $$top_status -ne 0 ] || [ $$bench_status -ne 0 ]; then \
	  grep -h '^test: .* FAIL' $(CI_OUT)/lane-rest.log $(CI_OUT)/lane-bench.log $(CI_OUT)/lane-top.log; \
	  echo "test: FAIL"; exit 1; \
	fi; \
	echo "test: PASS"

function: function-engine function-top

function-engine:
	$(SIGNOFF) run signoff/bchd_engine.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants \
		--out $(CI_OUT)/bchd_engine-function

function-top:
	$(SIGNOFF) run signoff/bchd.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants \
		--out $(CI_OUT)/bchd-function

# Release 1.3's patched RTL and bench, applied to a copy; its mutants run in make signoff
function-eco1: eco1-src
	$(SIGNOFF) run signoff/bchd_eco1.toml -j $(SIGNOFF_JOBS) --only lock,design,bench \
		--out $(CI_OUT)/bchd_eco1-function

early: place-engine synth-top
	$(SIGNOFF) run signoff/bchd_engine.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/bchd_engine/place.odb \
		--out $(CI_OUT)/bchd_engine-early
	$(SIGNOFF) run signoff/bchd.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/bchd/synth/synth.v \
		--out $(CI_OUT)/bchd-early

check-floorplan-engine: place-engine
	$(call check_floorplan,bchd_engine)

.PHONY: test test-lane-top test-lane-bench test-lane-rest function function-engine function-top function-eco1 early \
	check-floorplan-engine
