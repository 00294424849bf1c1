# Placed cells of the final databases, each level and the whole block

cells_run = mkdir -p $(dir $(3)); ENGINE_ODB=$(1) TOP_ODB=$(2) SUMMARY=$(3) \
	$(OPENROAD) -no_init -no_splash -exit scripts/count_cells.tcl > $(basename $(3)).log 2>&1

check-cells:
	@$(call cells_run,$(FINAL_ENGINE_ODB),$(FINAL_TOP_ODB),$(CHECKS_DIR)/cells/cells.txt); \
	status=$$?; grep -E "^(PASS|FAIL|INFO)" $(CHECKS_DIR)/cells/cells.log; tail -1 $(CHECKS_DIR)/cells/cells.log; \
	[ $$status -eq 0 ] && grep -q "all passed" $(CHECKS_DIR)/cells/cells.log

# The engine's database read as the top's must be refused
check-cells-selftest:
	@$(call cells_run,$(FINAL_ENGINE_ODB),$(FINAL_ENGINE_ODB),$(CHECKS_DIR)/selftest/cells.txt); \
	status=$$?; grep -E "^FAIL" $(CHECKS_DIR)/selftest/cells.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL top/contents" $(CHECKS_DIR)/selftest/cells.log; then \
		echo "check-cells-selftest: PASS, the engine read as the top was refused"; \
	else \
		echo "check-cells-selftest: FAIL, the engine read as the top was not refused (exit $$status)"; exit 1; \
	fi

.PHONY: check-cells check-cells-selftest
