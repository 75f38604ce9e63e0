# Pin plan of the routed top, for doc/pin_plan.csv and doc/pin_plan.rst (env BUILD_DIR, RUN)

source flow/common/setup.tcl
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set run [expr {[info exists ::env(RUN)] ? $::env(RUN) : "build folder $build"}]
set csv_file [expr {[info exists ::env(PIN_PLAN_CSV)] ? $::env(PIN_PLAN_CSV) : "doc/pin_plan.csv"}]
set doc_file [expr {[info exists ::env(PIN_PLAN_DOC)] ? $::env(PIN_PLAN_DOC) : "doc/pin_plan.rst"}]
set db_file $build/nre_top/6_final.odb

proc fail {message} {
  puts "FAIL: pin plan: $message"
  exit 1
}

if {$design ne "nre_top"} {
  fail "LEVEL is $design, the pin plan is the top's"
}
if {![file readable $db_file]} {
  fail "missing $db_file"
}
read_db $db_file
set view_dir $build
set partition_view_suffix ""
read_kit_libs SS
read_partition_libs SS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Groups, in the order of the page
set groups {
  samples      {smp_*}
  decisions    {dec_*}
  table        {tbl_*}
  APB          {apb_p*}
  clocks       {clk apb_clk}
  resets       {rst_n apb_rst_n}
  scan         {scan_*}
}

proc group_of {name} {
  foreach {group patterns} $::groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  fail "port $name belongs to no group"
}

# Placed pins
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set name [string map {\\ ""} [$bterm getName]]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    fail "$name has [llength $bpins] pins"
  }
  set box [[lindex $bpins 0] getBBox]
  set layers [lsort -unique [lmap shape [[lindex $bpins 0] getBoxes] {[$shape getTechLayer] getName}]]
  set edges {}
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[llength $edges] != 1 || [llength $layers] != 1} {
    fail "$name touches edges {$edges} on layers {$layers}"
  }
  dict set ports $name [dict create \
    direction [string tolower [$bterm getIoType]] \
    group [group_of $name] \
    edge [lindex $edges 0] \
    layer [lindex $layers 0] \
    x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set names [lsort -dictionary [dict keys $ports]]

# Span of each group along its edge
set spans {}
foreach name $names {
  set port [dict get $ports $name]
  set key [list [dict get $port group] [dict get $port edge]]
  set along [dict get $port [expr {[dict get $port edge] in {west east} ? "y" : "x"}]]
  if {[dict exists $spans $key]} {
    lassign [dict get $spans $key] low high
    dict set spans $key [list [expr {min($low, $along)}] [expr {max($high, $along)}]]
  } else {
    dict set spans $key [list $along $along]
  }
}

# Constraints of each mode, as the timer resolved them
# Each SDC is read into a mode of its own and written back port by port, and
# the written file is read in a safe interpreter in which every SDC command
# only records its values. A command or option not known here stops the script.
set constraints {}
set periods {}

proc names_of {kind objects} {
  set names {}
  foreach object $objects {
    if {[regexp "^$kind:(.*)\$" $object -> name]} {
      lappend names $name
    }
  }
  return $names
}

proc option {options name} {
  set index [lsearch -exact $options $name]
  return [expr {$index < 0 ? "" : [lindex $options [expr {$index + 1}]]}]
}

proc record {mode kind args} {
  global constraints periods
  switch $kind {
    input_delay - output_delay {
      set value [lindex $args 0]
      set clock ""
      set sides {min max}
      for {set i 1} {$i < [llength $args] - 1} {incr i} {
        switch -- [lindex $args $i] {
          -clock { set clock [names_of clock [lindex $args [incr i]]] }
          -reference_pin { incr i }
          -min { set sides min }
          -max { set sides max }
          -rise - -fall - -add_delay - -clock_fall - -network_latency_included - -source_latency_included {}
          default { error "set_$kind option [lindex $args $i]" }
        }
      }
      foreach port [names_of port [lindex $args end]] {
        if {[dict exists $constraints $mode $port clock]} {
          set clock [lsort -unique [concat [dict get $constraints $mode $port clock] $clock]]
        }
        dict set constraints $mode $port clock $clock
        dict set constraints $mode $port kind [string map {_ " "} $kind]
        foreach side $sides {
          if {[dict exists $constraints $mode $port $side]} {
            set old [dict get $constraints $mode $port $side]
            set value [expr {$side eq "min" ? min($value, $old) : max($value, $old)}]
          }
          dict set constraints $mode $port $side $value
        }
      }
    }
    driving_cell {
      foreach port [names_of port [lindex $args end]] {
        dict set constraints $mode $port driver [option $args -lib_cell]
      }
    }
    load {
      foreach port [names_of port [lindex $args end]] {
        dict set constraints $mode $port load [option $args -pin_load]
      }
    }
    case_analysis {
      foreach port [names_of port [lindex $args end]] {
        dict set constraints $mode $port case [lindex $args 0]
      }
    }
    max_delay {
      foreach port [names_of port [option $args -from]] {
        dict set constraints $mode $port max_delay [lindex $args end]
      }
    }
    false_path {
      if {"-hold" in $args} {
        foreach port [names_of port [option $args -from]] {
          dict set constraints $mode $port no_hold 1
        }
      }
    }
    clock {
      dict set periods $mode [option $args -name] [option $args -period]
    }
  }
}

foreach mode {func shift} {
  set_mode $mode
  read_sdc constraints/nre_top.$mode.sdc
  set written [file tempfile written_name]
  close $written
  write_sdc -no_timestamp $written_name
  set handle [open $written_name]
  set text [read $handle]
  close $handle
  file delete $written_name

  set reader [interp create -safe]
  foreach {command kind} {
    set_input_delay input_delay set_output_delay output_delay set_driving_cell driving_cell
    set_load load set_case_analysis case_analysis set_max_delay max_delay
    set_false_path false_path create_clock clock
  } {
    interp alias $reader $command {} record $mode $kind
  }
  foreach command {current_design set_clock_uncertainty set_timing_derate} {
    interp alias $reader $command {} list
  }
  $reader eval {
    proc get_ports {names} { lmap name $names {string cat port: $name} }
    proc get_pins {names} { lmap name $names {string cat pin: $name} }
    proc get_clocks {names} { lmap name $names {string cat clock: $name} }
  }
  if {[catch {$reader eval $text} message]} {
    fail "reading the $mode constraints as written: $message"
  }
  interp delete $reader
}

# Clock, budget, driver and load of each port
proc budget {mode port} {
  global constraints periods
  if {![dict exists $constraints $mode $port]} {
    return {"" "" "" "" ""}
  }
  set entry [dict get $constraints $mode $port]
  if {[dict exists $entry case]} {
    return [list "" "" "" "" "held at [dict get $entry case]"]
  }
  if {[dict exists $entry kind]} {
    set clock [dict get $entry clock]
    set period [lsort -unique [lmap name $clock {dict get $periods $mode $name}]]
    if {[llength $period] != 1} {
      fail "$port is timed to clocks of different periods in $mode"
    }
    return [list $clock [format %.0f $period] \
      [format %.0f [dict get $entry min]] [format %.0f [dict get $entry max]] [dict get $entry kind]]
  }
  if {[dict exists $periods $mode $port]} {
    return [list $port [format %.0f [dict get $periods $mode $port]] "" "" "clock source"]
  }
  if {[dict exists $entry max_delay]} {
    set note [format "max delay %.0f ps" [dict get $entry max_delay]]
    if {[dict exists $entry no_hold]} {
      append note " and no hold check"
    }
    return [list "" "" "" "" $note]
  }
  return {"" "" "" "" ""}
}

set rows {}
foreach name $names {
  set port [dict get $ports $name]
  lassign [budget func $name] clock func_period func_min func_max func_kind
  lassign [budget shift $name] shift_clock shift_period shift_min shift_max shift_kind
  if {$func_kind eq "" || $shift_kind eq ""} {
    fail "$name has no constraint in [expr {$func_kind eq "" ? "func" : "shift"}]"
  }
  if {$clock ne $shift_clock && $clock ne "" && $shift_clock ne ""} {
    fail "$name is timed to $clock in func and to $shift_clock in shift"
  }
  if {$clock eq ""} {
    set clock $shift_clock
  }
  set kind $func_kind
  if {$func_kind ne $shift_kind} {
    set kind "$func_kind in func and $shift_kind in shift"
  }
  set entry [expr {[dict exists $constraints func $name] ? [dict get $constraints func $name] : {}}]
  set driver [expr {[dict get $port direction] eq "input" && [dict exists $entry driver] ? [dict get $entry driver] : ""}]
  set load [expr {[dict get $port direction] eq "output" && [dict exists $entry load] ? [format %g [dict get $entry load]] : ""}]
  lassign [dict get $spans [list [dict get $port group] [dict get $port edge]]] span_from span_to
  lappend rows [list $name [dict get $port direction] [dict get $port group] [dict get $port edge] [dict get $port layer] \
    [format %.3f [dict get $port x]] [format %.3f [dict get $port y]] [format %.3f $span_from] [format %.3f $span_to] \
    $clock $func_period $func_min $func_max $shift_period $shift_min $shift_max $driver $load $kind]
}

# CSV
set columns {port direction group edge layer x_um y_um span_from_um span_to_um clock
  func_period_ps func_min_ps func_max_ps shift_period_ps shift_min_ps shift_max_ps driver load_ff constraint}
set handle [open $csv_file w]
puts $handle "# Generated by scripts/pin_plan.tcl from nre_top/6_final.odb of the $run. Delays are input or output delays as the constraint column says."
puts $handle [join $columns ,]
foreach row $rows {
  foreach field $row {
    if {[string first , $field] >= 0} {
      fail "a comma in the field '$field'"
    }
  }
  puts $handle [join $row ,]
}
close $handle
puts "pin plan: [llength $rows] ports written to $csv_file"

# Page table, one row for each group, direction, clock and budget
set summary {}
foreach row $rows {
  lassign $row name direction group edge layer x y span_from span_to clock func_period func_min func_max shift_period shift_min shift_max driver load kind
  dict lappend summary [list $group $direction $edge $layer $span_from $span_to $clock \
    $func_period $func_min $func_max $shift_period $shift_min $shift_max $kind] $name
}

# Bus bits folded into ranges, such as smp_data[63:0]
proc port_list {names} {
  set buses {}
  foreach name $names {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
    } else {
      dict set buses $name {}
    }
  }
  set parts {}
  dict for {base bits} $buses {
    if {![llength $bits]} {
      lappend parts "``$base``"
      continue
    }
    set bits [lsort -integer $bits]
    if {[llength $bits] == 1} {
      lappend parts "``$base\[$bits\]``"
    } elseif {[lindex $bits end] - [lindex $bits 0] + 1 == [llength $bits]} {
      lappend parts "``$base\[[lindex $bits end]:[lindex $bits 0]\]``"
    } else {
      lappend parts {*}[lmap bit $bits {string cat "``" $base \[ $bit \] "``"}]
    }
  }
  return [join $parts ", "]
}

proc budget_text {period low high kind} {
  if {$high eq ""} {
    return [expr {$kind eq "" ? "--" : $kind}]
  }
  return "$low / $high of $period"
}

set table {}
lappend table ".. list-table::" "   :header-rows: 1" ""
foreach heading {group ports dir edge layer "span (um)" clock "func min / max (ps)" "shift min / max (ps)"} {
  lappend table "   [expr {$heading eq "group" ? "*" : " "}] - $heading"
}
foreach {group patterns} $groups {
  dict for {key members} $summary {
    lassign $key member_group direction edge layer span_from span_to clock func_period func_min func_max shift_period shift_min shift_max kind
    if {$member_group ne $group} continue
    set func_kind [lindex [split [string map {" in func and " |} $kind] |] 0]
    set shift_kind [lindex [split [string map {" in func and " |} $kind] |] end]
    regsub { in shift$} $shift_kind "" shift_kind
    lappend table "   * - $group" \
      "     - [port_list $members]" \
      "     - [expr {$direction eq "input" ? "in" : "out"}]" \
      "     - $edge" \
      "     - $layer" \
      "     - [format "%.1f to %.1f" $span_from $span_to]" \
      "     - [expr {$clock eq "" ? "--" : [join [lmap name $clock {string cat `` $name ``}] " and "]}]" \
      "     - [budget_text $func_period $func_min $func_max $func_kind]" \
      "     - [budget_text $shift_period $shift_min $shift_max $shift_kind]"
  }
}

set generated [list \
  ".. Generated by scripts/pin_plan.tcl, do not edit by hand." \
  "" \
  "The table is generated by ``scripts/pin_plan.tcl`` from the routed top of" \
  "the $run." \
  "Spans run along the edge from its south or west end, and the delays are" \
  "those of the constraints as the timer read them." \
  "" \
  {*}$table \
  "" \
  ".. End of the generated part."]

if {![file readable $doc_file]} {
  fail "missing $doc_file"
}
set handle [open $doc_file]
set lines [split [read -nonewline $handle] \n]
close $handle
set begin [lsearch -exact $lines [lindex $generated 0]]
set end [lsearch -exact $lines [lindex $generated end]]
if {$begin < 0 || $end < $begin} {
  fail "no generated part in $doc_file"
}
set lines [lreplace $lines $begin $end {*}$generated]
set handle [open $doc_file w]
puts $handle [join $lines \n]
close $handle
puts "pin plan: table of [dict size $summary] groups written to $doc_file"
