# Self-contained constraints of a routed level at one mode and corner
# (env LEVEL, HANDOFF_MODE, HANDOFF_CORNER, BUILD_DIR, HANDOFF_DIR)

source flow/common/setup.tcl
source flow/common/routing.tcl
set build_dir $::env(BUILD_DIR)/$level
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set source_sdc constraints/$design.$mode.sdc
set output $::env(HANDOFF_DIR)/sdc/$design.$mode.$corner.sdc

read_db $build_dir/6_final.odb
read_kit_libs $corner
if {[llength [info procs read_partition_libs]]} {
  read_partition_libs $corner
}

# Parasitics before the constraints, as in the sign-off reports, because the
# port budgets take their reference register from the clock arrivals
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "source constraints: worst setup %.2f ps, hold %.2f ps" $setup_slack $hold_slack]

set written $::env(HANDOFF_DIR)/logs/$design.$mode.$corner.write_sdc.sdc
write_sdc -no_timestamp -digits 4 $written
set handle [open $written r]
set lines [split [read $handle] "\n"]
close $handle

# Clock arrival (ps) of the rising edge at a register's clock pin
proc clock_arrival {name clock side} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "reference pin $name not found"
  }
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_clock] && $path_clock eq $clock} {
      lappend found [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {![llength $found]} {
    error "no propagated $clock arrival at $name"
  }
  return [tcl::mathfunc::$side {*}$found]
}

# Port delays
# write_sdc keeps the reference register of every port budget. Each delay
# becomes a plain number: the register's clock arrival is added to an input
# delay and taken from an output delay, late arrival for -max and early for
# -min, as OpenSTA times a reference pin.
set references {}
set resolved {}
foreach line $lines {
  if {![string match "*-reference_pin*" $line]} {
    lappend resolved $line
    continue
  }
  set pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\]((?: -(?:min|max|rise|fall|add_delay))*) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$}
  if {![regexp $pattern $line -> command value clock options reference ports]} {
    error "unexpected reference pin in: $line"
  }
  set sides [lsearch -all -inline -regexp $options {^-(min|max)$}]
  if {![llength $sides]} {
    set sides {-min -max}
  }
  set other [lsearch -all -inline -not -regexp $options {^-(min|max)$}]
  foreach side $sides {
    set arrival [clock_arrival $reference $clock [string range $side 1 end]]
    dict set references $clock $reference [string range $side 1 end] $arrival
    set delay [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
    lappend resolved [format "%s %.2f -clock \[get_clocks {%s}\] %s %s %s" $command $delay $clock $side [join $other] $ports]
  }
}

# One command for every group of ports that share their values
set grouped {}
set order {}
foreach line $resolved {
  set line [string trimright [regsub -all {  +} $line " "]]
  if {[regexp {^((?:set_input_delay|set_output_delay|set_load|set_driving_cell|set_case_analysis) .*) \[get_ports \{([^\}]+)\}\]$} $line -> command port]} {
    if {![dict exists $grouped $command]} {
      lappend order [list command $command]
    }
    dict lappend grouped $command $port
  } elseif {![string match "#*" $line] && $line ne ""} {
    lappend order [list line $line]
  }
}

# Header, then the constraints
set handle [open $output w]
puts $handle "# $design, $mode mode, $corner corner: $source_sdc resolved by scripts/handoff/resolve_sdc.tcl"
puts $handle "# Layout: $build_dir/6_final.odb and 6_final.spef, commit $::env(HANDOFF_COMMIT)"
puts $handle "# Port delays count from these reference registers' clock arrivals (ps):"
dict for {clock pins} $references {
  dict for {pin arrival} $pins {
    puts $handle [format "#   %s at %s: early %.2f, late %.2f" $clock $pin [dict get $arrival min] [dict get $arrival max]]
  }
}
puts $handle [format "# Worst slack with the source constraints: setup %.2f ps, hold %.2f ps" $setup_slack $hold_slack]
puts $handle ""
foreach entry $order {
  lassign $entry kind text
  if {$kind eq "line"} {
    puts $handle $text
  } else {
    set ports [lsort -dictionary [dict get $grouped $text]]
    set row "$text \[get_ports \{"
    set rows {}
    foreach port $ports {
      if {[string length $row] + [string length $port] > 100} {
        lappend rows [string trimright $row]
        set row "  "
      }
      append row "$port "
    }
    lappend rows "[string trimright $row]\}\]"
    puts $handle [join $rows " \\\n"]
  }
}
close $handle

# Figures for the read-back, which must time the written file the same way
set handle [open $::env(HANDOFF_DIR)/logs/$design.$mode.$corner.source_slack w]
puts $handle [format "%.2f %.2f" $setup_slack $hold_slack]
close $handle
puts "wrote $output"
