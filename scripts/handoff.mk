# Hand-off views for chip integration, from the signed-off levels in
# $(BUILD_DIR). The target runs no flow stage and fails when a routed
# database or a partition view is missing, so it follows make signoff.

BUILD_DIR    ?= build
HANDOFF_DIR  ?= $(BUILD_DIR)/handoff
HANDOFF_JOBS ?= 4

.PHONY: handoff handoff-commit
handoff:
	env BUILD_DIR=$(BUILD_DIR) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_JOBS=$(HANDOFF_JOBS) \
	  bash scripts/handoff/handoff.sh

# The top's abstract and slow model are committed under handoff/, and the
# top's sign-off compares them with the ones just built
handoff-commit: handoff
	cp $(HANDOFF_DIR)/lef/nre_top.lef handoff/nre_top.lef
	cp $(HANDOFF_DIR)/lib/nre_top_SS.lib handoff/nre_top_SS.lib
