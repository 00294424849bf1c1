# Kit set-up

KIT_MACROS ?= RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
KIT_SCRIPT := flow/kit/setup_platform.sh
KIT_DIR := $(BUILD)/platform/ihp-sg13g2
KIT_DIGEST := $(BUILD)/platform/ihp-sg13g2.digest
KIT_STAMP := $(BUILD)/platform/ihp-sg13g2.done

# The digest file is rewritten only when the script or the macro list changes, so the platform follows content and not dates
$(KIT_DIGEST): FORCE
	@mkdir -p $(@D)
	@digest=$$( { sha256sum < $(KIT_SCRIPT); echo "$(KIT_MACROS)"; } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$(cat $@ 2>/dev/null)" != "$$digest" ]; then echo $$digest > $@; fi

$(KIT_STAMP): $(KIT_DIGEST)
	$(KIT_SCRIPT) --out $(KIT_DIR) $(KIT_MACROS)
	touch $@

kit: $(KIT_STAMP)

# Passes only when a build that asks for the withdrawn macro stops for that reason
KIT_TEST_DIR := $(BUILD)/kit-scratch/kit-test
kit-test:
	@rm -rf $(KIT_TEST_DIR) && mkdir -p $(KIT_TEST_DIR)
	@if $(KIT_SCRIPT) --out $(KIT_TEST_DIR)/ihp-sg13g2 RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist \
		2> $(KIT_TEST_DIR)/stderr.txt; then \
		echo "kit-test: FAIL, the build with the withdrawn macro succeeded"; exit 1; \
	fi
	@cat $(KIT_TEST_DIR)/stderr.txt
	@grep -q "RM_IHPSG13_2P_1024x32_c2_bm_bist is withdrawn" $(KIT_TEST_DIR)/stderr.txt \
		|| { echo "kit-test: FAIL, the build stopped for another reason"; exit 1; }
	@test ! -e $(KIT_TEST_DIR)/ihp-sg13g2 || { echo "kit-test: FAIL, a platform was written"; exit 1; }
	@echo "kit-test: PASS, the build with the withdrawn macro was refused"

FORCE:

.PHONY: kit kit-test FORCE
