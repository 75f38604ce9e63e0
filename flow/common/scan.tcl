# Scan: swap the flops for scan flops, then stitch chains by location

source flow/common/setup.tcl
read_db $build_dir/3_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# Scan flops
# Yosys maps every flop to DFFHQNx*, whose scan twin SDFHx* has the same D,
# CLK and QN pins plus SE and SI. Synchronizer stages stay plain flops.
set flops {}
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} { set excluded 1 }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> size vt]} {
    error "no scan twin for $name ([$master getName])"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  # dbInst swapMaster refuses masters with more pins, so the flop is rebuilt
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend flops $inst
}
global_connect
puts "scan flops [llength $flops], left off [llength $kept]"

# Locations to stitch by
global_placement -skip_io -density $place_density

# Chains
# The flops are cut into vertical strips of equal count, one strip a chain,
# and each strip is walked in rows of 5 um, turning at the end of each row.
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {5 * $dbu}]
set by_x {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  lappend by_x [list $x $y $inst]
}
set by_x [lsort -integer -index 0 $by_x]
set count [llength $by_x]

set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last  [expr {($chain + 1) * $count / $scan_chains - 1}]
  set walk {}
  foreach entry [lrange $by_x $first $last] {
    lassign $entry x y inst
    set row [expr {$y / $row_height}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend walk [list $row $along $inst]
  }
  set walk [lsort -integer -index 1 $walk]
  set walk [lsort -integer -index 0 $walk]

  # A flop whose output is also a port can't end a chain
  for {set turn 0} {$turn < [llength $walk]} {incr turn} {
    set net [[[lindex $walk end 2] findITerm QN] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} break
    set walk [linsert [lrange $walk 0 end-1] 0 [lindex $walk end]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach entry $walk {
    set inst [lindex $entry 2]
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }

  # The RTL ties scan_out low; the chain's last flop drives it instead
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {[llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie
  }

  puts $report "chain $chain length [llength $walk] first [[lindex $walk 0 2] getName] last [[lindex $walk end 2] getName]"
}
close $report

write_db $build_dir/3_scan.odb
