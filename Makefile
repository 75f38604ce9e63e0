# HUNAN-NRE build, from the RTL to the placed partitions and the top

# Runs repeat exactly only at a fixed thread count. The stages from global
# routing on take their own, since two partitions route side by side.
THREADS ?= 4
ROUTE_THREADS ?= 7
# Cores for the sign-off command's own checks; they change no layout
SIGNOFF_JOBS ?= $(THREADS)

# A stage reruns only when the content of its inputs or its command changed
STAGE    = sh flow/common/stage.sh
OPENROAD = openroad -exit -no_init -threads $(THREADS)
ROUTER   = openroad -exit -no_init -threads $(ROUTE_THREADS)
SIGNOFF  = signoff run -j $(SIGNOFF_JOBS)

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
SYNTH    = flow/synth/synth.sh flow/synth/common.mk flow/synth/synth.tcl flow/synth/abc_target.script

.PHONY: lane-synth est-synth top-synth top-synth-netlist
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

# The top's netlist alone, for checks that need no partition views. The
# flow's database after synthesis is left out, since it reads the routed
# partitions' abstracts.
top-synth-netlist:
	$(STAGE) build/synth_netlist/nre_top/1_synth.v $(TOP_RTL) $(SYNTH) flow/synth/nre_top.mk flow/synth/blackbox_parameters.tcl \
	  constraints/nre_top.func.sdc -- sh flow/synth/synth.sh nre_top $(THREADS) netlist

# Lane partition

LANE     = env LEVEL=nre_lane $(OPENROAD)
LANE_DIR = build/nre_lane
LANE_SET = flow/common/setup.tcl flow/nre_lane/config.tcl

.PHONY: lane-floorplan lane-pdn lane-scan lane-place lane-cts lane-early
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

lane-early: lane-place
	$(SIGNOFF) signoff/nre_lane.toml --early $(LANE_DIR)/4_place.odb --out build/signoff/nre_lane.early

# Estimator partition

EST     = env LEVEL=nre_estimator $(OPENROAD)
EST_DIR = build/nre_estimator
EST_SET = flow/common/setup.tcl flow/nre_estimator/config.tcl

.PHONY: est-floorplan est-pdn est-scan est-place est-cts est-early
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

est-early: est-place
	$(SIGNOFF) signoff/nre_estimator.toml --early $(EST_DIR)/4_place.odb --out build/signoff/nre_estimator.early

# Routing to GDS, reports and views of a level: $(1) is the short name
# (lane, est, top), $(2) the level, $(3) the stage before global routing,
# $(4) the partitions' views that the top reads, $(5) the partitions in its GDS,
# $(6) a final stage of the level's own and $(7) its further inputs
define ROUTED_STAGES
.PHONY: $(1)-grt $(1)-route $(1)-final $(1)-gds $(1)-report $(1)-views
$(1)-grt: $(3)
	$$(STAGE) build/$(2)/6_grt.odb build/$(2)/5_cts.odb flow/common/setup.tcl flow/common/routing.tcl flow/$(2)/config.tcl \
	  flow/common/grt.tcl constraints/$(2).func.sdc $(4) -- env LEVEL=$(2) $$(ROUTER) -log build/$(2)/6_grt.log flow/common/grt.tcl

$(1)-route: $(1)-grt
	$$(STAGE) build/$(2)/6_route.odb build/$(2)/6_grt.odb flow/common/setup.tcl flow/common/routing.tcl flow/$(2)/config.tcl \
	  flow/common/route.tcl -- env LEVEL=$(2) $$(ROUTER) -log build/$(2)/6_route.log flow/common/route.tcl

$(1)-final: $(1)-route
	$$(STAGE) build/$(2)/6_final.odb build/$(2)/6_route.odb flow/common/setup.tcl flow/common/routing.tcl flow/$(2)/config.tcl \
	  $(or $(6),flow/common/final.tcl) $(7) -- env LEVEL=$(2) $$(ROUTER) -log build/$(2)/6_final.log $(or $(6),flow/common/final.tcl)

$(1)-gds: $(1)-final
	$$(STAGE) build/$(2)/6_final.gds build/$(2)/6_final.odb flow/common/gds.sh $(foreach p,$(5),build/$(p)/6_final.gds) \
	  -- sh -c 'sh flow/common/gds.sh $(2) $(5) > build/$(2)/6_gds.log 2>&1'

$(1)-report: $(1)-final
	for session in func_SS func_FF shift_SS shift_FF; do \
	  $$(STAGE) build/$(2)/6_report_$$$$session.log build/$(2)/6_final.odb flow/common/setup.tcl flow/common/routing.tcl flow/$(2)/config.tcl \
	    flow/common/report.tcl constraints/$(2).func.sdc constraints/$(2).shift.sdc $(4) \
	    -- env REPORT_MODE=$$$${session%_*} REPORT_CORNER=$$$${session#*_} LEVEL=$(2) $$(ROUTER) \
	    -log build/$(2)/6_report_$$$$session.log flow/common/report.tcl || exit 1; \
	done

$(1)-views: $(1)-final
	for corner in SS TT FF; do \
	  $$(STAGE) build/$(2)/$(2)_$$$$corner.lib build/$(2)/6_final.odb flow/common/setup.tcl flow/common/routing.tcl flow/$(2)/config.tcl \
	    flow/common/views.tcl constraints/$(2).func.sdc \
	    -- env VIEW_CORNER=$$$$corner LEVEL=$(2) $$(ROUTER) -log build/$(2)/views_$$$$corner.log flow/common/views.tcl || exit 1; \
	done
endef

$(eval $(call ROUTED_STAGES,lane,nre_lane,lane-cts))
$(eval $(call ROUTED_STAGES,est,nre_estimator,est-cts))

# Top level
include flow/nre_top/top.mk

# The project's own checks of the routed levels
include scripts/checks.mk
include scripts/power.mk

# Hand-off views for chip integration, from the signed-off databases
include scripts/handoff.mk
include scripts/picture.mk
include scripts/handoff_docs.mk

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
	$(SIGNOFF) signoff/nre_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_top

est-early-synth: est-synth
	$(SIGNOFF) signoff/nre_estimator.toml --early build/synth/nre_estimator/1_synth.v --out build/signoff/nre_estimator.early_synth

# The partitions are black boxes here, with their RTL's ports and no timing
# arcs. Their views are pointed at a folder that the build never writes, so
# that a tree with routed partitions is judged as a clean clone is.
top-early-synth: top-synth-netlist
	$(SIGNOFF) signoff/nre_top.toml -D views=build/no_views --early build/synth_netlist/nre_top/1_synth.v \
	  --out build/signoff/nre_top.early_synth

# Scan shift through every chain of the routed partitions and top
.PHONY: check-scan
check-scan: est-final lane-final top-final
	bash tests/scan/run.sh nre_estimator
	bash tests/scan/run.sh nre_lane
	bash tests/scan/run.sh nre_top

# Sign-off of every level from a clean checkout, then the project's own checks.
# Each step leaves its exit status in build/signoff, and make signoff fails at
# the end if any of them failed or did not run. The partitions are judged
# while the top is built, and the top after them, because its power analysis
# loads each partition with the power of the partition's own sign-off run.
SIGNOFF_CHECKS = flat-timing boundary-clocks clock-tree idle-power cell-mix check-scan
define SIGNOFF_LEVEL
	mkdir -p build/signoff
	rm -f build/signoff/$(1).rc
	signoff run -j $(SIGNOFF_JOBS) --record signoff/$(1).toml > build/signoff/$(1).log 2>&1; \
	echo $$? > build/signoff/$(1).rc
endef

.PHONY: signoff signoff-lane signoff-est signoff-top signoff-checks
signoff-lane: lane-gds lane-views
	$(call SIGNOFF_LEVEL,nre_lane)

signoff-est: est-gds est-views
	$(call SIGNOFF_LEVEL,nre_estimator)

# The hand-off views come first, since the top's sign-off compares its
# committed abstract and timing model with the ones just built.
signoff-top: top-gds top-report signoff-lane signoff-est
	-$(MAKE) handoff
	$(call SIGNOFF_LEVEL,nre_top)

signoff-checks: lane-gds lane-views est-gds est-views top-gds top-report
	mkdir -p build/signoff
	rm -f build/signoff/checks.rc
	status=0; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) $$check || status=1; \
	done; \
	bash tests/xcheck/run.sh || status=1; \
	echo $$status > build/signoff/checks.rc

signoff: signoff-top signoff-checks
	status=0; \
	for step in nre_lane nre_estimator nre_top; do \
	  tail -3 build/signoff/$$step.log; \
	  [ "$$(cat build/signoff/$$step.rc 2>/dev/null)" = 0 ] || status=1; \
	done; \
	[ "$$(cat build/signoff/checks.rc 2>/dev/null)" = 0 ] || { echo "project checks: FAIL"; status=1; }; \
	exit $$status
