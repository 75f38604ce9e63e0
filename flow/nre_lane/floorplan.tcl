# Lane floorplan: outline, SRAM columns, pins at the inner corner, taps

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

# SRAMs by master
set core_top [expr {$die_height - $core_margin}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sample_rams {}
set decision_rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend sample_rams [$inst getName] }
    fakeram_256x64  { lappend decision_rams [$inst getName] }
  }
}
if {[llength $sample_rams] != 3 || [llength $decision_rams] != 2} {
  error "expected 3 sample and 2 decision SRAMs, found $sample_rams $decision_rams"
}

# SRAM columns along the outer (west) side, flush with the north edge. Every
# macro is mirrored (MY) so that its pins, on the LEF's west edge, face east
# towards the logic. Bank 0 of the samples is the column nearest the logic.
set columns [list [lsort $decision_rams] {*}[lsort -decreasing $sample_rams]]
set x $core_margin
set ram_gap 2.0
foreach column $columns {
  set y $core_top
  foreach name $column {
    set master [[$block findInst $name] getMaster]
    set width  [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    # Pins on M4 tracks (0.048 um) and the column on the 0.432 um grid
    set y [expr {floor(($y - $height) / 0.048) * 0.048}]
    set x_grid [expr {ceil($x / 0.432) * 0.432}]
    place_macro -macro_name $name -location [list $x_grid $y] -orientation MY
    set y [expr {$y - $ram_gap}]
  }
  set x [expr {$x_grid + $width + $macro_channel}]
}

# Pins at the inner end of the south edge, clock nearest the corner, then the
# estimator's groups, then the control block's
set pin_order [ordered_ports {
  smp_wr_* dec_rd_* ctl_* bc_* sts_* rec_* scan_out* scan_in* scan_mode scan_en clk_en rst_n clk
}]
set pin_span [expr {[llength $pin_order] * $pin_pitch_tracks * 0.048}]
set pin_east [expr {$die_width - $pin_corner_gap}]
set pin_west [expr {$pin_east - $pin_span - 2.0}]
set_io_pin_constraint -pin_names $pin_order -region bottom:$pin_west-$pin_east
set_io_pin_constraint -pin_names $pin_order -group -order
place_pins -hor_layers M4 -ver_layers M5 -min_distance $pin_pitch_tracks -min_distance_in_tracks

# Taps, with rows cut back from the macros. The cut is the keep-out at every
# pin edge, so that the pins' escape routes stay free of cells.
tapcell -distance 25 -halo_width_x $pin_keepout -halo_width_y 2 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

write_db $build_dir/2_floorplan.odb
