# Top floorplan: die, partitions, channels, fences, pins, taps and power grid

source flow/common/setup.tcl

read_kit_lefs
read_partition_lefs
read_kit_libs SS
read_partition_libs SS
read_verilog build/synth/$design/1_synth.v
link_design $design

set block [ord::get_db_block]

proc to_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Grid units
set row_height 0.270
set site_width 0.054
set edge [expr {4 * $row_height}]

# Partition sizes from their abstracts
set lane_master [[$block findInst u_lane0] getMaster]
set lane_width [to_um [$lane_master getWidth]]
set lane_height [to_um [$lane_master getHeight]]
set estimator_master [[$block findInst u_estimator] getMaster]
set estimator_width [to_um [$estimator_master getWidth]]
set estimator_height [to_um [$estimator_master getHeight]]

# Channels
# Both channel widths sit a little under the 12 um limit, because the macro
# placer snaps each partition to the routing tracks and may widen a gap.
set mid_height [expr {$mid_rows * $row_height}]
set channel [expr {$channel_sites * $site_width}]
set column_width [expr {$estimator_width + 2 * $channel}]

# Die at 2:1
# The height follows from two lanes and the mid channel, and the strips take
# what the width leaves. Wide lanes make the die taller instead. Each lane
# takes its rows, its halo and the edge rows beyond it.
set lane_rows [expr {int(ceil($lane_height / $row_height)) + int(ceil($fence_halo / $row_height)) + $edge_rows}]
set height [expr {2 * $edge + (2 * $lane_rows + $mid_rows) * $row_height}]
set width [expr {max(2 * $height, 2 * $edge + 2 * $strip_min + 2 * $lane_width + $column_width)}]
set width [expr {ceil($width / (4 * $site_width)) * 4 * $site_width}]
set height [expr {$width / 2}]
set core_x0 $edge
set core_y0 $edge
set core_x1 [expr {$core_x0 + floor(($width - 2 * $edge) / $site_width) * $site_width}]
set core_y1 [expr {$core_y0 + floor(($height - 2 * $edge) / $row_height) * $row_height}]
set strip [expr {($core_x1 - $core_x0 - 2 * $lane_width - $column_width) / 2}]
puts [format "floorplan: die %.3f x %.3f um, strips %.2f um, lane %.2f x %.2f um, estimator %.2f x %.2f um" \
  $width $height $strip $lane_width $lane_height $estimator_width $estimator_height]

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl

# Rows of the south lanes, the mid channel and the north lanes
# Spare height of the die is split between the north and south edges.
set spare [expr {floor(($core_y1 - $core_y0 - 2 * $lane_height - $mid_height) / 2 / $row_height) * $row_height}]
set south_y [expr {$core_y0 + $spare}]
set mid_y0 [expr {$core_y0 + ceil(($south_y + $lane_height - $core_y0) / $row_height) * $row_height}]
set mid_y1 [expr {$mid_y0 + $mid_height}]
set west_x [expr {$core_x0 + floor($strip / $site_width) * $site_width}]
set column_x0 [expr {$west_x + $lane_width}]
set column_x1 [expr {$column_x0 + $column_width}]

# Partitions
# Lane pins sit at the east end of the lane's south edge in R0. The mirrors
# turn that corner towards the crossing of the mid channel and the centre
# column in every quadrant.
place_macro -macro_name u_lane0 -location [list $west_x $mid_y1] -orientation R0
place_macro -macro_name u_lane1 -location [list $column_x1 $mid_y1] -orientation MY
place_macro -macro_name u_lane2 -location [list $west_x $south_y] -orientation MX
place_macro -macro_name u_lane3 -location [list $column_x1 $south_y] -orientation R180
place_macro -macro_name u_estimator -location [list [expr {$column_x0 + $channel}] [expr {$mid_y0 - $estimator_height}]] -orientation R0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Fences of the top's own logic
# The west strip holds the cells that register the sample port, the east
# strip those of the decision and table ports, and the control block under the
# APB pins all the rest. Every synthesized cell is fenced, so the mid channel
# and the plain channels get only the buffers that repair adds later. A soft
# blockage is not used there, because the global placer charges its area to
# every fence.
set lane0_box [[$block findInst u_lane0] getBBox]
set lane1_box [[$block findInst u_lane1] getBBox]
set halo $fence_halo
set fences [dict create \
  west_strip [list $core_x0 $core_y0 [expr {[to_um [$lane0_box xMin]] - $halo}] $core_y1] \
  east_strip [list [expr {[to_um [$lane1_box xMax]] + $halo}] $core_y0 $core_x1 $core_y1] \
  control_block [list [expr {[to_um [$lane0_box xMax]] + $halo}] [to_um [$lane0_box yMin]] \
    [expr {[to_um [$lane1_box xMin]] - $halo}] $core_y1]]
dict for {name box} $fences {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {to_dbu $value}]
  odb::dbGroup_create $region $name
}

# Strip members
# Registers and clock gates keep their module's name through synthesis and are
# taken by it. A gate joins a strip when every register or port that it feeds
# lies in that strip, so the long wire to the control block starts at a flop.
set strip_modules [dict create west_strip {u_intake_west* smp_*} east_strip {u_dec_port* u_tbl_port* dec_* tbl_*}]
proc strip_of {name} {
  foreach {strip patterns} $::strip_modules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $strip
      }
    }
  }
  return ""
}

proc endpoint_strip {pin} {
  set name [get_full_name $pin]
  set cut [string last / $name]
  if {$cut < 0} {
    return [strip_of $name]
  }
  return [strip_of [string range $name 0 [expr {$cut - 1}]]]
}

dict for {name patterns} $strip_modules {
  set group [$block findGroup $name]
  set endpoints {}
  foreach inst [$block getInsts] {
    if {[strip_of [$inst getName]] eq $name && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      lappend endpoints {*}[get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    }
  }
  lappend endpoints {*}[get_ports -quiet $patterns -filter "direction == output"]
  foreach cell [get_fanin -to $endpoints -flat -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
      continue
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set strips [lsort -unique [lmap pin [get_fanout -from $outputs -flat -endpoints_only] {endpoint_strip $pin}]]
    if {$strips eq [list $name]} {
      $group addInst $inst
    }
  }
}

set control [$block findGroup control_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL"} {
    $control addInst $inst
  }
}
foreach name [dict keys $fences] {
  puts [format "floorplan: %s holds %d cells" $name [llength [[$block findGroup $name] getInsts]]]
}

# Pins
# Clocks, resets, APB and scan sit on the north edge above the control block,
# where the clock tree starts, and within its width. The streams face their
# strips, centred on the mid channel.
set centre_x [expr {($column_x0 + $column_x1) / 2}]
set mid_centre [expr {($mid_y0 + $mid_y1) / 2}]
set north_ports [get_ports {apb_* clk rst_n scan_*}]
set west_ports [get_ports {smp_*}]
set east_ports [get_ports {dec_* tbl_*}]
set stream_span 30
set north_span [expr {$column_width / 2 - 2 * $halo}]
set_io_pin_constraint -pin_names $west_ports \
  -region left:[expr {$mid_centre - $stream_span}]-[expr {$mid_centre + $stream_span}]
set_io_pin_constraint -pin_names $east_ports \
  -region right:[expr {$mid_centre - $stream_span}]-[expr {$mid_centre + $stream_span}]
set_io_pin_constraint -pin_names $north_ports \
  -region top:[expr {$centre_x - $north_span}]-[expr {$centre_x + $north_span}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Power grid
# The top carries its supplies on M8 and M9 and reaches each partition's M6
# straps from M7. The via pitches keep V6 and V8 apart as the DRC deck asks.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.2 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name partitions -voltage_domains CORE -macro \
  -cells [list [$lane_master getName] [$estimator_master getName]] -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_floorplan.odb
