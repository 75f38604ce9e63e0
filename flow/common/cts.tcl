# Clock tree: tree from the partition's clock gate, propagated timing, repair at SS

source flow/common/setup.tcl
read_db $build_dir/4_place.odb
read_kit_libs SS
read_sdc constraints/$design.func.sdc

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5,
# which has 19, so we estimate it as M5 to avoid overbuilding it.
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use $dont_use

set block [ord::get_db_block]
set gate [$block findInst u_clock_gate.u_icg]
set gated_net [[$gate findITerm GCLK] getNet]

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, balanced
# apart from the flops. We take them off here and hang them near the root
# afterwards, so they are clocked ahead of the flops that drive them and their
# 50 ps input hold costs no buffers.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}

# Tree
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [$gated_net getName] \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -apply_ndr none \
  -dont_use_dummy_load

# SRAM clock pins below the root buffer
# Each SRAM gets a buffer of its own next to its clock pin. Hung straight on
# the root net, the 25 fF pins and their long wire put the SRAM clock at the
# flops' mean arrival.
foreach pin [$gated_net getITerms] {
  if {[$pin getInst] ne $gate} {
    set root_buffer [$pin getInst]
  }
}
set root_net [[$root_buffer findITerm Y] getNet]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach pin $sram_clock_pins {
  set box [$pin getBBox]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  $buffer setLocation [expr {[$box xMax] + 1 * $dbu}] [$box yMin]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  incr index
}

# Constraints again, so the port budgets follow the tree
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
puts [format "mean clock arrival at the flops %.1f ps" [mean_clock_arrival clk]]

# Repair
repair_timing -setup
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 10
puts "hold buffers [expr {[llength [$block getInsts]] - $cells_before}]"

# Legalization
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Timing at SS with the tree
report_design_area
report_cell_mix
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -include_internal_latency -digits 1
puts [format "mean clock arrival at the flops %.1f ps" [mean_clock_arrival clk]]
foreach pin $sram_clock_pins {
  set name "[[$pin getInst] getName]/clk"
  set arrival [dict get [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise] clk]
  puts [format "clock arrival %.1f ps at %s" [sta::time_sta_ui [lindex [dict values $arrival] 0]] $name]
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect
write_db $build_dir/5_cts.odb
