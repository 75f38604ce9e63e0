# Layout picture of the routed top for the README, drawn from the databases
# in $(BUILD_DIR). It runs no flow stage and fails when a database is missing.

BUILD_DIR ?= build

.PHONY: top-picture
top-picture:
	@test -n "$(PYTHON_EXE)" || { echo "FAIL: PYTHON_EXE must name a python with the klayout module"; exit 1; }
	env BUILD_DIR=$(BUILD_DIR) $(PYTHON_EXE) scripts/top_picture.py doc/images/nre_top_layout.png
