# Abstract and timing model of a routed partition, one corner a session
# (env VIEW_CORNER: SS, TT or FF), for the top's floorplan, placement and checks

# With several corners loaded the fast view gets the slow clock-to-output, so
# each corner is written in a session of its own.
source flow/common/setup.tcl
source flow/common/routing.tcl
set corner $::env(VIEW_CORNER)
read_db $build_dir/6_final.odb
read_kit_libs $corner

# write_timing_model counts the clock port's driving cell into every arc, so
# the views are written from a copy of the functional SDC in which the
# driving cell leaves out the clock port.
set handle [open constraints/$design.func.sdc r]
set text [read $handle]
close $handle
set count [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]$} $text {\1[all_inputs -no_clocks]} text]
if {$count != 1} {
  error "expected one set_driving_cell on all inputs in constraints/$design.func.sdc, found $count"
}
set view_sdc $build_dir/views_$corner.sdc
set handle [open $view_sdc w]
puts -nonewline $handle $text
close $handle

set ::clock_tree_built 1
read_sdc $view_sdc

# scan_en is freed so that the views carry its setup and hold arcs, which
# the top times in shift mode. The top's functional mode holds it low.
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
write_timing_model -library_name ${design}_${corner} $build_dir/${design}_${corner}.lib
report_clock_latency -include_internal_latency -digits 1

# Ideal-clock copy for the top's stages before its own tree
# Until the top has a tree, its registers are clocked ideally, so the
# partitions' clock tree paths are written as 0 in a copy, to time both
# levels alike. The top's tree and everything after it read the real view.
set handle [open $build_dir/${design}_${corner}.lib r]
set text [read $handle]
close $handle
set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[-0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[-0-9.]+}
set count [regsub -all $pattern $text {\10.0\20.0} text]
if {$count != 2} {
  error "expected 2 clock tree path groups in $build_dir/${design}_${corner}.lib, found $count"
}
set handle [open $build_dir/${design}_${corner}_ideal.lib w]
puts -nonewline $handle $text
close $handle
