# Far-load branches on the routed top, measured at one corner a session
# (env ALIGN_CORNER: SS or FF), for the ECO's alignment
#
# The tree stage lines up each far-load gate (the strips' clock gates behind
# the repeated lines through the mid channel, flow/nre_top/cts.tcl) on
# estimated wires. Routed, the line of 245 um to the west strip came out
# 22 ps faster against the rest of the tree than its estimate at SS, and the
# west strip's registers, which all take inputs from ports, were clocked
# 27.4 ps before the top's mean. The long lines carry more wire delay than
# the rest of the tree, so the same branch sat only 6.5 ps early at FF. The
# global route's parasitics read that branch 60 ps early at SS, worse than
# the estimate, so only the extracted parasitics serve.
#
# For each far-load gate this writes the earliest and latest of its
# registers and the top's mean, then the same with one delay buffer ahead of
# the gate, as the ECO would insert it. The ECO reads both corners' files
# and picks each gate's count of delay buffers.

source flow/common/setup.tcl
source flow/common/routing.tcl
set corner $::env(ALIGN_CORNER)
read_db $build_dir/6_route.odb
read_kit_libs $corner
read_partition_libs $corner
read_spef $build_dir/6_route.spef
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

proc arrival_ps {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk]} {
    error "no arrival of clk at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [lindex [dict values [dict get $times clk]] 0]]
}

# Registers behind a clock gate, through its buffers
proc gate_registers {gate} {
  set pins {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  if {![llength $pins]} {
    error "no registers behind [$gate getName]"
  }
  return $pins
}

# Far-load gates: clock gates fed by a far-load feed or its delay buffers
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [regexp {^clk_far_(feed|delay)_} [[$driver getInst] getName]]} {
    lappend gates $inst
  }
}
if {![llength $gates]} {
  error "no far-load gates in $build_dir/6_route.odb"
}

proc measure {gates} {
  sta::worst_slack_cmd max
  set rows {}
  set mean [mean_clock_arrival clk]
  set total [dict size [lindex [::clock_arrival::measure clk] 1]]
  foreach gate $gates {
    set times [lmap pin [gate_registers $gate] {arrival_ps $pin}]
    lappend rows [list [$gate getName] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean \
                    [llength $times] $total]
  }
  return $rows
}

set before [measure $gates]
set dbu [$block getDbUnitsPerMicron]
foreach gate $gates {
  lassign [$gate getLocation] x y
  set clock_pin [$gate findITerm CLK]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [[$clock_pin getNet] getName] \
    -load_pins [get_pins "[$gate getName]/CLK"] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clk_align_probe_[lsearch $gates $gate] -net_name clk_align_probe_net_[lsearch $gates $gate]
  [[$gate findITerm CLK] getNet] setSigType CLOCK
}
set after [measure $gates]

set handle [open $build_dir/6_align_$corner.txt w]
puts $handle "# at $corner: gate, its registers' earliest and latest clock, the top's mean (ps), its registers, the top's registers,"
puts $handle "# then earliest, latest and mean with one delay buffer ahead of every far-load gate"
foreach row $before probe $after {
  puts $handle [format "%s %.2f %.2f %.2f %d %d %.2f %.2f %.2f" {*}$row {*}[lrange $probe 1 3]]
}
close $handle
puts [exec cat $build_dir/6_align_$corner.txt]
