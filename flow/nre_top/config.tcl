# Top level settings

set design nre_top
set macros {}

# Partition abstracts and timing views, as the partitions' flows write them
set partitions {nre_lane nre_estimator}
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build"}]

proc read_partition_lefs {} {
  global partitions view_dir
  foreach partition $partitions {
    read_lef $view_dir/$partition/$partition.lef
  }
}

# Before the top's own tree, the views with the partitions' clock tree paths
# set to 0 (ideal clocks at both levels); from the tree on, the real ones
set partition_view_suffix _ideal

proc read_partition_libs {corner {sta_corner ""}} {
  global partitions view_dir partition_view_suffix
  foreach partition $partitions {
    set view $view_dir/$partition/${partition}_$corner$partition_view_suffix.lib
    if {$sta_corner eq ""} {
      read_liberty $view
    } else {
      read_liberty -corner $sta_corner $view
    }
  }
}

# The top routes on M1 to M7
set top_layer M7

# The smp_wr_data bus to the lanes came out of routing 11% over the slew
# limit at SS on nets that global-route repair had left within its 10%
# margin, so the top repairs to a wider one.
set repair_slew_margin 30

# Repair puts some repeaters of the strip-to-control buses over a lane, where
# there are no rows, and the legalizer must reach the mid channel below.
set detail_place_args {-max_displacement {600 400}}

# Channels (um, rows of 0.27 um, sites of 0.054 um)
set mid_rows      44
set channel_sites 200
set strip_min     6.0
set fence_halo    1.08

# Rows beyond each partition's halo at the die's north and south edges. The
# global router sends the wires that the mid channel's crossings cannot take
# along these edges, and a repeater must be able to stand there.
set edge_rows     2

set place_density 0.60
set scan_chains   9
set scan_exclude  {*_sync.*}

# Fences off and on around a hold repair. When the repair inserts many
# buffers it legalizes them itself, before assign_to_fences can give a new
# buffer to the fence that it stands in. An exclusive fence admits no cell of
# another group, so a buffer deep inside a strip had no site within the
# legalizer's reach (DPL-0036). With the groups taken off their regions the
# repair may legalize anywhere, and the next incremental route sorts the new
# cells into the fences again.
proc lift_fences {} {
  set lifted {}
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region ne "NULL"} {
      $region removeGroup $group
      lappend lifted $region $group
    }
  }
  return $lifted
}

proc restore_fences {lifted} {
  foreach {region group} $lifted {
    $region addGroup $group
  }
}

# New buffers belong to no group, and the legalizer would push them out of the
# fences that they were placed in. Each joins the fence that holds it. A cell
# off the rows (over a partition or in a fence's halo) is first moved to the
# nearest row or fence. Otherwise the legalizer, whose reach is wide for the
# control buses' repeaters, took the clock tree's delay chain from beside the
# control block down into the mid channel, 85 um away, and clocked the
# registers that no clock gate drives about 55 ps late.
proc assign_to_fences {} {
  set block [ord::get_db_block]
  set fences {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region ne "NULL"} {
      lappend fences $group [lindex [$region getBoundaries] 0]
    }
  }

  # Rows by their lower edge, and the places a cell can be moved to
  set row_spans {}
  set targets {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [$box dy]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    set fenced 0
    foreach {group fence} $fences {
      if {[$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax] &&
          [$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax]} {
        set fenced 1
        break
      }
    }
    if {!$fenced} {
      lappend targets [list 0 [$box xMin] [$box yMin] [$box xMax] [$box yMin]]
    }
  }
  foreach {group fence} $fences {
    lappend targets [list 1 [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]]
  }
  set row_base [tcl::mathfunc::min {*}[dict keys $row_spans]]

  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    set row_y [expr {$row_base + ($y - $row_base) / $row_height * $row_height}]
    set on_row 0
    if {[dict exists $row_spans $row_y]} {
      foreach span [dict get $row_spans $row_y] {
        if {$x >= [lindex $span 0] && $x + [$master getWidth] <= [lindex $span 1]} {
          set on_row 1
          break
        }
      }
    }
    if {!$on_row} {
      set best ""
      foreach target $targets {
        lassign $target fence x0 y0 x1 y1
        set x2 [expr {min(max($x, $x0), $x1 - [$master getWidth])}]
        if {$fence} {
          set y1 [expr {$y1 - [$master getHeight]}]
        }
        set y2 [expr {min(max($y, $y0), $y1)}]
        set distance [expr {abs($x2 - $x) + abs($y2 - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x2 $y2]
        }
      }
      $inst setLocation {*}[lrange $best 1 2]
      incr moved
    }
    lassign [$inst getLocation] x y
    foreach {group box} $fences {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        break
      }
    }
  }
  puts "cells moved onto rows $moved"
}

# Global-route capacity held back
# The crossings of the mid channel with the centre column carry 474 and 516
# wires across 680 free horizontal tracks (M2, M4 and M6, power straps left
# out). The quarter that the global router holds back on every layer leaves
# 509, and it overflowed there by about 2,900 crossings. Above M3 the channel
# has no cell pins to reach, so the top holds back a tenth there, which
# leaves 571. Global routing must then converge, with no overflow left.
#
# Clock nets that drive no register (trunks, branches, feeds and the nets into
# clock gates and partition pins) get a non-default rule. When an edge of a
# clock net has no free track on M4 to M7, the global router's layer
# assignment lowers that net's bottom layer for the rest of its route, and at
# the crossing, where the lanes' buses fill M4 and M6, it took a trunk from
# the centre to the east strip 176 um along M2. The router assigns layers to
# nets with a rule before all others, so the trunks keep the clock layers.
# The rule doubles the spacing on M4 to M7 and keeps the default on M1 to M3,
# where the nets reach their pins.
proc clock_branch_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set registers 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    if {!$registers} {
      lappend nets $net
    }
  }
  return $nets
}

proc assign_clock_rule {} {
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule clock_branch] eq "NULL"} {
    create_ndr -name clock_branch -spacing {M1:M3 *1 M4:M7 *2} -width *1
  }
  set rule [$block findNonDefaultRule clock_branch]
  set count 0
  foreach net [clock_branch_nets] {
    $net setNonDefaultRule $rule
    incr count
  }
  puts "clock nets with the clock_branch rule $count"
}

if {[llength [info commands global_route]] && ![llength [info commands global_route_strict]]} {
  rename global_route global_route_strict
  proc global_route {args} {
    if {"-start_incremental" ni $args && "-end_incremental" ni $args} {
      set_global_routing_layer_adjustment M4-M7 0.10
      assign_clock_rule
    }
    return [global_route_strict {*}$args]
  }
}
