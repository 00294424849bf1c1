# Sign-off of both levels from a clean checkout, outside CI: the engine to GDS and its
# views, its sign-off run, then the top on those views, its run, and the own checks.
# Then release 1.3: the ECO of the routed top, its sign-off run and the same checks on it.

SIGNOFF_OUT ?= $(BUILD)/signoff
SIGNOFF_ARGS ?=

signoff-engine: final-engine
	$(SIGNOFF) run signoff/bchd_engine.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bchd_engine $(SIGNOFF_ARGS)

signoff-top: final-top
	$(SIGNOFF) run signoff/bchd.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bchd $(SIGNOFF_ARGS)

# Every step runs even when one before it fails, and the target fails if any did
signoff:
	@status=0; \
	for step in signoff-engine signoff-top checks scan-sim signoff-eco1 checks-eco1 scan-sim-eco1 eco1-on-release12 \
		check-gds-layers-selftest; do \
		$(MAKE) --no-print-directory $$step || { echo "signoff: $$step FAIL"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "signoff: all steps passed"; else echo "signoff: FAIL"; fi; \
	exit $$status

# Hand-off views of both levels, copied from the final databases' outputs, with the
# committed pin order and constraints
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast

# The modes' constraints as the sign-off configuration names them, with the two files they
# source from their own folder, which keep their names so that the sources still resolve
handoff_sdc = $(addprefix constraints/$(1)/,func.sdc shift.sdc flow.sdc $(1).sdc)

define handoff_level
handoff-$(1): $(call pnr_odb,$(1),final) $(PNR_BUILD)/$(1)/final/final.gds $(PNR_BUILD)/$(1)/views/$(1).lef \
		$(foreach corner,$(HANDOFF_CORNERS),$(PNR_BUILD)/$(1)/views/$(1)_$(corner).lib) \
		$(call handoff_sdc,$(1)) constraints/$(1)/pin_order.txt
	@rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1)/constraints
	cp $(PNR_BUILD)/$(1)/final/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(PNR_BUILD)/$(1)/views/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).lef
	$(foreach corner,$(HANDOFF_CORNERS),cp $(PNR_BUILD)/$(1)/views/$(1)_$(corner).lib $(HANDOFF_DIR)/$(1)/;)
	cp $(PNR_BUILD)/$(1)/final/final.v $(HANDOFF_DIR)/$(1)/$(1).v
	cp $(PNR_BUILD)/$(1)/final/final_pg.v $(HANDOFF_DIR)/$(1)/$(1)_pg.v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(PNR_BUILD)/$(1)/final/$(corner).spef $(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef;)
	cp $(PNR_BUILD)/$(1)/final/final.sdc $(HANDOFF_DIR)/$(1)/$(1).sdc
	cp $(call handoff_sdc,$(1)) $(HANDOFF_DIR)/$(1)/constraints/
	cp constraints/$(1)/pin_order.txt $(HANDOFF_DIR)/$(1)/$(1)_pin_order.txt
	scripts/check_withdrawn.sh $$$$(find $(HANDOFF_DIR)/$(1) -type f | sort)
	@ls -lR $(HANDOFF_DIR)/$(1)
endef
$(foreach level,bchd_engine bchd,$(eval $(call handoff_level,$(level))))

handoff: handoff-bchd_engine handoff-bchd

.PHONY: signoff signoff-engine signoff-top handoff handoff-bchd_engine handoff-bchd
