# Kit views and level settings for the OpenROAD stages, run from the project root

set level     $::env(LEVEL)
set build_dir build/$level
set kit_dir   $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $kit_dir/lib/NLDM
set vts       {LVT RVT SLVT}
set macros    {}

source flow/$level/config.tcl

proc read_kit_lefs {} {
  global kit_dir macros
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $kit_dir/lef/$macro.lef
  }
}

# SS or FF Liberty for every threshold, and the SRAMs' only (typical) view
proc read_kit_libs {corner} {
  global kit_dir lib_dir vts macros
  source $kit_dir/liberty_suppressions.tcl
  # The kit ships a second, later SIMPLE_RVT_FF view (250407); the platform
  # reads the first of each group, and so do we, to avoid two definitions.
  foreach vt $vts {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set libs [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]]
      read_liberty [lindex $libs 0]
    }
  }
  foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
  }
}

# Cells the resizer must not pick: the kit's list, DFFHQx4, which has no scan
# twin, and flops other than LVT. LVT scan flops stay free, so that a weak one
# can be sized up.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL}

# Standard-cell and macro area (um2) of the linked netlist
proc design_areas {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $cell_area $macro_area]
}

# Outline from the synthesized areas at the level's starting utilization. The
# height is fixed, and the width is rounded to 1.728 um, a whole number of
# sites and of the M3, M5 and M7 pitches.
proc floorplan_outline {} {
  global die_height core_margin utilization
  lassign [design_areas] cell_area macro_area
  set core_height [expr {$die_height - 2 * $core_margin}]
  set core_width [expr {($cell_area + $macro_area) / $utilization / $core_height}]
  set die_width [expr {round(($core_width + 2 * $core_margin) / 1.728) * 1.728}]
  set core_area [expr {($die_width - 2 * $core_margin) * $core_height}]
  puts [format "outline %.3f x %.3f um, start utilization %.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
    $die_width $die_height [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
  initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
  return $die_width
}

# Ports matching each pattern in turn, every port exactly once
proc ordered_ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    lappend names [$bterm getName]
  }
  set names [lsort -dictionary $names]
  set ordered {}
  foreach pattern $patterns {
    foreach name $names {
      if {[string match $pattern $name] && $name ni $ordered} {
        lappend ordered $name
      }
    }
  }
  if {[llength $ordered] != [llength $names]} {
    set missing {}
    foreach name $names {
      if {$name ni $ordered} { lappend missing $name }
    }
    error "ports without a place: $missing"
  }
  return $ordered
}

# Standard cells by threshold voltage, taps left out
proc report_cell_mix {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  array set by_vt {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      incr by_vt($vt)
    }
  }
  puts [format "cells %d area %.1f um2 LVT %.1f%% RVT %.1f%% SLVT %.1f%%" $cells $area \
    [expr {100.0 * $by_vt(L) / $cells}] [expr {100.0 * $by_vt(R) / $cells}] [expr {100.0 * $by_vt(SL) / $cells}]]
}
