# Scan order by clock branch, after the top's clock tree
#
# The scan stage stitches each top chain by location, before there is a
# tree. At the tree stage, 1,047 of the 1,436 hold misses at FF (with the
# repair's 10 ps margin) were flop-to-scan-input links, and they took 1,351
# of the 1,978 hold buffers of the tree and global-route stages: a link
# between two clock gates' branches has the whole uncommon part of the tree
# (about 150 ps from the root buffer down) under the 5% derates, which eats
# the flop's 29 ps clock-to-output at FF. Two flops on one leaf buffer share
# all of it but the leaf wire.
#
# Each top chain keeps its flops and its two ends, and is stitched again in
# the order of the tree: the branches are walked depth first, each subtree
# and each leaf group entered nearest first from where the chain stands, and
# the flops of a leaf group by nearest neighbour. A chain then leaves a leaf
# group only once, and a gate's branch once.

# The flop whose scan input a net reaches, directly or through buffers
proc scan_order_si_load {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set found [scan_order_si_load [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# The chain's flops in order from a net
proc scan_order_trace {net} {
  set flops {}
  set seen {}
  while {$net ne "NULL"} {
    set si [scan_order_si_load $net]
    if {$si eq ""} break
    set inst [$si getInst]
    if {[dict exists $seen [$inst getName]]} {
      error "scan chain loops at [$inst getName]"
    }
    dict set seen [$inst getName] 1
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $flops
}

# Clock-tree cells from the root down to the flop's leaf driver
proc scan_order_clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set gate [$driver getInst]
    set path [linsert $path 0 [$gate getName]]
    set input [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]
    set net [[$gate findITerm $input] getNet]
  }
  return $path
}

proc scan_order_centre {flops} {
  set sx 0.0
  set sy 0.0
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $flops]}] [expr {$sy / [llength $flops]}]]
}

proc scan_order_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Flops of one leaf group by nearest neighbour from a position
proc scan_order_leaf {flops position_name} {
  upvar $position_name position
  set left $flops
  set order {}
  while {[llength $left]} {
    set best -1
    set best_distance 0
    for {set i 0} {$i < [llength $left]} {incr i} {
      set distance [scan_order_distance $position [[lindex $left $i] getLocation]]
      if {$best < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set inst [lindex $left $best]
    lappend order $inst
    set position [$inst getLocation]
    set left [lreplace $left $best $best]
  }
  return $order
}

# Depth-first walk of the groups below a common path of length depth.
# groups: list of {path flops}.
proc scan_order_walk {groups depth position_name} {
  upvar $position_name position
  set items {}
  set subtrees {}
  foreach group $groups {
    lassign $group path flops
    if {[llength $path] <= $depth} {
      lappend items [list leaf $flops [scan_order_centre $flops]]
    } else {
      dict lappend subtrees [lindex $path $depth] $group
    }
  }
  dict for {name members} $subtrees {
    set all {}
    foreach member $members {
      lappend all {*}[lindex $member 1]
    }
    lappend items [list tree $members [scan_order_centre $all]]
  }
  set order {}
  while {[llength $items]} {
    set best -1
    set best_distance 0
    for {set i 0} {$i < [llength $items]} {incr i} {
      set distance [scan_order_distance $position [lindex $items $i 2]]
      if {$best < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    lassign [lindex $items $best] kind content
    set items [lreplace $items $best $best]
    if {$kind eq "leaf"} {
      lappend order {*}[scan_order_leaf $content position]
    } else {
      lappend order {*}[scan_order_walk $content [expr {$depth + 1}] position]
    }
  }
  return $order
}

# Links of a chain by the clock cells that the two flops do not share:
# 0 on one leaf buffer, and more the higher up the tree they part
proc scan_order_links {flops paths_name} {
  upvar $paths_name paths
  set counts {}
  set length 0
  set previous ""
  foreach inst $flops {
    if {$previous ne ""} {
      set a [dict get $paths [$previous getName]]
      set b [dict get $paths [$inst getName]]
      set common 0
      while {$common < [llength $a] && $common < [llength $b] && [lindex $a $common] eq [lindex $b $common]} {
        incr common
      }
      set apart [expr {max([llength $a], [llength $b]) - $common}]
      dict incr counts [expr {min($apart, 3)}]
      set length [expr {$length + [scan_order_distance [$previous getLocation] [$inst getLocation]]}]
    }
    set previous $inst
  }
  set text {}
  foreach apart {0 1 2 3} {
    lappend text [expr {[dict exists $counts $apart] ? [dict get $counts $apart] : 0}]
  }
  return [list $text $length]
}

# Stitch one chain again. start_net reaches the first flop's scan input.
proc scan_order_chain {label start_net expected} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flops [scan_order_trace $start_net]
  if {[llength $flops] != $expected} {
    error "scan chain $label: traced [llength $flops] flops, the scan stage listed $expected"
  }
  set paths {}
  foreach inst $flops {
    dict set paths [$inst getName] [scan_order_clock_path $inst]
  }
  lassign [scan_order_links $flops paths] before before_length

  # Both ends stay: the first flop behind the chain's input, the last ahead
  # of its output port's buffer
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set groups {}
  foreach inst [lrange $flops 1 end-1] {
    dict lappend groups [dict get $paths [$inst getName]] $inst
  }
  set entries {}
  dict for {path members} $groups {
    lappend entries [list $path $members]
  }
  set position [$first getLocation]
  set order [list $first {*}[scan_order_walk $entries 0 position] $last]
  if {[llength $order] != [llength $flops]} {
    error "scan chain $label: reordered [llength $order] flops of [llength $flops]"
  }

  # Each scan input moves to its new predecessor's output net. A buffer
  # that drove only scan inputs is left without loads, and goes.
  set freed {}
  set net [[$first findITerm QN] getNet]
  foreach inst [lrange $order 1 end] {
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne $net} {
      $si disconnect
      $si connect $net
      lappend freed $old
    }
    set net [[$inst findITerm QN] getNet]
  }
  set removed 0
  while {[llength $freed]} {
    set next {}
    foreach old $freed {
      if {[llength [$old getBTerms]]} continue
      set loads 0
      set driver ""
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        } elseif {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$loads == 0 && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        lappend next $input
        incr removed
      }
    }
    set freed $next
  }

  set traced [scan_order_trace $start_net]
  if {[llength $traced] != $expected || [lindex $traced 0] ne $first || [lindex $traced end] ne $last} {
    error "scan chain $label: after stitching, [llength $traced] flops traced of $expected"
  }
  lassign [scan_order_links $traced paths] after after_length
  puts [format "scan order chain %s: %d flops; links on one leaf / parting 1 / 2 / 3+ cells up: %s before, %s after; length %.0f um before, %.0f um after; %d buffers removed" \
          $label $expected [join $before " / "] [join $after " / "] \
          [expr {double($before_length) / $dbu}] [expr {double($after_length) / $dbu}] $removed]
}

# Every top chain, by the scan stage's list
proc scan_order_chains {chains_file} {
  set block [ord::get_db_block]
  set handle [open $chains_file r]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set estimator [$block findInst u_estimator]
  foreach line $lines {
    if {![regexp {^chain ([0-9]+) length ([0-9]+) } $line -> chain length]} {
      error "unparsed line in $chains_file: $line"
    }
    if {$chain >= 4 && $chain <= 7} {
      set net [[$estimator findITerm "scan_out\[[expr {$chain - 4}]\]"] getNet]
    } elseif {$chain == 8} {
      set net [[$block findBTerm "scan_in\[8\]"] getNet]
    } else {
      error "no top chain $chain expected in $chains_file"
    }
    scan_order_chain $chain $net $length
  }
}
