# Read-back in sta of a level's handed-off timing models at SS, TT and FF in
# one mode, each as the one cell of a wrapper with the level's ports
# (env LEVEL, HANDOFF_MODE, HANDOFF_DIR)

set design $::env(LEVEL)
set mode $::env(HANDOFF_MODE)
set handoff $::env(HANDOFF_DIR)
set corners {SS TT FF}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Ports as the handed-off netlist declares them
set ports {}
set handle [open $handoff/verilog/$design.v r]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);$} $line -> direction range name]} {
    lappend ports $direction [string trim $range] $name
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $handle
if {![llength $ports]} {
  fail "no port declarations in $handoff/verilog/$design.v"
}

set wrapper $handoff/logs/$design.$mode.wrapper.v
set handle [open $wrapper w]
puts $handle "module handoff_wrapper ([join [lmap {direction range name} $ports {set name}] {, }]);"
set connections {}
set bits 0
foreach {direction range name} $ports {
  puts $handle "  $direction $range $name;"
  lappend connections ".$name\($name\)"
  if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
    incr bits [expr {abs($high - $low) + 1}]
  } else {
    incr bits
  }
}
puts $handle "  $design u_model ([join $connections {, }]);"
puts $handle "endmodule"
close $handle

# Models, one corner each
define_corners {*}$corners
foreach corner $corners {
  set library [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
  read_liberty -corner $corner $handoff/lib/$library.lib
  if {![llength [get_lib_cells -quiet $library/$design]]} {
    fail "no cell $design in library $library ($handoff/lib/$library.lib)"
  }
}
read_verilog $wrapper
if {[catch {link_design handoff_wrapper} message]} {
  fail "link of the wrapper: $message"
}
# write_timing_model gives the supplies as plain input pins, which the netlist
# leaves unconnected
set pins [get_pins u_model/* -filter "name != VDD && name != VSS"]
if {[llength $pins] != $bits} {
  fail "the model has [llength $pins] signal pins, the netlist $bits ports"
}
foreach pin $pins {
  if {![llength [get_nets -quiet -of_objects $pin]]} {
    fail "model pin [get_full_name $pin] is not connected to a port"
  }
}

# Clocks as in the resolved constraints, and every other port at the core clock's edge
set handle [open $handoff/sdc/$design.$mode.SS.sdc r]
set clocks {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]$} $line -> clock period port]} {
    create_clock -name $clock -period $period [get_ports $port]
    lappend clocks $clock
  }
}
close $handle
if {"clk" ni $clocks} {
  fail "no clk in $handoff/sdc/$design.$mode.SS.sdc"
}
set_propagated_clock [all_clocks]
if {[llength $clocks] > 1} {
  set groups {}
  foreach clock $clocks {
    lappend groups -group $clock
  }
  set_clock_groups -asynchronous {*}$groups
}
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]

# Each corner must time paths through the model, and the slowest clock to
# output must be slower at SS than at TT and at TT than at FF, which a model
# written with several corners loaded would not be
set arrivals {}
foreach corner $corners {
  puts "== corner $corner"
  report_checks -path_delay min_max -corner $corner -format full_clock_expanded -digits 2
  # A later search frees the paths of an earlier one, so each is read at once
  if {![llength [find_timing_paths -path_delay max -corner $corner -from [all_inputs -no_clocks]]]} {
    fail "no path from an input through the $corner model"
  }
  set worst [find_timing_paths -path_delay max -corner $corner -to [all_outputs]]
  if {![llength $worst]} {
    fail "no path to an output through the $corner model"
  }
  set points [get_property [lindex $worst 0] points]
  lappend arrivals [get_property [lindex $points end] arrival]
}
lassign $arrivals slow typical fast
set result [format "%s %s models: slowest clock to output SS %.2f ps, TT %.2f ps, FF %.2f ps, %d pins" \
  $design $mode $slow $typical $fast $bits]
if {!($slow > $typical && $typical > $fast)} {
  fail "$result, not in corner order"
}
puts "PASS: $result"
