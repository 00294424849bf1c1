# Sign-off of both levels from a clean checkout, outside CI: the engine to GDS and its
# views, its sign-off run, then the top on those views, its run, and the own checks

SIGNOFF_OUT ?= $(BUILD)/signoff
SIGNOFF_ARGS ?=

signoff-engine: final-engine
	$(SIGNOFF) run signoff/bchd_engine.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bchd_engine $(SIGNOFF_ARGS)

signoff-top: final-top
	$(SIGNOFF) run signoff/bchd.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bchd $(SIGNOFF_ARGS)

# Every step runs even when one before it fails, and the target fails if any did
signoff:
	@status=0; \
	for step in signoff-engine signoff-top checks scan-sim; do \
		$(MAKE) --no-print-directory $$step || { echo "signoff: $$step FAIL"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "signoff: all steps passed"; else echo "signoff: FAIL"; fi; \
	exit $$status

# Hand-off views of both levels, copied from the final databases' outputs
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast

define handoff_level
handoff-$(1): $(call pnr_odb,$(1),final) $(PNR_BUILD)/$(1)/final/final.gds $(PNR_BUILD)/$(1)/views/$(1).lef \
		$(foreach corner,$(HANDOFF_CORNERS),$(PNR_BUILD)/$(1)/views/$(1)_$(corner).lib)
	@rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(PNR_BUILD)/$(1)/final/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(PNR_BUILD)/$(1)/views/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).lef
	$(foreach corner,$(HANDOFF_CORNERS),cp $(PNR_BUILD)/$(1)/views/$(1)_$(corner).lib $(HANDOFF_DIR)/$(1)/;)
	cp $(PNR_BUILD)/$(1)/final/final.v $(HANDOFF_DIR)/$(1)/$(1).v
	cp $(PNR_BUILD)/$(1)/final/final_pg.v $(HANDOFF_DIR)/$(1)/$(1)_pg.v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(PNR_BUILD)/$(1)/final/$(corner).spef $(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef;)
	cp $(PNR_BUILD)/$(1)/final/final.sdc $(HANDOFF_DIR)/$(1)/$(1).sdc
	scripts/check_withdrawn.sh $(HANDOFF_DIR)/$(1)/*
	@ls -l $(HANDOFF_DIR)/$(1)
endef
$(foreach level,bchd_engine bchd,$(eval $(call handoff_level,$(level))))

handoff: handoff-bchd_engine handoff-bchd

.PHONY: signoff signoff-engine signoff-top handoff handoff-bchd_engine handoff-bchd
