# Top ECO on the routed database: delay buffers that align the far-load
# branches (measured by flow/nre_top/align.tcl), a buffer at each port that
# meets logic, slew repair and hold repair at FF, an incremental route, then
# the final database as flow/common/final.tcl writes it

source flow/common/setup.tcl
source flow/common/routing.tcl
# FF alone, where hold is worst. With SS loaded too, the port budgets'
# reference register would come from mixed corners and hide the misses.
set corner FF
read_db $build_dir/6_route.odb
read_kit_libs $corner
read_partition_libs $corner

# Parasitics before the constraints, because the port budgets take their
# reference register from the clock arrivals as the SDC is read
read_spef $build_dir/6_route.spef
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use $dont_use
set block [ord::get_db_block]

# Where each cell stands, to find the nets that the edits touch
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [$inst getLocation]
}

global_route -start_incremental
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Far-load alignment
# flow/nre_top/align.tcl measured each far-load gate's registers against the
# top's mean on the extracted parasitics, at SS and at FF in sessions of
# their own, as routed and with one delay buffer ahead of the gate. Each
# gate gets 0, 1 or 2 such buffers: of every choice, the one that keeps all
# far-load registers closest to the top's mean at both corners (the worst
# distance), the mean moving with the delayed registers; fewer buffers on a
# tie. Every other register stays as routed.
proc read_alignment {file} {
  set rows {}
  set handle [open $file r]
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue

    # Fields as written, since a gate's name keeps the backslashes of its
    # escaped brackets (u_regfile.g_table\[11\]...), which list parsing drops.
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 9 || ![string is double -strict [lindex $fields 1]]} {
      error "unparsed line in $file: $line"
    }
    lassign $fields gate earliest latest mean count total earliest1 - -
    dict set rows $gate [list $earliest $latest $mean $count $total [expr {$earliest1 - $earliest}]]
  }
  close $handle
  if {![dict size $rows]} {
    error "no far-load gates in $file"
  }
  return $rows
}
set alignment {}
foreach align_corner {SS FF} {
  dict set alignment $align_corner [read_alignment $build_dir/6_align_$align_corner.txt]
}
set align_gates [lsort [dict keys [dict get $alignment SS]]]
if {$align_gates ne [lsort [dict keys [dict get $alignment FF]]]} {
  error "the SS and FF alignment files name different gates"
}
proc alignment_worst {alignment gates counts} {
  set worst 0.0
  dict for {align_corner rows} $alignment {
    set mean [lindex [dict get $rows [lindex $gates 0]] 2]
    foreach gate $gates count $counts {
      lassign [dict get $rows $gate] - - - registers total delay
      set mean [expr {$mean + double($registers) * $count * $delay / $total}]
    }
    foreach gate $gates count $counts {
      lassign [dict get $rows $gate] earliest latest - - - delay
      set worst [expr {max($worst, abs($earliest + $count * $delay - $mean), abs($latest + $count * $delay - $mean))}]
    }
  }
  return $worst
}
set choices {{}}
foreach gate $align_gates {
  set longer {}
  foreach choice $choices {
    foreach count {0 1 2} {
      lappend longer [concat $choice $count]
    }
  }
  set choices $longer
}
set best ""
foreach choice $choices {
  set worst [alignment_worst $alignment $align_gates $choice]
  set buffers [tcl::mathop::+ {*}$choice]
  if {$best eq "" || $worst < [lindex $best 0] - 1e-6 ||
      (abs($worst - [lindex $best 0]) <= 1e-6 && $buffers < [lindex $best 1])} {
    set best [list $worst $buffers $choice]
  }
}
puts [format "far-load alignment: worst distance from the mean %.1f ps as routed, %.1f ps predicted with %d delay buffers" \
        [alignment_worst $alignment $align_gates [lrepeat [llength $align_gates] 0]] [lindex $best 0] [lindex $best 1]]
set dbu [$block getDbUnitsPerMicron]
set aligned 0
foreach gate_name $align_gates count [lindex $best 2] {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "no gate $gate_name in $build_dir/6_route.odb"
  }
  lassign [$gate getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [[[$gate findITerm CLK] getNet] getName] \
      -load_pins [get_pins "$gate_name/CLK"] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clk_align_$aligned -net_name clk_align_net_$aligned
    [[$gate findITerm CLK] getNet] setSigType CLOCK
    incr aligned
  }
  puts "far-load gate $gate_name: $count delay buffers"
}

# Port buffers
# Every switching port must meet a buffer first. Clock ports keep their trees.
set clocks {clk apb_clk}
set buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$name in $clocks || $net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      set logic 1
    }
  }
  if {$logic} {
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name port_buffer_$buffered
    incr buffered
  }
}
puts "port buffers $buffered"

# Slews, with scan_en free as in placement
# The resizer has parasitics only for the nets it read, so a buffer that it
# inserts is sized for no wire. A BUFx2 so placed drove a 180 um net along
# the die's edge and cost 215 ps, so only strong buffers may go in here.
set weak_buffers [get_lib_cells {*/BUFx2_* */BUFx3_* */BUFx4_* */BUFx4f_* */BUFx5_* */BUFx6f_* */BUFx8_* */BUFx10_* */BUFx12_*}]
set_dont_use $weak_buffers
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]
unset_dont_use $weak_buffers

# Long single-load wires
# A repeater that repair places from its own estimate can still leave one
# wire of 140 um or more, which the global route may lay on M2, over the slew
# limit on the extracted parasitics. Each such wire gets a BUFx16f halfway
# along, which assign_to_fences puts on the nearest row.
sta::with_output_to_variable slew_report {report_check_types -max_slew -violators}
set halfway 0
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $drivers] != 1 || [llength $loads] != 1} {
    continue
  }
  set driver_inst [$block findInst [get_full_name [get_cells -of_objects $drivers]]]
  set load_inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  lassign [$driver_inst getLocation] x0 y0
  lassign [$load_inst getLocation] x1 y1
  if {abs($x1 - $x0) + abs($y1 - $y0) < 140 * $dbu} {
    continue
  }
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R -net [get_full_name $net] -load_pins $pin \
    -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
    -buffer_name slew_halfway_$halfway -net_name slew_halfway_net_$halfway
  incr halfway
}
puts "halfway repeaters $halfway"

# Hold at this corner alone, so that the port budgets' reference is this
# corner's mean clock arrival. Flat timing reads hold across the partitions'
# pins a few ps worse than their views do, hence the margin. scan_en stays
# free, as in the repair at global route, so that its shift paths are
# repaired too.
set lifted [lift_fences]
repair_timing -hold -hold_margin 12 -setup_margin 0
restore_fences $lifted
set_case_analysis 0 [get_ports scan_en]

assign_to_fences
detailed_placement {*}$detail_place_args
check_placement -verbose

# New and moved cells lose the wires of their nets, which are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [dict get $placed $name] ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again [dict size $touched]"

global_route -end_incremental -congestion_report_file $build_dir/6_eco_congestion.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -violators

detailed_route -output_drc $build_dir/6_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "unrouted nets remain"
}

# Filler and decap cells of every threshold, then the database before
# extraction, which drops the router's patches
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
write_verilog $build_dir/6_final.v
write_def $build_dir/6_final.def
write_db $build_dir/6_final.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
