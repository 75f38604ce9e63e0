# Placed netlist, cell list and traced scan chains of one partition

set level $::env(LEVEL)
set out   $::env(SCAN_DIR)
read_db build/$level/4_place.odb
set block [ord::get_db_block]

# Netlist without supply pins
write_verilog $out/netlist.v

# Masters in use
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] 1
}
set file [open $out/cells.txt w]
puts $file [join [lsort [dict keys $masters]] \n]
close $file

# Chains, traced from each scan_out back to its scan_in
# Every SDFH stage inverts (QN only), and so does any inverter that repair put
# on a chain net. The expected polarity is the parity of both counts together.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

set file [open $out/chains.txt w]
set chain 0
while {[set port [$block findBTerm "scan_out\[$chain\]"]] ne "NULL"} {
  set net [$port getNet]
  set length 0
  set inversions 0
  set status ok
  while {1} {
    if {$net eq "NULL"} { set status "open net"; break }
    set reached 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_in\[$chain\]"} { set reached 1 }
    }
    if {$reached} break
    set driver [driver_of $net]
    if {$driver eq "NULL"} { set status "undriven net [$net getName]"; break }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr length
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match INV* $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set status "unexpected cell [$inst getName] ($master)"
      break
    }
  }
  puts $file "chain $chain length $length invert [expr {$inversions % 2}] status $status"
  incr chain
}
close $file
puts "traced $chain chains"
