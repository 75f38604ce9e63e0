# Pin plan and partition port budgets from a routed build. They read
# BUILD_DIR and never run a flow stage, and RUN names the run in the pages.

BUILD_DIR  ?= build
BUDGET_DIR ?= build/budgets
RUN        ?= build folder $(BUILD_DIR), flow of commit $(shell git rev-parse --short HEAD)

.PHONY: handoff-docs pin-plan port-budgets
handoff-docs: pin-plan port-budgets

pin-plan:
	env LEVEL=nre_top BUILD_DIR=$(BUILD_DIR) RUN="$(RUN)" $(OPENROAD) scripts/pin_plan.tcl

# Two flat sessions side by side, one thread each, then the wires and tables
port-budgets:
	mkdir -p $(BUDGET_DIR)
	rm -f $(BUDGET_DIR)/timing_*
	for corner in SS FF; do \
	  ( env FLAT_CORNER=$$corner BUILD_DIR=$(BUILD_DIR) BUDGET_DIR=$(BUDGET_DIR) \
	      timeout 3600 sta -no_init -threads 1 -exit scripts/port_budgets.tcl > $(BUDGET_DIR)/timing_$$corner.log 2>&1; \
	    echo $$? > $(BUDGET_DIR)/timing_$$corner.rc ) & \
	done; wait
	for corner in SS FF; do \
	  if [ "$$(cat $(BUDGET_DIR)/timing_$$corner.rc)" != 0 ]; then \
	    grep -E '^(FAIL|Error)' $(BUDGET_DIR)/timing_$$corner.log || tail -5 $(BUDGET_DIR)/timing_$$corner.log; \
	    echo "FAIL: port budgets at $$corner, log $(BUDGET_DIR)/timing_$$corner.log"; exit 1; \
	  fi; \
	done
	env BUILD_DIR=$(BUILD_DIR) BUDGET_DIR=$(BUDGET_DIR) RUN="$(RUN)" $(OPENROAD) scripts/port_budgets.tcl
