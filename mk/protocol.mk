# Ordering protocol models (rumur), run by hand and not in CI

PROTOCOL_DIR := $(BUILD)/protocol
PROTOCOL_CHECK := model/protocol/check_model.sh
PROTOCOL_MESSAGES := model/protocol/ordering_messages.m
PROTOCOL_PIPELINE := model/protocol/ordering_pipeline.m
PROTOCOL_THREADS ?= 2
export PROTOCOL_THREADS

# Every run is made even after a failure, and the target fails at the end if a real model failed or a
# variant did not stop on its own counterexample
model:
	@failed=0; \
	$(PROTOCOL_CHECK) $(PROTOCOL_MESSAGES) $(PROTOCOL_DIR)/messages pass || failed=1; \
	$(PROTOCOL_CHECK) $(PROTOCOL_MESSAGES) $(PROTOCOL_DIR)/messages-last-word \
		"status of an earlier sector" COMPLETION=1 || failed=1; \
	$(PROTOCOL_CHECK) $(PROTOCOL_MESSAGES) $(PROTOCOL_DIR)/messages-record-offered \
		"status of an earlier sector" COMPLETION=2 || failed=1; \
	$(PROTOCOL_CHECK) $(PROTOCOL_MESSAGES) $(PROTOCOL_DIR)/messages-tag-as-written \
		"without its own tag" TAG_HELD=false || failed=1; \
	$(PROTOCOL_CHECK) $(PROTOCOL_MESSAGES) $(PROTOCOL_DIR)/messages-no-padding \
		"can always drain" PADDING=false || failed=1; \
	$(PROTOCOL_CHECK) $(PROTOCOL_PIPELINE) $(PROTOCOL_DIR)/pipeline-last-word \
		"status of an earlier sector" COMPLETION=1 || failed=1; \
	$(PROTOCOL_CHECK) $(PROTOCOL_PIPELINE) $(PROTOCOL_DIR)/pipeline-flag-at-transfer \
		"read at the edge that writes it" STATUS_FLAG=1 || failed=1; \
	$(PROTOCOL_CHECK) $(PROTOCOL_PIPELINE) $(PROTOCOL_DIR)/pipeline-threshold-at-write \
		"out_refresh differs" THRESHOLD_AT=1 || failed=1; \
	$(PROTOCOL_CHECK) $(PROTOCOL_PIPELINE) $(PROTOCOL_DIR)/pipeline pass || failed=1; \
	exit $$failed

.PHONY: model
