# Placement: timing-driven global placement, electrical repair, legalization, then timing at SS

source flow/common/setup.tcl
read_db $build_dir/3_scan.odb
read_kit_libs SS
read_sdc constraints/$design.func.sdc

source $kit_dir/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use $dont_use

# Global placement
global_placement -timing_driven -skip_io -density $place_density

# Ports and ties
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_L/H

# Electrical repair, with 10% margin on slew and load. The resizer skips a net
# under case analysis, so scan_en is freed here to get its buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# Setup repair in functional mode
repair_timing -setup

# Legalization, and the slews that it moved
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

# Timing at SS with an ideal clock
estimate_parasitics -placement
report_design_area
report_cell_mix
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Supplies of the new buffers
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/4_place.odb
