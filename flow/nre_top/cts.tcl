# Top clock trees: the registers' tree, the partitions' branch and the delay that lines them up; apb_clk on its own

source flow/common/setup.tcl
source flow/common/routing.tcl
read_db $build_dir/4_place.odb
read_kit_libs SS
read_partition_libs SS
read_sdc constraints/$design.func.sdc

source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use $dont_use
set block [ord::get_db_block]

# Partition clock pins off the register tree
# With the partitions in it, the builder balanced every clock gate's branch
# against the lanes' own insertion delay (252 ps at SS) by delay buffers of
# the branch's own: the gates' inputs spread from 397 to 516 ps and the free
# registers sat behind 19 buffers. The registers' tree is built alone, the
# partitions get a branch of their own, and one delay shared by every top
# register then lines the two up.
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend partition_pins $pin
    $pin disconnect
  }
}

# Register trees
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -apply_ndr none \
  -dont_use_dummy_load

# Far loads of leaf nets
# The global router keeps a clock net on the clock layers (M4 to M7) only if
# it drives no register, and it counts a clock gate as one. The builder put
# four clock gates 134 um apart on one leaf buffer (clknet_leaf_4_clk), and
# three more loads on another, and the router took those nets along M2 for
# up to 77 um: at FF the gates' outputs came 100 ps late through 120 ps gate
# delays, at SS their inputs broke the 320 ps slew limit at global route,
# and hold repair padded every path into their registers. A load more than
# 20 um from a leaf driver that reaches one 40 um away or more gets a buffer
# of its own beside it, fed from the net ahead of the leaf driver. The long
# wire then drives buffers only and is routed on the clock layers, and the
# load stays as many buffers from the root as before. A leaf driver left
# without loads goes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set feed_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set feeds 0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc clock_pin_arrival {name} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  return [sta::time_sta_ui [lindex [dict values [lindex [dict values $times] 0]] 0]]
}
# All far loads and their arrivals first, before any edit
set planned {}
set far_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set leaf_driver [$driver getInst]
  if {![string match BUF* [[$leaf_driver getMaster] getName]]} continue
  lassign [$leaf_driver getLocation] dx dy
  set far {}
  set farthest 0
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      set leaf 1
    }
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > 20} {
      lappend far $iterm
    }
  }
  if {!$leaf || $farthest < 40} continue
  foreach iterm $far {
    # Where the load passes the clock on: a gate's or a buffer's output, a
    # register's clock pin
    set inst [$iterm getInst]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        set pin "[$inst getName]/[[$output getMTerm] getName]"
      }
    }
    dict set planned [$inst getName] [list $pin [clock_pin_arrival $pin]]
  }
  lappend far_nets [list $net $leaf_driver $far $farthest]
}

# The edits
# Far loads within 40 um of each other form a group. The wire to a group runs
# through the mid channel, the only way between the columns, and it gets a
# repeater for every 150 um of that path. The builder timed the wire to the
# east strip's gates as a straight line of 185 um across a lane. Routed
# through the channel it was 320 um long, its slew at the feeds was 325 ps,
# and at FF it came out 60 to 220 ps slower than the estimate.
set repeater_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set lane0_box [[$block findInst u_lane0] getBBox]
set lane2_box [[$block findInst u_lane2] getBBox]
set channel_y [expr {([$lane2_box yMax] + [$lane0_box yMin]) / 2}]
set lines 0
set repeaters 0
set feed_of {}
foreach entry $far_nets {
  lassign $entry net leaf_driver far farthest
  set parent [[$leaf_driver findITerm A] getNet]
  lassign [[[$parent getFirstOutput] getInst] getLocation] px py

  # Groups
  set groups {}
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] gx gy members
      if {abs($x - $gx) + abs($y - $gy) < 40 * $dbu} {
        lappend members $iterm
        lset groups $index [list $gx $gy $members]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $iterm]]
    }
  }

  foreach group $groups {
    lassign $group - - members
    set cx 0
    set cy 0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] x y
      incr cx $x
      incr cy $y
    }
    set cx [expr {$cx / [llength $members]}]
    set cy [expr {$cy / [llength $members]}]

    # Repeaters along the path through the channel
    set source $parent
    set corners [list $px $py $px $channel_y $cx $channel_y $cx $cy]
    set legs {}
    set length 0
    foreach {x0 y0} [lrange $corners 0 5] {x1 y1} [lrange $corners 2 7] {
      set leg_length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      lappend legs [list $x0 $y0 $x1 $y1 $leg_length]
      incr length $leg_length
    }
    set count [expr {int(ceil(double($length) / (150 * $dbu))) - 1}]
    for {set index 1} {$index <= $count} {incr index} {
      set rest [expr {$length * $index / ($count + 1)}]
      foreach leg $legs {
        lassign $leg x0 y0 x1 y1 leg_length
        if {$rest <= $leg_length} {
          set fraction [expr {$leg_length ? double($rest) / $leg_length : 0.0}]
          set x [expr {round($x0 + $fraction * ($x1 - $x0))}]
          set y [expr {round($y0 + $fraction * ($y1 - $y0))}]
          break
        }
        set rest [expr {$rest - $leg_length}]
      }
      set repeater_net [odb::dbNet_create $block clk_far_repeater_net_${lines}_$index]
      $repeater_net setSigType CLOCK
      set repeater [odb::dbInst_create $block $repeater_master clk_far_repeater_${lines}_$index]
      $repeater setLocation $x $y
      $repeater setPlacementStatus PLACED
      [$repeater findITerm A] connect $source
      [$repeater findITerm Y] connect $repeater_net
      set source $repeater_net
      incr repeaters
    }
    if {$count > 0} {
      puts [format "far line %d: %d repeaters over %.0f um from %s to (%.1f %.1f)" $lines $count \
              [expr {double($length) / $dbu}] [$parent getName] [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
      incr lines
    }

    foreach iterm $members {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      set feed [odb::dbInst_create $block $feed_master clk_far_feed_$feeds]
      $feed setLocation $x [expr {$y + 4 * [[$inst getMaster] getHeight]}]
      $feed setPlacementStatus PLACED
      set feed_net [odb::dbNet_create $block clk_far_feed_net_$feeds]
      $feed_net setSigType CLOCK
      [$feed findITerm A] connect $source
      [$feed findITerm Y] connect $feed_net
      $iterm disconnect
      $iterm connect $feed_net
      dict set feed_of clk_far_feed_$feeds [dict get $planned [$inst getName]]
      incr feeds
    }
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  puts [format "far loads of %s: %d of %d fed from %s (farthest %.0f um)" [$net getName] \
          [llength $far] [expr {$loads + [llength $far]}] [$parent getName] $farthest]
  if {$loads == 0} {
    odb::dbInst_destroy $leaf_driver
    odb::dbNet_destroy $net
  }
}
global_connect
puts "far-load buffers $feeds, repeaters $repeaters"

# Each feed starts a level higher up the tree than the leaf driver did, and
# the gate behind it no longer sees the long wire's slew, so its registers
# are clocked early. Buffers go ahead of a feed until the load passes the
# clock on within half a buffer of where the builder had it.
estimate_parasitics -placement
set far_delays 0
dict for {feed entry} $feed_of {
  lassign $entry pin before
  for {set step 0} {$step < 8} {incr step} {
    set now [clock_pin_arrival $pin]
    if {$now > $before - 10.0} break
    set feed_inst [$block findInst $feed]
    lassign [$feed_inst getLocation] x y
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [[[$feed_inst findITerm A] getNet] getName] \
      -load_pins [get_pins $feed/A] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clk_far_delay_$far_delays -net_name clk_far_delay_net_$far_delays
    [[$feed_inst findITerm A] getNet] setSigType CLOCK
    incr far_delays
    estimate_parasitics -placement
  }
  puts [format "far load %s: clock at %.1f ps, %.1f ps as built, after %d delay buffers" $pin [clock_pin_arrival $pin] $before $step]
}
puts "far-load delay buffers $far_delays"

# Partition branch
# A trunk from a buffer beside the clk port to a tap in the mid channel at
# the crossing, which drives a buffer at each lane's pin, 41 um each way, and
# the estimator's pin through the delay that its shallower tree needs. The
# global router takes a net that reaches a partition's clock pin for a leaf
# and routes it on the signal layers: with the lanes' pins on the tap's net,
# its east half ran 40 um along M2 and the east lanes were clocked 26 to 29 ps
# after the west ones. The tap's net now drives buffers only, and each pin
# hangs on a stub of about a micron.
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set register_root [lindex [lmap iterm [$port_net getITerms] {$iterm getInst}] 0]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc clock_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set port_box [$clock_port getBBox]
set lane0_box [[$block findInst u_lane0] getBBox]
set lane1_box [[$block findInst u_lane1] getBBox]
set lane2_box [[$block findInst u_lane2] getBBox]
set tap_x [expr {([$lane0_box xMax] + [$lane1_box xMin]) / 2}]
set tap_y [expr {([$lane2_box yMax] + [$lane0_box yMin]) / 2}]
set trunk_net [clock_net clk_partition_trunk]
set partition_net [clock_net clk_partitions]
set partition_root [clock_buffer clk_partition_root $buffer_master \
  [$port_box xMin] [expr {[$port_box yMin] - 4 * $dbu}] $port_net $trunk_net]
clock_buffer clk_partition_tap $buffer_master $tap_x $tap_y $trunk_net $partition_net
set row_height [[[ord::get_db] findMaster BUFx12_ASAP7_75t_L] getHeight]
set pin_index 0
foreach pin $partition_pins {
  set lane [$pin getInst]
  if {[$lane getName] eq "u_estimator"} continue
  set pin_box [$pin getBBox]
  set lane_box [$lane getBBox]
  if {[$pin_box yMin] <= [$lane_box yMin]} {
    set y [expr {[$lane_box yMin] - 2 * $row_height}]
  } else {
    set y [expr {[$lane_box yMax] + $row_height}]
  }
  set pin_net [clock_net clk_partition_pin_$pin_index]
  clock_buffer clk_partition_pin_buffer_$pin_index $buffer_master \
    [expr {[$pin_box xMin] - $dbu / 2}] $y $partition_net $pin_net
  $pin connect $pin_net
  incr pin_index
}

# Alignment of the two levels
# A partition's latest register is clocked at its pin's arrival plus the
# max_clock_tree_path of its SS view. Buffers are added ahead of whichever
# tree is early until the lanes' latest registers meet the top's mean.
proc partition_latency {name} {
  global view_dir
  set handle [open $view_dir/$name/${name}_SS.lib r]
  set text [read $handle]
  close $handle
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"} $text -> value]} {
    error "no max_clock_tree_path in $view_dir/$name/${name}_SS.lib"
  }
  return $value
}
proc pin_arrival {name} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  return [sta::time_sta_ui [lindex [dict values [dict get $times clk]] 0]]
}
proc partition_arrival {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [expr {[pin_arrival $name/clk] + [partition_latency [$master getName]]}]
}

proc level_offset {} {
  set lanes {}
  foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
    lappend lanes [partition_arrival $name]
  }
  set lane_mean [expr {[tcl::mathop::+ {*}$lanes] / [llength $lanes]}]
  return [expr {$lane_mean - [mean_clock_arrival clk]}]
}

set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Estimator delay
# Buffers beside the estimator's pin until its latest registers are clocked
# with the lanes' latest.
foreach pin $partition_pins {
  if {[[$pin getInst] getName] eq "u_estimator"} {
    set estimator_pin $pin
  }
}
set estimator_box [$estimator_pin getBBox]
set feed $partition_net
set index 0
while {1} {
  set net [clock_net clk_estimator_$index]
  clock_buffer clk_estimator_delay_$index [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] \
    [$estimator_box xMin] [expr {[$estimator_box yMax] + 2 * $dbu}] $feed $net
  if {[$estimator_pin getNet] ne "NULL"} {
    $estimator_pin disconnect
  }
  $estimator_pin connect $net
  set feed $net
  estimate_parasitics -placement
  set lag [expr {[partition_arrival u_lane0] - [partition_arrival u_estimator]}]
  puts [format "estimator delay buffer %d: estimator %.1f ps before the lanes" $index $lag]
  incr index
  if {$lag < 10 || $index >= 8} {
    break
  }
}

set offset [level_offset]
puts [format "lanes' latest registers %.1f ps after the top's mean" $offset]
set delay_master BUFx8_ASAP7_75t_L
set location [list [expr {[$port_box xMin] / double($dbu)}] [expr {[$port_box yMin] / double($dbu) - 6}]]

# Delay ahead of the early side
# Each buffer goes between the port's net and the early side's loads on it,
# so the first one takes every load of that side and the later ones chain
# ahead of it. A buffer is added while it brings the sides closer.
proc early_loads {offset} {
  global port_net partition_root
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set is_partition [expr {[$iterm getInst] eq $partition_root}]
    if {$is_partition == ($offset < 0)} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $loads
}
set step 0.0
for {set index 0} {$index < 16} {incr index} {
  if {$index > 0 && abs($offset) < $step / 2} {
    break
  }
  if {$index > 0 && $offset * $first_sign < 0} {
    break
  }
  if {$index == 0} {
    set first_sign [expr {$offset > 0 ? 1 : -1}]
  }
  insert_buffer -buffer_cell $delay_master -net [$port_net getName] \
    -load_pins [early_loads $offset] -location $location \
    -buffer_name clk_level_delay_$index -net_name clk_level_delay_net_$index
  estimate_parasitics -placement
  set previous $offset
  set offset [level_offset]
  set step [expr {abs($previous - $offset)}]
  puts [format "level delay buffer %d: offset %.1f ps (step %.1f ps)" $index $offset $step]
}
assign_to_fences

# Constraints again, so the port budgets follow the tree
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc report_arrivals {} {
  puts [format "mean clock arrival at the top's registers %.1f ps" [mean_clock_arrival clk]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set name "[$inst getName]/clk"
      set arrival [dict get [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise] clk]
      puts [format "clock arrival %.1f ps at %s" [sta::time_sta_ui [lindex [dict values $arrival] 0]] $name]
    }
  }
}
report_clock_skew -setup -digits 1
report_arrivals

# Scan chains in the order of the tree (flow/nre_top/scan_order.tcl)
source flow/nre_top/scan_order.tcl
scan_order_chains $build_dir/scan_chains.txt
estimate_parasitics -placement

# Repair
repair_timing -setup
set cells_before [llength [$block getInsts]]
set lifted [lift_fences]
repair_timing -hold -hold_margin 10
restore_fences $lifted
puts "hold buffers [expr {[llength [$block getInsts]] - $cells_before}]"
assign_to_fences

# Legalization
detailed_placement {*}$detail_place_args
check_placement -verbose
estimate_parasitics -placement

# Timing at SS with the trees
report_design_area
report_cell_mix
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -include_internal_latency -digits 1
report_arrivals
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect
write_db $build_dir/5_cts.odb
