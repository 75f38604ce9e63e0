# Top level: floorplan with power grid, scan, placement, and the floorplan check

TOP       = env LEVEL=nre_top $(OPENROAD)
TOP_DIR   = build/nre_top
TOP_SET   = flow/common/setup.tcl flow/nre_top/config.tcl
# Before the top's tree, the partitions' views with ideal clocks; from the
# tree on, the real ones at SS and FF
TOP_VIEWS = build/nre_lane/nre_lane.lef build/nre_lane/nre_lane_SS_ideal.lib \
            build/nre_estimator/nre_estimator.lef build/nre_estimator/nre_estimator_SS_ideal.lib
TOP_REAL_VIEWS = build/nre_lane/nre_lane.lef build/nre_estimator/nre_estimator.lef \
            $(foreach corner,SS FF,build/nre_lane/nre_lane_$(corner).lib build/nre_estimator/nre_estimator_$(corner).lib)

.PHONY: top top-floorplan top-scan top-place top-cts top-early check-floorplan
top: top-gds top-report

top-floorplan: top-synth
	$(STAGE) $(TOP_DIR)/2_floorplan.odb build/synth/nre_top/1_synth.v $(TOP_VIEWS) $(TOP_SET) \
	  flow/nre_top/floorplan.tcl -- $(TOP) -log $(TOP_DIR)/2_floorplan.log flow/nre_top/floorplan.tcl

top-scan: top-floorplan
	$(STAGE) $(TOP_DIR)/3_scan.odb $(TOP_DIR)/2_floorplan.odb $(TOP_SET) flow/nre_top/scan.tcl \
	  -- $(TOP) -log $(TOP_DIR)/3_scan.log flow/nre_top/scan.tcl

top-place: top-scan
	$(STAGE) $(TOP_DIR)/4_place.odb $(TOP_DIR)/3_scan.odb $(TOP_VIEWS) $(TOP_SET) flow/nre_top/place.tcl \
	  constraints/nre_top.func.sdc -- $(TOP) -log $(TOP_DIR)/4_place.log flow/nre_top/place.tcl

top-cts: top-place
	$(STAGE) $(TOP_DIR)/5_cts.odb $(TOP_DIR)/4_place.odb $(TOP_REAL_VIEWS) $(TOP_SET) flow/common/routing.tcl \
	  flow/nre_top/cts.tcl flow/nre_top/scan_order.tcl $(TOP_DIR)/scan_chains.txt \
	  constraints/nre_top.func.sdc -- $(TOP) -log $(TOP_DIR)/5_cts.log flow/nre_top/cts.tcl

# The top's final stage is an ECO on its routed database, timed on the
# parasitics extracted from it
TOP_ECO_INPUTS = $(TOP_DIR)/6_route.spef $(TOP_DIR)/6_align_SS.txt $(TOP_DIR)/6_align_FF.txt constraints/nre_top.func.sdc $(TOP_REAL_VIEWS)
$(eval $(call ROUTED_STAGES,top,nre_top,top-cts,$(TOP_REAL_VIEWS),nre_lane nre_estimator,flow/nre_top/eco.tcl,$(TOP_ECO_INPUTS)))
top-gds: lane-gds est-gds

.PHONY: top-extract
top-final: top-extract
top-extract: top-route
	$(STAGE) $(TOP_DIR)/6_route.spef $(TOP_DIR)/6_route.odb $(TOP_SET) flow/nre_top/extract.tcl \
	  -- env LEVEL=nre_top $(ROUTER) -log $(TOP_DIR)/6_extract.log flow/nre_top/extract.tcl

top-early: top-place
	$(SIGNOFF) signoff/nre_top.toml --early $(TOP_DIR)/4_place.odb --out build/signoff/nre_top.early

# Floorplan and scan targets of each placed level
CHECK = $(OPENROAD) scripts/check_floorplan.tcl

.PHONY: lane-check est-check top-check
lane-check: lane-place
	env LEVEL=nre_lane $(CHECK)

est-check: est-place
	env LEVEL=nre_estimator $(CHECK)

top-check: top-place
	env LEVEL=nre_top $(CHECK)

check-floorplan: lane-check est-check top-check

# Far-load branches measured on the routed top's parasitics, one corner a
# session, for the alignment in the ECO (flow/nre_top/align.tcl)
.PHONY: top-align
top-final: top-align
top-align: top-extract
	for corner in SS FF; do \
	  $(STAGE) $(TOP_DIR)/6_align_$$corner.txt $(TOP_DIR)/6_route.odb $(TOP_DIR)/6_route.spef $(TOP_SET) \
	    flow/common/routing.tcl flow/nre_top/align.tcl constraints/nre_top.func.sdc $(TOP_REAL_VIEWS) \
	    -- env ALIGN_CORNER=$$corner LEVEL=nre_top $(OPENROAD) -log $(TOP_DIR)/6_align_$$corner.log flow/nre_top/align.tcl || exit 1; \
	done
