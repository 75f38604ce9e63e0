# Read-back in sta of a level's handed-off netlist, parasitics and resolved
# constraints at one mode and corner, with the partitions' handed-off timing
# models at the top (env LEVEL, HANDOFF_MODE, HANDOFF_CORNER, HANDOFF_DIR)

source flow/common/setup.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# A step that warns, such as an object that the constraints name and the
# netlist lacks, or a cell that does not link, fails
proc without_warnings {label script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    fail "$label: $message"
  }
  set warnings [regexp -all -line {^Warning} $text]
  if {$warnings} {
    fail "$label: $warnings warnings"
  }
}

# The kit's message filter calls the openroad command, which sta names suppress_msg
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}
read_kit_libs $corner

# The sign-off times the top in both modes with the partitions' functional
# models, and so does the read-back, to compare the same thing
if {[info exists partitions]} {
  foreach partition $partitions {
    without_warnings "$partition model" {
      read_liberty $handoff/lib/${partition}_$corner.lib
    }
  }
}

puts "== netlist"
without_warnings "netlist of $design" {
  read_verilog $handoff/logs/physical_cells.v
  read_verilog $handoff/verilog/$design.v
  link_design $design
}
if {![llength [get_cells -quiet *]]} {
  fail "no cells in $design"
}

# Taps, fillers and decaps are linked to empty modules. Any other cell
# without a timing view is a link error.
set unlinked 0
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false"] {
  if {[get_property $cell liberty_cell] eq "NULL"} {
    puts "no timing view: [get_full_name $cell] ([get_property $cell ref_name])"
    incr unlinked
  }
}
if {$unlinked} {
  fail "$unlinked cells without a timing view"
}

puts "== parasitics"
without_warnings "parasitics of $design" {
  set read [read_spef $handoff/spef/$design.spef]
}
if {!$read} {
  fail "reading $handoff/spef/$design.spef"
}

# A driver that reaches no load, such as an unread input port, has nothing to
# annotate and is only listed
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
set section ""
set unannotated {}
set unloaded {}
foreach line $annotation {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  if {[regexp {^ (\S.*)$} $line -> driver]} {
    set objects [concat [get_pins -quiet $driver] [get_ports -quiet $driver]]
    if {$section eq "unannotated" && [llength $objects] &&
        [llength [get_fanout -from $objects -flat -pin_levels 1]] <= 1} {
      lappend unloaded $driver
    } else {
      lappend unannotated "$section: $driver"
    }
  }
}
if {$section eq ""} {
  fail "no parasitic annotation report"
}
puts "drivers without a load: $unloaded"
if {[llength $unannotated]} {
  puts [join [lrange $unannotated 0 19] "\n"]
  fail "[llength $unannotated] drivers not annotated in full"
}

puts "== constraints"
set handle [open $handoff/sdc/$design.$mode.$corner.sdc r]
set text [read $handle]
close $handle
if {[regexp -line {^\s*source\s|at_mean_arrival|-reference_pin} $text]} {
  fail "$design.$mode.$corner.sdc is not self-contained"
}
without_warnings "constraints $design.$mode.$corner.sdc" {
  read_sdc $handoff/sdc/$design.$mode.$corner.sdc
}
report_checks -path_delay min_max -format full_clock_expanded -digits 2
report_check_types -max_slew -max_capacitance -violators -digits 2

# The same worst slacks as the source constraints gave in OpenROAD
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set handle [open $handoff/logs/$design.$mode.$corner.source_slack r]
lassign [read $handle] source_setup source_hold
close $handle
set result [format "%s %s %s: setup %.2f ps (source %.2f), hold %.2f ps (source %.2f)" \
  $design $mode $corner $setup_slack $source_setup $hold_slack $source_hold]
if {abs($setup_slack - $source_setup) > 0.5 || abs($hold_slack - $source_hold) > 0.5} {
  fail "$result differ by more than 0.5 ps"
}
puts "PASS: $result"
