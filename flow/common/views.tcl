# Abstract and timing model of a placed partition, one corner a session
# (env VIEW_CORNER: SS, TT or FF), for the top's floorplan, placement and checks

# With several corners loaded the fast view gets the slow clock-to-output, so
# each corner is written in a session of its own.
source flow/common/setup.tcl
set corner $::env(VIEW_CORNER)
read_db $build_dir/4_place.odb
read_kit_libs $corner
read_sdc constraints/$design.func.sdc

source $kit_dir/setRC.tcl
estimate_parasitics -placement

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
set lib_file $build_dir/${design}_${corner}.lib
write_timing_model -library_name ${design}_${corner} $lib_file

# The partition has no clock tree yet, so its unbuffered gated clock net gives
# a clock tree path of several ns, which would put every boundary path of the
# top far out. Until the views come from a partition with its tree, the clock
# tree path is written as 0, so that both levels are timed with ideal clocks.
set handle [open $lib_file r]
set text [read $handle]
close $handle
set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[-0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[-0-9.]+}
set count [regsub -all $pattern $text {\10.0\20.0} text]
if {$count != 2} {
  error "expected 2 clock tree path groups in $lib_file, found $count"
}
set handle [open $lib_file w]
puts -nonewline $handle $text
close $handle
