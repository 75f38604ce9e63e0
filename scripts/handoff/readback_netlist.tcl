# Read-back in Yosys of the handed-off netlists as one hierarchy, with the
# kit's cells and SRAMs as black boxes (yosys -c, env HANDOFF_DIR)

set handoff $::env(HANDOFF_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Cell views of every threshold, the first of each group as the flow reads them
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    yosys read_liberty -lib [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*]] 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  yosys read_liberty -lib $lib_dir/$macro.lib
}
yosys read_verilog $handoff/logs/physical_cells.v

# Partitions by their own netlists under the top
foreach level {nre_lane nre_estimator nre_top} {
  yosys read_verilog $handoff/verilog/$level.v
}
yosys hierarchy -check -top nre_top

# Four lanes of five SRAMs each and one estimator
yosys select -assert-count 4 nre_top/t:nre_lane
yosys select -assert-count 1 nre_top/t:nre_estimator
yosys select -assert-count 5 nre_lane/t:fakeram_256x128 nre_lane/t:fakeram_256x64
yosys select -assert-none nre_estimator/t:fakeram_* nre_top/t:fakeram_*
yosys stat
yosys log "PASS: netlists of nre_lane, nre_estimator and nre_top read as one hierarchy"
