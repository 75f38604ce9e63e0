# Idle power ratio, threshold mix, utilization and cells by unit

.PHONY: idle-power cell-mix
idle-power:
	env THREADS=$(THREADS) bash tests/power/run.sh

cell-mix:
	openroad -exit -no_init -threads 1 scripts/cell_mix.tcl

# Cells by unit of each partition, from its netlist and, once routed, its final database
.PHONY: cell-breakdown
cell-breakdown: lane-synth est-synth
	mkdir -p build/reports
	for level in nre_lane nre_estimator; do \
	  env LEVEL=$$level NETLIST=build/synth/$$level/1_synth.v openroad -exit -no_init -threads 1 scripts/cell_breakdown.tcl \
	    > build/reports/$$level.synth_breakdown.txt || exit 1; \
	  if [ -f build/$$level/6_final.odb ]; then \
	    env LEVEL=$$level DB=build/$$level/6_final.odb openroad -exit -no_init -threads 1 scripts/cell_breakdown.tcl \
	      > build/reports/$$level.final_breakdown.txt || exit 1; \
	  fi; \
	done
