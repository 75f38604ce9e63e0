# Layout picture of the routed top for the README, drawn from the databases
# in $(BUILD_DIR). It runs no flow stage and fails when a database is missing.

BUILD_DIR ?= build

.PHONY: top-picture
top-picture:
	@test -n "$(PYTHON_EXE)" || { echo "FAIL: PYTHON_EXE must name a python with the klayout module"; exit 1; }
	env BUILD_DIR=$(BUILD_DIR) $(PYTHON_EXE) scripts/top_picture.py doc/images/nre_top_layout.png

# Congestion map of the top's global route before and after the mid channel's
# track budget (doc/images/top_congestion.png), from the tree-stage database
# in $(BUILD_DIR): two global routes of it without repair, drawn by
# scripts/congestion_picture.py. The before route overflows; the after route
# must converge.
CONG_DIR = $(BUILD_DIR)/nre_top/congestion
.PHONY: top-congestion-picture
top-congestion-picture:
	test -f $(BUILD_DIR)/nre_top/5_cts.odb
	mkdir -p $(CONG_DIR)
	rm -f $(CONG_DIR)/before.* $(CONG_DIR)/after.*
	for mode in before after; do \
	  env LEVEL=nre_top CONG_DB=$(BUILD_DIR)/nre_top/5_cts.odb CONG_MODE=$$mode CONG_OUT=$(CONG_DIR)/$$mode \
	    openroad -exit -no_init -threads 4 -log $(CONG_DIR)/$$mode.log scripts/congestion_guides.tcl || exit 1; \
	  test -f $(CONG_DIR)/$$mode.guide || exit 1; \
	done
	test -f $(CONG_DIR)/before.rpt
	python3 scripts/congestion_picture.py doc/images/top_congestion.png $(BUILD_DIR)/nre_top/6_final.def \
	  $(BUILD_DIR)/nre_lane/nre_lane.lef $(BUILD_DIR)/nre_estimator/nre_estimator.lef \
	  $(CONG_DIR)/before.guide:$(CONG_DIR)/before.rpt $(CONG_DIR)/after.guide
