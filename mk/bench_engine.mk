# Engine bench, built with Verilator and run once per entry of BENCH_ENGINE_RUNS

BENCH_ENGINE_DIR ?= $(BUILD)/bench-engine
BENCH_ENGINE_OBJ ?= $(BENCH_ENGINE_DIR)/obj
BENCH_ENGINE_DESIGN ?= designs/bchd_engine.json
BENCH_ENGINE_PERIOD ?= 8.695
BENCH_ENGINE_THREADS ?= 2
VERILATOR ?= verilator

# Files and runs come from the engine's design description, as for the sign-off command
bench_engine_field = $(shell $(PYTHON) -c 'import json, sys; print(" ".join($(2)))' $(1) 2>/dev/null)
BENCH_ENGINE_RTL ?= $(call bench_engine_field,$(BENCH_ENGINE_DESIGN),json.load(open(sys.argv[1]))["files"])
# The buffer monitor is bound in here only, since the sign-off command's bench sees the engine at its pins
BENCH_ENGINE_TB := tb/engine_tb.sv tb/buffer_monitor.sv

# A run is named like its plusargs, without the plus signs and joined by commas (test=vectors,set=clean)
BENCH_ENGINE_RUNS ?= $(call bench_engine_field,$(BENCH_ENGINE_DESIGN),\
	a.replace("+", "").replace(" ", ",") for a in json.load(open(sys.argv[1]))["bench"]["plusargs"])

# Kit models: the SRAM macro in its functional form and the clock-gate cell
BENCH_ENGINE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_ENGINE_MODELS := $(BENCH_ENGINE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(BENCH_ENGINE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(BENCH_ENGINE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(BENCH_ENGINE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

$(BENCH_ENGINE_OBJ)/Vengine_tb: $(BENCH_ENGINE_RTL) $(BENCH_ENGINE_TB) mk/bench_engine.mk $(BENCH_ENGINE_DESIGN)
	@test -n "$(BENCH_ENGINE_RTL)" || { echo "bench-engine: no RTL files found"; exit 1; }
	@for model in $(BENCH_ENGINE_MODELS); do test -f $$model || { echo "bench-engine: missing kit model $$model"; exit 1; }; done
	@mkdir -p $(BENCH_ENGINE_DIR)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--top-module engine_tb -Mdir $(BENCH_ENGINE_OBJ) -o Vengine_tb -j $(BENCH_ENGINE_THREADS) \
		$(BENCH_ENGINE_MODELS) $(BENCH_ENGINE_RTL) $(BENCH_ENGINE_TB) > $(BENCH_ENGINE_DIR)/build.log 2>&1 \
		|| { tail -40 $(BENCH_ENGINE_DIR)/build.log; exit 1; }

bench-engine-build: $(BENCH_ENGINE_OBJ)/Vengine_tb

# A run passes when its last line, the monitor's aside, is BENCH PASS and nothing in its log reports a failure
bench-engine: $(BENCH_ENGINE_OBJ)/Vengine_tb
	@test -n "$(BENCH_ENGINE_RUNS)" || { echo "bench-engine: no runs in $(BENCH_ENGINE_DESIGN)"; exit 1; }
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(BENCH_ENGINE_RUNS); do \
	  log=$(BENCH_ENGINE_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_ENGINE_OBJ)/Vengine_tb $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(BENCH_ENGINE_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- \|^monitor: ' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    printf "PASS  %-32s %6.2f s  %s\n" $$run $$seconds "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    printf "FAIL  %-32s %6.2f s  %s\n" $$run $$seconds "$$(grep -m1 -E 'ERROR|BENCH FAIL|%Error' $$log)"; \
	    failed=1; \
	  fi; \
	done; \
	printf "bench-engine: all runs %.2f s\n" $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed

.PHONY: bench-engine bench-engine-build
