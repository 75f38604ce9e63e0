# Hold misses and hold buffers of a level, by kind of endpoint and start point
# env: LEVEL, HOLD_DB (odb), HOLD_CORNERS ("FF", or "SS FF" as the global-route
# stage loads them), HOLD_SPEF (optional; else HOLD_GUIDES or placement
# estimates), HOLD_MARGIN (ps, default 10: the repair's margin)
#
# Misses are the endpoints whose hold slack at FF is below the margin, with
# scan_en free as in the repair. Hold buffers are the cells named hold*, each
# counted at the endpoint that its chain of hold buffers drives.

source flow/common/setup.tcl
source flow/common/routing.tcl
set corners $::env(HOLD_CORNERS)
set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 10}]
read_db $::env(HOLD_DB)
if {[llength $corners] == 1} {
  read_kit_libs $corners
  if {[llength [info procs read_partition_libs]]} {
    read_partition_libs $corners
  }
} else {
  read_kit_libs_corners $corners
}
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  read_spef $::env(HOLD_SPEF)
  set parasitics "extracted ($::env(HOLD_SPEF))"
} elseif {[info exists ::env(HOLD_GUIDES)] && $::env(HOLD_GUIDES) ne ""} {
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  read_guides $::env(HOLD_GUIDES)
  estimate_parasitics -global_routing
  set parasitics "global route ($::env(HOLD_GUIDES))"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
unset_case_analysis [get_ports scan_en]
puts "hold report: $::env(HOLD_DB), corners $corners, parasitics $parasitics, margin $margin ps"

# Kind of a pin: port, partition pin, scan input, data input, clock gate
# enable, or other
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set inst [$pin instance]
  set cell [[$inst cell] name]
  if {[string match nre_* $cell]} {
    return partition
  }
  set port [get_property $pin lib_pin_name]
  if {[string match ICG* $cell]} {
    return "clock gate $port"
  }
  if {[string match *DF* $cell]} {
    return "register $port"
  }
  return "$cell $port"
}

proc start_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set cell [[[$pin instance] cell] name]
  if {[string match nre_* $cell]} {
    return partition
  }
  return register
}

# Misses at FF
set ff [lindex $corners end]
set corner_args [expr {[llength $corners] > 1 ? [list -corner $ff] : {}}]
set paths [find_timing_paths -path_delay min {*}$corner_args -group_path_count 100000 \
             -endpoint_path_count 1 -slack_max $margin]
set kinds {}
set bins {}
foreach path $paths {
  set slack [get_property $path slack]
  set key "[start_kind [get_property $path startpoint]] -> [pin_kind [get_property $path endpoint]]"
  dict incr kinds $key
  set bin [expr {int(floor($slack / 10.0)) * 10}]
  dict incr bins $bin
}
puts "misses below $margin ps at $ff: [llength $paths]"
foreach key [lsort [dict keys $kinds]] {
  puts [format "  %-40s %6d" $key [dict get $kinds $key]]
}
puts "slack bins (ps, lower edge):"
foreach bin [lsort -integer [dict keys $bins]] {
  puts [format "  %5d %6d" $bin [dict get $bins $bin]]
}

# Hold buffers by the endpoint that their chain drives
set block [ord::get_db_block]
set holds 0
set served {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr holds
  set front [list $inst]
  set sink_kinds {}
  set seen {}
  while {[llength $front]} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set load_inst [$load getInst]
          if {[string match hold* [$load_inst getName]]} {
            if {![dict exists $seen [$load_inst getName]]} {
              dict set seen [$load_inst getName] 1
              lappend next $load_inst
            }
          } else {
            set pin [get_pins "[$load_inst getName]/[[$load getMTerm] getName]"]
            dict set sink_kinds [pin_kind $pin] 1
          }
        }
        foreach bterm [$net getBTerms] {
          dict set sink_kinds port 1
        }
      }
    }
    set front $next
  }
  dict incr served [join [lsort [dict keys $sink_kinds]] " + "]
}
puts "hold buffers: $holds"
foreach key [lsort [dict keys $served]] {
  puts [format "  %-40s %6d" $key [dict get $served $key]]
}
