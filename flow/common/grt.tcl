# Global route: routing guides, then electrical, setup and hold repair on
# global-route parasitics at SS and FF together

source flow/common/setup.tcl
source flow/common/routing.tcl
read_db $build_dir/5_cts.odb
read_kit_libs_corners {SS FF}
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]

source $kit_dir/setRC.tcl
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_dont_use $dont_use

proc route_incremental {} {
  global_route -start_incremental
  if {[llength [info procs assign_to_fences]]} {
    assign_to_fences
  }
  detailed_placement {*}$::detail_place_args
  global_route -end_incremental
  estimate_parasitics -global_routing
}

proc report_stage {title} {
  puts "== $title"
  foreach corner {SS FF} {
    puts "corner $corner"
    report_checks -corner $corner -path_delay max -format end -group_path_count 1 -digits 1
    report_checks -corner $corner -path_delay min -format end -group_path_count 1 -digits 1
  }
  report_tns -digits 1
  report_tns -min -digits 1
}

global_route -congestion_report_file $build_dir/6_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage "after global route"

# Electrical repair. scan_en is freed, as in placement, to keep its tree.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $repair_slew_margin -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
route_incremental
report_stage "after electrical repair"

# Setup in functional mode
repair_timing -setup -skip_pin_swap
route_incremental
report_stage "after setup repair"

# Hold with scan_en free, so that the shift paths into the scan inputs are
# repaired too; the shift clock is slower, and hold does not depend on it.
unset_case_analysis [get_ports scan_en]
set cells_before [llength [[ord::get_db_block] getInsts]]
set lifted {}
if {[llength [info procs lift_fences]]} {
  set lifted [lift_fences]
}
repair_timing -hold -hold_margin 10 -setup_margin 0
if {[llength $lifted]} {
  restore_fences $lifted
}
puts "hold buffers [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]"
set_case_analysis 0 [get_ports scan_en]
route_incremental
report_stage "after hold repair"

check_placement -verbose
report_design_area
report_cell_mix
foreach corner {SS FF} {
  report_checks -corner $corner -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
  report_checks -corner $corner -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect
write_guides $build_dir/6_grt.guide
write_db $build_dir/6_grt.odb
