# Abstract and SS timing model of a placed partition, for the top's floorplan and placement

source flow/common/setup.tcl
read_db $build_dir/4_place.odb
read_kit_libs SS
read_sdc constraints/$design.func.sdc

source $kit_dir/setRC.tcl
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
write_timing_model -library_name ${design}_SS $build_dir/${design}_SS.lib
