# Top-level testbench, built and run with Verilator outside the sign-off command

BENCH_TOP_DIR := $(BUILD)/bench-top
BENCH_TOP_PERIOD ?= 8.695
BENCH_TOP_RUNS ?= workload full_path stalls core_reset axi_reset registers errors random:1 random:2 ordering long deep_buffer
BENCH_TOP_RTL ?= $(or $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/bchd.json"))["files"]))' 2>/dev/null), \
	$(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
BENCH_TOP_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_TOP_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_TOP_MODELS := $(BENCH_TOP_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(BENCH_TOP_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(BENCH_TOP_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(BENCH_TOP_CELLS)/sg13g2_stdcell.v $(BENCH_TOP_CELLS)/sg13g2_udp.v
BENCH_TOP_BINARY := $(BENCH_TOP_DIR)/obj/Vbchd_tb

# The buffer monitor is bound in here only, since the sign-off command's bench sees the block at its pins. No
# engine may take a codeword into slot 4 or above (the interface specification's buffer depth).
BENCH_TOP_TB := tb/bchd_tb.sv tb/buffer_monitor.sv
BENCH_TOP_SLOT_LIMIT := 4

$(BENCH_TOP_BINARY): $(BENCH_TOP_TB) $(BENCH_TOP_RTL)
	@test -f rtl/bchd.sv || test -n "$(filter-out rtl/%,$(BENCH_TOP_RTL))" \
		|| { echo "bench-top: rtl/bchd.sv does not exist, nothing to test"; exit 1; }
	@mkdir -p $(BENCH_TOP_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--top-module bchd_tb --build-jobs 2 -Mdir $(BENCH_TOP_DIR)/obj -o Vbchd_tb \
		$(BENCH_TOP_MODELS) $(BENCH_TOP_RTL) $(BENCH_TOP_TB) > $(BENCH_TOP_DIR)/build.log 2>&1 \
		|| { tail -30 $(BENCH_TOP_DIR)/build.log; exit 1; }

# Each run must end with BENCH PASS before Verilator's own closing lines and the monitor's, and print no BENCH FAIL
bench-top: $(BENCH_TOP_BINARY)
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(BENCH_TOP_RUNS); do \
		test=$${run%%:*}; args="+test=$$test"; \
		if [ "$$run" != "$$test" ]; then args="$$args +seed=$${run#*:}"; fi; \
		log=$(BENCH_TOP_DIR)/$${run/:/_}.log; \
		start=$$(date +%s.%N); \
		$(BENCH_TOP_BINARY) $$args +slot_limit=$(BENCH_TOP_SLOT_LIMIT) +period_ns=$(BENCH_TOP_PERIOD) > $$log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		verdict=$$(grep -v '^- \|^monitor: ' $$log | tail -1); \
		if [ "$$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $$log; then \
			printf "%-14s PASS  %6.2f s  %s\n" "$$run" "$$seconds" "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
		else \
			printf "%-14s FAIL  %6.2f s  %s\n" "$$run" "$$seconds" "$$(grep -m1 'BENCH FAIL' $$log || echo "$$verdict")"; \
			failed=1; \
		fi; \
	done; \
	printf "all runs %.2f s\n" "$$(echo "$$(date +%s.%N) - $$total_start" | bc)"; \
	exit $$failed

.PHONY: bench-top
