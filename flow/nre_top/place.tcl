# Top placement: global placement, electrical and setup repair, detailed placement

source flow/common/setup.tcl
read_db $build_dir/3_scan.odb
read_kit_libs SS
read_partition_libs SS
read_sdc constraints/$design.func.sdc

set block [ord::get_db_block]

# Parasitics and layers
source $kit_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use

# Global placement
# Pins go where the placed logic wants them, inside the sides set at the
# floorplan, before the final pass. The timing-driven mode is not used,
# because the buffers that it keeps belong to no fence and land inside one.
global_placement -skip_io -density $place_density
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192
global_placement -density $place_density

# Electrical repair
# The functional case analysis would leave scan_en and scan_mode as one
# unbuffered wire each, so they are free while repair_design builds their
# trees. Setup repair then works in functional mode only.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
unset_case_analysis [get_ports {scan_en scan_mode}]

# scan_en's partition pins
# repair_design strings the top's scan flops on one line of repeaters, and the
# partitions' pins came at its far end, 1.0 ns after the port at SS. They get
# a buffer of their own amid them, and the flops another beside the port
# (buffer_ports skips scan_en, which is held by case analysis there), so that
# the line starts after the split.
set dbu [$block getDbUnitsPerMicron]
set partition_pins {}
set sum_x 0.0
set sum_y 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partition_pins [get_pins [$inst getName]/scan_en]
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net scan_en -load_pins $partition_pins \
  -location [list [expr {$sum_x / [llength $partition_pins]}] [expr {$sum_y / [llength $partition_pins]}]] \
  -buffer_name scan_en_partitions -net_name scan_en_partitions

set flop_pins {}
foreach iterm [[$block findNet scan_en] getITerms] {
  set name [[$iterm getInst] getName]
  if {[$iterm isInputSignal] && ![string match scan_en_partitions* $name]} {
    lappend flop_pins [get_pins $name/[[$iterm getMTerm] getName]]
  }
}
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net scan_en -load_pins $flop_pins -location [list $port_x $port_y] \
  -buffer_name scan_en_flops -net_name scan_en_flops

repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Setup repair
repair_timing -setup

# Repair buffers into fences
assign_to_fences

# Detailed placement
# Repair puts some repeaters of the strip-to-control buses over a lane, where
# there are no rows. The wide displacement lets the legalizer move them into
# the mid channel below.
# The mirroring pass is left out. Four runs from one scan database at four
# threads mirrored 3,541 to 3,544 cells, and the tree stage then diverged. It
# gained 0.6% of wire length.
detailed_placement -max_displacement {600 400}
check_placement -verbose

# Reports at the slow corner
estimate_parasitics -placement
report_design_area
report_cell_mix
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout}

write_db $build_dir/4_place.odb
