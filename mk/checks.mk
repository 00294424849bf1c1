# Own checks of the final databases. They never start the flow, so a missing input fails them.

STA ?= sta
OPENROAD ?= openroad
CHECKS_THREADS ?= 2
CHECKS_DIR ?= $(BUILD)/checks
CHECKS_PLATFORM ?= $(BUILD)/platform/ihp-sg13g2
SIGNOFF_DIR ?= $(BUILD)/signoff

FINAL_ENGINE_ODB ?= $(BUILD)/bchd_engine/final/final.odb
FINAL_TOP_ODB ?= $(BUILD)/bchd/final/final.odb

# Flat timing reads each level as the sign-off run wrote it, so that names in netlist and parasitics agree
FLAT_ENGINE_NETLIST ?= $(SIGNOFF_DIR)/bchd_engine/layout/final.v
FLAT_TOP_NETLIST ?= $(SIGNOFF_DIR)/bchd/layout/final.v
FLAT_ENGINE_PARASITICS ?= $(SIGNOFF_DIR)/bchd_engine/parasitics
FLAT_TOP_PARASITICS ?= $(SIGNOFF_DIR)/bchd/parasitics
flat_corner_slow := slow_1p08V_125C
flat_corner_fast := fast_1p32V_m40C

# $(1) mode, $(2) slow or fast, $(3) summary file, $(4) top parasitics, $(5) engine parasitics
flat_run = rm -f $(3); mkdir -p $(dir $(3)); \
	MODE=$(1) CORNER=$(2) PLATFORM_DIR=$(CHECKS_PLATFORM) SUMMARY=$(3) \
	ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(4) ENGINE_SPEF=$(5) \
	$(STA) -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/flat_timing.tcl > $(basename $(3)).log 2>&1

flat_top_spef = $(FLAT_TOP_PARASITICS)/$(flat_corner_$(1)).spef
flat_engine_spef = $(FLAT_ENGINE_PARASITICS)/$(flat_corner_$(1)).spef
flat_log = $(CHECKS_DIR)/flat/$(1)_$(2).log

# $(1) mode, $(2) slow or fast; a failed run is noted and the others go on
flat_check = $(call flat_run,$(1),$(2),$(CHECKS_DIR)/flat/$(1)_$(2).txt,$(call flat_top_spef,$(2)),$(call flat_engine_spef,$(2))) \
	&& grep -q "all passed" $(call flat_log,$(1),$(2)) || echo "$(1) $(2)" >> $(CHECKS_DIR)/flat/failed; \
	grep -E "^(PASS|FAIL|WARN|INFO (clock|scan_en))" $(call flat_log,$(1),$(2)) | sed "s|^|$(1) $(2): |"; \
	tail -1 $(call flat_log,$(1),$(2)) || true

check-flat:
	@mkdir -p $(CHECKS_DIR)/flat && rm -f $(CHECKS_DIR)/flat/failed
	@$(call flat_check,func,slow)
	@$(call flat_check,func,fast)
	@$(call flat_check,shift,slow)
	@$(call flat_check,shift,fast)
	@if [ -e $(CHECKS_DIR)/flat/failed ]; then echo "check-flat: FAIL in" $$(cat $(CHECKS_DIR)/flat/failed); exit 1; fi
	@echo "check-flat: PASS"

# The engine's parasitics read as the top's must be refused
check-flat-selftest:
	@$(call flat_run,func,slow,$(CHECKS_DIR)/selftest/flat.txt,$(call flat_engine_spef,slow),$(call flat_engine_spef,slow)); \
	status=$$?; grep -E "^FAIL" $(CHECKS_DIR)/selftest/flat.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL parasitics/read" $(CHECKS_DIR)/selftest/flat.log; then \
		echo "check-flat-selftest: PASS, swapped parasitics were refused"; \
	else \
		echo "check-flat-selftest: FAIL, swapped parasitics were not refused (exit $$status)"; exit 1; \
	fi

# IR drop; the top counts each engine with the power of the engine's run
IR_ENGINE_POWER ?= $(wildcard $(SIGNOFF_DIR)/bchd_engine/power/instances.tsv)
IR_TOP_POWER ?= $(wildcard $(SIGNOFF_DIR)/bchd/power/instances.tsv)

# $(1) level, $(2) database, $(3) summary file, $(4) workload power or nothing, $(5) more settings
ir_run = rm -f $(3); mkdir -p $(dir $(3)); \
	LEVEL=$(1) ODB=$(2) PLATFORM_DIR=$(CHECKS_PLATFORM) SUMMARY=$(3) POWER_TSV=$(4) $(5) \
	$(OPENROAD) -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/check_ir.tcl > $(basename $(3)).log 2>&1

ir_engine_summary = $(CHECKS_DIR)/ir/bchd_engine.txt
ir_top_summary = $(CHECKS_DIR)/ir/bchd.txt

check-ir:
	@mkdir -p $(CHECKS_DIR)/ir && rm -f $(CHECKS_DIR)/ir/failed
	@$(call ir_run,bchd_engine,$(FINAL_ENGINE_ODB),$(ir_engine_summary),$(IR_ENGINE_POWER)) \
		&& grep -q "all passed" $(CHECKS_DIR)/ir/bchd_engine.log || echo bchd_engine >> $(CHECKS_DIR)/ir/failed; \
	grep -E "^(PASS|FAIL|WARN|INFO power)" $(CHECKS_DIR)/ir/bchd_engine.log; tail -1 $(CHECKS_DIR)/ir/bchd_engine.log || true
	@$(call ir_run,bchd,$(FINAL_TOP_ODB),$(ir_top_summary),$(IR_TOP_POWER),ENGINE_SUMMARY=$(ir_engine_summary)) \
		&& grep -q "all passed" $(CHECKS_DIR)/ir/bchd.log || echo bchd >> $(CHECKS_DIR)/ir/failed; \
	grep -E "^(PASS|FAIL|WARN|INFO (power|engines))" $(CHECKS_DIR)/ir/bchd.log; tail -1 $(CHECKS_DIR)/ir/bchd.log || true
	@if [ -e $(CHECKS_DIR)/ir/failed ]; then echo "check-ir: FAIL in" $$(cat $(CHECKS_DIR)/ir/failed); exit 1; fi
	@echo "check-ir: PASS"

# A hundredfold power must break the limit, and a database without the grid must be refused
check-ir-selftest:
	@$(call ir_run,bchd_engine,$(FINAL_ENGINE_ODB),$(CHECKS_DIR)/selftest/ir_power.txt,,POWER_SCALE=100 OFFSETS=0); \
	status=$$?; grep -E "^(FAIL|WARN)" $(CHECKS_DIR)/selftest/ir_power.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL drop/VDD" $(CHECKS_DIR)/selftest/ir_power.log; then \
		echo "check-ir-selftest: PASS, a hundredfold power broke the limit"; \
	else \
		echo "check-ir-selftest: FAIL, a hundredfold power passed (exit $$status)"; exit 1; \
	fi
	@$(call ir_run,bchd_engine,$(BUILD)/bchd_engine/scan.odb,$(CHECKS_DIR)/selftest/ir_grid.txt,,OFFSETS=0); \
	status=$$?; grep -E "^FAIL" $(CHECKS_DIR)/selftest/ir_grid.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL run: VDD has no vertical TopMetal1 strap" $(CHECKS_DIR)/selftest/ir_grid.log; then \
		echo "check-ir-selftest: PASS, a database without the grid was refused"; \
	else \
		echo "check-ir-selftest: FAIL, a database without the grid was not refused (exit $$status)"; exit 1; \
	fi

# Floorplan, pins, macros, channels and scan cells of the final databases
# $(1) level, $(2) database, $(3) log
final_floorplan = mkdir -p $(dir $(3)); \
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(CHECKS_PLATFORM) NETLIST=$(BUILD)/$(1)/synth/synth.v ODB=$(2) \
	$(OPENROAD) -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/check_floorplan.tcl > $(3) 2>&1

check-final-engine:
	@$(call final_floorplan,bchd_engine,$(FINAL_ENGINE_ODB),$(CHECKS_DIR)/final/bchd_engine.log); \
	status=$$?; grep -E "^(PASS|FAIL|INFO)" $(CHECKS_DIR)/final/bchd_engine.log; tail -1 $(CHECKS_DIR)/final/bchd_engine.log; \
	[ $$status -eq 0 ] && grep -q "all passed" $(CHECKS_DIR)/final/bchd_engine.log

check-final-top:
	@$(call final_floorplan,bchd,$(FINAL_TOP_ODB),$(CHECKS_DIR)/final/bchd.log); \
	status=$$?; grep -E "^(PASS|FAIL|INFO)" $(CHECKS_DIR)/final/bchd.log; tail -1 $(CHECKS_DIR)/final/bchd.log; \
	[ $$status -eq 0 ] && grep -q "all passed" $(CHECKS_DIR)/final/bchd.log

# An engine moved 30 um east widens one channel past 40 um and closes the next
check-final-selftest:
	@mkdir -p $(CHECKS_DIR)/selftest
	@printf '%s\n' "read_db $(FINAL_TOP_ODB)" \
		"set engine [[ord::get_db_block] findInst u_engine1]" \
		"lassign [\$$engine getLocation] x y" \
		"\$$engine setPlacementStatus PLACED" \
		"\$$engine setLocation [expr {\$$x + [ord::microns_to_dbu 30]}] \$$y" \
		"\$$engine setPlacementStatus FIRM" \
		"write_db $(CHECKS_DIR)/selftest/moved.odb" > $(CHECKS_DIR)/selftest/move.tcl
	@rm -f $(CHECKS_DIR)/selftest/moved.odb; \
	$(OPENROAD) -no_init -no_splash -exit $(CHECKS_DIR)/selftest/move.tcl > $(CHECKS_DIR)/selftest/move.log 2>&1 \
		|| { cat $(CHECKS_DIR)/selftest/move.log; echo "check-final-selftest: FAIL, no moved copy"; exit 1; }
	@$(call final_floorplan,bchd,$(CHECKS_DIR)/selftest/moved.odb,$(CHECKS_DIR)/selftest/moved.log); \
	status=$$?; grep -E "^FAIL" $(CHECKS_DIR)/selftest/moved.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL channels/u_engine0-u_engine1:" $(CHECKS_DIR)/selftest/moved.log; then \
		echo "check-final-selftest: PASS, the moved engine was caught"; \
	else \
		echo "check-final-selftest: FAIL, the moved engine was not caught (exit $$status)"; exit 1; \
	fi

# Two neighbouring egress pins swapped must break the pin order
check-pins-selftest:
	@mkdir -p $(CHECKS_DIR)/selftest
	@printf '%s\n' "read_db $(FINAL_TOP_ODB)" \
		"foreach name {out_valid out_ready} {" \
		"  set box [lindex [[lindex [[[ord::get_db_block] findBTerm \$$name] getBPins] 0] getBoxes] 0]" \
		"  set layer(\$$name) [[\$$box getTechLayer] getName]" \
		"  set size(\$$name) [list [ord::dbu_to_microns [\$$box getDX]] [ord::dbu_to_microns [\$$box getDY]]]" \
		"  set centre(\$$name) [list [ord::dbu_to_microns [expr {([\$$box xMin] + [\$$box xMax]) / 2}]] \\" \
		"    [ord::dbu_to_microns [expr {([\$$box yMin] + [\$$box yMax]) / 2}]]]" \
		"}" \
		"place_pin -pin_name out_valid -layer \$$layer(out_valid) -location \$$centre(out_ready) \\" \
		"  -pin_size \$$size(out_valid) -force_to_die_boundary -placed_status" \
		"place_pin -pin_name out_ready -layer \$$layer(out_ready) -location \$$centre(out_valid) \\" \
		"  -pin_size \$$size(out_ready) -force_to_die_boundary -placed_status" \
		"write_db $(CHECKS_DIR)/selftest/swapped.odb" > $(CHECKS_DIR)/selftest/swap.tcl
	@rm -f $(CHECKS_DIR)/selftest/swapped.odb; \
	$(OPENROAD) -no_init -no_splash -exit $(CHECKS_DIR)/selftest/swap.tcl > $(CHECKS_DIR)/selftest/swap.log 2>&1 \
		|| { cat $(CHECKS_DIR)/selftest/swap.log; echo "check-pins-selftest: FAIL, no swapped copy"; exit 1; }
	@$(call final_floorplan,bchd,$(CHECKS_DIR)/selftest/swapped.odb,$(CHECKS_DIR)/selftest/swapped.log); \
	status=$$?; grep -E "^FAIL" $(CHECKS_DIR)/selftest/swapped.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL pins/order/egress: out_ready at .* is not past out_valid" $(CHECKS_DIR)/selftest/swapped.log; then \
		echo "check-pins-selftest: PASS, the swapped pair was caught"; \
	else \
		echo "check-pins-selftest: FAIL, the swapped pair was not caught (exit $$status)"; exit 1; \
	fi

# Every final netlist, database, GDS and the engine's views
WITHDRAWN_FILES ?= $(sort $(foreach level,bchd_engine bchd,$(addprefix $(BUILD)/$(level)/final/final.,v odb gds)) \
	$(addprefix $(BUILD)/bchd_engine/views/,bchd_engine.lef bchd_engine_slow.lib bchd_engine_typ.lib bchd_engine_fast.lib) \
	$(wildcard $(BUILD)/bchd_engine/views/*.lef $(BUILD)/bchd_engine/views/*.lib))

check-withdrawn-final:
	scripts/check_withdrawn.sh $(WITHDRAWN_FILES)

check-withdrawn-selftest:
	@mkdir -p $(CHECKS_DIR)/selftest
	@printf 'module planted;\n  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro ();\nendmodule\n' > $(CHECKS_DIR)/selftest/planted.v
	@scripts/check_withdrawn.sh $(CHECKS_DIR)/selftest/planted.v; status=$$?; \
	if [ $$status -eq 1 ]; then \
		echo "check-withdrawn-selftest: PASS, the planted name was found"; \
	else \
		echo "check-withdrawn-selftest: FAIL, the planted name gave exit $$status"; exit 1; \
	fi

# Every check runs, and the target fails if any of them did
CHECKS := check-final-engine check-final-top check-withdrawn-final check-ir check-flat check-cells

checks:
	@failed=""; \
	for target in $(CHECKS); do \
		echo "== $$target"; \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL in$$failed"; exit 1; fi; \
	echo "checks: PASS"

checks-selftest: check-flat-selftest check-ir-selftest check-final-selftest check-withdrawn-selftest check-pins-selftest check-cells-selftest

.PHONY: check-flat check-flat-selftest check-ir check-ir-selftest check-final-engine check-final-top \
	check-final-selftest check-pins-selftest check-withdrawn-final check-withdrawn-selftest checks checks-selftest
