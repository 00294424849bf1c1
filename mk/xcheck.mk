# Four-state check of each level in Icarus Verilog: no control output is X or Z from reset on

IVERILOG ?= iverilog
VVP ?= vvp
XCHECK_DIR := $(BUILD)/xcheck
XCHECK_FLAGS := -g2012 -gsupported-assertions -DFUNCTIONAL
XCHECK_SECONDS ?= 120

xcheck_design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)

# Kit models: the SRAM macros in their functional form and the cell library for the clock gate
XCHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
XCHECK_SRAM := $(XCHECK_KIT)/sg13g2_sram/verilog
XCHECK_CELLS := $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

XCHECK_ENGINE_RTL ?= $(call xcheck_design_files,designs/bchd_engine.json)
XCHECK_ENGINE_OUT ?= $(XCHECK_DIR)/bchd_engine
XCHECK_ENGINE_MODELS := $(XCHECK_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(XCHECK_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(XCHECK_CELLS)

XCHECK_TOP_RTL ?= $(call xcheck_design_files,designs/bchd.json)
XCHECK_TOP_OUT ?= $(XCHECK_DIR)/bchd
XCHECK_TOP_MODELS := $(XCHECK_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(XCHECK_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(XCHECK_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(XCHECK_CELLS)

# $(1) level, $(2) bench module, $(3) bench file, $(4) RTL files, $(5) kit models, $(6) output folder
# A level passes when the run exits cleanly, prints its XCHECK PASS line and reports no failed assertion
define xcheck_run
	@rm -rf $(6) && mkdir -p $(6)
	@test -n "$(strip $(4))" || { echo "xcheck $(1): FAIL, no RTL files in the design description"; exit 1; }
	@for file in $(5) $(4) $(3); do \
	  test -f $$file || { echo "xcheck $(1): FAIL, missing file $$file"; exit 1; }; \
	done
	@$(IVERILOG) $(XCHECK_FLAGS) -s $(2) -o $(6)/sim.vvp $(5) $(4) $(3) > $(6)/compile.log 2>&1 \
	  || { grep -E 'error:|syntax error|error\(s\)' $(6)/compile.log | head -10; echo "xcheck $(1): FAIL, compile error (see $(6)/compile.log)"; exit 1; }
	@timeout $(XCHECK_SECONDS) $(VVP) -n $(6)/sim.vvp > $(6)/sim.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^XCHECK PASS $(1):' $(6)/sim.log && ! grep -qE '^(ERROR|FATAL):|XCHECK FAIL' $(6)/sim.log; then \
	  echo "xcheck $(1): PASS, $$(sed -n 's/^XCHECK PASS $(1): //p' $(6)/sim.log)"; \
	else \
	  grep -E '^(XCHECK|ERROR|FATAL)' $(6)/sim.log | head -12; \
	  echo "xcheck $(1): FAIL, exit status $$status (see $(6)/sim.log)"; exit 1; \
	fi
endef

xcheck-engine:
	$(call xcheck_run,bchd_engine,xcheck_engine,tb/xcheck_engine.sv,$(XCHECK_ENGINE_RTL),$(XCHECK_ENGINE_MODELS),$(XCHECK_ENGINE_OUT))

xcheck-top:
	$(call xcheck_run,bchd,xcheck_top,tb/xcheck_top.sv,$(XCHECK_TOP_RTL),$(XCHECK_TOP_MODELS),$(XCHECK_TOP_OUT))

# Both levels run even when the first one fails
xcheck:
	@status=0; \
	$(MAKE) --no-print-directory xcheck-engine || status=1; \
	$(MAKE) --no-print-directory xcheck-top || status=1; \
	if [ $$status -eq 0 ]; then echo "xcheck: PASS"; else echo "xcheck: FAIL"; fi; \
	exit $$status

# Passes only when each broken input is refused for its own reason: a control register of each level without its
# reset, a missing file and a file that does not compile. The broken copies stand in for their originals.
XCHECK_BAD := $(XCHECK_DIR)/bad

xcheck_bad_rtl = $(patsubst $(2),$(XCHECK_BAD)/$(notdir $(2)),$(1))

# $(1) case name, $(2) make arguments, $(3) text that the failing output must contain
define xcheck_expect_failure
	@if $(MAKE) --no-print-directory $(2) > $(XCHECK_BAD)/$(1).log 2>&1; then \
	  cat $(XCHECK_BAD)/$(1).log; echo "xcheck-selftest: FAIL, $(1) passed"; exit 1; \
	fi
	@grep -q -- "$(3)" $(XCHECK_BAD)/$(1).log \
	  || { cat $(XCHECK_BAD)/$(1).log; echo "xcheck-selftest: FAIL, $(1) failed for another reason"; exit 1; }
	@echo "== $(1)" && cat $(XCHECK_BAD)/$(1).log
endef

# $(1) original, $(2) copy, $(3) sed script that must change exactly one line
define xcheck_break
	@sed -E "$(3)" $(1) > $(2)
	@test "$$(diff $(1) $(2) | grep -c '^<')" -eq 1 \
	  || { echo "xcheck-selftest: FAIL, the edit of $(1) did not change exactly one line"; exit 1; }
endef

XCHECK_BAD_ENGINE = xcheck-engine XCHECK_ENGINE_OUT=$(XCHECK_BAD)/bchd_engine \
	XCHECK_ENGINE_RTL="$(call xcheck_bad_rtl,$(XCHECK_ENGINE_RTL),rtl/engine_output.sv)"
XCHECK_BAD_TOP = xcheck-top XCHECK_TOP_OUT=$(XCHECK_BAD)/bchd \
	XCHECK_TOP_RTL="$(call xcheck_bad_rtl,$(XCHECK_TOP_RTL),rtl/bchd_egress.sv)"
XCHECK_MISSING = xcheck-engine XCHECK_ENGINE_OUT=$(XCHECK_BAD)/missing \
	XCHECK_ENGINE_RTL="$(XCHECK_ENGINE_RTL) $(XCHECK_BAD)/absent.sv"
XCHECK_NO_COMPILE = xcheck-engine XCHECK_ENGINE_OUT=$(XCHECK_BAD)/compile \
	XCHECK_ENGINE_RTL="$(call xcheck_bad_rtl,$(XCHECK_ENGINE_RTL),rtl/engine_input.sv)"

xcheck-selftest:
	@rm -rf $(XCHECK_BAD) && mkdir -p $(XCHECK_BAD)
	$(call xcheck_break,rtl/engine_output.sv,$(XCHECK_BAD)/engine_output.sv,/^\s*stat_valid <= 1'b0;/d)
	$(call xcheck_expect_failure,engine_stat_valid_reset,$(XCHECK_BAD_ENGINE),X or Z on stat_valid)
	$(call xcheck_break,rtl/bchd_egress.sv,$(XCHECK_BAD)/bchd_egress.sv,/^\s*out_valid <= 1'b0;/d)
	$(call xcheck_expect_failure,top_out_valid_reset,$(XCHECK_BAD_TOP),X or Z on out_valid)
	$(call xcheck_expect_failure,missing_file,$(XCHECK_MISSING),missing file)
	$(call xcheck_break,rtl/engine_input.sv,$(XCHECK_BAD)/engine_input.sv,s/^endmodule/endmodul/)
	$(call xcheck_expect_failure,compile_error,$(XCHECK_NO_COMPILE),compile error)
	@echo "xcheck-selftest: PASS, every broken input was refused"

.PHONY: xcheck xcheck-engine xcheck-top xcheck-selftest
