# HUNAN-NRE build, from the RTL to the placed partitions and the top

# Runs repeat exactly only at a fixed thread count.
THREADS ?= 4

# A stage reruns only when the content of its inputs or its command changed
STAGE    = sh flow/common/stage.sh
OPENROAD = openroad -exit -no_init -threads $(THREADS)
SIGNOFF  = signoff run -j $(THREADS)

.PHONY: all partitions cases ci-flow
all: partitions top

partitions: lane-views est-views

cases:
	python3 model/gen_cases.py

# CI runs the lane through placement and signoff's early check on it
ci-flow: lane-place lane-early

# Synthesis

LANE_RTL = rtl/nre_pkg.sv $(sort $(wildcard rtl/nre_lane*.sv)) \
           rtl/nre_sram_256x128.sv rtl/nre_sram_256x64.sv rtl/nre_clock_gate.sv
EST_RTL  = rtl/nre_pkg.sv $(sort $(wildcard rtl/nre_estimator*.sv)) rtl/nre_clock_gate.sv
TOP_RTL  = $(sort $(wildcard rtl/*.sv))
SYNTH    = flow/synth/synth.sh flow/synth/common.mk

.PHONY: lane-synth est-synth top-synth
lane-synth:
	$(STAGE) build/synth/nre_lane/1_synth.v $(LANE_RTL) $(SYNTH) flow/synth/nre_lane.mk constraints/nre_lane.func.sdc \
	  -- sh flow/synth/synth.sh nre_lane $(THREADS)

est-synth:
	$(STAGE) build/synth/nre_estimator/1_synth.v $(EST_RTL) $(SYNTH) flow/synth/nre_estimator.mk constraints/nre_estimator.func.sdc \
	  -- sh flow/synth/synth.sh nre_estimator $(THREADS)

top-synth: lane-views est-views
	$(STAGE) build/synth/nre_top/1_synth.v $(TOP_RTL) $(SYNTH) flow/synth/nre_top.mk flow/synth/blackbox_parameters.tcl \
	  build/nre_lane/nre_lane.lef build/nre_estimator/nre_estimator.lef constraints/nre_top.func.sdc \
	  -- sh flow/synth/synth.sh nre_top $(THREADS)

# Lane partition

LANE     = env LEVEL=nre_lane $(OPENROAD)
LANE_DIR = build/nre_lane
LANE_SET = flow/common/setup.tcl flow/nre_lane/config.tcl

.PHONY: lane-floorplan lane-pdn lane-scan lane-place lane-cts lane-views lane-early
lane-floorplan: lane-synth
	$(STAGE) $(LANE_DIR)/2_floorplan.odb build/synth/nre_lane/1_synth.v $(LANE_SET) flow/nre_lane/floorplan.tcl \
	  constraints/nre_lane.func.sdc -- $(LANE) -log $(LANE_DIR)/2_floorplan.log flow/nre_lane/floorplan.tcl

lane-pdn: lane-floorplan
	$(STAGE) $(LANE_DIR)/3_pdn.odb $(LANE_DIR)/2_floorplan.odb $(LANE_SET) flow/common/pdn.tcl \
	  -- $(LANE) -log $(LANE_DIR)/3_pdn.log flow/common/pdn.tcl

lane-scan: lane-pdn
	$(STAGE) $(LANE_DIR)/3_scan.odb $(LANE_DIR)/3_pdn.odb $(LANE_SET) flow/common/scan.tcl \
	  -- $(LANE) -log $(LANE_DIR)/3_scan.log flow/common/scan.tcl

lane-place: lane-scan
	$(STAGE) $(LANE_DIR)/4_place.odb $(LANE_DIR)/3_scan.odb $(LANE_SET) flow/common/place.tcl \
	  constraints/nre_lane.func.sdc -- $(LANE) -log $(LANE_DIR)/4_place.log flow/common/place.tcl

lane-cts: lane-place
	$(STAGE) $(LANE_DIR)/5_cts.odb $(LANE_DIR)/4_place.odb $(LANE_SET) flow/common/cts.tcl \
	  constraints/nre_lane.func.sdc -- $(LANE) -log $(LANE_DIR)/5_cts.log flow/common/cts.tcl

lane-views: lane-place
	for corner in SS TT FF; do \
	  $(STAGE) $(LANE_DIR)/nre_lane_$$corner.lib $(LANE_DIR)/4_place.odb $(LANE_SET) flow/common/views.tcl \
	    constraints/nre_lane.func.sdc -- env VIEW_CORNER=$$corner $(LANE) -log $(LANE_DIR)/views_$$corner.log \
	    flow/common/views.tcl || exit 1; \
	done

lane-early: lane-place
	$(SIGNOFF) signoff/nre_lane.toml --early $(LANE_DIR)/4_place.odb --out build/signoff/nre_lane.early

# Estimator partition

EST     = env LEVEL=nre_estimator $(OPENROAD)
EST_DIR = build/nre_estimator
EST_SET = flow/common/setup.tcl flow/nre_estimator/config.tcl

.PHONY: est-floorplan est-pdn est-scan est-place est-cts est-views est-early
est-floorplan: est-synth
	$(STAGE) $(EST_DIR)/2_floorplan.odb build/synth/nre_estimator/1_synth.v $(EST_SET) flow/nre_estimator/floorplan.tcl \
	  constraints/nre_estimator.func.sdc -- $(EST) -log $(EST_DIR)/2_floorplan.log flow/nre_estimator/floorplan.tcl

est-pdn: est-floorplan
	$(STAGE) $(EST_DIR)/3_pdn.odb $(EST_DIR)/2_floorplan.odb $(EST_SET) flow/common/pdn.tcl \
	  -- $(EST) -log $(EST_DIR)/3_pdn.log flow/common/pdn.tcl

est-scan: est-pdn
	$(STAGE) $(EST_DIR)/3_scan.odb $(EST_DIR)/3_pdn.odb $(EST_SET) flow/common/scan.tcl \
	  -- $(EST) -log $(EST_DIR)/3_scan.log flow/common/scan.tcl

est-place: est-scan
	$(STAGE) $(EST_DIR)/4_place.odb $(EST_DIR)/3_scan.odb $(EST_SET) flow/common/place.tcl \
	  constraints/nre_estimator.func.sdc -- $(EST) -log $(EST_DIR)/4_place.log flow/common/place.tcl

est-cts: est-place
	$(STAGE) $(EST_DIR)/5_cts.odb $(EST_DIR)/4_place.odb $(EST_SET) flow/common/cts.tcl \
	  constraints/nre_estimator.func.sdc -- $(EST) -log $(EST_DIR)/5_cts.log flow/common/cts.tcl

est-views: est-place
	for corner in SS TT FF; do \
	  $(STAGE) $(EST_DIR)/nre_estimator_$$corner.lib $(EST_DIR)/4_place.odb $(EST_SET) flow/common/views.tcl \
	    constraints/nre_estimator.func.sdc -- env VIEW_CORNER=$$corner $(EST) -log $(EST_DIR)/views_$$corner.log \
	    flow/common/views.tcl || exit 1; \
	done

est-early: est-place
	$(SIGNOFF) signoff/nre_estimator.toml --early $(EST_DIR)/4_place.odb --out build/signoff/nre_estimator.early

# Top level
include flow/nre_top/top.mk

# Continuous integration, the README's test command. The bench, mutants and the
# lock run on the top's configuration; the lane is placed and checked, and the
# estimator and the top are held to their constraints on their netlists.
.PHONY: ci ci-tests ci-signoff est-early-synth top-early-synth
ci: ci-tests ci-signoff ci-flow lane-check est-early-synth top-early-synth

ci-tests:
	python3 tests/test_model.py
	bash tests/sram/run.sh
	bash tests/xcheck/run.sh

ci-signoff:
	$(SIGNOFF) signoff/nre_top.toml --only lock,design,bench,mutants --out build/signoff/ci_top

est-early-synth: est-synth
	$(SIGNOFF) signoff/nre_estimator.toml --early build/synth/nre_estimator/1_synth.v --out build/signoff/nre_estimator.early_synth

top-early-synth: top-synth
	$(SIGNOFF) signoff/nre_top.toml --early build/synth/nre_top/1_synth.v --out build/signoff/nre_top.early_synth

# Scan shift through every chain of the placed partitions
.PHONY: check-scan
check-scan: est-place lane-place
	bash tests/scan/run.sh nre_estimator
	bash tests/scan/run.sh nre_lane
