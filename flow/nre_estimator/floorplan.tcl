# Estimator floorplan: outline, lane ports along the north edge, taps

source flow/common/setup.tcl

read_kit_lefs
read_kit_libs SS
read_verilog build/synth/$design/1_synth.v
link_design $design
read_sdc constraints/$design.func.sdc

# Outline
set die_width [floorplan_outline]
source $kit_dir/openRoad/make_tracks.tcl
remove_buffers

# Pins along the north edge, facing the crossing. Lanes 0 and 2 meet the
# estimator's north-west corner and lanes 1 and 3 its north-east corner, so
# their records go to the ends and the shared signals to the middle.
set pin_order [ordered_ports {
  rec0_* rec2_* cfg_* ctl_* rst_n clk_en clk scan_en scan_mode scan_in* scan_out* bc_* sts_* rec1_* rec3_*
}]
set pin_span [expr {[llength $pin_order] * $pin_pitch_tracks * 0.048}]
set pin_west [expr {($die_width - $pin_span) / 2.0 - 1.0}]
set pin_east [expr {($die_width + $pin_span) / 2.0 + 1.0}]
set_io_pin_constraint -pin_names $pin_order -region top:$pin_west-$pin_east
set_io_pin_constraint -pin_names $pin_order -group -order
place_pins -hor_layers M4 -ver_layers M5 -min_distance $pin_pitch_tracks -min_distance_in_tracks

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

write_db $build_dir/2_floorplan.odb
