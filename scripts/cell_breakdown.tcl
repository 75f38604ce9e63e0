# Cells, area, flops and adder cells of each unit of one level (openroad)
#
# A register, clock gate or SRAM belongs to the unit named by the first u_
# component of its instance name, or to the level itself. A combinational cell
# belongs to the units whose register, clock gate, SRAM or output port inputs
# it reaches without passing a register. A cell that reaches more than one unit
# is listed as shared, and one that reaches none (a clock buffer, say) as
# no_endpoint. Reads the netlist in NETLIST, or the database in DB.

source flow/common/setup.tcl

if {[info exists ::env(DB)]} {
  read_db $::env(DB)
  read_kit_libs SS
} elseif {[info exists ::env(NETLIST)]} {
  read_kit_lefs
  read_kit_libs SS
  read_verilog $::env(NETLIST)
  link_design $design
} else {
  puts "FAIL neither NETLIST nor DB is set"
  exit 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Unit of a named register or macro
proc unit_of {name} {
  foreach part [split $name .] {
    if {[regexp {^u_[A-Za-z0-9_]+} $part unit]} {
      return $unit
    }
  }
  return level
}

proc kind_of {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return sram
  }
  regexp {^([A-Za-z]+)} $name -> stem
  switch -regexp -- $stem {
    {^(DFF|SDF|ASYNC|DHL|DLL)} {return flop}
    {^ICG} {return gate}
    {^(XOR|XNOR|MAJ|FA|HA)} {return adder}
    {^INV} {return inverter}
    {^(BUF|HB)} {return buffer}
    {^(TAPCELL|FILLER|DECAP)} {return physical}
    {^TIE} {return tie}
    default {return logic}
  }
}

# Anchors: every stateful cell by name
set owner [dict create]
set sinks [dict create]
set kinds [dict create]
foreach inst [$block getInsts] {
  set kind [kind_of [$inst getMaster]]
  dict set kinds [$inst getName] $kind
  if {$kind in {flop gate sram}} {
    set unit [unit_of [$inst getName]]
    dict set owner [$inst getName] $unit
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "CLOCK" && ![regexp {^(CLK|clk)$} [$mterm getName]]} {
          dict lappend sinks $unit "[$inst getName]/[$mterm getName]"
        }
      }
    }
  }
}
foreach port [get_ports -filter "direction == output"] {
  dict lappend sinks level [get_full_name $port]
}

# Fan-in cones, stopping at registers
set reach [dict create]
dict for {unit pins} $sinks {
  set objects {}
  foreach pin $pins {
    if {[string first / $pin] >= 0} {
      lappend objects [get_pins $pin]
    } else {
      lappend objects [get_ports $pin]
    }
  }
  foreach cell [get_fanin -to $objects -flat -only_cells -trace_arcs timing] {
    set name [get_full_name $cell]
    if {[dict exists $owner $name]} {
      continue
    }
    if {![dict exists $reach $name] || $unit ni [dict get $reach $name]} {
      dict lappend reach $name $unit
    }
  }
}

# Totals by unit and kind
proc table_value {key default} {
  global table
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return $default
}

set table [dict create]
set units {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set kind [dict get $kinds $name]
  if {$kind eq "physical"} {
    continue
  }
  if {[dict exists $owner $name]} {
    set unit [dict get $owner $name]
  } elseif {![dict exists $reach $name]} {
    set unit no_endpoint
  } elseif {[llength [dict get $reach $name]] == 1} {
    set unit [dict get $reach $name]
  } else {
    set unit shared
  }
  if {$unit ni $units} {
    lappend units $unit
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr table "$unit,$kind"
  dict incr table "$unit,cells"
  dict incr table "all,$kind"
  dict incr table "all,cells"
  if {$kind ne "sram"} {
    dict set table "$unit,area" [expr {[table_value "$unit,area" 0.0] + $area}]
    dict set table "all,area" [expr {[table_value "all,area" 0.0] + $area}]
  }
}

set columns {cells area flop adder inverter buffer logic gate tie sram}
puts [format "%-18s %7s %9s %6s %6s %8s %6s %6s %4s %3s %4s" unit cells "area um2" flops adder inverter buffer logic gate tie sram]
foreach unit [concat [lsort $units] all] {
  set row [list $unit]
  foreach column $columns {
    set value [table_value "$unit,$column" 0]
    if {$column eq "area"} {
      set value [format %.1f $value]
    }
    lappend row $value
  }
  puts [format "%-18s %7s %9s %6s %6s %8s %6s %6s %4s %3s %4s" {*}$row]
}

if {[table_value "all,cells" 0] == 0} {
  puts "FAIL no cells"
  exit 1
}
