# Track budget of the top's mid channel at the two crossings with the centre
# column: wires that must pass each cut, by group, against the horizontal
# tracks left by the power grid
# env: LEVEL=nre_top, BUDGET_DB (a placed or routed top), BUDGET_ADJUSTMENT
# (global-route capacity derate, as a fraction)

source flow/common/setup.tcl
read_db $::env(BUDGET_DB)
set adjustment $::env(BUDGET_ADJUSTMENT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Channel and cuts
# Nothing but the mid channel lies between the strips and the centre column
# at a lane's inner edge, so every net with pins on both sides of a cut
# passes the cut inside the channel.
set lane0 [[$block findInst u_lane0] getBBox]
set lane1 [[$block findInst u_lane1] getBBox]
set lane2 [[$block findInst u_lane2] getBBox]
set estimator [[$block findInst u_estimator] getBBox]
set channel_y0 [$lane2 yMax]
set channel_y1 [$lane0 yMin]
set cuts [dict create west [$lane0 xMax] east [$lane1 xMin]]
puts [format "mid channel y %.3f to %.3f um (%.2f um), west cut x %.3f um, east cut x %.3f um" \
  [um $channel_y0] [um $channel_y1] [um [expr {$channel_y1 - $channel_y0}]] \
  [um [dict get $cuts west]] [um [dict get $cuts east]]]

# Pins of the partitions at the crossing
foreach name {u_lane0 u_lane1 u_lane2 u_lane3 u_estimator} {
  set layers {}
  set x0 {}
  set x1 {}
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      dict incr layers [$layer getName]
      lappend x0 [$box xMin]
      lappend x1 [$box xMax]
    }
  }
  puts [format "pins %-12s %4d on %s, x %.2f to %.2f um" $name [tcl::mathop::+ {*}[dict values $layers]] \
    [dict keys $layers] [um [tcl::mathfunc::min {*}$x0]] [um [tcl::mathfunc::max {*}$x1]]]
}

# Group of a net by where its pins lie
proc region_of {x y} {
  global block
  foreach name {u_lane0 u_lane1 u_lane2 u_lane3 u_estimator} {
    set box [[$block findInst $name] getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return [string map {u_ ""} $name]
    }
  }
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    set box [lindex [$region getBoundaries] 0]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return [$group getName]
    }
  }
  return channel
}

proc group_of {regions} {
  set lanes [lsearch -all -inline $regions lane*]
  if {[llength $lanes] > 1} {
    return "broadcast to lanes"
  }
  if {[llength $lanes] == 1 && "estimator" in $regions} {
    return "lane to estimator"
  }
  if {[llength $lanes] == 1} {
    return "lane to control and strips"
  }
  if {"west_strip" in $regions} {
    return "west strip to control"
  }
  if {"east_strip" in $regions} {
    return "east strip to control"
  }
  return "other"
}

# Demand at each cut
set demand [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  set regions {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend xs $x
    set region [region_of $x $y]
    if {$region ni $regions} {
      lappend regions $region
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set type [expr {[$net getSigType] eq "CLOCK" ? "clock" : [group_of [lsort $regions]]}]
  dict for {side x} $cuts {
    if {$low < $x && $high > $x} {
      dict incr demand $side,$type
      dict incr demand $side,all
    }
  }
}

# Tracks of each horizontal layer across the channel
# A track is lost where a power strap covers it at the cut.
proc straps_at {layer x} {
  global block channel_y0 channel_y1
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} continue
        if {[$box xMin] > $x || [$box xMax] < $x} continue
        if {[$box yMax] < $channel_y0 || [$box yMin] > $channel_y1} continue
        lappend spans [list [$box yMin] [$box yMax]]
      }
    }
  }
  return $spans
}

puts ""
puts [format "%-6s %-5s %8s %8s %8s %8s" cut layer tracks power free derated]
set totals [dict create]
dict for {side x} $cuts {
  foreach name {M2 M4 M6} {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    set spacing [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set tracks 0
    set covered 0
    set spans [straps_at $layer $x]
    foreach y [$grid getGridY] {
      if {$y <= $channel_y0 || $y >= $channel_y1} continue
      incr tracks
      foreach span $spans {
        if {$y > [lindex $span 0] - $spacing && $y < [lindex $span 1] + $spacing} {
          incr covered
          break
        }
      }
    }
    set free [expr {$tracks - $covered}]
    set derated [expr {int(floor($free * (1.0 - $adjustment)))}]
    dict incr totals $side,free $free
    dict incr totals $side,derated $derated
    puts [format "%-6s %-5s %8d %8d %8d %8d" $side $name $tracks $covered $free $derated]
  }
}

puts ""
puts [format "%-6s %-28s %6s" cut group wires]
dict for {side x} $cuts {
  foreach type {"lane to control and strips" "lane to estimator" "broadcast to lanes" \
                "west strip to control" "east strip to control" clock other} {
    if {[dict exists $demand $side,$type]} {
      puts [format "%-6s %-28s %6d" $side $type [dict get $demand $side,$type]]
    }
  }
  puts [format "%-6s %-28s %6d of %d free tracks, %d after the %.0f%% derate" $side "all" \
    [dict get $demand $side,all] [dict get $totals $side,free] [dict get $totals $side,derated] [expr {100 * $adjustment}]]
}
