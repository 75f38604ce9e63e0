# Partition port budgets on the routed levels, for doc/budgets.rst (env BUILD_DIR, BUDGET_DIR, RUN)

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set budget_dir [expr {[info exists ::env(BUDGET_DIR)] ? $::env(BUDGET_DIR) : "build/budgets"}]
set ::env(VIEW_DIR) $build
set ::env(LEVEL) nre_top

# Port groups of each partition
set lane_groups {
  "lane to estimator"           {rec_*}
  "broadcast to the lane"       {bc_*}
  "lane to control block"       {sts_* dec_rd_valid dec_rd_data*}
  "control block to lane"       {ctl_* smp_wr_* dec_rd_ready}
  "clock-gate enable"           {clk_en}
  "reset"                       {rst_n}
  "scan"                        {scan_in* scan_out*}
}
set estimator_groups {
  "lanes to estimator"          {rec*}
  "broadcast to the lanes"      {bc_*}
  "estimator to control block"  {sts_*}
  "control block to estimator"  {cfg_* ctl_*}
  "clock-gate enable"           {clk_en}
  "reset"                       {rst_n}
  "scan"                        {scan_in* scan_out*}
}
set partition_groups [list u_lane0 $lane_groups u_lane1 $lane_groups u_lane2 $lane_groups u_lane3 $lane_groups \
  u_estimator $estimator_groups]

# Port registers of the block's interfaces
set interfaces {
  samples   {smp_*}
  decisions {dec_*}
  table     {tbl_*}
  APB       {apb_p*}
}

# Timing runs in sta on the flat netlists, one corner (FLAT_CORNER) a session.
# openroad then measures the wires on the top's database and writes the tables.
if {[info commands ord::get_db] eq ""} {
  set ::env(FLAT_MODE) func
  set corner $::env(FLAT_CORNER)
  set flat_setup_only 1
  source scripts/flat_timing.tcl
  set started [clock seconds]
  file mkdir $budget_dir

  set handle [open constraints/nre_top.func.sdc]
  set text [read $handle]
  close $handle
  if {![regexp -line {^set_clock_uncertainty -setup ([0-9.]+) \[all_clocks\]$} $text -> uncertainty]} {
    fail "no setup uncertainty for all clocks in constraints/nre_top.func.sdc"
  }
  set period [get_property [get_clocks clk] period]

  proc owner {name} {
    if {[regexp {^(u_lane[0-3]|u_estimator)/} $name -> instance]} {
      return $instance
    }
    return top
  }

  proc picoseconds {seconds} {
    return [expr {$seconds * 1e12}]
  }

  proc clock_pin_of {pin} {
    set clock [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
    if {[llength $clock] != 1} {
      set clock [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"]
    }
    if {[llength $clock] != 1} {
      fail "no single clock pin on the cell of [get_full_name $pin]"
    }
    return $clock
  }

  # Setup path through one partition pin, split at the partition boundaries.
  # A side that is a register of the top keeps only its clock to output or
  # its setup time, and the top takes the rest.
  proc setup_split {pin} {
    global period uncertainty
    set ends [find_timing_paths -through $pin -path_delay max]
    if {![llength $ends]} {
      return {}
    }
    # Everything is taken from the path before any other query, because a
    # query of arrivals can free the path.
    set end [lindex $ends 0]
    set points {}
    foreach point [get_property $end points] {
      lappend points [list [get_full_name [get_property $point pin]] [get_property $point arrival] [get_property $point pin]]
    }
    set slack [get_property $end slack]
    set margin [picoseconds [$end margin]]
    set target [picoseconds [$end target_clk_delay]]
    set required [picoseconds [$end data_required_time]]
    # A path from or to a port of the block is held to that port's budget
    foreach name [list [lindex $points 0 0] [lindex $points end 0]] {
      if {[llength [get_ports -quiet $name]]} {
        return port
      }
    }

    set launch_owner [owner [lindex $points 0 0]]
    set capture_owner [owner [lindex $points end 0]]
    set last_launch 0
    while {$last_launch + 1 < [llength $points] && [owner [lindex $points [expr {$last_launch + 1}] 0]] eq $launch_owner} {
      incr last_launch
    }
    set first_capture [expr {[llength $points] - 1}]
    while {$first_capture > 0 && [owner [lindex $points [expr {$first_capture - 1}] 0]] eq $capture_owner} {
      incr first_capture -1
    }
    if {$launch_owner eq "top"} {
      set last_launch 0
    }
    if {$capture_owner eq "top"} {
      set first_capture [expr {[llength $points] - 1}]
    }

    set launch_clock [get_property [clock_pin_of [lindex $points 0 2]] arrival_max_rise]
    set pessimism [expr {$required - $period - $target + $margin + $uncertainty}]
    set clock_to_output [expr {[lindex $points 0 1] - $launch_clock}]
    if {$clock_to_output < 0 || $clock_to_output > 200} {
      fail [format "launch clock %.1f ps at [lindex $points 0 0] gives a clock to output of %.1f ps" $launch_clock $clock_to_output]
    }
    set launch [expr {[lindex $points $last_launch 1] - $launch_clock}]
    set wire [expr {[lindex $points $first_capture 1] - [lindex $points $last_launch 1]}]
    set capture [expr {[lindex $points end 1] - [lindex $points $first_capture 1] + $margin}]
    set clocks [expr {$target + $pessimism - $launch_clock}]
    set balance [expr {$period - $uncertainty - $launch - $wire - $capture + $clocks - $slack}]
    if {abs($balance) > 0.5} {
      fail [format "the parts of the path through [get_full_name $pin] miss its slack by %.1f ps" $balance]
    }

    # Top nets between the two sides, the partition pin's own included
    set nets [list [get_full_name [get_nets -of_objects $pin]]]
    set cells {}
    foreach point [lrange $points $last_launch $first_capture] {
      lassign $point name arrival object
      if {[owner $name] ne "top"} continue
      lappend nets [get_full_name [get_nets -of_objects $object]]
      set cell [get_full_name [get_cells -of_objects $object]]
      if {$cell ni $cells && $object ne [lindex $points 0 2] && $object ne [lindex $points end 2]} {
        lappend cells $cell
      }
    }
    return [dict create pin [get_full_name $pin] slack $slack \
      from $launch_owner to $capture_owner \
      start [lindex $points 0 0] end [lindex $points end 0] \
      launch $launch wire $wire capture $capture clock $clocks \
      top_cells [llength $cells] nets [lsort -unique [lmap net $nets {string map {\\ ""} $net}]]]
  }

  proc hold_slack {pin} {
    set ends [find_timing_paths -through $pin -path_delay min]
    if {![llength $ends]} {
      return ""
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    foreach point [list [get_property $end startpoint] [get_property $end endpoint]] {
      if {[llength [get_ports -quiet [get_full_name $point]]]} {
        return port
      }
    }
    return $slack
  }

  # Worst pin of each group, at SS for setup and at FF for hold
  set records {}
  foreach {instance groups} $partition_groups {
    foreach {group patterns} $groups {
      set pins [get_pins -quiet [lmap pattern $patterns {string cat $instance / $pattern}]]
      if {![llength $pins]} {
        fail "no pin of $instance matches $patterns"
      }
      set worst {}
      set timed 0
      set at_ports 0
      foreach pin $pins {
        if {$corner eq "SS"} {
          set split [setup_split $pin]
          if {$split eq "port"} {
            incr at_ports
            continue
          }
          if {![llength $split]} continue
          incr timed
          if {![llength $worst] || [dict get $split slack] < [dict get $worst slack]} {
            set worst $split
          }
        } else {
          set slack [hold_slack $pin]
          if {$slack eq "port"} {
            incr at_ports
            continue
          }
          if {$slack eq ""} continue
          incr timed
          if {![llength $worst] || $slack < [dict get $worst slack]} {
            set worst [dict create pin [get_full_name $pin] slack $slack]
          }
        }
      }
      if {!$timed} {
        fail "no timed path through the $group pins of $instance"
      }
      dict set worst pins [llength $pins]
      dict set worst timed $timed
      lappend records [list $instance $group $worst]
      puts [format "%-12s %-28s %3d of %3d pins timed, %d at block ports, worst %s %.1f ps" $instance $group $timed [llength $pins] \
        $at_ports [dict get $worst pin] [dict get $worst slack]]
    }
  }

  # Clock at the registers behind each interface of the block, midway between
  # the early and late arrival
  set latencies {}
  foreach {interface patterns} $interfaces {
    set values {}
    set clocks {}
    foreach port [get_ports $patterns] {
      if {[get_property $port direction] eq "input"} {
        set ends [find_timing_paths -from $port -path_delay max]
        set side endpoint
      } else {
        set ends [find_timing_paths -to $port -path_delay max]
        set side startpoint
      }
      # Unread inputs (apb_paddr[1:0], apb_penable) have no path
      if {![llength $ends]} continue
      set register [get_property [lindex $ends 0] $side]
      lappend clocks [get_property [get_property [lindex $ends 0] endpoint_clock] full_name]
      set clock_pin [clock_pin_of $register]
      lappend values [expr {([get_property $clock_pin arrival_min_rise] + [get_property $clock_pin arrival_max_rise]) / 2.0}]
    }
    if {![llength $values]} {
      fail "no timed port in $patterns"
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} {
      fail "the $interface ports are timed to $clocks"
    }
    dict set latencies $interface [list $clocks [llength $values] [tcl::mathfunc::min {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
    puts [format "clock at the %s registers: %s, %d ports, %.1f to %.1f ps, mean %.1f ps" $interface \
      {*}[lrange [dict get $latencies $interface] 0 2] [lindex [dict get $latencies $interface] 4] [lindex [dict get $latencies $interface] 3]]
  }

  # Mean over the top's own registers, from which the port budgets count
  foreach clock {clk apb_clk} {
    set values {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[owner [get_full_name $pin]] eq "top"} {
        lappend values [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
      }
    }
    if {![llength $values]} {
      fail "no register of the top on $clock"
    }
    dict set latencies [dict get {clk "all top registers" apb_clk "all top APB registers"} $clock] [list $clock [llength $values] [tcl::mathfunc::min {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }

  set handle [open $budget_dir/timing_$corner.tcl w]
  puts $handle [list set records_$corner $records]
  puts $handle [list set latencies_$corner $latencies]
  close $handle
  puts "port budgets: $corner written to $budget_dir/timing_$corner.tcl, [expr {[clock seconds] - $started}] s"
  exit 0
}

# Wires and tables
set run [expr {[info exists ::env(RUN)] ? $::env(RUN) : "build folder $build"}]
set doc_file [expr {[info exists ::env(BUDGET_DOC)] ? $::env(BUDGET_DOC) : "doc/budgets.rst"}]

proc fail {message} {
  puts "FAIL: port budgets: $message"
  exit 1
}

foreach corner {SS FF} {
  if {![file readable $budget_dir/timing_$corner.tcl]} {
    fail "missing $budget_dir/timing_$corner.tcl"
  }
  source $budget_dir/timing_$corner.tcl
}
if {![file readable $build/nre_top/6_final.odb]} {
  fail "missing $build/nre_top/6_final.odb"
}
read_db $build/nre_top/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Centre-line length of a routed net: each wire shape less its width
proc routed_length {name} {
  global block dbu
  # Nets from escaped Verilog names keep the backslashes before their brackets
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    fail "no net $name in the routed top"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "net $name is not routed"
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  set length 0
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {![$box isVia]} {
        set length [expr {$length + max([$box getDX], [$box getDY]) - min([$box getDX], [$box getDY])}]
      }
    }
  }
  return [expr {double($length) / $dbu}]
}

# One row for each group, from the worst of the partition's copies
set hold {}
foreach record $records_FF {
  lassign $record instance group worst
  dict set hold $instance $group [dict get $worst slack]
}
set rows {}
set lanes {}
foreach record $records_SS {
  lassign $record instance group worst
  set length 0.0
  foreach net [dict get $worst nets] {
    set length [expr {$length + [routed_length $net]}]
  }
  dict set worst length $length
  dict set worst hold [dict get $hold $instance $group]
  set kind [expr {[string match u_lane* $instance] ? "lane" : "estimator"}]
  if {$kind eq "lane"} {
    dict set lanes $group $instance [list [dict get $worst slack] $length [dict get $worst hold]]
  }
  set key [list $kind $group]
  if {[dict exists $rows $key]} {
    dict set worst hold [expr {min([dict get $worst hold], [dict get $rows $key hold])}]
    dict set rows $key hold [dict get $worst hold]
  }
  if {![dict exists $rows $key] || [dict get $worst slack] < [dict get $rows $key slack]} {
    dict set worst instance $instance
    dict set rows $key $worst
  }
}

proc side {name instance} {
  if {$name eq "top"} {
    return "top register"
  }
  if {$name eq $instance} {
    return [expr {[string match u_lane* $name] ? "this lane" : "estimator"}]
  }
  return [expr {[string match u_lane* $name] ? "a lane" : "estimator"}]
}

proc number {value} {
  return [format %.1f $value]
}

set table {}
foreach kind {lane estimator} title {"Lane groups, worst of the four lanes" "Estimator groups"} {
  lappend table ".. list-table:: $title" "   :header-rows: 1" ""
  set headings [list group [expr {$kind eq "lane" ? "worst lane" : "path"}] "wire (um)" "top cells" \
    "launch side (ps)" "top (ps)" "capture side (ps)" "clocks (ps)" "setup slack, SS (ps)" "hold slack, FF (ps)"]
  foreach heading $headings {
    lappend table "   [expr {$heading eq "group" ? "*" : " "}] - $heading"
  }
  dict for {key row} $rows {
    lassign $key row_kind group
    if {$row_kind ne $kind} continue
    set instance [dict get $row instance]
    set path "[side [dict get $row from] $instance] to [side [dict get $row to] $instance]"
    lappend table "   * - $group" \
      "     - [expr {$kind eq "lane" ? "``$instance``, $path" : $path}]" \
      "     - [number [dict get $row length]]" \
      "     - [dict get $row top_cells]" \
      "     - [number [dict get $row launch]]" \
      "     - [number [dict get $row wire]]" \
      "     - [number [dict get $row capture]]" \
      "     - [number [dict get $row clock]]" \
      "     - [number [dict get $row slack]]" \
      "     - [number [dict get $row hold]]"
  }
  lappend table ""
}

lappend table ".. list-table:: Each lane's worst setup slack at SS and hold slack at FF (ps)" "   :header-rows: 1" ""
lappend table "   * - group"
foreach instance {u_lane0 u_lane1 u_lane2 u_lane3} {
  lappend table "     - ``$instance``"
}
dict for {group by_lane} $lanes {
  lappend table "   * - $group"
  foreach instance {u_lane0 u_lane1 u_lane2 u_lane3} {
    lassign [dict get $by_lane $instance] slack length hold
    lappend table "     - [number $slack] / [number $hold]"
  }
}
lappend table ""

lappend table ".. list-table:: Clock arrival at the top's registers (ps from the clock port)" "   :header-rows: 1" ""
foreach heading {registers clock "ports or registers" "SS min / mean / max" "FF min / mean / max"} {
  lappend table "   [expr {$heading eq "registers" ? "*" : " "}] - $heading"
}
dict for {interface values} $latencies_SS {
  lassign $values clock count low mean high
  lassign [dict get $latencies_FF $interface] - - fast_low fast_mean fast_high
  lappend table "   * - $interface" "     - ``$clock``" "     - $count" \
    "     - [number $low] / [number $mean] / [number $high]" \
    "     - [number $fast_low] / [number $fast_mean] / [number $fast_high]"
}

set generated [list \
  ".. Generated by scripts/port_budgets.tcl, do not edit by hand." \
  "" \
  "The tables are generated by ``scripts/port_budgets.tcl`` from the routed" \
  "levels of the $run." \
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
puts "port budgets: [dict size $rows] groups written to $doc_file"
