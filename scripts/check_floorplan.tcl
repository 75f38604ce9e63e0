# Floorplan and scan targets of one placed level (openroad, LEVEL=nre_lane|nre_estimator|nre_top)

source flow/common/setup.tcl
set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/4_place.odb"}]
if {[catch {read_db $db_file} message]} {
  puts "FAIL database      could not read $db_file: $message"
  puts "check_floorplan $design FAIL (1) on $db_file"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Targets
# Utilization is cells and macros over the core as synthesized: buffers that
# the resizer names are left out and each scan flop counts at its plain twin's
# area. It may sit 3 points either side of the target, the spread that tie
# cells and resizing give.
set utilization_target [dict get {nre_lane 54 nre_estimator 58 nre_top {}} $design]
set utilization_tolerance 3.0
set channel_max 12.0
set place_script [dict get {nre_lane flow/common/place.tcl nre_estimator flow/common/place.tcl nre_top flow/nre_top/place.tcl} $design]

set failures 0
proc result {name passed detail} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s %-13s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

# Each check returns {passed detail}, and one that stops counts as failed
proc check {name body} {
  if {[catch {uplevel 1 $body} outcome]} {
    result $name 0 "could not run: [lindex [split $outcome \n] 0]"
  } else {
    result $name {*}$outcome
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc limit {key} {
  set limits [open signoff/$::design.limits.toml]
  set text [read $limits]
  close $limits
  if {![regexp "\n$key = \"(M\[0-9\])\"" $text -> layer]} {
    error "no $key in signoff/$::design.limits.toml"
  }
  return $layer
}

proc layer_number {name} {
  if {![regexp {^M([0-9])$} $name -> number]} {
    return 0
  }
  return $number
}

proc is_flop {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB|TAPCELL)} [$master getName]]
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# Die edge that a port's pins touch
proc side {bterm} {
  global block
  set die [$block getDieArea]
  set sides {}
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMin] == [$die xMin]} { lappend sides west }
    if {[$box xMax] == [$die xMax]} { lappend sides east }
    if {[$box yMax] == [$die yMax]} { lappend sides north }
    if {[$box yMin] == [$die yMin]} { lappend sides south }
  }
  return [lsort -unique $sides]
}

set insts [$block getInsts]
set core [$block getCoreArea]
set die [$block getDieArea]

# Utilization
check utilization {
  set cells 0.0
  set macros 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[regexp {^SDFHx([0-9])_(ASAP7_75t_.*)$} [$master getName] -> size library] &&
        [[ord::get_db] findMaster DFFHQNx${size}_$library] ne "NULL"} {
      set master [[ord::get_db] findMaster DFFHQNx${size}_$library]
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![regexp {^(TAPCELL|FILL|DECAP)} [$master getName]] &&
              ![regexp {^(wire|load_slew|max_cap|max_length|rebuffer|split|input|output|hold|place)[0-9]+$} [$inst getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  set percent [expr {100.0 * ($cells + $macros) / ([um [$core dx]] * [um [$core dy]])}]
  if {$utilization_target eq ""} {
    list 1 [format "%.1f%% of the core, set by the partitions and channels" $percent]
  } else {
    list [expr {abs($percent - $utilization_target) <= $utilization_tolerance}] \
      [format "%.1f%% against %d%% +/- %.0f" $percent $utilization_target $utilization_tolerance]
  }
}

# Macro orientation: R0 or a mirror, never a quarter turn
check orientation {
  set wrong {}
  set count 0
  foreach inst $insts {
    if {![[$inst getMaster] isBlock]} continue
    incr count
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  if {$design eq "nre_top"} {
    foreach {name orient} {u_lane0 R0 u_lane1 MY u_lane2 MX u_lane3 R180 u_estimator R0} {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst getOrient] ne $orient} {
        lappend wrong "$name not $orient"
      }
    }
  }
  list [expr {![llength $wrong]}] "$count macros[expr {[llength $wrong] ? ", wrong: [join $wrong {, }]" : ""}]"
}

# Pin sides
check pins {
  set wrong {}
  set count 0
  if {$design eq "nre_top"} {
    set plan {smp_* west dec_* east tbl_* east apb_* north clk north rst_n north scan_* north}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ne "SIGNAL"} continue
      set name [plain_name [$bterm getName]]
      incr count
      set want ""
      foreach {pattern edge} $plan {
        if {[string match $pattern $name]} {
          set want $edge
          break
        }
      }
      if {[side $bterm] ne $want} {
        lappend wrong "$name on [side $bterm] not $want"
      }
    }
  } else {
    # Lane pins at the inner (east) third of the south edge, estimator lane ports on the north edge
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ne "SIGNAL"} continue
      set name [plain_name [$bterm getName]]
      incr count
      if {$design eq "nre_lane"} {
        set inner [expr {[$die xMax] - [$die dx] / 3}]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        if {[side $bterm] ne "south" || [$box xMin] < $inner} {
          lappend wrong "$name on [side $bterm] at [um [$box xMin]]"
        }
      } elseif {[regexp {^(rec[0-3]_|bc_)} $name] && [side $bterm] ne "north"} {
        lappend wrong "$name on [side $bterm]"
      }
    }
  }
  list [expr {$count > 0 && ![llength $wrong]}] "$count ports[expr {[llength $wrong] ? ", [llength $wrong] misplaced: [join [lrange $wrong 0 4] {, }]" : " on their planned edges"}]"
}

# Partition pins towards the crossing of the mid channel and the centre column
if {$design eq "nre_top"} {
  check crossing {
    set lanes [lmap name {u_lane0 u_lane1 u_lane2 u_lane3} {$block findInst $name}]
    set estimator [$block findInst u_estimator]
    set mid_low [tcl::mathfunc::max {*}[lmap lane [lrange $lanes 2 3] {[$lane getBBox] yMax}]]
    set mid_high [tcl::mathfunc::min {*}[lmap lane [lrange $lanes 0 1] {[$lane getBBox] yMin}]]
    set centre [expr {([[$estimator getBBox] xMin] + [[$estimator getBBox] xMax]) / 2}]
    set wrong {}
    foreach lane $lanes {
      set box [$lane getBBox]
      set facing [expr {[$box yMin] >= $mid_high ? [$box yMin] : [$box yMax]}]
      foreach mterm [[$lane getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set pin [[lindex [$mterm getMPins] 0] getBBox]
        # Orientation moves the pin within the instance's box
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set width [[$lane getMaster] getWidth]
        set height [[$lane getMaster] getHeight]
        switch [$lane getOrient] {
          MY   { set x [expr {$width - $x}] }
          MX   { set y [expr {$height - $y}] }
          R180 { set x [expr {$width - $x}]; set y [expr {$height - $y}] }
        }
        set x [expr {$x + [$box xMin]}]
        set y [expr {$y + [$box yMin]}]
        set inner [expr {([$box xMin] + [$box xMax]) / 2 < $centre ? $x >= [$box xMax] - [$box getDX] / 3 : $x <= [$box xMin] + [$box getDX] / 3}]
        if {abs($y - $facing) > $dbu || !$inner} {
          lappend wrong "[$lane getName]/[$mterm getName]"
        }
      }
    }
    foreach mterm [[$estimator getMaster] getMTerms] {
      if {![regexp {^(rec[0-3]_|bc_)} [$mterm getName]]} continue
      set pin [[lindex [$mterm getMPins] 0] getBBox]
      if {[$pin yMax] != [[$estimator getMaster] getHeight] || [[$estimator getBBox] yMax] < $mid_low} {
        lappend wrong "u_estimator/[$mterm getName]"
      }
    }
    list [expr {![llength $wrong]}] "[expr {[llength $wrong] ? "[llength $wrong] partition pins away from the crossing: [join [lrange $wrong 0 4] {, }]" : "lane pins face the mid channel at their inner third, estimator lane ports face it from the north end"}]"
  }

  # Channels: the mid channel holds repeaters and taps only, and every gap
  # between two facing partitions that no fence claims is at most 12 um
  check mid_channel {
    set lanes [lmap name {u_lane0 u_lane1 u_lane2 u_lane3} {$block findInst $name}]
    set x0 [tcl::mathfunc::min {*}[lmap lane $lanes {[$lane getBBox] xMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap lane $lanes {[$lane getBBox] xMax}]]
    set y0 [tcl::mathfunc::max {*}[lmap lane [lrange $lanes 2 3] {[$lane getBBox] yMax}]]
    set y1 [tcl::mathfunc::min {*}[lmap lane [lrange $lanes 0 1] {[$lane getBBox] yMin}]]
    set repeaters 0
    set other {}
    foreach inst $insts {
      if {[[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
      if {[is_repeater [$inst getMaster]]} {
        incr repeaters
      } else {
        lappend other "[$inst getName] ([[$inst getMaster] getName])"
      }
    }
    list [expr {![llength $other]}] [format "%.2f um high, %d repeaters and taps%s" [um [expr {$y1 - $y0}]] $repeaters \
      [expr {[llength $other] ? ", [llength $other] other cells: [join [lrange $other 0 4] {, }]" : ""}]]
  }

  check channels {
    set fences {}
    foreach region [$block getRegions] {
      lappend fences {*}[$region getBoundaries]
    }
    set partitions {}
    foreach inst $insts {
      if {[[$inst getMaster] isBlock]} { lappend partitions $inst }
    }
    set widest 0.0
    set wide {}
    set count 0
    foreach a $partitions {
      foreach b $partitions {
        if {[string compare [$a getName] [$b getName]] >= 0} continue
        set p [$a getBBox]
        set q [$b getBBox]
        # Facing across x or across y, with the gap as a box
        if {min([$p yMax], [$q yMax]) > max([$p yMin], [$q yMin])} {
          set gap [list [expr {min([$p xMax], [$q xMax])}] [expr {max([$p yMin], [$q yMin])}] \
                        [expr {max([$p xMin], [$q xMin])}] [expr {min([$p yMax], [$q yMax])}]]
        } elseif {min([$p xMax], [$q xMax]) > max([$p xMin], [$q xMin])} {
          set gap [list [expr {max([$p xMin], [$q xMin])}] [expr {min([$p yMax], [$q yMax])}] \
                        [expr {min([$p xMax], [$q xMax])}] [expr {max([$p yMin], [$q yMin])}]]
        } else {
          continue
        }
        lassign $gap gx0 gy0 gx1 gy1
        set width [expr {min($gx1 - $gx0, $gy1 - $gy0)}]
        # Another partition or a fence inside the gap makes it no plain channel
        set blocked 0
        foreach c $partitions {
          if {$c eq $a || $c eq $b} continue
          set r [$c getBBox]
          if {[$r xMin] < $gx1 && [$r xMax] > $gx0 && [$r yMin] < $gy1 && [$r yMax] > $gy0} { set blocked 1 }
        }
        foreach fence $fences {
          if {[$fence xMin] < $gx1 && [$fence xMax] > $gx0 && [$fence yMin] < $gy1 && [$fence yMax] > $gy0} { set blocked 1 }
        }
        if {$blocked || $width <= 0} continue
        incr count
        set widest [expr {max($widest, [um $width])}]
        if {[um $width] > $channel_max} {
          lappend wide [format "%s-%s %.2f um" [$a getName] [$b getName] [um $width]]
        }
      }
    }
    list [expr {$count > 0 && ![llength $wide]}] [format "%d plain channels, widest %.2f um against %.0f%s" $count $widest $channel_max \
      [expr {[llength $wide] ? ", too wide: [join $wide {, }]" : ""}]]
  }
}

# Scan: every flop but a synchronizer stage is a scan flop on a chain from
# scan_in[i] to scan_out[i]
proc chain_hops {net depth} {
  set hops {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [plain_name [$bterm getName]]]} { lappend hops [list port [plain_name [$bterm getName]]] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[is_flop $master] && $pin eq "SI"} {
      lappend hops [list flop $inst]
    } elseif {[$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> bit]} {
      lappend hops [list block $inst $bit]
    } elseif {[regexp {^(BUF|INV)} [$master getName]] && $depth < 12} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend hops {*}[chain_hops [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $hops
}

check scan {
  set plain {}
  set scan_flops 0
  foreach inst $insts {
    set master [$inst getMaster]
    if {![is_flop $master]} continue
    set excluded 0
    foreach pattern $scan_exclude {
      if {[string match $pattern [$inst getName]]} { set excluded 1 }
    }
    if {[string match SDF* [$master getName]]} {
      incr scan_flops
    } elseif {!$excluded} {
      lappend plain [$inst getName]
    }
  }
  set on_chain 0
  set broken {}
  set lengths {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
      set bterm [$block findBTerm "scan_in\\\[$chain\\\]"]
    }
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend broken "scan_in\[$chain\] unconnected"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set end ""
    while {$length < 100000} {
      set hops [chain_hops $net 0]
      if {[llength $hops] != 1} {
        set end "[llength $hops] successors after $length flops ([join [lmap hop $hops {expr {[lindex $hop 0] eq "port" ? [lindex $hop 1] : [[lindex $hop 1] getName]}}] {, }])"
        break
      }
      lassign [lindex $hops 0] kind target bit
      if {$kind eq "port"} {
        set end $target
        break
      }
      if {$kind eq "flop"} {
        incr length
        set net [[$target findITerm QN] getNet]
      } else {
        set net [[$target findITerm "scan_out\[$bit\]"] getNet]
      }
      if {$net eq "NULL"} {
        set end "open after $length flops"
        break
      }
    }
    incr on_chain $length
    lappend lengths $length
    if {$end ne "scan_out\[$chain\]"} {
      lappend broken "chain $chain ends at $end"
    }
  }
  set passed [expr {![llength $plain] && ![llength $broken] && $on_chain == $scan_flops}]
  set detail "$scan_chains chains of $lengths own flops, $scan_flops scan flops"
  if {[llength $plain]} { append detail ", [llength $plain] plain flops: [join [lrange $plain 0 2] {, }]" }
  if {[llength $broken]} { append detail ", [join [lrange $broken 0 3] {, }]" }
  if {$on_chain != $scan_flops} { append detail ", $on_chain on chains" }
  list $passed $detail
}

# Routing layers: the flow's top signal layer is the locked one, ports and
# partition pins stay at or under it, and the supply grid reaches its layer
check layers {
  set script [open $place_script]
  set text [read $script]
  close $script
  if {![regexp {set_routing_layers -signal M[0-9]-(M[0-9])} $text -> flow_layer]} {
    error "no set_routing_layers -signal in $place_script"
  }
  set top_layer [limit top_layer]
  set supply_layer [limit top_supply_layer]
  set wrong {}
  if {$flow_layer ne $top_layer} {
    lappend wrong "flow routes to $flow_layer"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[layer_number [[$box getTechLayer] getName]] > [layer_number $top_layer]} {
          lappend wrong "[plain_name [$bterm getName]] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach inst $insts {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match fakeram* [$master getName]]} continue
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry isVia]} continue
          set layer [[$geometry getTechLayer] getName]
          if {[$mterm getSigType] eq "SIGNAL" && [layer_number $layer] > 6} {
            lappend wrong "[$master getName]/[$mterm getName] on $layer"
          } elseif {[$mterm getSigType] in {POWER GROUND} && $layer ne "M6"} {
            lappend wrong "[$master getName]/[$mterm getName] supply on $layer"
          }
        }
      }
    }
  }
  set highest 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set highest [expr {max($highest, [layer_number [[$box getTechLayer] getName]])}]
      }
    }
  }
  if {$highest != [layer_number $supply_layer]} {
    lappend wrong "supply grid ends on M$highest"
  }
  set wires 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    incr wires
  }
  list [expr {![llength $wrong]}] "signals to $flow_layer (locked $top_layer), supply to M$highest (locked $supply_layer), $wires routed nets[expr {[llength $wrong] ? ", [join [lrange [lsort -unique $wrong] 0 4] {, }]" : ""}]"
}

# ---------------------------------------------------------------------------
# Pin plan: every row of doc/pin_plan.csv (or PIN_PLAN) names a top port of
# this database on the same edge and layer, and every port has one row
if {$design eq "nre_top"} {
  check pin_plan {
    set plan_file [expr {[info exists ::env(PIN_PLAN)] ? $::env(PIN_PLAN) : "doc/pin_plan.csv"}]
    set handle [open $plan_file]
    set lines [split [read -nonewline $handle] \n]
    close $handle
    set header {}
    set planned {}
    set wrong {}
    set number 0
    foreach line $lines {
      incr number
      if {[string match #* $line]} continue
      set fields [split $line ,]
      if {![llength $header]} {
        set header $fields
        foreach column {port edge layer} {
          if {$column ni $header} {
            error "$plan_file has no $column column"
          }
        }
        continue
      }
      if {[llength $fields] != [llength $header]} {
        error "$plan_file line $number has [llength $fields] fields, not [llength $header]"
      }
      set row [dict create {*}[concat {*}[lmap column $header field $fields {list $column $field}]]]
      set name [dict get $row port]
      if {[dict exists $planned $name]} {
        error "$plan_file line $number repeats $name"
      }
      dict set planned $name $row
    }
    if {![dict size $planned]} {
      error "$plan_file has no rows"
    }
    set count 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ne "SIGNAL"} continue
      set name [plain_name [$bterm getName]]
      incr count
      if {![dict exists $planned $name]} {
        lappend wrong "$name not planned"
        continue
      }
      set row [dict get $planned $name]
      dict unset planned $name
      set layers [lsort -unique [lmap bpin [$bterm getBPins] {
        lmap box [$bpin getBoxes] {[$box getTechLayer] getName}
      }]]
      set layers [lsort -unique [concat {*}$layers]]
      if {[side $bterm] ne [dict get $row edge] || $layers ne [dict get $row layer]} {
        lappend wrong "$name on [side $bterm] $layers, planned [dict get $row edge] [dict get $row layer]"
      }
    }
    foreach name [dict keys $planned] {
      lappend wrong "$name planned but not a port"
    }
    list [expr {![llength $wrong]}] "$count ports against $plan_file[expr {[llength $wrong] ? ", [llength $wrong] differ: [join [lrange $wrong 0 4] {, }]" : ", every edge and layer as planned"}]"
  }
}
# ---------------------------------------------------------------------------

puts "check_floorplan $design [expr {$failures ? "FAIL ($failures)" : "PASS"}] on $db_file"
exit [expr {$failures ? 1 : 0}]
